// Task queue of the collapse engine, child-pair indices in push order.
module bvh_task_queue
  import bvh_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  test_mode,
  input  logic  push_valid,
  input  pair_t push_pair,
  input  logic  pop,
  output logic  head_valid,
  output pair_t head_pair
);

  localparam int DEPTH = PAIRS;

  // The head is a register of its own, so the contexts never see the
  // 256-way read mux. A push goes straight to the head only when the head is
  // empty, which keeps the pop decision off the storage write enables.
  pair_t      entries [DEPTH];
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;                   // entries behind the head
  logic       refill;
  logic       from_store;
  logic       bypass;
  logic       store;

  assign refill = !head_valid || pop;
  assign from_store = refill && stored != '0;
  assign bypass = !head_valid && stored == '0 && push_valid;
  assign store = push_valid && !bypass;

  // STORAGE
  // Each entry has its own clock gate in place of a write-enable mux on each
  // of its bits.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clk;
    pair_t value;

    bvh_clock_gate u_gate (
      .clk        (clk),
      .enable     ((store && write_pointer == 8'(e)) | rst),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_pair;
    end

    assign entries[e] = value;
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= from_store || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head_pair <= entries[read_pointer];
    end else if (bypass) begin
      head_pair <= push_pair;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (from_store) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (store && !from_store) begin
        stored <= stored + 9'd1;
      end else if (from_store && !store) begin
        stored <= stored - 9'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !from_store && stored == 9'(DEPTH)))
        else $error("task queue overflow");
      assert (!(pop && !head_valid))
        else $error("task queue popped while empty");
    end
  end

endmodule
