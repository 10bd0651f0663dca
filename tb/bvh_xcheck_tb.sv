// Four-state reset check: no control output of the emitter is unknown after reset.
`timescale 1ns/1ps
module bvh_xcheck_tb;

  logic         clk = 0;
  logic         cfg_clk = 0;
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         bn_valid = 0;
  logic         bn_ready;
  logic         bn_last = 0;
  logic [255:0] bn_data = 0;
  logic         axi_awvalid;
  logic         axi_awready = 1;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready = 1;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [3:0]   axi_bid = 0;
  logic [1:0]   axi_bresp = 0;
  logic [31:0]  ring_in = 0;
  logic [31:0]  ring_out;
  logic         ring_shift = 0;
  logic         ring_capture = 0;
  logic         ring_update = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  bvh_emitter dut (.*);

  always #0.588 clk = !clk;
  always #5.03 cfg_clk = !cfg_clk;

  // CONTROL OUTPUTS
  wire [37:0] control = {bn_ready, axi_awvalid, axi_wvalid, axi_bready, ring_out, scan_out[1:0]};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles <= checked_cycles + 1;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        unknown_cycles <= unknown_cycles + 1;
        if (unknown_cycles < 5)
          $display("unknown at %0t: bn_ready=%b awvalid=%b wvalid=%b bready=%b ring_out=%h scan_out=%h",
                   $time, bn_ready, axi_awvalid, axi_wvalid, axi_bready, ring_out, scan_out);
      end
    end
  end

  // SEQUENCE
  // Both reset synchronizers have settled after four cfg_clk edges.
  logic resets_held = 0;

  initial begin
    repeat (4) @(negedge cfg_clk);
    resets_held = 1;
    repeat (4) @(negedge cfg_clk);
    resets_held = 0;
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (4) @(negedge cfg_clk);
    checking = 1;
    repeat (2000) @(negedge clk);
    checking = 0;
    if (unknown_cycles != 0 || checked_cycles < 1000) begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $fatal(1);
    end
    $display("no unknown control output in %0d cycles after reset", checked_cycles);
    $finish;
  end

endmodule
