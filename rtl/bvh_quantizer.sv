// Hand-off register and child box quantizer, one child a cycle.
module bvh_quantizer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          node_valid,
  output logic          node_ready,
  input  logic [3:0]    node_count,
  input  logic [7:0]    node_internal,
  input  logic [191:0]  node_parent,
  input  logic [2047:0] node_children,
  input  logic [31:0]   node_tag,
  output logic          child_valid,
  input  logic          child_ready,
  output logic          child_first,
  output logic          child_last,
  output logic          child_marker,
  output logic [2:0]    child_slot,
  output logic          child_internal,
  output logic [255:0]  child_record,
  output logic [47:0]   child_bounds,
  output logic [95:0]   child_origin,
  output logic [23:0]   child_scale,
  output logic [31:0]   child_tag
);

  // TYPES
  typedef struct packed {
    logic        positive;     // minuend above subtrahend
    logic        add;          // signs differ, so the magnitudes add
    logic [7:0]  exponent;     // of the larger magnitude
    logic [7:0]  shift;        // exponent difference
    logic [23:0] greater;
    logic [23:0] lesser;
  } setup_t;

  typedef struct packed {
    logic        positive;
    logic        add;
    logic [7:0]  exponent;
    logic [23:0] greater;
    logic [26:0] aligned;      // bit 0 also holds the sticky bit of the alignment
  } aligned_t;

  typedef struct packed {
    logic        positive;
    logic [7:0]  exponent;
    logic [27:0] difference;
  } difference_t;

  typedef struct packed {
    logic        positive;
    logic [7:0]  exponent;
    logic [4:0]  zeros;        // leading zeros of the difference
    logic [27:0] normalized;
  } normalized_t;

  typedef struct packed {
    logic        positive;
    logic        overflow;     // offset is 256 steps or more
    logic        fraction;     // offset is not a whole number of steps
    logic [7:0]  whole;
  } offset_t;

  typedef struct packed {
    logic         last;
    logic         marker;
    logic [2:0]   slot;
    logic         internal;
    logic [255:0] record;
    logic [95:0]  origin;
    logic [31:0]  tag;
  } beat_t;

  // PARALLEL-PREFIX ADDER
  // Adders and comparators use this Kogge-Stone form because the default mapping of + is a ripple chain.
  function automatic logic [32:0] prefix_add(input logic [31:0] left, input logic [31:0] right, input logic carry_in);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    logic [31:0] half_sum;

    half_sum = left ^ right;
    carry_generate = left & right;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int position = 31; position >= distance; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - distance]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - distance];
      end
    end
    return {carry_generate[31], half_sum ^ {carry_generate[30:0], carry_in}};
  endfunction

  function automatic logic at_least(input logic [31:0] left, input logic [31:0] right);
    logic [32:0] difference;

    difference = prefix_add(left, ~right, 1'b1);
    return difference[32];
  endfunction

  function automatic logic [7:0] exponent_difference(input logic [7:0] left, input logic [7:0] right);
    logic [32:0] difference;

    difference = prefix_add({24'd0, left}, ~{24'd0, right}, 1'b1);
    return difference[7:0];
  endfunction

  // EXACT DIFFERENCE OF TWO FP32 VALUES
  function automatic setup_t setup_difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic        minuend_zero;
    logic        subtrahend_zero;
    logic [30:0] minuend_magnitude;
    logic [30:0] subtrahend_magnitude;
    logic        minuend_negative;
    logic        subtrahend_negative;
    logic        minuend_larger;
    logic        magnitudes_equal;
    logic [7:0]  minuend_lead;
    logic [7:0]  subtrahend_lead;
    logic [30:0] greater;
    logic [30:0] lesser;
    setup_t      result;

    // Magnitudes and signs
    minuend_zero = minuend[30:23] == 8'd0;
    subtrahend_zero = subtrahend[30:23] == 8'd0;
    minuend_magnitude = minuend_zero ? 31'd0 : minuend[30:0];
    subtrahend_magnitude = subtrahend_zero ? 31'd0 : subtrahend[30:0];
    minuend_negative = !minuend_zero && minuend[31];
    subtrahend_negative = !subtrahend_zero && subtrahend[31];

    // Order by magnitude
    minuend_larger = at_least({1'b0, minuend_magnitude}, {1'b0, subtrahend_magnitude});
    magnitudes_equal = minuend_magnitude == subtrahend_magnitude;
    minuend_lead = exponent_difference(minuend_magnitude[30:23], subtrahend_magnitude[30:23]);
    subtrahend_lead = exponent_difference(subtrahend_magnitude[30:23], minuend_magnitude[30:23]);
    greater = minuend_larger ? minuend_magnitude : subtrahend_magnitude;
    lesser = minuend_larger ? subtrahend_magnitude : minuend_magnitude;

    result.add = minuend_negative != subtrahend_negative;
    if (result.add)
      result.positive = !minuend_negative;
    else if (minuend_negative)
      result.positive = !minuend_larger;
    else
      result.positive = minuend_larger && !magnitudes_equal;
    result.exponent = greater[30:23];
    result.shift = minuend_larger ? minuend_lead : subtrahend_lead;
    result.greater = {greater[30:23] != 8'd0, greater[22:0]};
    result.lesser = {lesser[30:23] != 8'd0, lesser[22:0]};
    return result;
  endfunction

  function automatic logic [26:0] shift_right_sticky(input logic [26:0] value, input logic [7:0] amount);
    logic [26:0] shifted;
    logic        sticky;

    shifted = value;
    sticky = 1'b0;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        sticky = sticky | (|(shifted & ((27'd1 << (1 << level)) - 27'd1)));
        shifted = shifted >> (1 << level);
      end
    end
    if (amount[7:5] != 3'd0) begin
      sticky = sticky | (|shifted);
      shifted = 27'd0;
    end
    return {shifted[26:1], shifted[0] | sticky};
  endfunction

  function automatic aligned_t align_difference(input setup_t operands);
    aligned_t result;

    result.positive = operands.positive;
    result.add = operands.add;
    result.exponent = operands.exponent;
    result.greater = operands.greater;
    result.aligned = shift_right_sticky({operands.lesser, 3'b000}, operands.shift);
    return result;
  endfunction

  // The difference is in units of 2^(exponent - 153).
  function automatic difference_t subtract(input aligned_t operands);
    logic [27:0] addend;
    logic [32:0] total;
    difference_t result;

    addend = operands.add ? {1'b0, operands.aligned} : ~{1'b0, operands.aligned};
    total = prefix_add({5'd0, operands.greater, 3'b000}, {4'd0, addend}, !operands.add);
    result.positive = operands.positive;
    result.exponent = operands.exponent;
    result.difference = total[27:0];
    return result;
  endfunction

  // The zero count is built from group flags found in parallel, to shorten this stage.
  function automatic normalized_t normalize(input difference_t value);
    logic [31:0] padded;
    logic [15:0] pair_zero;
    logic [7:0]  nibble_zero;
    logic [3:0]  byte_zero;
    logic [4:0]  zeros;
    logic [31:0] shifted;
    normalized_t result;

    // Zero flags of bit groups
    padded = {value.difference, 4'b0000};
    for (int group = 0; group < 16; group++)
      pair_zero[group] = padded[2 * group +: 2] == 2'd0;
    for (int group = 0; group < 8; group++)
      nibble_zero[group] = pair_zero[2 * group] && pair_zero[2 * group + 1];
    for (int group = 0; group < 4; group++)
      byte_zero[group] = nibble_zero[2 * group] && nibble_zero[2 * group + 1];

    // Zero count, then the shift
    zeros[4] = byte_zero[3] && byte_zero[2];
    zeros[3] = zeros[4] ? byte_zero[1] : byte_zero[3];
    zeros[2] = nibble_zero[{~zeros[4], ~zeros[3], 1'b1}];
    zeros[1] = pair_zero[{~zeros[4], ~zeros[3], ~zeros[2], 1'b1}];
    zeros[0] = !padded[{~zeros[4], ~zeros[3], ~zeros[2], ~zeros[1], 1'b1}];
    shifted = padded;
    for (int level = 4; level >= 0; level--)
      if (zeros[level])
        shifted = shifted << (1 << level);
    result.positive = value.positive;
    result.exponent = value.exponent;
    result.zeros = zeros;
    result.normalized = shifted[31:4];
    return result;
  endfunction

  // SCALE
  // The extent is N * 2^(exponent - 180 - zeros) with N normalized to bit 27. The smallest s
  // with 255 * 2^s at least the extent is exponent - 33 + (27 - zeros) + carry, biased by 127,
  // where carry is set when the top eight bits of N are all ones and any lower bit is set.
  function automatic logic [7:0] biased_scale(input normalized_t extent);
    logic        carry;
    logic [32:0] scale;

    carry = extent.normalized[27:20] == 8'hFF && extent.normalized[19:0] != 20'd0;
    scale = prefix_add({24'd0, extent.exponent}, ~{27'd0, extent.zeros} - 32'd5, carry);
    if (!extent.positive || scale[31] || scale[7:0] == 8'd0)
      return 8'd1;
    else
      return scale[7:0];
  endfunction

  // Offset over the scale is N * 2^r / 2^7 with r = exponent + 1 - zeros - scale.
  function automatic offset_t scale_offset(input normalized_t value, input logic [7:0] scale);
    logic [9:0]  exponent_term;
    logic [9:0]  zeros_term;
    logic [9:0]  scale_term;
    logic [9:0]  partial_sum;
    logic [9:0]  partial_carry;
    logic [32:0] power;
    logic [7:0]  top;
    logic [2:0]  drop;
    logic [7:0]  dropped_mask;
    offset_t     result;

    exponent_term = {2'b00, value.exponent};
    zeros_term = -{5'd0, value.zeros};
    scale_term = ~{2'b00, scale};
    partial_sum = exponent_term ^ zeros_term ^ scale_term;
    partial_carry = {(exponent_term[8:0] & zeros_term[8:0]) | (exponent_term[8:0] & scale_term[8:0]) | (zeros_term[8:0] & scale_term[8:0]), 1'b1};
    power = prefix_add({{22{partial_sum[9]}}, partial_sum}, {{22{partial_carry[9]}}, partial_carry}, 1'b1);
    top = value.normalized[27:20];
    drop = 3'd7 - power[2:0];
    dropped_mask = (8'd1 << drop) - 8'd1;
    result.positive = value.positive;
    if (power[9]) begin
      result.overflow = 1'b0;
      result.fraction = 1'b1;
      result.whole = 8'd0;
    end else if (power[8:3] != 6'd0) begin
      result.overflow = 1'b1;
      result.fraction = 1'b0;
      result.whole = 8'd255;
    end else begin
      result.overflow = 1'b0;
      result.fraction = (value.normalized[19:0] != 20'd0) || ((top & dropped_mask) != 8'd0);
      result.whole = top >> drop;
    end
    return result;
  endfunction

  function automatic logic [7:0] low_bound(input offset_t offset);
    if (!offset.positive)
      return 8'd0;
    else if (offset.overflow)
      return 8'd255;
    else
      return offset.whole;
  endfunction

  function automatic logic [7:0] high_bound(input offset_t offset);
    if (!offset.positive)
      return 8'd0;
    else if (offset.overflow || (offset.whole == 8'd255 && offset.fraction))
      return 8'd255;
    else
      return offset.whole + {7'd0, offset.fraction};
  endfunction

  // HAND-OFF REGISTER
  logic          hand_off_valid;
  logic [2:0]    hand_off_slot;        // next child to issue
  logic [2:0]    hand_off_last_slot;
  logic          hand_off_marker;
  logic [2047:0] hand_off_children;
  logic [191:0]  hand_off_parent;
  logic [7:0]    hand_off_internal;
  logic [31:0]   hand_off_tag;
  logic          hand_off_clk;
  logic          load;
  logic          issue;
  logic          issue_last;
  logic          advance;
  logic          skid_valid;
  logic          skid_valid_next;
  logic          hand_off_valid_next;
  logic [2:0]    hand_off_slot_next;
  logic [2:0]    hand_off_last_slot_next;

  assign load = node_valid && node_ready;
  assign issue = advance && hand_off_valid;
  assign issue_last = hand_off_slot == hand_off_last_slot;

  bvh_clock_gate u_hand_off_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (test_mode),
    .gated_clk   (hand_off_clk)
  );

  always_ff @(posedge hand_off_clk) begin
    hand_off_children <= node_children;
    hand_off_parent <= node_parent;
    hand_off_internal <= node_internal;
    hand_off_tag <= node_tag;
    hand_off_marker <= node_count == 4'd0;
    hand_off_last_slot <= node_count == 4'd0 ? 3'd0 : 3'(node_count - 4'd1);
  end

  always_comb begin
    hand_off_valid_next = hand_off_valid && !(issue && issue_last);
    hand_off_slot_next = issue ? hand_off_slot + 3'd1 : hand_off_slot;
    hand_off_last_slot_next = hand_off_last_slot;
    if (load) begin
      hand_off_valid_next = 1'b1;
      hand_off_slot_next = 3'd0;
      hand_off_last_slot_next = node_count == 4'd0 ? 3'd0 : 3'(node_count - 4'd1);
    end
  end

  // The register is offered again one cycle early when its last child is sure to issue at the
  // next edge, so back-to-back nodes stream without a gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_off_valid <= 1'b0;
      hand_off_slot <= 3'd0;
      node_ready <= 1'b0;
    end else begin
      hand_off_valid <= hand_off_valid_next;
      hand_off_slot <= hand_off_slot_next;
      node_ready <= !hand_off_valid_next || (hand_off_slot_next == hand_off_last_slot_next && !skid_valid_next);
    end
  end

  // BEAT PIPELINE
  localparam int STAGES = 7;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;        // beat is the first child of its node
  beat_t [STAGES-1:0] beat;
  setup_t            setup [6];
  aligned_t          aligned [6];
  difference_t       difference [6];
  normalized_t       normalized [6];
  offset_t           offset [6];
  logic [23:0]       beat_scale [2];
  logic [47:0]       bounds;
  logic              pipeline_clk;
  logic              pipeline_busy;
  logic [95:0]       issued_origin;      // parent minimum of the beat in the first stage
  logic [191:0]      issued_box;
  setup_t            scale_setup [3];
  aligned_t          scale_aligned [3];
  difference_t       scale_difference [3];
  normalized_t       scale_normalized [3];
  logic [7:0]        scale [3];
  logic [4:0]        scale_enable;
  logic [4:0]        scale_clk;

  assign advance = !skid_valid;
  assign pipeline_busy = hand_off_valid || (stage_valid != '0);

  bvh_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      ((advance && pipeline_busy) || rst),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], issue};
  end

  always_ff @(posedge pipeline_clk) begin
    stage_first <= {stage_first[STAGES-2:0], hand_off_slot == 3'd0};
  end

  assign issued_origin = beat[0].origin;
  assign issued_box = beat[0].record[191:0];

  always_ff @(posedge pipeline_clk) begin
    beat[0].last <= issue_last;
    beat[0].marker <= hand_off_marker;
    beat[0].slot <= hand_off_slot;
    beat[0].internal <= hand_off_internal[hand_off_slot];
    beat[0].record <= hand_off_children[256 * hand_off_slot +: 256];
    beat[0].origin <= hand_off_parent[95:0];
    beat[0].tag <= hand_off_tag;
    for (int stage = 1; stage < STAGES; stage++)
      beat[stage] <= beat[stage - 1];

    for (int axis = 0; axis < 3; axis++) begin
      setup[axis] <= setup_difference(issued_box[32 * axis +: 32], issued_origin[32 * axis +: 32]);
      setup[axis + 3] <= setup_difference(issued_box[96 + 32 * axis +: 32], issued_origin[32 * axis +: 32]);
    end
    for (int lane = 0; lane < 6; lane++) begin
      aligned[lane] <= align_difference(setup[lane]);
      difference[lane] <= subtract(aligned[lane]);
      normalized[lane] <= normalize(difference[lane]);
      offset[lane] <= scale_offset(normalized[lane], scale[lane % 3]);
    end
    beat_scale[0] <= {scale[2], scale[1], scale[0]};
    beat_scale[1] <= beat_scale[0];
    for (int axis = 0; axis < 3; axis++) begin
      bounds[8 * axis +: 8] <= low_bound(offset[axis]);
      bounds[24 + 8 * axis +: 8] <= high_bound(offset[axis + 3]);
    end
  end

  // PARENT SCALE
  // Each stage takes the parent of the first beat of a node as that beat moves in, so the scale
  // reaches the offset stage together with the node's first child.

  assign scale_enable[0] = issue && hand_off_slot == 3'd0;
  for (genvar step = 1; step < 5; step++) begin : g_scale_enable
    assign scale_enable[step] = advance && stage_valid[step - 1] && stage_first[step - 1];
  end

  for (genvar step = 0; step < 5; step++) begin : g_scale_gate
    bvh_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_enable[step] || rst),
      .test_enable (test_mode),
      .gated_clk   (scale_clk[step])
    );
  end

  always_ff @(posedge scale_clk[0]) begin
    for (int axis = 0; axis < 3; axis++)
      scale_setup[axis] <= setup_difference(hand_off_parent[96 + 32 * axis +: 32], hand_off_parent[32 * axis +: 32]);
  end

  always_ff @(posedge scale_clk[1]) begin
    for (int axis = 0; axis < 3; axis++)
      scale_aligned[axis] <= align_difference(scale_setup[axis]);
  end

  always_ff @(posedge scale_clk[2]) begin
    for (int axis = 0; axis < 3; axis++)
      scale_difference[axis] <= subtract(scale_aligned[axis]);
  end

  always_ff @(posedge scale_clk[3]) begin
    for (int axis = 0; axis < 3; axis++)
      scale_normalized[axis] <= normalize(scale_difference[axis]);
  end

  always_ff @(posedge scale_clk[4]) begin
    for (int axis = 0; axis < 3; axis++)
      scale[axis] <= biased_scale(scale_normalized[axis]);
  end

  // OUTPUT AND SKID
  // The skid register takes a beat that is not accepted, so the pipeline advances on a
  // registered condition and never waits on child_ready.
  beat_t        skid;
  beat_t        head;
  logic         skid_first;
  logic [47:0]  skid_bounds;
  logic [23:0]  skid_scale;
  logic         skid_load;
  logic         skid_clk;
  logic         output_valid;

  assign output_valid = stage_valid[STAGES-1];
  assign skid_load = advance && output_valid && !child_ready;
  assign skid_valid_next = skid_valid ? !child_ready : skid_load;

  bvh_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || rst),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= beat[STAGES-1];
    skid_first <= stage_first[STAGES-1];
    skid_bounds <= bounds;
    skid_scale <= beat_scale[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  assign head = skid_valid ? skid : beat[STAGES-1];
  assign child_valid = skid_valid || output_valid;
  assign child_first = skid_valid ? skid_first : stage_first[STAGES-1];
  assign child_last = head.last;
  assign child_marker = head.marker;
  assign child_slot = head.slot;
  assign child_internal = head.internal;
  assign child_record = head.record;
  assign child_bounds = skid_valid ? skid_bounds : bounds;
  assign child_origin = head.origin;
  assign child_scale = skid_valid ? skid_scale : beat_scale[1];
  assign child_tag = head.tag;

  // HAND-OFF CHECK
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(load && hand_off_valid && !(issue && issue_last))) else $error("hand-off register loaded over a node in progress");
  end

endmodule
