// Surface area of a record box in the 24-bit area format, one record a cycle.
module bvh_surface_area #(
  parameter int PAYLOAD_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    valid_in,
  input  logic [191:0]            box,
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic                    valid_out,
  output logic [23:0]             area,
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  localparam int LATENCY = 16;

  // TYPES
  typedef struct packed {
    logic        positive;     // maximum above minimum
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
    logic        zero;
    logic [8:0]  exponent;     // value is significand * 2^(exponent - 165)
    logic [12:0] significand;
  } extent_t;

  typedef struct packed {
    logic        zero;
    logic [9:0]  exponent;     // sum of the two extent exponents
    logic [25:0] sum_row;
    logic [25:0] carry_row;
  } partial_t;

  typedef struct packed {
    logic        zero;
    logic [25:0] product;
    logic [2:0][7:0] exponent; // biased area exponent for a product below 2, plus 0, 1 and 2
    logic [2:0]  flush;
    logic [2:0]  saturate;
    logic [1:0]  increment;    // round up for a product below 2, and for one above
  } product_t;

  typedef struct packed {
    logic [7:0]  exponent;     // of the larger operand, 0 when both are zero
    logic [7:0]  shift;
    logic [16:0] greater;
    logic [16:0] lesser;
  } sum_setup_t;

  typedef struct packed {
    logic [7:0]  exponent;
    logic [16:0] greater;
    logic [19:0] aligned;      // bit 0 also holds the sticky bit of the alignment
  } sum_aligned_t;

  typedef struct packed {
    logic [7:0]  exponent;
    logic [20:0] sum;
  } sum_t;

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

  function automatic extent_t round_extent(input normalized_t value);
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [32:0] rounded;
    logic [4:0]  lead;
    logic [32:0] exponent;
    extent_t     result;

    round_bit = value.normalized[14];
    sticky = |value.normalized[13:0];
    increment = round_bit && (sticky || value.normalized[15]);
    rounded = prefix_add({19'd0, value.normalized[27:15]}, 32'd0, increment);
    lead = 5'd27 - value.zeros;
    exponent = prefix_add({24'd0, value.exponent}, {27'd0, lead}, rounded[13]);
    result.zero = !value.positive;
    result.exponent = exponent[8:0];
    result.significand = rounded[13] ? 13'h1000 : rounded[12:0];
    return result;
  endfunction

  // Partial products to two rows
  function automatic logic [51:0] product_rows(input logic [12:0] left, input logic [12:0] right);
    logic [25:0] rows [13];
    logic [25:0] level_one [9];
    logic [25:0] level_two [6];
    logic [25:0] level_three [4];
    logic [25:0] level_four [3];
    logic [25:0] sum_row;
    logic [25:0] carry_row;

    // Thirteen rows to nine, six, four, three and two
    for (int row = 0; row < 13; row++)
      rows[row] = right[row] ? ({13'd0, left} << row) : 26'd0;
    for (int group = 0; group < 4; group++) begin
      level_one[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      level_one[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end
    level_one[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      level_two[2 * group] = level_one[3 * group] ^ level_one[3 * group + 1] ^ level_one[3 * group + 2];
      level_two[2 * group + 1] = ((level_one[3 * group] & level_one[3 * group + 1]) | (level_one[3 * group] & level_one[3 * group + 2]) | (level_one[3 * group + 1] & level_one[3 * group + 2])) << 1;
    end
    for (int group = 0; group < 2; group++) begin
      level_three[2 * group] = level_two[3 * group] ^ level_two[3 * group + 1] ^ level_two[3 * group + 2];
      level_three[2 * group + 1] = ((level_two[3 * group] & level_two[3 * group + 1]) | (level_two[3 * group] & level_two[3 * group + 2]) | (level_two[3 * group + 1] & level_two[3 * group + 2])) << 1;
    end
    level_four[0] = level_three[0] ^ level_three[1] ^ level_three[2];
    level_four[1] = ((level_three[0] & level_three[1]) | (level_three[0] & level_three[2]) | (level_three[1] & level_three[2])) << 1;
    level_four[2] = level_three[3];
    sum_row = level_four[0] ^ level_four[1] ^ level_four[2];
    carry_row = ((level_four[0] & level_four[1]) | (level_four[0] & level_four[2]) | (level_four[1] & level_four[2])) << 1;
    return {sum_row, carry_row};
  endfunction

  function automatic partial_t multiply_extents(input extent_t left, input extent_t right);
    logic [32:0] exponent;
    partial_t    result;

    exponent = prefix_add({23'd0, left.exponent}, {23'd0, right.exponent}, 1'b0);
    result.zero = left.zero || right.zero;
    result.exponent = exponent[9:0];
    {result.sum_row, result.carry_row} = product_rows(left.significand, right.significand);
    return result;
  endfunction

  // Biased area exponent of the product is the extent exponents less 306, plus 127.
  function automatic product_t add_rows(input partial_t partial);
    logic [32:0]     total;
    logic [32:0]     exponent;
    logic [2:0][7:0] exponents;
    logic [2:0]      flush;
    logic [2:0]      saturate;
    product_t        result;

    total = prefix_add({6'd0, partial.sum_row}, {6'd0, partial.carry_row}, 1'b0);
    for (int step = 0; step < 3; step++) begin
      exponent = prefix_add({22'd0, partial.exponent}, ~32'd179 + 32'(step), 1'b1);
      exponents[step] = exponent[7:0];
      flush[step] = exponent[10] || exponent[10:0] == 11'd0;
      saturate[step] = !exponent[10] && exponent[9:8] != 2'd0;
    end
    result.zero = partial.zero;
    result.product = total[25:0];
    result.exponent = exponents;
    result.flush = flush;
    result.saturate = saturate;
    result.increment[0] = total[7] && ((|total[6:0]) || total[8]);
    result.increment[1] = total[8] && ((|total[7:0]) || total[9]);
    return result;
  endfunction

  function automatic logic [23:0] round_product(input product_t value);
    logic            high;
    logic [16:0]     kept;
    logic [1:0]      increment;
    logic [32:0]     rounded;
    logic [1:0]      step;
    logic [2:0][7:0] exponents;
    logic [2:0]      flush;
    logic [2:0]      saturate;
    logic [23:0]     result;

    high = value.product[25];
    kept = high ? value.product[25:9] : value.product[24:8];
    increment = value.increment;
    rounded = prefix_add({15'd0, kept}, 32'd0, increment[high]);
    step = {1'b0, high} + {1'b0, rounded[17]};
    exponents = value.exponent;
    flush = value.flush;
    saturate = value.saturate;
    if (value.zero || flush[step])
      result = 24'h000000;
    else if (saturate[step])
      result = 24'hFFFFFF;
    else
      result = {exponents[step], rounded[17] ? 16'h0000 : rounded[15:0]};
    return result;
  endfunction

  // SUM OF TWO AREAS
  function automatic sum_setup_t setup_sum(input logic [23:0] left, input logic [23:0] right);
    logic        left_larger;
    logic [23:0] greater;
    logic [23:0] lesser;
    logic [7:0]  left_lead;
    logic [7:0]  right_lead;
    sum_setup_t  result;

    left_larger = at_least({8'd0, left}, {8'd0, right});
    greater = left_larger ? left : right;
    lesser = left_larger ? right : left;
    left_lead = exponent_difference(left[23:16], right[23:16]);
    right_lead = exponent_difference(right[23:16], left[23:16]);
    result.exponent = greater[23:16];
    result.shift = left_larger ? left_lead : right_lead;
    result.greater = {greater[23:16] != 8'd0, greater[15:0]};
    result.lesser = {lesser[23:16] != 8'd0, lesser[15:0]};
    return result;
  endfunction

  function automatic sum_aligned_t align_sum(input sum_setup_t operands);
    logic [26:0]  aligned;
    sum_aligned_t result;

    aligned = shift_right_sticky({7'd0, operands.lesser, 3'b000}, operands.shift);
    result.exponent = operands.exponent;
    result.greater = operands.greater;
    result.aligned = aligned[19:0];
    return result;
  endfunction

  function automatic sum_t add_aligned(input sum_aligned_t operands);
    logic [32:0] total;
    sum_t        result;

    total = prefix_add({12'd0, operands.greater, 3'b000}, {12'd0, operands.aligned}, 1'b0);
    result.exponent = operands.exponent;
    result.sum = total[20:0];
    return result;
  endfunction

  function automatic logic [23:0] round_sum(input sum_t value);
    logic        high;
    logic [16:0] kept;
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [32:0] rounded;
    logic [32:0] exponent;
    logic [23:0] result;

    high = value.sum[20];
    kept = high ? value.sum[20:4] : value.sum[19:3];
    round_bit = high ? value.sum[3] : value.sum[2];
    sticky = high ? (|value.sum[2:0]) : (|value.sum[1:0]);
    increment = round_bit && (sticky || kept[0]);
    rounded = prefix_add({15'd0, kept}, 32'd0, increment);
    exponent = prefix_add({24'd0, value.exponent}, {31'd0, high}, rounded[17]);
    if (value.exponent == 8'd0)
      result = 24'h000000;
    else if (exponent[8])
      result = 24'hFFFFFF;
    else
      result = {exponent[7:0], rounded[17] ? 16'h0000 : rounded[15:0]};
    return result;
  endfunction

  // EXTENTS
  setup_t        setup [3];
  aligned_t      aligned [3];
  difference_t   difference [3];
  normalized_t   normalized [3];
  extent_t       extent [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      setup[axis] <= setup_difference(box[96 + 32 * axis +: 32], box[32 * axis +: 32]);
      aligned[axis] <= align_difference(setup[axis]);
      difference[axis] <= subtract(aligned[axis]);
      normalized[axis] <= normalize(difference[axis]);
      extent[axis] <= round_extent(normalized[axis]);
    end
  end

  // PRODUCTS XY, YZ, ZX
  partial_t      partial [3];
  product_t      product [3];
  logic [23:0]   face [3];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      partial[pair] <= multiply_extents(extent[pair], extent[(pair + 1) % 3]);
      product[pair] <= add_rows(partial[pair]);
      face[pair] <= round_product(product[pair]);
    end
  end

  // (XY + YZ) + ZX
  sum_setup_t    first_setup;
  sum_aligned_t  first_aligned;
  sum_t          first_sum;
  logic [23:0]   first_area;
  logic [23:0]   last_face [4];
  sum_setup_t    second_setup;
  sum_aligned_t  second_aligned;
  sum_t          second_sum;

  always_ff @(posedge clk) begin
    first_setup <= setup_sum(face[0], face[1]);
    first_aligned <= align_sum(first_setup);
    first_sum <= add_aligned(first_aligned);
    first_area <= round_sum(first_sum);
    last_face[0] <= face[2];
    for (int stage = 1; stage < 4; stage++)
      last_face[stage] <= last_face[stage - 1];
    second_setup <= setup_sum(first_area, last_face[3]);
    second_aligned <= align_sum(second_setup);
    second_sum <= add_aligned(second_aligned);
    area <= round_sum(second_sum);
  end

  // SIDEBAND
  logic [LATENCY-1:0]      valid_stage;
  logic [PAYLOAD_BITS-1:0] payload_stage [LATENCY];

  always_ff @(posedge clk) begin
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[LATENCY-2:0], valid_in};
  end

  always_ff @(posedge clk) begin
    payload_stage[0] <= payload_in;
    for (int stage = 1; stage < LATENCY; stage++)
      payload_stage[stage] <= payload_stage[stage - 1];
  end

  assign valid_out = valid_stage[LATENCY-1];
  assign payload_out = payload_stage[LATENCY-1];

endmodule
