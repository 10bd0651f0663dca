// Binary-node link receiver with treelet checks and node-buffer writes.
module bvh_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         accept_enable,
  input  logic         bn_valid,
  output logic         bn_ready,
  input  logic         bn_last,
  input  logic [255:0] bn_data,
  output logic         nb_wr_en,
  output logic         nb_wr_buffer,
  output logic [8:0]   nb_wr_index,
  output logic [255:0] nb_wr_data,
  output logic         load_valid,
  output logic         load_buffer,
  output logic         load_reject,
  output logic [7:0]   load_root_pair,
  input  logic         release_valid,
  input  logic         release_buffer,
  output logic         receiving,
  output logic         treelet_start,
  output logic         error_treelet
);

  import bvh_pkg::*;

  // LINK HANDSHAKE AND BUFFER OWNERSHIP
  logic       ready;
  logic       handshake;
  logic       starting;
  logic       ending;
  logic       receiving_next;
  logic       fill_buffer;       // buffer of the treelet being received, or of the next one
  logic       fill_buffer_next;
  logic [1:0] taken;             // buffer holds a treelet that is not yet released
  logic [1:0] taken_next;
  logic [1:0] released;
  logic [1:0] started;

  // The register still shows its value from before at the first edge of a reset.
  assign bn_ready = ready && !rst;
  assign handshake = bn_valid && bn_ready;
  assign starting = handshake && !receiving;
  assign ending = handshake && bn_last;
  assign receiving_next = handshake ? !bn_last : receiving;
  assign fill_buffer_next = ending ? !fill_buffer : fill_buffer;
  assign released = release_valid ? (release_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign started = starting ? (fill_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign taken_next = (taken & ~released) | started;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      receiving <= 1'b0;
      fill_buffer <= 1'b0;
      taken <= 2'b00;
    end else begin
      ready <= receiving_next || (accept_enable && !taken_next[fill_buffer_next]);
      receiving <= receiving_next;
      fill_buffer <= fill_buffer_next;
      taken <= taken_next;
    end
  end

  // INPUT REGISTER
  logic         record_valid;
  logic         record_first;
  logic         record_last;
  logic         record_buffer;
  logic [255:0] record;

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= handshake;
  end

  always_ff @(posedge clk) begin
    record_first <= !receiving;
    record_last <= bn_last;
    record_buffer <= fill_buffer;
    record <= bn_data;
  end

  // TREELET CHECKS
  logic [8:0] record_count;      // records of the current treelet so far
  logic [8:0] internal_count;    // of which have a child pair
  logic [7:0] largest_pair;
  logic       dropping;          // rejected, records are dropped up to bn_last
  logic [7:0] root_pair;
  logic [7:0] pair;
  logic [8:0] position;
  logic [8:0] internal_now;
  logic [7:0] largest_now;
  logic       dropping_now;
  logic [7:0] root_now;
  logic       overflow;
  logic       mismatch;
  logic       write;
  logic       token_reject;

  assign pair = record[PAIR_LSB +: 8];
  assign position = record_first ? 9'd0 : record_count;
  assign internal_now = (record_first ? 9'd0 : internal_count) + {8'd0, pair != 8'd0};
  assign largest_now = (record_first || pair > largest_pair) ? pair : largest_pair;
  assign dropping_now = !record_first && dropping;
  assign root_now = record_first ? pair : root_pair;
  assign overflow = position == 9'd510 && !record_last;
  assign mismatch = record_last && ({1'b0, position} != {internal_now, 1'b0} || {1'b0, largest_now} > internal_now);
  assign write = !dropping_now && !overflow;
  assign token_reject = dropping_now || mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 9'd0;
      internal_count <= 9'd0;
      largest_pair <= 8'd0;
      dropping <= 1'b0;
      root_pair <= 8'd0;
    end else if (record_valid) begin
      record_count <= dropping_now ? record_count : position + 9'd1;
      internal_count <= internal_now;
      largest_pair <= largest_now;
      dropping <= dropping_now || overflow;
      root_pair <= root_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      treelet_start <= 1'b0;
      error_treelet <= 1'b0;
    end else begin
      treelet_start <= record_valid && record_first;
      error_treelet <= record_valid && !dropping_now && (overflow || mismatch);
    end
  end

  // SURFACE AREA AND WRITE
  typedef struct packed {
    logic       write;
    logic [8:0] index;
    logic       buffer;
    logic       token;
    logic       reject;
    logic [7:0] root_pair;
    logic [AREA_LSB-1:0] fields;
  } slot_t;

  slot_t slot_in;
  slot_t slot_out;
  logic  slot_valid;
  area_t area;

  assign slot_in.write = write;
  assign slot_in.index = position + 9'd1;
  assign slot_in.buffer = record_buffer;
  assign slot_in.token = record_last;
  assign slot_in.reject = token_reject;
  assign slot_in.root_pair = root_now;
  assign slot_in.fields = record[AREA_LSB-1:0];

  bvh_surface_area #(
    .PAYLOAD_BITS ($bits(slot_t))
  ) u_surface_area (
    .clk         (clk),
    .rst         (rst),
    .valid_in    (record_valid),
    .box         (record[BOX_LSB +: 192]),
    .payload_in  (slot_in),
    .valid_out   (slot_valid),
    .area        (area),
    .payload_out (slot_out)
  );

  assign nb_wr_en = slot_valid && slot_out.write;
  assign nb_wr_buffer = slot_out.buffer;
  assign nb_wr_index = slot_out.index;
  assign nb_wr_data = {area, slot_out.fields};

  // LOAD TOKEN
  // The token leaves one cycle after the treelet's last write, so that write is in the macro first.
  always_ff @(posedge clk) begin
    if (rst)
      load_valid <= 1'b0;
    else
      load_valid <= slot_valid && slot_out.token;
  end

  always_ff @(posedge clk) begin
    load_buffer <= slot_out.buffer;
    load_reject <= slot_out.reject;
    load_root_pair <= slot_out.root_pair;
  end

endmodule
