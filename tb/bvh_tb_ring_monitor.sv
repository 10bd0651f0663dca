`timescale 1ns/1ps

module bvh_tb_ring_monitor (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        active,
  input  logic [31:0] ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  input  logic [31:0] ring_out,
  output logic [31:0] control,
  output logic [31:0] base_low,
  output logic [31:0] base_high,
  output logic [31:0] first_index,
  output logic        registers_known,
  output int          failures
);

  logic [31:0] stage [6];
  bit          stage_known [6];
  int          edges_since_fall;
  int          edges_since_rise;
  bit          pin_low;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: ring at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic clear_all();
    for (int k = 0; k < 6; k++) begin
      stage[k] = 0;
      stage_known[k] = 1;
    end
    control = 0;
    base_low = 0;
    base_high = 0;
    first_index = 0;
    registers_known = 1;
  endtask

  task automatic forget_all();
    for (int k = 0; k < 6; k++)
      stage_known[k] = 0;
    registers_known = 0;
  endtask

  initial begin
    failures = 0;
    edges_since_fall = 0;
    edges_since_rise = 100;
    pin_low = 0;
    forget_all();
  end

  // STAGE MODEL
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!pin_low) begin
        pin_low = 1;
        edges_since_fall = 0;
        forget_all();
      end
      edges_since_fall++;
      if (active && edges_since_fall >= 4 && ring_out !== 0)
        fail($sformatf("ring_out %h in ring reset", ring_out));
      if (edges_since_fall >= 3)
        clear_all();
    end else begin
      if (pin_low) begin
        pin_low = 0;
        edges_since_rise = 0;
      end
      edges_since_rise++;

      if (active && stage_known[5] && ring_out !== stage[5])
        fail($sformatf("ring_out %h, expected %h", ring_out, stage[5]));
      if (!stage_known[5]) begin
        stage[5] = ring_out;
        stage_known[5] = 1;
      end

      // The ring leaves reset on the second edge, so strobes count from the third.
      if (edges_since_rise <= 2) begin
        clear_all();
      end else if (ring_shift) begin
        for (int k = 5; k > 0; k--) begin
          stage[k] = stage[k - 1];
          stage_known[k] = stage_known[k - 1];
        end
        stage[0] = ring_in;
        stage_known[0] = 1;
      end else if (ring_capture) begin
        stage[0] = control;
        stage[1] = base_low;
        stage[2] = base_high;
        stage[3] = first_index;
        for (int k = 0; k < 4; k++)
          stage_known[k] = registers_known;
        stage_known[4] = 0;
        stage_known[5] = 0;
      end else if (ring_update) begin
        if (!stage_known[0] || !stage_known[1] || !stage_known[2] || !stage_known[3])
          registers_known = 0;
        if (control[0] == 0) begin
          base_low = stage[1] & 32'hffff_ffc0;
          base_high = stage[2] & 32'h0000_ffff;
          first_index = stage[3] & 32'h00ff_ffff;
        end
        control = stage[0] & 32'h1;
      end
    end
  end

endmodule
