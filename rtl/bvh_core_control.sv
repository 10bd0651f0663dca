// Core enable, treelet accounting, status counters and the status snapshots for the ring.
module bvh_core_control (
  input  logic             clk,
  input  logic             rst,
  input  logic             status_rst,          // both resets, so snapshots continue through a core reset
  input  logic             test_mode,
  input  logic             enable,              // ring enable, synchronized
  output logic             config_load,
  output logic             accept_enable,
  input  logic             receiving,
  input  logic             treelet_start,
  input  logic             treelet_done,
  input  logic             node_written,
  input  logic             error_treelet,
  input  logic             error_tree,
  input  logic             error_response,
  input  logic [2:0]       status_request,      // synchronized toggles from the ring
  output logic [2:0]       status_acknowledge,
  output logic [2:0][31:0] status_snapshot,
  output logic [2:0][31:0] nodes_snapshot
);

  import bvh_pkg::*;

  // ENABLE
  // A rising enable is taken only once every earlier treelet has finished, so its nodes all
  // went to the old base.
  logic [9:0]  outstanding;                 // treelets started and not finished
  logic        idle;
  logic        act;

  assign idle = outstanding == 10'd0 && !receiving;
  assign act = !accept_enable && enable && idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_enable <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_load <= act;
      if (act)
        accept_enable <= 1'b1;
      else if (!enable)
        accept_enable <= 1'b0;
    end
  end

  // COUNTERS
  logic [15:0] treelets_done;
  logic [31:0] nodes_written;
  logic        sticky_treelet;
  logic        sticky_tree;
  logic        sticky_response;

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= 10'd0;
    else
      outstanding <= outstanding + {9'd0, treelet_start} - {9'd0, treelet_done};
  end

  always_ff @(posedge clk) begin
    if (rst || act) begin
      treelets_done <= 16'd0;
      nodes_written <= 32'd0;
      sticky_treelet <= 1'b0;
      sticky_tree <= 1'b0;
      sticky_response <= 1'b0;
    end else begin
      treelets_done <= treelets_done + {15'd0, treelet_done};
      nodes_written <= nodes_written + {31'd0, node_written};
      sticky_treelet <= sticky_treelet || error_treelet;
      sticky_tree <= sticky_tree || error_tree;
      sticky_response <= sticky_response || error_response;
    end
  end

  // STATUS SNAPSHOT
  logic [31:0] status_word;
  logic [2:0]  snapshot_take;
  logic [2:0]  snapshot_clk;

  always_comb begin
    status_word = 32'd0;
    status_word[STATUS_DONE_LSB +: 16] = treelets_done;
    status_word[STATUS_ERROR_TREELET] = sticky_treelet;
    status_word[STATUS_ERROR_TREE] = sticky_tree;
    status_word[STATUS_ERROR_RESPONSE] = sticky_response;
    status_word[STATUS_BUSY] = outstanding != 10'd0;
  end

  assign snapshot_take = status_request ^ status_acknowledge;

  for (genvar channel = 0; channel < 3; channel++) begin : g_snapshot
    logic [31:0] status_held;
    logic [31:0] nodes_held;

    bvh_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (snapshot_take[channel] || status_rst),
      .test_enable (test_mode),
      .gated_clk   (snapshot_clk[channel])
    );

    always_ff @(posedge snapshot_clk[channel]) begin
      if (status_rst) begin
        status_held <= 32'd0;
        nodes_held <= 32'd0;
      end else begin
        status_held <= status_word;
        nodes_held <= nodes_written;
      end
    end

    assign status_snapshot[channel] = status_held;
    assign nodes_snapshot[channel] = nodes_held;
  end

  always_ff @(posedge clk) begin
    if (status_rst)
      status_acknowledge <= 3'b000;
    else
      status_acknowledge <= status_request;
  end

endmodule
