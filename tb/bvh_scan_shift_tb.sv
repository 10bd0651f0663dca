// Scan shift of every chain of the gate-level emitter in test mode.
`timescale 1ns/10ps
module bvh_scan_shift_tb;

  parameter int CYCLES = 4096;

  logic         clk = 0;
  logic         cfg_clk = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  logic [15:0]  pattern [CYCLES];
  logic [15:0]  observed [CYCLES];
  logic         core_done = 0;
  logic         ring_done = 0;
  string        pattern_file;
  string        observed_file;

  bvh_emitter dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .bn_valid     (1'b0),
    .bn_ready     (),
    .bn_last      (1'b0),
    .bn_data      (256'd0),
    .axi_awvalid  (),
    .axi_awready  (1'b0),
    .axi_awid     (),
    .axi_awaddr   (),
    .axi_awlen    (),
    .axi_awsize   (),
    .axi_awburst  (),
    .axi_awlock   (),
    .axi_awcache  (),
    .axi_awprot   (),
    .axi_awqos    (),
    .axi_wvalid   (),
    .axi_wready   (1'b0),
    .axi_wdata    (),
    .axi_wstrb    (),
    .axi_wlast    (),
    .axi_bvalid   (1'b0),
    .axi_bready   (),
    .axi_bid      (4'd0),
    .axi_bresp    (2'd0),
    .ring_in      (32'd0),
    .ring_out     (),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("SCAN FAIL: +pattern= and +observed= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
  end

  // CORE CHAINS
  // Each cycle samples scan_out and then applies the next scan_in bit while
  // the clock is low, so observed[t] holds the chain after t rising edges.
  initial begin
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle][14:0] = scan_out[14:0];
      scan_in[14:0] = pattern[cycle][14:0];
      #4 clk = 1;
      #5 clk = 0;
      #1;
    end
    core_done = 1;
  end

  // RING CHAIN
  // cfg_clk runs at the same period, 3.5 ns behind clk.
  initial begin
    #4.5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle][15] = scan_out[15];
      scan_in[15] = pattern[cycle][15];
      #4 cfg_clk = 1;
      #5 cfg_clk = 0;
      #1;
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    $writememb(observed_file, observed);
    $display("SCAN SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
