// AXI4 write master that sends each 80-byte node as two 64-byte beats and counts responses.
module bvh_axi_writer (
  input  logic         clk,
  input  logic         rst,               // both resets asserted
  input  logic         core_rst,          // core reset alone, so offered bursts finish and none start
  input  logic         test_mode,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [767:0] rd_data,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         treelet_done,
  output logic         node_written,
  output logic         response_error
);

  import bvh_pkg::*;

  localparam int OUTSTANDING = 16;

  // FIXED ADDRESS FIELDS
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'd0;

  // BEAT LAYOUT
  // A node starts 0, 16, 32 or 48 bytes into its first line and ends in the next line.
  function automatic logic [511:0] place_first_beat(input logic [NODE_BITS-1:0] node, input logic [1:0] offset);
    return 512'(node << (128 * offset));
  endfunction

  function automatic logic [511:0] place_second_beat(input logic [NODE_BITS-1:0] node, input logic [1:0] offset);
    return 512'(node >> (512 - 128 * offset));
  endfunction

  function automatic logic [63:0] place_first_strobes(input logic [1:0] offset);
    return ~64'd0 << (16 * offset);
  endfunction

  function automatic logic [63:0] place_second_strobes(input logic [1:0] offset);
    return ~(~64'd0 << (16 * ({5'd0, offset} + 7'd1)));
  endfunction

  // ENTRY
  logic                 busy;             // an entry is being sent
  logic                 take;
  logic                 head_marker;
  logic                 head_last;
  logic [1:0]           head_offset;
  logic                 head_split;
  logic [47:6]          head_line;
  logic [NODE_BITS-1:0] node;
  logic [1:0]           offset;
  logic                 last;
  logic [47:6]          second_line;
  logic                 entry_clk;
  logic [4:0]           queued;
  logic [4:0]           owed;             // bursts offered whose response has not arrived
  logic [4:0]           fresh;            // of which were offered since the last core reset
  logic                 queue_room;

  assign head_marker = rd_data[ENTRY_MARKER_BIT];
  assign head_last = rd_data[ENTRY_LAST_BIT];
  assign head_offset = rd_data[ENTRY_ADDRESS_LSB + 4 +: 2];
  assign head_line = rd_data[ENTRY_ADDRESS_LSB + 6 +: 42];
  assign head_split = head_line[11:6] == 6'h3F;
  assign queue_room = queued <= 5'(OUTSTANDING - 2) && owed <= 5'(OUTSTANDING - 2);
  assign rd_ready = !busy && !core_rst && queue_room;
  assign take = rd_valid && rd_ready;

  bvh_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((take && !head_marker) || rst),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    node <= rd_data[NODE_BITS-1:0];
    offset <= head_offset;
    last <= head_last;
    second_line <= head_line + 42'd1;
  end

  // ADDRESS CHANNEL
  // A node whose second line starts a 4 KB page goes out as two single-beat bursts.
  logic address_valid;
  logic address_done;
  logic second_address;                   // second single-beat burst still to offer
  logic offer_second;
  logic burst_push;

  // Valids and ready are low from the first edge of a reset, where their registers still show
  // their values from before.
  assign axi_awvalid = address_valid && !rst;
  assign address_done = axi_awvalid && axi_awready;
  assign offer_second = second_address && (!axi_awvalid || address_done) && !core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      second_address <= 1'b0;
    end else if (take && !head_marker) begin
      address_valid <= 1'b1;
      second_address <= head_split;
    end else if (offer_second) begin
      address_valid <= 1'b1;
      second_address <= 1'b0;
    end else begin
      if (address_done)
        address_valid <= 1'b0;
      if (core_rst)
        second_address <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      axi_awaddr <= {head_line, 6'd0};
    else if (offer_second)
      axi_awaddr <= {second_line, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (take)
      axi_awlen <= head_split ? 8'd0 : 8'd1;
    else if (offer_second)
      axi_awlen <= 8'd0;
  end

  assign burst_push = (take && !head_marker) || offer_second;

  // DATA CHANNEL
  // The second beat of a split node belongs to the second burst, so it waits for that address.
  logic data_valid;
  logic data_done;
  logic second_beat;                      // second beat still to offer
  logic offer_beat;
  logic data_clk;
  logic split;

  assign axi_wvalid = data_valid && !rst;
  assign data_done = axi_wvalid && axi_wready;
  assign offer_beat = second_beat && (!axi_wvalid || data_done) && (!split || !second_address || offer_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      second_beat <= 1'b0;
      split <= 1'b0;
    end else if (take && !head_marker) begin
      data_valid <= 1'b1;
      second_beat <= 1'b1;
      split <= head_split;
    end else if (offer_beat) begin
      data_valid <= 1'b1;
      second_beat <= 1'b0;
    end else begin
      if (data_done)
        data_valid <= 1'b0;
      if (core_rst && split && second_address)
        second_beat <= 1'b0;
    end
  end

  bvh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((take && !head_marker) || offer_beat || rst),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take) begin
      axi_wdata <= place_first_beat(rd_data[NODE_BITS-1:0], head_offset);
      axi_wstrb <= place_first_strobes(head_offset);
      axi_wlast <= head_split;
    end else begin
      axi_wdata <= place_second_beat(node, offset);
      axi_wstrb <= place_second_strobes(offset);
      axi_wlast <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (take && !head_marker)
      busy <= 1'b1;
    else if (!axi_awvalid && !second_address && !axi_wvalid && !second_beat)
      busy <= 1'b0;
  end

  // COMPLETION QUEUE
  // One entry per burst and per marker, in stream order. A burst entry waits for its response,
  // and a marker completes once everything ahead of it has.
  typedef struct packed {
    logic marker;
    logic node_end;
    logic treelet_end;
  } event_t;

  // Counters step by one, so each next value is chosen from precomputed neighbours and the AXI
  // inputs only drive the final select.
  function automatic logic [4:0] step(input logic [4:0] count, input logic up, input logic down);
    logic [4:0] above;
    logic [4:0] below;

    above = count + 5'd1;
    below = count - 5'd1;
    if (up && !down)
      return above;
    else if (down && !up)
      return below;
    else
      return count;
  endfunction

  event_t     queue [OUTSTANDING];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       push;
  event_t     pushed;
  event_t     head;
  logic       pop;
  logic       response;
  logic       fresh_response;             // answers a burst offered since the last core reset
  logic [4:0] credits;                    // responses arrived for bursts still in the queue

  assign push = burst_push || (take && head_marker);
  assign pushed.marker = take && head_marker;
  assign pushed.node_end = offer_second || !head_split;
  assign pushed.treelet_end = offer_second ? last : head_marker || (head_last && !head_split);
  assign head = queue[queue_read];
  assign pop = queued != 5'd0 && (head.marker || credits != 5'd0);
  assign response = axi_bvalid && axi_bready;
  assign fresh_response = response && owed == fresh;

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write] <= pushed;
  end

  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queued <= 5'd0;
      credits <= 5'd0;
    end else begin
      queue_write <= queue_write + {3'd0, push};
      queue_read <= queue_read + {3'd0, pop};
      queued <= step(queued, push, pop);
      credits <= step(credits, fresh_response, pop && !head.marker);
    end
  end

  // Responses owed at a core reset are discarded as they arrive, because responses return in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 5'd0;
      fresh <= 5'd0;
    end else begin
      owed <= step(owed, burst_push, response);
      if (core_rst)
        fresh <= 5'd0;
      else
        fresh <= step(fresh, burst_push, fresh_response);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      treelet_done <= 1'b0;
      node_written <= 1'b0;
      response_error <= 1'b0;
    end else begin
      treelet_done <= pop && head.treelet_end;
      node_written <= pop && !head.marker && head.node_end;
      response_error <= fresh_response && axi_bresp != 2'b00;
    end
  end

  logic response_ready;

  assign axi_bready = response_ready && !rst;

  always_ff @(posedge clk) begin
    response_ready <= !rst;
  end

  // PROTOCOL CHECKS
  logic         address_waiting;
  logic         data_waiting;
  logic [55:0]  waiting_address;
  logic [576:0] waiting_data;

  always_ff @(posedge clk) begin
    address_waiting <= !rst && axi_awvalid && !axi_awready;
    data_waiting <= !rst && axi_wvalid && !axi_wready;
    waiting_address <= {axi_awaddr, axi_awlen};
    waiting_data <= {axi_wdata, axi_wstrb, axi_wlast};
  end

  always_ff @(posedge clk) begin
    if (address_waiting && !rst)
      assert (axi_awvalid && {axi_awaddr, axi_awlen} == waiting_address) else $error("AW changed before its handshake");
    if (data_waiting && !rst)
      assert (axi_wvalid && {axi_wdata, axi_wstrb, axi_wlast} == waiting_data) else $error("W changed before its handshake");
  end

endmodule
