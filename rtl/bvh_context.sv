// Collapse context with eight candidate slots that grow one task into a wide node.
module bvh_context
  import bvh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,

  input  logic                       task_take,          // pop granted, in idle or in the hand-off cycle
  input  pair_t                      task_pair,
  input  logic [7:0]                 task_position,
  input  logic                       task_buffer,

  output logic                       read_request,
  output pair_t                      read_pair,
  output logic                       read_first,         // first read of a task, no claim check
  output logic                       read_leaf_root,     // odd word 0 alone
  input  logic                       read_grant,
  input  logic                       read_refused,       // write-back cycle: pair already claimed, data dropped
  input  logic [RECORD_BITS-1:0]     read_even,          // write-back cycle
  input  logic [RECORD_BITS-1:0]     read_odd,
  input  logic [191:0]               read_parent,

  output logic                       handoff_request,
  input  logic                       handoff_grant,      // node taken by the quantizer this cycle
  output logic [3:0]                 node_count,
  output logic [SLOTS-1:0]           node_internal,
  output logic [191:0]               node_parent,
  output logic [SLOTS*RECORD_BITS-1:0] node_children,
  output logic [7:0]                 node_position,

  output logic                       idle,
  output logic                       buffer,
  output logic                       finished_leaves     // pulse: all reads done, no internal child left
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ,
    WRITE,
    SELECT
  } state_t;

  state_t           state;
  logic             first_read;
  logic             leaf_root;
  logic             fresh;              // first cycle of select after a write-back
  logic [2:0]       opened;
  logic [3:0]       count;
  logic [SLOTS-1:0] internal;
  logic [7:0]       position;

  logic [191:0] slot_box   [SLOTS];
  pair_t        slot_pair  [SLOTS];
  logic [23:0]  slot_first [SLOTS];
  logic [1:0]   slot_count [SLOTS];
  area_t        slot_area  [SLOTS];
  logic [191:0] parent;

  // READ DATA FIELDS
  logic even_internal;
  logic odd_internal;

  assign even_internal = read_even[PAIR_LSB +: 8] != '0;
  assign odd_internal = read_odd[PAIR_LSB +: 8] != '0;

  // SLOT WRITES
  logic [SLOTS-1:0] write_even;
  logic [SLOTS-1:0] write_odd;
  logic [SLOTS-1:0] slot_write;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      write_even[k] = 1'b0;
      write_odd[k] = 1'b0;
      if (state == WRITE) begin
        if (first_read) begin
          write_even[k] = k == 0 && !leaf_root;
          write_odd[k] = leaf_root ? k == 0 : k == 1;
        end else if (!read_refused) begin
          write_even[k] = opened == 3'(k);
          write_odd[k] = count == 4'(k);
        end
      end
    end
  end

  assign slot_write = write_even | write_odd;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                   slot_clk;
    logic [RECORD_BITS-1:0] record;

    bvh_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[k] | rst),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    // Neither select is high only while the gate is shut, which lets an AND-OR
    // replace the mux.
    assign record = ({RECORD_BITS{write_odd[k]}} & read_odd) | ({RECORD_BITS{write_even[k]}} & read_even);

    logic [191:0] box;
    pair_t        pair;
    logic [23:0]  first;
    logic [1:0]   primitives;
    area_t        area;

    always_ff @(posedge slot_clk) begin
      box <= record[BOX_LSB +: 192];
      pair <= record[PAIR_LSB +: 8];
      first <= record[FIRST_LSB +: 24];
      primitives <= record[COUNT_LSB +: 2];
      area <= record[AREA_LSB +: 24];
    end

    assign slot_box[k] = box;
    assign slot_pair[k] = pair;
    assign slot_first[k] = first;
    assign slot_count[k] = primitives;
    assign slot_area[k] = area;
  end

  // PARENT BOX
  logic parent_clk;
  logic parent_write;

  assign parent_write = state == WRITE && first_read;

  bvh_clock_gate u_parent_gate (
    .clk        (clk),
    .enable     (parent_write | rst),
    .test_enable(test_mode),
    .gated_clk  (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    parent <= read_parent;
  end

  // AREA ORDER
  // Slot k opens before slot j on a larger area, or on an equal one when it
  // is the lower slot. Each pair of slots shares one comparator.
  logic [SLOTS-1:0] prefer [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (k < j) begin
          prefer[k][j] = slot_area[k] >= slot_area[j];
        end else if (k > j) begin
          prefer[k][j] = !(slot_area[j] >= slot_area[k]);
        end else begin
          prefer[k][j] = 1'b1;
        end
      end
    end
  end

  // WINNER
  logic [SLOTS-1:0] winner;
  logic             any_internal;
  logic             done;
  pair_t            winner_pair;
  logic [2:0]       winner_slot;

  for (genvar k = 0; k < SLOTS; k++) begin : g_winner
    assign winner[k] = internal[k] && &(prefer[k] | ~internal);
  end

  always_comb begin
    winner_pair = '0;
    winner_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (winner[k]) begin
        winner_pair = winner_pair | slot_pair[k];
        winner_slot = winner_slot | 3'(k);
      end
    end
  end

  assign any_internal = |internal;
  assign done = count[3] || !any_internal;

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fresh <= 1'b0;
    end else begin
      fresh <= state == WRITE;
      if (state == IDLE && task_take) begin
        state <= REQUEST;
      end else if (state == REQUEST && read_grant) begin
        state <= READ;
      end else if (state == READ) begin
        state <= WRITE;
      end else if (state == WRITE) begin
        state <= SELECT;
      end else if (state == SELECT && !done) begin
        state <= REQUEST;
      end else if (state == SELECT && handoff_grant && task_take) begin
        state <= REQUEST;
      end else if (state == SELECT && handoff_grant) begin
        state <= IDLE;
      end
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (state == SELECT && !done) begin
      read_pair <= winner_pair;
      opened <= winner_slot;
      first_read <= 1'b0;
      leaf_root <= 1'b0;
    end else if (task_take) begin
      read_pair <= task_pair;
      first_read <= 1'b1;
      leaf_root <= task_pair == '0;
      position <= task_position;
      buffer <= task_buffer;
    end
  end

  // CANDIDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      internal <= '0;
    end else if (state == WRITE) begin
      if (first_read) begin
        count <= leaf_root ? 4'd1 : 4'd2;
        internal <= '0;
        internal[0] <= even_internal && !leaf_root;
        internal[1] <= odd_internal && !leaf_root;
      end else if (read_refused) begin
        internal[opened] <= 1'b0;
      end else begin
        count <= count + 4'd1;
        internal[opened] <= even_internal;
        internal[count[2:0]] <= odd_internal;
      end
    end
  end

  // OUTPUTS
  assign read_request = state == REQUEST;
  assign read_first = first_read;
  assign read_leaf_root = leaf_root;
  assign handoff_request = state == SELECT && done;
  assign idle = state == IDLE;
  assign finished_leaves = state == SELECT && fresh && !any_internal;

  assign node_count = count;
  assign node_internal = internal;
  assign node_parent = parent;
  assign node_position = position;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      node_children[k*RECORD_BITS +: RECORD_BITS] = {slot_area[k], 6'b0, slot_count[k], slot_first[k], slot_pair[k], slot_box[k]};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(task_take && !(state == IDLE || (state == SELECT && done && handoff_grant))))
        else $error("task given to a busy context");
      assert (!(state == WRITE && !first_read && !read_refused && count[3]))
        else $error("expansion into a full context");
    end
  end

endmodule
