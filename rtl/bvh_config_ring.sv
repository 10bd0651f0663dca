// Configuration ring of six 32-bit stages with the control, base, index and status registers.
module bvh_config_ring (
  input  logic             cfg_clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic [31:0]      ring_in,
  output logic [31:0]      ring_out,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  output logic             enable,
  output logic [47:6]      node_base,
  output logic [23:0]      first_index,
  output logic [2:0]       status_request,       // one toggle per snapshot channel
  input  logic [2:0]       status_acknowledge,   // synchronized
  input  logic [2:0][31:0] status_snapshot,
  input  logic [2:0][31:0] nodes_snapshot
);

  import bvh_pkg::*;

  // STATUS SHADOW
  // Three request and acknowledge pairs run one cfg_clk period apart. Each takes three periods
  // round trip, so the shadow is refreshed every period and a capture is under four periods old.
  logic [1:0]  launch;                      // channels started so far
  logic [2:0]  started;
  logic [2:0]  answered;
  logic [1:0]  source;
  logic        shadow_clk;
  logic [31:0] status_shadow;
  logic [31:0] nodes_shadow;

  assign answered = started & ~(status_request ^ status_acknowledge);
  assign source = answered[0] ? 2'd0 : (answered[1] ? 2'd1 : 2'd2);

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      launch <= 2'd0;
      started <= 3'b000;
      status_request <= 3'b000;
    end else begin
      if (launch != 2'd3)
        launch <= launch + 2'd1;
      for (int channel = 0; channel < 3; channel++) begin
        if (!started[channel] && launch == 2'(channel)) begin
          started[channel] <= 1'b1;
          status_request[channel] <= !status_request[channel];
        end else if (answered[channel]) begin
          status_request[channel] <= !status_request[channel];
        end
      end
    end
  end

  bvh_clock_gate u_shadow_gate (
    .clk         (cfg_clk),
    .enable      ((answered != 3'b000) || rst),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      status_shadow <= 32'd0;
      nodes_shadow <= 32'd0;
    end else begin
      status_shadow <= status_snapshot[source];
      nodes_shadow <= nodes_snapshot[source];
    end
  end

  // STAGES
  logic [31:0] stage [RING_STAGES];
  logic [31:0] captured [RING_STAGES];

  assign captured[STAGE_CONTROL] = {31'd0, enable};
  assign captured[STAGE_BASE_LOW] = {node_base[31:6], 6'd0};
  assign captured[STAGE_BASE_HIGH] = {16'd0, node_base[47:32]};
  assign captured[STAGE_FIRST_INDEX] = {8'd0, first_index};
  assign captured[STAGE_STATUS] = status_shadow;
  assign captured[STAGE_NODES_WRITTEN] = nodes_shadow;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      for (int index = 0; index < RING_STAGES; index++)
        stage[index] <= 32'd0;
    end else if (ring_shift) begin
      stage[0] <= ring_in;
      for (int index = 1; index < RING_STAGES; index++)
        stage[index] <= stage[index - 1];
    end else if (ring_capture) begin
      for (int index = 0; index < RING_STAGES; index++)
        stage[index] <= captured[index];
    end
  end

  assign ring_out = stage[RING_STAGES - 1];

  // REGISTERS
  // Base and index take an update only while enable is still 0 before it.
  logic update;
  logic control_clk;
  logic setting_clk;

  assign update = ring_update && !ring_shift && !ring_capture;

  bvh_clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (update || rst),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  bvh_clock_gate u_setting_gate (
    .clk         (cfg_clk),
    .enable      ((update && !enable) || rst),
    .test_enable (test_mode),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst)
      enable <= 1'b0;
    else
      enable <= stage[STAGE_CONTROL][0];
  end

  always_ff @(posedge setting_clk) begin
    if (rst) begin
      node_base <= 42'd0;
      first_index <= 24'd0;
    end else begin
      node_base <= {stage[STAGE_BASE_HIGH][15:0], stage[STAGE_BASE_LOW][31:6]};
      first_index <= stage[STAGE_FIRST_INDEX][23:0];
    end
  end

endmodule
