// Node buffer holding the even and odd record banks of both treelets.
module bvh_node_buffer
  import bvh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   write_enable,
  input  logic                   write_buffer,
  input  logic [8:0]             write_index,     // bit 0 bank, bits 8:1 word
  input  logic [RECORD_BITS-1:0] write_data,

  input  logic                   read_even,       // address cycle, registered by the macros
  input  logic                   read_odd,
  input  logic                   read_buffer,
  input  pair_t                  read_word,
  output logic [RECORD_BITS-1:0] read_even_data,  // write-back cycle, two cycles after the request
  output logic [RECORD_BITS-1:0] read_odd_data
);

  // MACRO PORTS
  logic [1:0]             bank_ce    [2];
  logic [1:0]             bank_we    [2];
  logic [7:0]             bank_addr  [2];
  logic [RECORD_BITS-1:0] bank_rdata [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic filling;
    logic draining;

    assign filling = write_enable && write_buffer == 1'(b);
    assign draining = read_buffer == 1'(b);
    assign bank_we[b][0] = filling && !write_index[0];
    assign bank_we[b][1] = filling && write_index[0];
    assign bank_ce[b][0] = bank_we[b][0] || (read_even && draining);
    assign bank_ce[b][1] = bank_we[b][1] || (read_odd && draining);
    assign bank_addr[b] = filling ? write_index[8:1] : read_word;
  end

  bvh_sram_256x256 u_nb_t0_even (
    .clk  (clk),
    .ce   (bank_ce[0][0]),
    .we   (bank_we[0][0]),
    .addr (bank_addr[0]),
    .wdata(write_data),
    .rdata(bank_rdata[0][0])
  );

  bvh_sram_256x256 u_nb_t0_odd (
    .clk  (clk),
    .ce   (bank_ce[0][1]),
    .we   (bank_we[0][1]),
    .addr (bank_addr[0]),
    .wdata(write_data),
    .rdata(bank_rdata[0][1])
  );

  bvh_sram_256x256 u_nb_t1_even (
    .clk  (clk),
    .ce   (bank_ce[1][0]),
    .we   (bank_we[1][0]),
    .addr (bank_addr[1]),
    .wdata(write_data),
    .rdata(bank_rdata[1][0])
  );

  bvh_sram_256x256 u_nb_t1_odd (
    .clk  (clk),
    .ce   (bank_ce[1][1]),
    .we   (bank_we[1][1]),
    .addr (bank_addr[1]),
    .wdata(write_data),
    .rdata(bank_rdata[1][1])
  );

  // READ REGISTERS
  // A macro output is valid only in the cycle after its read. Both read
  // registers load then, the one of the other treelet with zero, so the
  // write-back cycle merges them with an OR and has no select to fan out.
  logic [1:0] read_pending;
  logic       read_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending[0] <= (read_even || read_odd) && read_buffer == 1'b0;
      read_pending[1] <= (read_even || read_odd) && read_buffer == 1'b1;
    end
  end

  assign read_any = |read_pending;

  logic [2*RECORD_BITS-1:0] pair_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic                     read_clk;
    logic [2*RECORD_BITS-1:0] data;

    bvh_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_any | rst),
      .test_enable(test_mode),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= read_pending[b] ? {bank_rdata[b][1], bank_rdata[b][0]} : '0;
    end

    assign pair_data[b] = data;
  end

  // TREELET MERGE
  assign read_even_data = pair_data[0][RECORD_BITS-1:0] | pair_data[1][RECORD_BITS-1:0];
  assign read_odd_data = pair_data[0][2*RECORD_BITS-1:RECORD_BITS] | pair_data[1][2*RECORD_BITS-1:RECORD_BITS];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_enable && (read_even || read_odd) && write_buffer == read_buffer))
        else $error("node buffer read and write on one treelet");
    end
  end

endmodule
