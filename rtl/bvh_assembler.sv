// Node assembler: packs quantized children into 80-byte nodes and allocates node indices.
module bvh_assembler
  import bvh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   config_load,
  input  logic [47:6]            node_base,
  input  logic [23:0]            first_index,

  input  logic                   child_valid,
  output logic                   child_ready,
  input  logic                   child_first,
  input  logic                   child_last,
  input  logic                   child_marker,
  input  logic [2:0]             child_slot,
  input  logic                   child_internal,
  input  logic [RECORD_BITS-1:0] child_record,
  input  logic [47:0]            child_bounds,
  input  logic [95:0]            child_origin,
  input  logic [23:0]            child_scale,
  input  logic [31:0]            child_tag,

  output pair_t                  lookup_pair,
  input  logic                   lookup_free,
  output pair_t                  watch_pair,
  input  logic                   watch_claimed,
  output logic                   push_valid,
  output pair_t                  push_pair,
  output logic                   push_refused,
  output logic                   node_resolved,

  output logic                   fifo_wr_en,
  output logic [ENTRY_BITS-1:0]  fifo_wr_data,
  input  logic                   fifo_full
);

  // BEAT REGISTER
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_marker;
  logic        beat_root;               // first child of a treelet root node
  logic [2:0]  beat_slot;
  logic        beat_internal;
  logic        beat_free;               // pair unclaimed, so an internal child is pushed
  pair_t       beat_pair;
  logic [23:0] beat_primitive;
  logic [1:0]  beat_count;
  logic [47:0] beat_bounds;
  logic [95:0] beat_origin;
  logic [23:0] beat_scale;
  logic [7:0]  beat_position;
  logic [15:0] beat_offset;             // 80 times the task position, bytes from the root node

  logic        advance;
  logic        beat_take;
  logic        beat_clk;
  logic        node_complete;
  logic [7:0]  position;

  assign advance = beat_valid && (!node_complete || !fifo_full);
  assign child_ready = !beat_valid || advance;
  assign beat_take = child_valid && child_ready;
  assign position = child_tag[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take || (beat_valid && !advance);
    end
  end

  // The claim answer of a waiting child is kept current against reads that
  // claim its pair meanwhile.
  assign lookup_pair = child_record[PAIR_LSB +: 8];
  assign watch_pair = beat_pair;

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_free <= lookup_free;
    end else begin
      beat_free <= beat_free && !watch_claimed;
    end
  end

  bvh_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_take | rst),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= child_first;
    beat_last <= child_last;
    beat_marker <= child_marker;
    beat_root <= child_first && !child_marker && position == '0;
    beat_slot <= child_slot;
    beat_internal <= child_internal && !child_marker;
    beat_pair <= child_record[PAIR_LSB +: 8];
    beat_primitive <= child_record[FIRST_LSB +: 24];
    beat_count <= child_record[COUNT_LSB +: 2];
    beat_bounds <= child_bounds;
    beat_origin <= child_origin;
    beat_scale <= child_scale;
    beat_position <= position;
    beat_offset <= {2'b0, position, 6'b0} + {4'b0, position, 4'b0};
  end

  // CLAIM AND PUSH
  // Sums here take registered inputs only. Whether the child moves this
  // cycle depends on the FIFO, so it only enables the registers and stays off
  // the carry chains.
  logic will_push;
  logic pushed;
  logic leaf;

  assign will_push = beat_internal && beat_free;
  assign pushed = advance && will_push;
  assign leaf = !beat_marker && !will_push;
  assign push_valid = pushed;
  assign push_pair = beat_pair;
  assign push_refused = advance && beat_internal && !beat_free;

  // ALLOCATION
  // The root takes the next index when its first child arrives, and each push
  // takes the one after. A task's node therefore lies 80 bytes times its pop
  // position past the root, since tasks pop in push order. Addresses are kept
  // beside the indices and step back by the span of all indices whenever an
  // index wraps.
  localparam byte_address_t INDEX_SPAN = 48'h5000_0000;   // 80 times 2^24
  localparam byte_address_t ONE_WRAPPED = 48'd80 - INDEX_SPAN;
  localparam byte_address_t TWO_WRAPPED = 48'd160 - INDEX_SPAN;

  node_index_t   next_index;
  node_index_t   push_index;
  node_index_t   root_index;
  logic          step_one;              // this child allocates one node
  logic          step_two;
  logic          index_wraps;
  logic          position_wraps;
  byte_address_t last_address;          // byte address of node next_index before the last step
  byte_address_t step_held;
  byte_address_t next_address;          // byte address of node next_index
  byte_address_t root_address;
  byte_address_t address_step;
  logic [8:0]    outstanding;           // allocated and not yet assembled nodes of the treelet
  logic [8:0]    outstanding_next;
  logic          treelet_done;
  logic          had_internal;

  assign push_index = next_index + node_index_t'(beat_root);
  assign step_two = beat_root && will_push;
  assign step_one = beat_root != will_push;
  assign index_wraps = &next_index[23:1] && (step_two || (step_one && next_index[0]));
  assign address_step = step_two ? (index_wraps ? TWO_WRAPPED : 48'd160) : (step_one ? (index_wraps ? ONE_WRAPPED : 48'd80) : '0);
  assign position_wraps = &root_index[23:8] && ({1'b0, root_index[7:0]} + {1'b0, beat_position}) > 9'd255;
  assign outstanding_next = outstanding + 9'(beat_root) + 9'(will_push) - 9'(beat_last);
  assign treelet_done = outstanding_next == '0;

  // The address adds each step a cycle late, so its carry chain starts from
  // registers and the child's flags only pick its result.
  assign next_address = last_address + step_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_held <= '0;
    end else if (advance && !beat_marker) begin
      step_held <= address_step;
    end else begin
      step_held <= '0;
    end
  end

  // The base and first index come from the ring's clock domain and hold
  // still while the core is enabled. They are taken as they are, and the
  // first address is formed a cycle later, so no logic sits on the crossing.
  logic [47:6] base_held;
  logic        address_load;

  always_ff @(posedge clk) begin
    if (config_load) begin
      base_held <= node_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_load <= 1'b0;
    end else begin
      address_load <= config_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      last_address <= '0;
      outstanding <= '0;
    end else if (config_load) begin
      next_index <= first_index;
      outstanding <= '0;
    end else if (address_load) begin
      last_address <= {base_held, 6'b0} + {18'b0, next_index, 6'b0} + {20'b0, next_index, 4'b0};
    end else begin
      last_address <= next_address;
      if (advance && !beat_marker) begin
        next_index <= push_index + node_index_t'(will_push);
        outstanding <= outstanding_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_root) begin
      root_index <= next_index;
      root_address <= next_address;
    end
  end

  assign node_resolved = advance && beat_last && !beat_marker && (beat_internal || (!beat_first && had_internal));

  // NODE REGISTER
  logic             node_clk;
  logic             node_marker;
  logic             node_last;
  logic [SLOTS-1:0] node_present;
  byte_address_t    node_address;
  logic [95:0]      node_origin;
  logic [23:0]      node_scale;
  logic             has_leaf;
  logic [23:0]      primitive_base;
  logic             has_push;
  node_index_t      child_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_complete <= 1'b0;
    end else begin
      node_complete <= (advance && beat_last) || (node_complete && fifo_full);
    end
  end

  bvh_clock_gate u_node_gate (
    .clk        (clk),
    .enable     (advance | rst),
    .test_enable(test_mode),
    .gated_clk  (node_clk)
  );

  // A marker leaves every field but its own bit at zero.
  always_ff @(posedge node_clk) begin
    node_marker <= beat_marker;
    node_last <= beat_last && !beat_marker && treelet_done;
    for (int k = 0; k < SLOTS; k++) begin
      node_present[k] <= !beat_marker && 3'(k) <= beat_slot;
    end
    if (beat_marker) begin
      node_address <= '0;
    end else if (beat_root) begin
      node_address <= next_address;
    end else if (position_wraps) begin
      node_address <= root_address + 48'(beat_offset) - INDEX_SPAN;
    end else begin
      node_address <= root_address + 48'(beat_offset);
    end
    node_origin <= beat_marker ? '0 : beat_origin;
    node_scale <= beat_marker ? '0 : beat_scale;
    had_internal <= beat_internal || (!beat_first && had_internal);
    has_leaf <= leaf || (!beat_first && has_leaf);
    if (leaf && (beat_first || !has_leaf || beat_primitive < primitive_base)) begin
      primitive_base <= beat_primitive;
    end
    has_push <= will_push || (!beat_first && has_push);
    if (will_push && (beat_first || !has_push)) begin
      child_base <= push_index;
    end
  end

  // SLOT FIELDS
  logic [47:0] slot_bounds   [SLOTS];
  logic        slot_leaf     [SLOTS];
  logic        slot_internal [SLOTS];
  logic [1:0]  slot_count    [SLOTS];
  logic [7:0]  slot_low      [SLOTS];   // first primitive, bits 7:0

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [47:0] bounds;
    logic        is_leaf;
    logic        is_internal;
    logic [1:0]  count;
    logic [7:0]  low;

    bvh_clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance && beat_slot == 3'(k)) | rst),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bounds <= beat_bounds;
      is_leaf <= leaf;
      is_internal <= will_push;
      count <= beat_count;
      low <= beat_primitive[7:0];
    end

    assign slot_bounds[k] = bounds;
    assign slot_leaf[k] = is_leaf;
    assign slot_internal[k] = is_internal;
    assign slot_count[k] = count;
    assign slot_low[k] = low;
  end

  // FIFO ENTRY
  // Slots above the last child hold an older node's fields and go out as zero.
  logic [NODE_BITS-1:0] node_bytes;
  logic [79:0]          leaf_fields;
  logic [SLOTS-1:0]     internal_mask;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      internal_mask[k] = node_present[k] && slot_internal[k];
      leaf_fields[10*k +: 10] = '0;
      if (node_present[k] && slot_leaf[k]) begin
        leaf_fields[10*k +: 10] = {slot_count[k], slot_low[k] - primitive_base[7:0]};
      end
    end
  end

  always_comb begin
    node_bytes = '0;
    node_bytes[0 +: 96] = node_origin;
    node_bytes[96 +: 24] = node_scale;
    node_bytes[120 +: 8] = internal_mask;
    node_bytes[128 +: 24] = has_push && !node_marker ? child_base : '0;
    node_bytes[152 +: 24] = has_leaf && !node_marker ? primitive_base : '0;
    node_bytes[176 +: 80] = leaf_fields;
    for (int field = 0; field < 6; field++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (node_present[k]) begin
          node_bytes[256 + 64*field + 8*k +: 8] = slot_bounds[k][8*field +: 8];
        end
      end
    end
  end

  always_comb begin
    fifo_wr_data = '0;
    fifo_wr_data[NODE_BITS-1:0] = node_bytes;
    fifo_wr_data[ENTRY_ADDRESS_LSB +: 48] = node_address;
    fifo_wr_data[ENTRY_LAST_BIT] = node_last;
    fifo_wr_data[ENTRY_MARKER_BIT] = node_marker;
  end

  assign fifo_wr_en = node_complete && !fifo_full;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && beat_marker && !(beat_first && beat_last)))
        else $error("marker beat not alone");
      assert (!(advance && !beat_marker && beat_last && outstanding_next[8]))
        else $error("more nodes assembled than allocated");

    end
  end

endmodule
