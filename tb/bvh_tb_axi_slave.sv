`timescale 1ns/1ps

module bvh_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         active,
  input  longint       cycle,

  // SETTINGS
  input  int           ready_percent,        // 100 keeps both channels ready
  input  int           response_latency,     // most cycles from burst end to response
  input  logic         hold_address,
  input  logic         hold_data,
  input  logic         hold_response,
  input  longint       response_hold_from,   // responses of this burst and later are held
  input  logic         freeze_mid_burst,
  input  logic         freeze_at_split,
  input  longint       slave_error_burst,    // answered with SLVERR
  input  longint       decode_error_burst,   // answered with DECERR
  input  int unsigned  seed,
  output logic         frozen,
  output logic         writer_reset,         // at the edge before

  // WRITE ADDRESS
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,

  // WRITE DATA
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,

  // WRITE RESPONSE
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  // EVENTS, EACH HIGH FOR ONE CYCLE
  output logic         burst_done,
  output longint       burst_number,
  output logic [47:0]  burst_address,
  output logic [7:0]   burst_length,
  output logic [511:0] burst_data_first,
  output logic [63:0]  burst_strobe_first,
  output logic [511:0] burst_data_second,
  output logic [63:0]  burst_strobe_second,
  output longint       burst_offer_cycle,
  output longint       burst_first_beat_cycle,
  output longint       burst_last_beat_cycle,
  output logic         response_done,
  output longint       response_number,
  output logic [1:0]   response_code,
  output longint       response_cycle,
  output int           failures
);

  // BURST TABLE
  logic [47:0]  table_address [longint];
  logic [7:0]   table_length [longint];
  longint       table_offer_cycle [longint];
  bit           table_address_taken [longint];
  int           table_beats [longint];
  logic [511:0] table_data_first [longint];
  logic [511:0] table_data_second [longint];
  logic [63:0]  table_strobe_first [longint];
  logic [63:0]  table_strobe_second [longint];
  longint       table_first_beat [longint];
  longint       table_last_beat [longint];

  longint addresses_offered;
  longint aw_accepted;
  longint w_burst;
  int     w_beat;
  longint completed;
  longint response_queue [$];
  longint response_due [$];
  longint responses_sent;

  bit          aw_waiting;
  logic [76:0] aw_held;
  bit          w_waiting;
  logic [576:0] w_held;
  bit          b_presented;
  longint      b_number;
  bit          data_frozen;
  bit          split_held;
  int          both_reset_cycles;
  int          both_low_edges;
  int          release_edges;
  bit          in_reset;
  bit          bready_held;
  int unsigned random_state;
  bit          seeded;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: axi at cycle %0d: %s", cycle, message);
  endtask

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    burst_done = 0;
    response_done = 0;
    failures = 0;
    aw_accepted = 0;
    addresses_offered = 0;
    w_burst = 0;
    w_beat = 0;
    completed = 0;
    responses_sent = 0;
    aw_waiting = 0;
    w_waiting = 0;
    b_presented = 0;
    data_frozen = 0;
    split_held = 0;
    frozen = 0;
    both_reset_cycles = 0;
    both_low_edges = 0;
    release_edges = 0;
    writer_reset = 0;
    in_reset = 0;
    bready_held = 0;
    random_state = 32'h2545_f491;
    seeded = 0;
  end

  // DRIVERS
  always @(negedge clk) begin
    if (!seeded) begin
      random_state = seed | 32'h1;
      seeded = 1;
    end

    // An address is seen here before its first possible handshake, so the
    // first half of a split node can be held offered and unaccepted.
    if (!freeze_at_split)
      split_held = 0;
    else if (awvalid && awlen == 0 && ((awaddr + 48'd64) & 48'hfff) == 0)
      split_held = 1;

    if (split_held || data_frozen) begin
      awready <= 0;
      wready <= 0;
    end else begin
      awready <= !hold_address && chance(ready_percent);
      wready <= !hold_data && chance(ready_percent);
    end

    if (!b_presented && response_queue.size() != 0 && !hold_response
        && response_due[0] <= cycle && response_queue[0] < response_hold_from) begin
      b_presented = 1;
      b_number = response_queue[0];
      bvalid <= 1;
      bid <= 4'(b_number) ^ 4'h9;
      if (b_number == slave_error_burst)
        bresp <= 2'b10;
      else if (b_number == decode_error_burst)
        bresp <= 2'b11;
      else
        bresp <= 2'b00;
    end else if (!b_presented) begin
      bvalid <= 0;
      bid <= 4'(next_random());
      bresp <= 2'(next_random());
    end
  end

  // MONITOR
  always @(posedge clk) begin
    burst_done <= 0;
    response_done <= 0;
    writer_reset_edge();
    writer_reset <= in_reset;
    if (active && in_reset) begin
      reset_edge();
    end else if (active) begin
      if (bready_held && bready !== 1'b0)
        fail($sformatf("bready high at %s", reset_edge_name()));
      monitor_edge();
    end
  end

  // The writer is in reset from the third edge after both pins are low to the
  // second edge after either rises, and bready stays low one edge more.
  task automatic writer_reset_edge();
    if (!rst_n && !cfg_rst_n) begin
      both_low_edges++;
      release_edges = 0;
    end else if (both_low_edges > 0) begin
      release_edges++;
    end
    in_reset = both_low_edges >= 3 && release_edges <= 2;
    bready_held = both_low_edges >= 3 && release_edges == 3;
    if (release_edges >= 3)
      both_low_edges = 0;
    if (!rst_n && !cfg_rst_n)
      both_reset_cycles = 4;
    else if (both_reset_cycles > 0)
      both_reset_cycles--;
  endtask

  function automatic string reset_edge_name();
    if (release_edges == 0)
      return $sformatf("clk edge %0d after both resets fell", both_low_edges);
    return $sformatf("clk edge %0d after a reset rose", release_edges);
  endfunction

  // The fabric is reset with the writer, so every burst in flight is dropped.
  task automatic reset_edge();
    if (bready !== 1'b0)
      fail($sformatf("bready high at %s", reset_edge_name()));
    if (awvalid !== 1'b0 || wvalid !== 1'b0)
      fail($sformatf("awvalid %b wvalid %b at %s", awvalid, wvalid, reset_edge_name()));
    aw_waiting = 0;
    w_waiting = 0;
    b_presented = 0;
    w_beat = 0;
    aw_accepted = addresses_offered;
    w_burst = addresses_offered;
    completed = addresses_offered;
    response_queue.delete();
    response_due.delete();
    table_address.delete();
    table_length.delete();
    table_offer_cycle.delete();
    table_address_taken.delete();
    table_beats.delete();
    table_data_first.delete();
    table_data_second.delete();
    table_strobe_first.delete();
    table_strobe_second.delete();
    table_first_beat.delete();
    table_last_beat.delete();
  endtask

  task automatic monitor_edge();

    // address channel
    if (awvalid) begin
      if (aw_waiting) begin
        if ({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos} != aw_held)
          fail("address payload changed before awready");
      end else begin
        table_address[addresses_offered] = awaddr;
        table_length[addresses_offered] = awlen;
        table_offer_cycle[addresses_offered] = cycle;
        table_address_taken[addresses_offered] = 0;
        table_beats[addresses_offered] = 0;
        addresses_offered++;
      end
      if (awid != 0)
        fail($sformatf("awid %0d", awid));
      if (awsize != 3'd6)
        fail($sformatf("awsize %0d", awsize));
      if (awburst != 2'b01)
        fail($sformatf("awburst %0d", awburst));
      if (awlock != 0)
        fail("awlock set");
      if (awcache != 4'b0011)
        fail($sformatf("awcache %b", awcache));
      if (awprot != 0)
        fail($sformatf("awprot %b", awprot));
      if (awqos != 0)
        fail($sformatf("awqos %0d", awqos));
      if (awlen > 1)
        fail($sformatf("awlen %0d", awlen));
      if (awaddr[5:0] != 0)
        fail($sformatf("awaddr %h not line aligned", awaddr));
      if (awready) begin
        table_address_taken[aw_accepted] = 1;
        aw_accepted++;
        aw_waiting = 0;
      end else begin
        aw_waiting = 1;
        aw_held = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      end
    end else if (aw_waiting) begin
      fail("awvalid dropped before awready");
      aw_waiting = 0;
    end

    // data channel
    if (wvalid) begin
      if (w_waiting && {wdata, wstrb, wlast} != w_held)
        fail("write data changed before wready");
      if (w_burst >= addresses_offered) begin
        fail("write data offered ahead of its address");
      end else if (wready) begin
        if (wlast != (w_beat == int'(table_length[w_burst])))
          fail($sformatf("wlast %0d on beat %0d of burst %0d with awlen %0d",
                         wlast, w_beat, w_burst, table_length[w_burst]));
        if (w_beat == 0) begin
          table_data_first[w_burst] = wdata;
          table_strobe_first[w_burst] = wstrb;
        end else begin
          table_data_second[w_burst] = wdata;
          table_strobe_second[w_burst] = wstrb;
        end
        if (w_beat == 0)
          table_first_beat[w_burst] = cycle;
        table_last_beat[w_burst] = cycle;
        table_beats[w_burst]++;
        if (freeze_mid_burst && !wlast)
          data_frozen = 1;
        if (w_beat >= int'(table_length[w_burst])) begin
          w_burst++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end
      w_waiting = !wready;
      w_held = {wdata, wstrb, wlast};
    end else begin
      if (w_waiting)
        fail("wvalid dropped before wready");
      w_waiting = 0;
    end
    if (!freeze_mid_burst)
      data_frozen = 0;
    frozen <= data_frozen || (split_held && aw_waiting);

    // completed bursts
    if (completed < aw_accepted && completed < w_burst) begin
      burst_done <= 1;
      burst_number <= completed;
      burst_address <= table_address[completed];
      burst_length <= table_length[completed];
      burst_data_first <= table_data_first[completed];
      burst_strobe_first <= table_strobe_first[completed];
      burst_data_second <= table_length[completed] != 0 ? table_data_second[completed] : '0;
      burst_strobe_second <= table_length[completed] != 0 ? table_strobe_second[completed] : '0;
      burst_offer_cycle <= table_offer_cycle[completed];
      burst_first_beat_cycle <= table_first_beat[completed];
      burst_last_beat_cycle <= table_last_beat[completed];
      response_queue.push_back(completed);
      response_due.push_back(cycle + 1
                             + (response_latency > 1 ? longint'(next_random() % response_latency) : 0));
      completed++;
    end

    // response channel
    if (bvalid && b_presented) begin
      if (bready) begin
        response_done <= 1;
        response_number <= b_number;
        response_code <= bresp;
        response_cycle <= cycle;
        void'(response_queue.pop_front());
        void'(response_due.pop_front());
        b_presented = 0;
        responses_sent++;
        table_address.delete(b_number);
        table_length.delete(b_number);
        table_offer_cycle.delete(b_number);
        table_address_taken.delete(b_number);
        table_beats.delete(b_number);
        table_data_first.delete(b_number);
        table_data_second.delete(b_number);
        table_strobe_first.delete(b_number);
        table_strobe_second.delete(b_number);
        table_first_beat.delete(b_number);
        table_last_beat.delete(b_number);
      end
    end

    // bready outside a full reset
    if (both_reset_cycles == 0 && bready !== 1'b1)
      fail("bready low outside a full reset");

    if ($isunknown({awvalid, wvalid, bready}))
      fail("AXI control output unknown");
  endtask

endmodule
