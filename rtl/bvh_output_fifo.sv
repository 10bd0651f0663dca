// Output FIFO of 64 node entries in three single-port macros, with a show-ahead register.
module bvh_output_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         wr_en,
  input  logic [767:0] wr_data,
  output logic         full,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [767:0] rd_data
);

  import bvh_pkg::*;

  // POINTERS AND COUNT
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;            // entries in the macros not yet read
  logic [6:0]   stored_next;
  logic         read;              // macro read this cycle, data arrives next cycle
  logic         read_pending;
  logic         taken;

  // A write has the macros to itself, so a read waits for a cycle without one. A read is made
  // only when the show-ahead register will be free to take its data.
  assign taken = rd_valid && rd_ready;
  assign read = !wr_en && stored != 7'd0 && !read_pending && (!rd_valid || taken);
  assign stored_next = stored + {6'd0, wr_en} - {6'd0, read};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
      full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, wr_en};
      read_pointer <= read_pointer + {5'd0, read};
      stored <= stored_next;
      read_pending <= read;
      full <= stored_next == 7'(FIFO_DEPTH);
    end
  end

  // MACROS
  logic [5:0]   address;
  logic [767:0] macro_data;

  assign address = wr_en ? write_pointer : read_pointer;

  bvh_sram_64x256 u_fifo_0 (
    .clk   (clk),
    .ce    (wr_en || read),
    .we    (wr_en),
    .addr  (address),
    .wdata (wr_data[255:0]),
    .rdata (macro_data[255:0])
  );

  bvh_sram_64x256 u_fifo_1 (
    .clk   (clk),
    .ce    (wr_en || read),
    .we    (wr_en),
    .addr  (address),
    .wdata (wr_data[511:256]),
    .rdata (macro_data[511:256])
  );

  bvh_sram_64x256 u_fifo_2 (
    .clk   (clk),
    .ce    (wr_en || read),
    .we    (wr_en),
    .addr  (address),
    .wdata (wr_data[767:512]),
    .rdata (macro_data[767:512])
  );

  // SHOW-AHEAD REGISTER
  logic head_clk;

  bvh_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_pending || rst),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_data <= macro_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_pending || (rd_valid && !taken);
  end

  // WRITE CHECK
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(wr_en && full)) else $error("write to a full output FIFO");
  end

endmodule
