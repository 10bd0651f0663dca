`timescale 1ns/1ps

module bvh_tb;
  import bvh_pkg::*;

  // LIMITS
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_NODES = 16384;
  localparam int MAX_TREELETS = 4096;
  localparam int MAX_SESSIONS = 128;
  localparam int MAX_ENTRIES = 4096;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint STATUS_GUARD = 8;      // cycles of clk
  localparam longint ERROR_GUARD = 64;
  localparam longint RESET_SETTLE = 4;
  localparam longint RESET_EDGE = 2;      // cycles from the first edge that sees a reset pin low
  localparam longint WRITER_STOP = 2;     // last cycle after the rst_n edge for a new burst
  localparam longint DISABLE_GUARD = 10;
  localparam longint ENABLE_LATENCY = 5;
  localparam longint RELEASE_LATENCY = 2;
  localparam longint REJECT_LATENCY = 34;
  localparam longint WRITER_AWAITS = 14;  // responses owed from before a core reset
  localparam int FAILURE_LIMIT = 20;

  // RUN OPTIONS
  string  test_name;
  string  case_name;
  string  case_root;
  real    period_ns;
  int unsigned seed;
  longint cycle_limit;
  longint stale_cycles;
  int     failures;

  // CLOCKS AND RESETS
  logic   clk = 0;
  logic   cfg_clk = 0;
  logic   rst_n = 0;
  logic   cfg_rst_n = 0;
  longint cycle = 0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges drift across clk.
  real cfg_rise_time = -1.0;

  initial begin
    #3.7;
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
      if (cfg_clk)
        cfg_rise_time = $realtime;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN UNDER TEST
  logic         bn_valid = 0;
  logic         bn_ready;
  logic         bn_last = 0;
  logic [255:0] bn_data = '0;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic [31:0]  ring_in = '0;
  logic [31:0]  ring_out;
  logic         ring_shift = 0;
  logic         ring_capture = 0;
  logic         ring_update = 0;
  logic [15:0]  scan_out;

  bvh_emitter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .bn_valid     (bn_valid),
    .bn_ready     (bn_ready),
    .bn_last      (bn_last),
    .bn_data      (bn_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // AXI SLAVE
  logic         monitors_active = 0;
  int           ready_percent = 100;
  int           response_latency = 2;
  logic         hold_address = 0;
  logic         hold_data = 0;
  logic         hold_response = 0;
  longint       response_hold_from = NEVER;
  logic         freeze_mid_burst = 0;
  logic         freeze_at_split = 0;
  longint       slave_error_burst = -1;
  longint       decode_error_burst = -1;
  logic         frozen;
  logic         writer_reset;
  logic         burst_done;
  longint       burst_number;
  logic [47:0]  burst_address;
  logic [7:0]   burst_length;
  logic [511:0] burst_data_first;
  logic [63:0]  burst_strobe_first;
  logic [511:0] burst_data_second;
  logic [63:0]  burst_strobe_second;
  longint       burst_offer_cycle;
  longint       burst_first_beat_cycle;
  longint       burst_last_beat_cycle;
  logic         response_done;
  longint       response_number;
  logic [1:0]   response_code;
  longint       response_cycle;
  int           slave_failures;

  bvh_tb_axi_slave u_slave (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_rst_n              (cfg_rst_n),
    .active                 (monitors_active),
    .cycle                  (cycle),
    .ready_percent          (ready_percent),
    .response_latency       (response_latency),
    .hold_address           (hold_address),
    .hold_data              (hold_data),
    .hold_response          (hold_response),
    .response_hold_from     (response_hold_from),
    .freeze_mid_burst       (freeze_mid_burst),
    .freeze_at_split        (freeze_at_split),
    .slave_error_burst      (slave_error_burst),
    .decode_error_burst     (decode_error_burst),
    .seed                   (seed ^ 32'h5bd1_e995),
    .frozen                 (frozen),
    .writer_reset           (writer_reset),
    .awvalid                (axi_awvalid),
    .awready                (axi_awready),
    .awid                   (axi_awid),
    .awaddr                 (axi_awaddr),
    .awlen                  (axi_awlen),
    .awsize                 (axi_awsize),
    .awburst                (axi_awburst),
    .awlock                 (axi_awlock),
    .awcache                (axi_awcache),
    .awprot                 (axi_awprot),
    .awqos                  (axi_awqos),
    .wvalid                 (axi_wvalid),
    .wready                 (axi_wready),
    .wdata                  (axi_wdata),
    .wstrb                  (axi_wstrb),
    .wlast                  (axi_wlast),
    .bvalid                 (axi_bvalid),
    .bready                 (axi_bready),
    .bid                    (axi_bid),
    .bresp                  (axi_bresp),
    .burst_done             (burst_done),
    .burst_number           (burst_number),
    .burst_address          (burst_address),
    .burst_length           (burst_length),
    .burst_data_first       (burst_data_first),
    .burst_strobe_first     (burst_strobe_first),
    .burst_data_second      (burst_data_second),
    .burst_strobe_second    (burst_strobe_second),
    .burst_offer_cycle      (burst_offer_cycle),
    .burst_first_beat_cycle (burst_first_beat_cycle),
    .burst_last_beat_cycle  (burst_last_beat_cycle),
    .response_done          (response_done),
    .response_number        (response_number),
    .response_code          (response_code),
    .response_cycle         (response_cycle),
    .failures               (slave_failures)
  );

  // RING MONITOR
  logic [31:0] model_control;
  logic [31:0] model_base_low;
  logic [31:0] model_base_high;
  logic [31:0] model_first_index;
  logic        model_known;
  int          ring_failures;

  bvh_tb_ring_monitor u_ring_monitor (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .active          (monitors_active),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .control         (model_control),
    .base_low        (model_base_low),
    .base_high       (model_base_high),
    .first_index     (model_first_index),
    .registers_known (model_known),
    .failures        (ring_failures)
  );

  // FAILURES AND WATCHDOG
  function automatic int total_failures();
    return failures + slave_failures + ring_failures;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", total_failures(), test_name);
    end
    $finish(0);
  endtask

  always @(posedge clk) begin
    if (total_failures() >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", total_failures());
      $finish(0);
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // CASE FILES
  logic [259:0] record_line [MAX_RECORDS];
  logic [639:0] node_line [MAX_NODES];
  logic [31:0]  meta_word [4 + 4 * MAX_TREELETS];
  int           record_total;
  int           treelet_total;
  int           node_total;
  logic [31:0]  final_errors;
  int           treelet_first_record [MAX_TREELETS];
  int           treelet_records [MAX_TREELETS];
  int           treelet_nodes [MAX_TREELETS];          // -1 when the nodes depend on timing
  int           treelet_root_line [MAX_TREELETS];
  bit           treelet_rejected [MAX_TREELETS];
  int           treelet_reject_record [MAX_TREELETS];  // record at which the rejection is known
  bit           treelet_bad_tree [MAX_TREELETS];

  function automatic string case_file(input string name);
    return $sformatf("%s/%s/%s", case_root, case_name, name);
  endfunction

  task automatic read_hex_file(input string name, output bit found);
    int descriptor;
    descriptor = $fopen(case_file(name), "r");
    found = descriptor != 0;
    if (found)
      $fclose(descriptor);
    else
      fail($sformatf("case file %s not found", case_file(name)));
  endtask

  // count and pair rules
  task automatic check_treelet_rules(input int t);
    int first;
    int count;
    int internal;
    int highest;
    logic [259:0] line;
    first = treelet_first_record[t];
    count = treelet_records[t];
    internal = 0;
    highest = 0;
    for (int r = 0; r < count; r++) begin
      line = record_line[first + r];
      if (line[259:257] != 0)
        fail($sformatf("case: record line %0d has bits above bn_last", first + r));
      if (line[256] != (r == count - 1))
        fail($sformatf("case: treelet %0d has bn_last on record %0d of %0d", t, r, count));
      if (line[PAIR_LSB +: 8] != 0)
        internal++;
      if (int'(line[PAIR_LSB +: 8]) > highest)
        highest = int'(line[PAIR_LSB +: 8]);
    end
    if (count > TREELET_RECORDS) begin
      treelet_rejected[t] = 1;
      treelet_reject_record[t] = TREELET_RECORDS - 1;
    end else begin
      treelet_rejected[t] = count != 2 * internal + 1 || highest > internal;
      treelet_reject_record[t] = count - 1;
    end
    if (treelet_rejected[t] != (treelet_nodes[t] == 0))
      fail($sformatf("case: treelet %0d rejected %0d by the rules but has %0d nodes",
                     t, treelet_rejected[t], treelet_nodes[t]));
    treelet_bad_tree[t] = !treelet_rejected[t] && named_twice(t);
  endtask

  // Every pair reachable from the root is claimed once, so a malformed tree is
  // found exactly when a reachable pair is named by two reachable records.
  function automatic bit named_twice(input int t);
    int first;
    int named [256];
    int pending [$];
    int pair;
    int child;
    first = treelet_first_record[t];
    foreach (named[p])
      named[p] = 0;
    pair = int'(record_line[first][PAIR_LSB +: 8]);
    if (pair == 0)
      return 0;
    named[pair] = 1;
    pending.push_back(pair);
    while (pending.size() != 0) begin
      pair = pending.pop_front();
      for (int side = 0; side < 2; side++) begin
        child = int'(record_line[first + 2 * pair - 1 + side][PAIR_LSB +: 8]);
        if (child != 0) begin
          named[child]++;
          if (named[child] == 1)
            pending.push_back(child);
        end
      end
    end
    foreach (named[p])
      if (named[p] > 1)
        return 1;
    return 0;
  endfunction

  task automatic load_case();
    bit found_records;
    bit found_nodes;
    bit found_meta;
    int line;
    bit any_rejected;
    bit any_bad_tree;
    int known_nodes;
    read_hex_file("records.hex", found_records);
    read_hex_file("nodes.hex", found_nodes);
    read_hex_file("meta.hex", found_meta);
    if (!found_records || !found_nodes || !found_meta) begin
      finish_run();
    end
    $readmemh(case_file("meta.hex"), meta_word);
    record_total = int'(meta_word[0]);
    treelet_total = int'(meta_word[1]);
    node_total = int'(meta_word[2]);
    final_errors = meta_word[3];
    if (record_total > MAX_RECORDS || node_total > MAX_NODES || treelet_total > MAX_TREELETS
        || treelet_total < 1) begin
      fail($sformatf("case %s is outside the bench limits", case_name));
      finish_run();
    end
    // records and nodes
    $readmemh(case_file("records.hex"), record_line);
    if (node_total > 0)
      $readmemh(case_file("nodes.hex"), node_line);
    // treelet table
    line = 0;
    any_rejected = 0;
    any_bad_tree = 0;
    known_nodes = 0;
    for (int t = 0; t < treelet_total; t++) begin
      treelet_first_record[t] = int'(meta_word[4 + 4 * t]);
      treelet_records[t] = int'(meta_word[5 + 4 * t]);
      treelet_nodes[t] = meta_word[6 + 4 * t] == 32'hffff_ffff ? -1 : int'(meta_word[6 + 4 * t]);
      treelet_root_line[t] = int'(meta_word[7 + 4 * t]);
      if (treelet_first_record[t] != line || treelet_records[t] < 1)
        fail($sformatf("case: treelet %0d starts at record %0d", t, treelet_first_record[t]));
      if (treelet_nodes[t] < 0 && t != treelet_total - 1)
        fail($sformatf("case: timing-dependent treelet %0d is not the last", t));
      if (treelet_nodes[t] >= 0 && treelet_root_line[t] != known_nodes)
        fail($sformatf("case: treelet %0d root line %0d", t, treelet_root_line[t]));
      line += treelet_records[t];
      check_treelet_rules(t);
      any_rejected |= treelet_rejected[t];
      any_bad_tree |= treelet_bad_tree[t];
      if (treelet_nodes[t] > 0)
        known_nodes += treelet_nodes[t];
    end
    if (line != record_total)
      fail($sformatf("case: treelets cover %0d of %0d records", line, record_total));
    if (known_nodes != node_total)
      fail($sformatf("case: treelets hold %0d of %0d nodes", known_nodes, node_total));
    if (final_errors != {14'b0, any_bad_tree, any_rejected, 16'b0})
      fail($sformatf("case: error word %h, the records give treelet %0d tree %0d",
                     final_errors, any_rejected, any_bad_tree));
    $display("case %s: %0d treelets, %0d records, %0d nodes", case_name, treelet_total,
             record_total, node_total);
  endtask

  // RESET AND ENABLE STATE
  longint core_reset_fall = NEVER;
  longint core_reset_rise = 0;
  bit     core_reset_low = 0;
  longint enable_low_since = 0;
  bit     disabled_by_ring_reset = 0;
  bit     enable_seen = 0;
  longint ring_reset_fall = NEVER;
  longint ring_reset_rise = NEVER;

  // SESSIONS
  // A session runs from an enable or a core reset up to the next one. Node
  // indices count from first_index in each session.
  int          session_count;
  logic [47:0] session_base [MAX_SESSIONS];
  logic [23:0] session_first [MAX_SESSIONS];
  bit          session_by_enable [MAX_SESSIONS];
  longint      session_created [MAX_SESSIONS];
  longint      session_started [MAX_SESSIONS];      // first record taken
  longint      session_until [MAX_SESSIONS];        // status of the next session from here
  longint      session_disabled [MAX_SESSIONS];
  longint      session_cut [MAX_SESSIONS];          // core reset
  longint      session_enable_cycle [MAX_SESSIONS];  // cycle in which the ring's enable rose
  longint      session_awake [MAX_SESSIONS];         // first cycle out of core reset
  bit          session_ring_enabled [MAX_SESSIONS];
  longint      session_acted [MAX_SESSIONS];         // bn_ready first high at a boundary
  bit          session_act_judged [MAX_SESSIONS];
  longint      session_owed_bursts [MAX_SESSIONS];   // bursts offered before the core reset
  int          session_entry_first [MAX_SESSIONS];
  int          session_entries [MAX_SESSIONS];
  int          session_node_offset [MAX_SESSIONS];
  int          session_nodes_written [MAX_SESSIONS];
  int          session_nodes_done [MAX_SESSIONS];
  longint      session_error_response [MAX_SESSIONS];
  int          session_walked [MAX_SESSIONS];       // entries walked in order
  longint      node_done_cycle [longint];            // session and order of acknowledgement
  longint      burst_sent_cycle [longint];           // address and every beat taken
  longint      burst_answer_cycle [longint];

  int          entry_total;
  int          entry_session [MAX_ENTRIES];
  int          entry_treelet [MAX_ENTRIES];
  int          entry_offset [MAX_ENTRIES];
  longint      entry_first_cycle [MAX_ENTRIES];
  longint      entry_last_cycle [MAX_ENTRIES];
  longint      entry_reject_cycle [MAX_ENTRIES];
  bit          entry_torn [MAX_ENTRIES];
  int          entry_nodes_written [MAX_ENTRIES];
  int          entry_nodes_done [MAX_ENTRIES];
  longint      entry_last_offer [MAX_ENTRIES];     // first offer of the last node
  longint      entry_own_done [MAX_ENTRIES];
  longint      entry_possible_done [MAX_ENTRIES];
  longint      entry_certain_done [MAX_ENTRIES];
  longint      entry_finish [MAX_ENTRIES];        // latest finish that the specification allows
  longint      entry_first_beat [MAX_ENTRIES];
  longint      entry_second_beat [MAX_ENTRIES];
  longint      entry_last_beat [MAX_ENTRIES];
  longint      entry_settled [MAX_ENTRIES];       // timing-dependent treelet seen finished

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  task automatic open_session(input bit by_enable);
    int s;
    s = session_count;
    if (s == MAX_SESSIONS) begin
      fail("too many sessions");
      finish_run();
    end
    session_count++;
    session_base[s] = {model_base_high[15:0], model_base_low[31:6], 6'b0};
    session_first[s] = model_first_index[23:0];
    session_by_enable[s] = by_enable;
    session_created[s] = cycle;
    session_started[s] = NEVER;
    session_until[s] = NEVER;
    session_disabled[s] = NEVER;
    session_cut[s] = NEVER;
    session_enable_cycle[s] = by_enable ? enable_cycle() : 0;
    session_awake[s] = core_reset_low ? NEVER : core_reset_rise + RESET_EDGE;
    session_ring_enabled[s] = by_enable || enable_low_since == NEVER;
    session_acted[s] = NEVER;
    session_act_judged[s] = 0;
    session_owed_bursts[s] = by_enable ? 0 : NEVER;
    session_entry_first[s] = entry_total;
    session_entries[s] = 0;
    session_node_offset[s] = 0;
    session_nodes_written[s] = 0;
    session_nodes_done[s] = 0;
    session_error_response[s] = NEVER;
    session_walked[s] = 0;
    if (s > 0)
      session_until[s - 1] = cycle;
  endtask

  function automatic bit session_all_done(input int s, input bit certain, input longint by);
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++)
      if ((certain ? entry_certain_done[e] : entry_possible_done[e]) > by)
        return 0;
    return 1;
  endfunction

  function automatic longint status_from(input int s);
    if (s == 0)
      return 0;
    if (!session_by_enable[s])
      return session_created[s] + RESET_SETTLE;
    return act_deadline(s);
  endfunction

  // EVENT CYCLES
  // An event counts in the clk cycle whose closing edge can first take it.
  // That is the cycle of a handshake, the cycle that holds the cfg_clk edge of
  // a ring update, and after a core reset the cycle that ends at the third
  // edge after rst_n rises.

  // A ring edge that meets a clk edge reaches the synchronizer at the next one.
  function automatic longint enable_cycle();
    return cfg_rise_time == $realtime ? cycle + 1 : cycle;
  endfunction

  // The writer meets its condition for a rejected treelet once every burst
  // offered before the core reset is sent and at most WRITER_AWAITS of their
  // responses are still owed.
  function automatic longint writer_point(input int s);
    int r;
    longint owed;
    longint point;
    r = s;
    while (r > 0 && session_by_enable[r])
      r--;
    owed = session_owed_bursts[r];
    if (r == 0 || owed == 0)
      return 0;
    if (owed == NEVER || !burst_sent_cycle.exists(owed - 1))
      return NEVER;
    point = burst_sent_cycle[owed - 1];
    if (owed > WRITER_AWAITS) begin
      if (!burst_answer_cycle.exists(owed - 1 - WRITER_AWAITS))
        return NEVER;
      point = later(point, burst_answer_cycle[owed - 1 - WRITER_AWAITS]);
    end
    return point;
  endfunction

  // Done times follow stream order. A rejected treelet finishes within
  // REJECT_LATENCY of the latest of its last record, the finish of the one
  // before it and the writer's point after a core reset. The status must show
  // a finish STATUS_GUARD later, for both kinds of treelet.
  task automatic refresh_done(input int s);
    longint possible;
    longint certain;
    longint finish;
    longint writer;
    int t;
    possible = 0;
    certain = 0;
    finish = 0;
    writer = writer_point(s);
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      t = entry_treelet[e];
      if (entry_torn[e]) begin
        possible = NEVER;
        finish = NEVER;
        certain = NEVER;
      end else if (treelet_rejected[t]) begin
        possible = later(possible, entry_last_cycle[e]);
        finish = later(later(finish, entry_last_cycle[e]), writer);
        finish = finish == NEVER ? NEVER : finish + REJECT_LATENCY;
        certain = finish == NEVER ? NEVER : later(certain, finish + STATUS_GUARD);
      end else if (treelet_nodes[t] < 0) begin
        possible = later(possible, entry_own_done[e]);
        finish = later(finish, entry_settled[e]);
        certain = entry_settled[e] == NEVER ? NEVER : later(certain, entry_settled[e]);
      end else begin
        possible = later(possible, entry_own_done[e]);
        finish = later(finish, entry_own_done[e]);
        certain = entry_own_done[e] == NEVER ? NEVER
                  : later(certain, entry_own_done[e] + STATUS_GUARD);
      end
      entry_possible_done[e] = possible;
      entry_finish[e] = finish;
      entry_certain_done[e] = certain;
    end
  endtask

  // The core raises bn_ready within ENABLE_LATENCY of the cycle in which the
  // ring's enable is 1 and the core is out of reset, disabled and idle. From a
  // ring update the five cycles are the two synchronizer edges, the act, the
  // bn_ready register and one edge that a change inside the first stage's
  // setup time may lose, so a zero-delay run shows four. Idle waits for every
  // treelet taken since the last core reset. Disabled never binds, because the
  // ring cannot set enable again within a cfg_clk period of clearing it.
  function automatic longint act_deadline(input int s);
    longint ready;
    ready = later(session_enable_cycle[s], session_awake[s]);
    if (!session_ring_enabled[s] || ready == NEVER)
      return NEVER;
    if (session_by_enable[s])
      for (int k = s - 1; k >= 0; k--) begin
        for (int e = session_entry_first[k]; e < session_entry_first[k] + session_entries[k]; e++)
          ready = later(ready, entry_finish[e]);
        if (!session_by_enable[k])
          break;
      end
    return ready == NEVER ? NEVER : ready + ENABLE_LATENCY;
  endfunction

  function automatic int session_of_new_entry();
    int s;
    s = session_count - 1;
    if (s > 0 && session_by_enable[s] && session_disabled[s - 1] != NEVER
        && cycle <= session_disabled[s - 1] + DISABLE_GUARD)
      return s - 1;
    return s;
  endfunction

  // LINK DRIVER
  int send_list [$];
  int send_position;
  int link_record;
  bit link_inside;
  int link_entry;
  int link_gap_percent;
  longint builder_quiet_until;
  longint builder_hold_until;
  int reset_hold_edges;                     // edges that the builder keeps offering a torn treelet
  int torn_line;
  int first_edge_takes;
  int later_takes;
  longint records_taken;
  longint link_stalls;

  always @(negedge clk) begin
    logic [259:0] line;
    bit offer;
    offer = send_position < send_list.size() && cycle >= builder_quiet_until;
    if (offer && link_gap_percent > 0 && chance(link_gap_percent))
      offer = 0;
    if (cycle < builder_hold_until) begin
      bn_valid <= 1;
      bn_last <= 0;
      bn_data <= record_line[torn_line][255:0];
    end else if (offer) begin
      line = record_line[treelet_first_record[send_list[send_position]] + link_record];
      bn_valid <= 1;
      bn_last <= line[256];
      bn_data <= line[255:0];
    end else begin
      bn_valid <= 0;
      bn_last <= 1'(next_random());
      bn_data <= {8{next_random()}};
    end
  end

  task automatic take_record();
    int t;
    int s;
    int e;
    t = send_list[send_position];
    if (link_record == 0) begin
      s = session_of_new_entry();
      if (s != session_count - 1 && session_entries[s + 1] != 0)
        fail("treelet taken for an old session after a new one began");
      e = entry_total;
      if (e == MAX_ENTRIES) begin
        fail("too many treelets");
        finish_run();
      end
      entry_total++;
      if (session_entry_first[s] + session_entries[s] != e)
        fail("treelet order across sessions");
      entry_session[e] = s;
      entry_treelet[e] = t;
      entry_offset[e] = session_node_offset[s];
      entry_first_cycle[e] = cycle;
      entry_last_cycle[e] = NEVER;
      entry_reject_cycle[e] = NEVER;
      entry_torn[e] = 0;
      entry_nodes_written[e] = 0;
      entry_nodes_done[e] = 0;
      entry_last_offer[e] = NEVER;
      entry_own_done[e] = NEVER;
      entry_possible_done[e] = NEVER;
      entry_certain_done[e] = NEVER;
      entry_finish[e] = NEVER;
      entry_first_beat[e] = NEVER;
      entry_second_beat[e] = NEVER;
      entry_last_beat[e] = 0;
      entry_settled[e] = NEVER;
      if (!treelet_rejected[t] && treelet_nodes[t] > 0)
        session_node_offset[s] += treelet_nodes[t];
      if (session_entries[s] == 0)
        session_started[s] = cycle;
      session_entries[s]++;
      link_entry = e;
    end
    e = link_entry;
    records_taken++;
    if (treelet_rejected[t] && link_record == treelet_reject_record[t])
      entry_reject_cycle[e] = cycle;
    if (link_record == treelet_records[t] - 1) begin
      entry_last_cycle[e] = cycle;
      link_inside = 0;
      link_record = 0;
      send_position++;
      refresh_done(entry_session[e]);
    end else begin
      link_inside = 1;
      link_record++;
    end
  endtask

  // The builder shares rst_n, so a treelet torn by a core reset is dropped and
  // the next one is offered from its first record. It may first go on offering
  // the torn treelet for a few edges.
  task automatic abandon_treelet();
    if (link_inside) begin
      entry_torn[link_entry] = 1;
      torn_line = treelet_first_record[send_list[send_position]] + link_record;
      builder_hold_until = cycle + reset_hold_edges;
      link_inside = 0;
      link_record = 0;
      send_position++;
    end
  endtask

  // LINK READY RULES
  bit     link_open = 0;

  // The release is not seen at the ports. The first offer of the treelet's
  // last node follows it, and so does the finish of a rejected treelet.
  function automatic bit next_buffer_free();
    int s;
    int peer;
    s = session_count - 1;
    if (session_entries[s] < 2)
      return 1;
    peer = session_entry_first[s] + session_entries[s] - 2;
    if (treelet_rejected[entry_treelet[peer]])
      return entry_finish[peer] != NEVER && entry_finish[peer] + RELEASE_LATENCY <= cycle;
    return entry_last_offer[peer] != NEVER && entry_last_offer[peer] + RELEASE_LATENCY <= cycle;
  endfunction

  function automatic bit old_session_pending();
    int s;
    s = session_count - 1;
    if (s < 1 || !session_by_enable[s])
      return 0;
    return !session_all_done(s - 1, 0, cycle);
  endfunction

  task automatic link_edge();
    bit in_reset;
    begin
      in_reset = core_reset_low ? cycle >= core_reset_fall + RESET_EDGE
                                : cycle <= core_reset_rise + 1;

      // bn_ready rules
      if (in_reset && bn_ready !== 1'b0)
        fail(core_reset_low ? $sformatf("bn_ready high at clk edge %0d after rst_n fell",
                                        cycle - core_reset_fall + 1)
                            : "bn_ready high in core reset");
      else if (!core_reset_low && !in_reset) begin
        if (link_inside && bn_ready !== 1'b1)
          fail("bn_ready low inside a treelet");
        if (!link_inside && !enable_seen && bn_ready !== 1'b0)
          fail("bn_ready high before the core was enabled");
        if (!link_inside && enable_low_since != NEVER && cycle >= enable_low_since + DISABLE_GUARD
            && bn_ready !== 1'b0)
          fail(disabled_by_ring_reset ? $sformatf("bn_ready high %0d cycles after cfg_rst_n fell",
                                                  cycle - enable_low_since)
                                      : "bn_ready high after a disable");
        if (!link_inside && old_session_pending() && cycle >= session_created[session_count - 1] + 2
            && bn_ready !== 1'b0)
          fail("bn_ready high before the earlier treelets finished");
        if (!link_inside && link_open && enable_low_since == NEVER && next_buffer_free()
            && bn_ready !== 1'b1)
          fail("bn_ready low while the next buffer is free");
      end
      if (bn_ready === 1'b1 && !link_inside && !core_reset_low)
        link_open = 1;
      if (bn_valid && !bn_ready && link_inside)
        link_stalls++;

      // handshake
      // A record taken at the second edge after rst_n falls belongs to the
      // torn treelet.
      if (bn_valid && bn_ready) begin
        if (core_reset_low) begin
          if (cycle >= core_reset_fall + RESET_EDGE)
            fail($sformatf("record taken at clk edge %0d after rst_n fell",
                           cycle - core_reset_fall + 1));
          later_takes++;
          torn_line++;
        end else begin
          if (!rst_n)
            first_edge_takes++;
          take_record();
        end
      end
    end
  endtask

  // RESET AND ENABLE EVENTS
  task automatic reset_and_enable_events();
    begin
      if (!rst_n && !core_reset_low) begin
        core_reset_low = 1;
        core_reset_fall = cycle;
        session_cut[session_count - 1] = cycle;
        abandon_treelet();
        builder_quiet_until = cycle + RESET_SETTLE;
        open_session(0);
        link_open = 0;
      end else if (rst_n && core_reset_low) begin
        core_reset_low = 0;
        core_reset_rise = cycle;
        session_awake[session_count - 1] = cycle + RESET_EDGE;
      end
      // The clk copy of the ring reset disables the core from the second edge
      // after cfg_rst_n falls, long before the ring clears enable.
      if (!cfg_rst_n && enable_low_since == NEVER) begin
        enable_low_since = cycle;
        disabled_by_ring_reset = 1;
        session_disabled[session_count - 1] = cycle;
      end
      if (cfg_rst_n && model_known && model_control[0] && enable_low_since != NEVER) begin
        enable_low_since = NEVER;
        enable_seen = 1;
        open_session(1);
        link_open = 0;
      end else if (model_known && !model_control[0] && enable_low_since == NEVER) begin
        enable_low_since = cycle;
        disabled_by_ring_reset = 0;
        session_disabled[session_count - 1] = cycle;
      end
    end
  endtask

  // NODE ASSEMBLY
  localparam logic [47:0] PAGE_MASK = 48'hfff;

  bit          half_pending;
  logic [47:0] half_line;
  int          half_lane;
  logic [511:0] half_data;
  int          half_session;
  longint      half_first_beat;
  longint      half_offer;
  int          split_nodes;
  longint      burst_session [longint];
  longint      burst_node_key [longint];
  logic [639:0] image [longint];
  longint      first_node_beat = NEVER;
  longint      last_node_beat = 0;
  int          nodes_seen;
  longint      bursts_completed;
  longint      held_burst = NEVER;
  longint      held_response_cycle = NEVER;

  function automatic logic [63:0] lanes_from(input int lane);
    return ~64'b0 << lane;
  endfunction

  function automatic logic [63:0] lanes_below(input int lane);
    return lane >= 64 ? ~64'b0 : ~(~64'b0 << lane);
  endfunction

  function automatic int lowest_lane(input logic [63:0] strobe);
    for (int k = 0; k < 64; k++)
      if (strobe[k])
        return k;
    return 64;
  endfunction

  function automatic logic [511:0] strobe_mask(input logic [63:0] strobe);
    logic [511:0] mask;
    for (int k = 0; k < 64; k++)
      mask[8 * k +: 8] = {8{strobe[k]}};
    return mask;
  endfunction

  function automatic int session_of_burst(input longint offer);
    for (int s = session_count - 1; s >= 0; s--)
      if (session_started[s] <= offer)
        return s;
    return -1;
  endfunction

  task automatic check_beat_lanes(input logic [511:0] data, input logic [63:0] strobe,
                                  input string which);
    if ((data & ~strobe_mask(strobe)) != 0)
      fail($sformatf("%s beat of burst %0d has data outside its strobes", which, burst_number));
  endtask

  task automatic burst_edge();
    int lane;
    int s;
    logic [639:0] node;
    logic [47:0] line;
    if (burst_done) begin
      bursts_completed = burst_number + 1;
      burst_sent_cycle[burst_number] = cycle - 1;
      refresh_done(session_count - 1);
      line = burst_address;
      lane = lowest_lane(burst_strobe_first);
      s = session_of_burst(burst_offer_cycle);
      burst_session[burst_number] = s;
      if (s < 0) begin
        fail($sformatf("burst to %h before any treelet was taken", line));
      end else if (session_cut[s] != NEVER
                   && burst_offer_cycle > session_cut[s] + WRITER_STOP) begin
        fail($sformatf("burst to %h started in a core reset", line));
      end
      // lanes
      check_beat_lanes(burst_data_first, burst_strobe_first, "first");
      if (burst_length == 1)
        check_beat_lanes(burst_data_second, burst_strobe_second, "second");
      // A core reset may leave a split node without its second half.
      if (half_pending && half_session != s) begin
        if (half_session < 0 || session_cut[half_session] == NEVER)
          fail("a split node lost its second half");
        half_pending = 0;
      end
      // second half, first half, whole node
      if (half_pending) begin
        half_pending = 0;
        if (burst_length != 0 || line != half_line + 48'd64
            || burst_strobe_first != lanes_below(half_lane + 16))
          fail($sformatf("second half of the split node at %h: awlen %0d address %h strobes %h",
                         half_line + half_lane, burst_length, line, burst_strobe_first));
        for (int j = 0; j < NODE_BYTES; j++)
          node[8 * j +: 8] = half_lane + j < 64 ? half_data[8 * (half_lane + j) +: 8]
                                                : burst_data_first[8 * (half_lane + j - 64) +: 8];
        split_nodes++;
        accept_node(s, half_line + 48'(half_lane), node, burst_number, half_offer,
                    half_first_beat, burst_last_beat_cycle);
      end else if (lane > 48 || lane % 16 != 0 || burst_strobe_first != lanes_from(lane)) begin
        fail($sformatf("burst %0d to %h starts with strobes %h", burst_number, line,
                       burst_strobe_first));
      end else if (burst_length == 0) begin
        if (((line + 48'd64) & PAGE_MASK) != 0)
          fail($sformatf("single-beat burst to %h away from a 4 KB boundary", line));
        half_pending = 1;
        half_line = line;
        half_lane = lane;
        half_data = burst_data_first;
        half_session = s;
        half_first_beat = burst_first_beat_cycle;
        half_offer = burst_offer_cycle;
      end else begin
        if (((line + 48'd64) & PAGE_MASK) == 0)
          fail($sformatf("burst to %h crosses a 4 KB boundary", line));
        if (burst_strobe_second != lanes_below(lane + 16))
          fail($sformatf("burst %0d to %h ends with strobes %h", burst_number, line,
                         burst_strobe_second));
        for (int j = 0; j < NODE_BYTES; j++)
          node[8 * j +: 8] = lane + j < 64 ? burst_data_first[8 * (lane + j) +: 8]
                                           : burst_data_second[8 * (lane + j - 64) +: 8];
        accept_node(s, line + 48'(lane), node, burst_number, burst_offer_cycle,
                    burst_first_beat_cycle, burst_last_beat_cycle);
      end
    end
  endtask

  function automatic longint node_key(input int s, input int offset);
    return (longint'(s) << 32) | longint'(offset);
  endfunction

  function automatic int entry_of_offset(input int s, input int offset);
    int t;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      t = entry_treelet[e];
      if (treelet_rejected[t] || entry_torn[e])
        continue;
      if (treelet_nodes[t] < 0 && offset >= entry_offset[e] && offset < entry_offset[e] + 256)
        return e;
      if (offset >= entry_offset[e] && offset < entry_offset[e] + treelet_nodes[t])
        return e;
    end
    return -1;
  endfunction

  task automatic accept_node(input int s, input logic [47:0] address, input logic [639:0] node,
                             input longint last_burst, input longint offer,
                             input longint first_beat, input longint last_beat);
    logic [47:0] distance;
    logic [47:0] index;
    int offset;
    int e;
    longint key;
    if (s < 0)
      return;
    distance = address - session_base[s];
    index = distance / 48'd80;
    if (distance % 48'd80 != 0 || index >= 48'h100_0000) begin
      fail($sformatf("node at %h is not a node address of base %h", address, session_base[s]));
      return;
    end
    offset = int'((index[23:0] - session_first[s]) & 24'hff_ffff);
    e = entry_of_offset(s, offset);
    if (e < 0) begin
      fail($sformatf("node index %h written, no treelet taken owns it", index[23:0]));
      return;
    end
    key = node_key(s, offset);
    if (image.exists(key)) begin
      fail($sformatf("node index %h written twice", index[23:0]));
      return;
    end
    if (entry_last_cycle[e] == NEVER || entry_last_cycle[e] > first_beat)
      fail($sformatf("node of treelet %0d written before its last record", entry_treelet[e]));
    if (entry_settled[e] != NEVER)
      fail($sformatf("node of treelet %0d written after it was counted done", entry_treelet[e]));
    for (int p = session_entry_first[s]; p < e; p++)
      if (!treelet_rejected[entry_treelet[p]] && !entry_torn[p]
          && entry_nodes_written[p] != treelet_nodes[entry_treelet[p]]) begin
        fail($sformatf("node of treelet %0d written before treelet %0d was complete",
                       entry_treelet[e], entry_treelet[p]));
        break;
      end
    image[key] = node;
    burst_node_key[last_burst] = key;
    entry_nodes_written[e]++;
    session_nodes_written[s]++;
    nodes_seen++;
    if (entry_nodes_written[e] == treelet_nodes[entry_treelet[e]])
      entry_last_offer[e] = offer;
    if (first_beat < entry_first_beat[e]) begin
      entry_second_beat[e] = entry_first_beat[e];
      entry_first_beat[e] = first_beat;
    end else if (first_beat < entry_second_beat[e]) begin
      entry_second_beat[e] = first_beat;
    end
    if (last_beat > entry_last_beat[e])
      entry_last_beat[e] = last_beat;
    if (first_beat < first_node_beat)
      first_node_beat = first_beat;
    if (last_beat > last_node_beat)
      last_node_beat = last_beat;
  endtask

  // RESPONSES
  task automatic response_edge();
    longint key;
    int s;
    int offset;
    int e;
    if (response_done) begin
      burst_answer_cycle[response_number] = response_cycle;
      refresh_done(session_count - 1);
      if (response_number == held_burst)
        held_response_cycle = response_cycle;
      s = burst_session.exists(response_number) ? int'(burst_session[response_number]) : -1;
      if (s >= 0 && response_code != 2'b00 && session_error_response[s] == NEVER)
        session_error_response[s] = response_cycle;
      if (burst_node_key.exists(response_number)) begin
        key = burst_node_key[response_number];
        s = int'(key >>> 32);
        offset = int'(key & 64'hffff_ffff);
        node_done_cycle[node_key(s, session_nodes_done[s])] = response_cycle;
        session_nodes_done[s]++;
        e = entry_of_offset(s, offset);
        entry_nodes_done[e]++;
        if (treelet_nodes[entry_treelet[e]] < 0) begin
          if (entry_own_done[e] == NEVER)
            entry_own_done[e] = response_cycle;
        end else if (entry_nodes_done[e] == treelet_nodes[entry_treelet[e]]) begin
          entry_own_done[e] = response_cycle;
        end
        refresh_done(s);
        burst_node_key.delete(response_number);
      end
      burst_session.delete(response_number);
    end
  endtask

  // IDLE WRITER
  task automatic idle_edge();
    int s;
    s = session_count - 1;
    if (hold_data || freeze_mid_burst || freeze_at_split || half_pending || core_reset_low
        || cycle < core_reset_rise + 200)
      return;
    if (!session_all_done(s, 1, cycle)
        || (s > 0 && session_cut[s - 1] == NEVER && !session_all_done(s - 1, 1, cycle)))
      return;
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      fail("AXI valid with every treelet done");
  endtask

  // WRITER AFTER A RESET OF BOTH DOMAINS
  // No burst can be owed until a record is taken after the reset.
  bit writer_cleared = 0;

  task automatic cleared_writer_edge();
    if (writer_reset)
      writer_cleared = 1;
    if (writer_cleared && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
      fail("AXI valid after a reset of both domains, before any record was taken");
    if (writer_cleared && bn_valid && bn_ready && !writer_reset)
      writer_cleared = 0;
  endtask

  // WRITER AFTER A CORE RESET
  // Bursts are numbered in the order of their addresses, as the slave does.
  longint addresses_seen = 0;
  bit     address_waiting = 0;

  task automatic address_edge();
    int s;
    s = session_count - 1;
    if (axi_awvalid === 1'b1 && !address_waiting)
      addresses_seen++;
    address_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
    if (core_reset_low && cycle == core_reset_fall + WRITER_STOP
        && session_owed_bursts[s] == NEVER)
      session_owed_bursts[s] = addresses_seen;
    if (writer_reset)
      session_owed_bursts[s] = 0;
  endtask

  // ENABLE LATENCY
  // The act is seen as the first bn_ready at a treelet boundary. It is judged
  // only while the enable stays up to the deadline.
  int     enables_timed = 0;
  longint enable_worst = 0;

  task automatic act_edge();
    int s;
    longint deadline;
    s = session_count - 1;
    if (session_acted[s] == NEVER && bn_ready === 1'b1 && !link_inside && !core_reset_low)
      session_acted[s] = cycle;
    if (session_act_judged[s])
      return;
    deadline = act_deadline(s);
    if (deadline == NEVER || (session_acted[s] == NEVER && cycle < deadline))
      return;
    session_act_judged[s] = 1;
    if (session_disabled[s] <= deadline)
      return;
    if (session_acted[s] > deadline) begin
      fail($sformatf("the core did not act on the enable within %0d cycles of cycle %0d",
                     ENABLE_LATENCY, deadline - ENABLE_LATENCY));
    end else begin
      enables_timed++;
      enable_worst = later(enable_worst, session_acted[s] - deadline + ENABLE_LATENCY);
    end
  endtask

  // EDGE MONITOR
  always @(posedge clk)
    if (monitors_active) begin
      cleared_writer_edge();
      idle_edge();
      act_edge();
      link_edge();
      reset_and_enable_events();
      address_edge();
      burst_edge();
      response_edge();
    end

  // STATUS CHECKS
  longint status_checks;
  longint status_skips;

  function automatic int count_done(input int s, input bit certain, input longint by);
    int count;
    count = 0;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      if ((certain ? entry_certain_done[e] : entry_possible_done[e]) > by)
        break;
      count++;
    end
    return count;
  endfunction

  function automatic int count_nodes_done(input int s, input longint by);
    int count;
    count = 0;
    for (int k = 0; k < session_nodes_done[s]; k++)
      if (node_done_cycle[node_key(s, k)] <= by)
        count++;
    return count;
  endfunction

  task automatic check_flag(input string name, input bit value, input bit must, input bit may);
    if (must && !value)
      fail($sformatf("status %s clear", name));
    if (!may && value)
      fail($sformatf("status %s set", name));
  endtask

  // A capture returns values at most four cfg_clk periods old, so every
  // figure lies between its value at the capture and its value that long before.
  task automatic check_status(input longint capture, input logic [31:0] status,
                              input logic [31:0] nodes);
    longint high;
    longint low;
    int s;
    int done_low;
    int done_high;
    int done;
    int nodes_low;
    int nodes_high;
    bit must;
    bit may;
    int t;
    longint age;
    high = capture;
    low = capture - stale_cycles - STATUS_GUARD;
    if (ring_reset_rise != NEVER && low < ring_reset_rise + 20 && high >= ring_reset_fall) begin
      status_skips++;
      return;
    end
    if (ring_reset_fall != NEVER && ring_reset_rise == NEVER) begin
      status_skips++;
      return;
    end
    s = -1;
    for (int k = session_count - 1; k >= 0; k--)
      if (status_from(k) <= low) begin
        s = k;
        break;
      end
    if (s < 0 || session_until[s] <= high) begin
      status_skips++;
      return;
    end
    status_checks++;

    // counts
    if (status[30:19] != 0)
      fail($sformatf("status %h has reserved bits set", status));

    done = int'(status[15:0]);
    done_low = count_done(s, 1, low);
    done_high = count_done(s, 0, high);
    if (done < done_low || done > done_high)
      fail($sformatf("treelets_done %0d, expected %0d to %0d", done, done_low, done_high));

    nodes_low = count_nodes_done(s, low);
    nodes_high = count_nodes_done(s, high);
    if (int'(nodes) < nodes_low || int'(nodes) > nodes_high) begin
      age = 0;
      if (int'(nodes) < session_nodes_done[s])
        age = capture - node_done_cycle[node_key(s, int'(nodes))];
      fail($sformatf("nodes_written %0d, expected %0d to %0d (a value %0d cycles old)",
                     nodes, nodes_low, nodes_high, age));
    end

    // sticky errors
    must = 0;
    may = 0;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      if (entry_reject_cycle[e] <= high)
        may = 1;
      if (entry_reject_cycle[e] != NEVER && entry_reject_cycle[e] + ERROR_GUARD <= low)
        must = 1;
    end
    check_flag("error_treelet", status[STATUS_ERROR_TREELET], must, may);

    must = 0;
    may = 0;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      t = entry_treelet[e];
      if (treelet_bad_tree[t] && entry_last_cycle[e] <= high)
        may = 1;
      if (treelet_bad_tree[t] && entry_certain_done[e] <= low)
        must = 1;
    end
    check_flag("error_tree", status[STATUS_ERROR_TREE], must, may);

    check_flag("error_response", status[STATUS_ERROR_RESPONSE],
               session_error_response[s] <= low - STATUS_GUARD, session_error_response[s] <= high);

    // busy
    must = 0;
    may = 0;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      if (entry_first_cycle[e] <= low - STATUS_GUARD && entry_possible_done[e] > high)
        must = 1;
      if (entry_first_cycle[e] <= high && entry_certain_done[e] > low)
        may = 1;
    end
    check_flag("busy", status[STATUS_BUSY], must, may);

    // The status alone tells when a treelet of timing-dependent nodes is done.
    for (int k = 0; k < done && k < session_entries[s]; k++)
      if (treelet_nodes[entry_treelet[session_entry_first[s] + k]] < 0
          && entry_settled[session_entry_first[s] + k] == NEVER) begin
        entry_settled[session_entry_first[s] + k] = capture;
        refresh_done(s);
      end

    if (done > session_walked[s])
      walk_finished(s, done);
  endtask

  // WALKS
  function automatic string node_difference(input logic [639:0] actual,
                                            input logic [639:0] expected);
    for (int k = 0; k < NODE_BYTES; k++)
      if ((k < 16 || k > 18) && actual[8 * k +: 8] != expected[8 * k +: 8])
        return $sformatf("byte %0d is %h, expected %h", k, actual[8 * k +: 8],
                         expected[8 * k +: 8]);
    return "";
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++)
      count += value[k];
    return count;
  endfunction

  // The nodes of a treelet are found from its root, whose index follows from
  // the nodes written before it. Children of a node have consecutive indices
  // from its child base, in slot order, both in the case file and in memory.
  task automatic walk_entry(input int e, input bit partial);
    int s;
    int t;
    int count;
    int exp_stack [$];
    int act_stack [$];
    bit visited [int];
    int expected_line;
    int actual_offset;
    int children;
    int child_line;
    int child_offset;
    logic [639:0] actual;
    logic [639:0] expected;
    logic [23:0] child_base;
    longint key;
    string difference;
    int visits;
    s = entry_session[e];
    t = entry_treelet[e];
    if (treelet_rejected[t])
      return;
    count = treelet_nodes[t] < 0 ? 256 : treelet_nodes[t];
    exp_stack.push_back(treelet_root_line[t]);
    act_stack.push_back(entry_offset[e]);
    visits = 0;
    while (act_stack.size() != 0) begin
      expected_line = exp_stack.pop_back();
      actual_offset = act_stack.pop_back();
      key = node_key(s, actual_offset);
      if (!image.exists(key)) begin
        if (!partial)
          fail($sformatf("treelet %0d: node index %h never written", t,
                         session_first[s] + 24'(actual_offset)));
        continue;
      end
      if (visited.exists(actual_offset)) begin
        fail($sformatf("treelet %0d: node index %h reached twice", t,
                       session_first[s] + 24'(actual_offset)));
        continue;
      end
      visited[actual_offset] = 1;
      visits++;
      // fields, then children
      actual = image[key];
      child_base = actual[128 +: 24];
      children = popcount8(actual[120 +: 8]);
      if (treelet_nodes[t] >= 0) begin
        expected = node_line[expected_line];
        difference = node_difference(actual, expected);
        if (difference != "") begin
          fail($sformatf("treelet %0d: node index %h (case line %0d): %s", t,
                         session_first[s] + 24'(actual_offset), expected_line, difference));
          continue;
        end
      end
      if (children == 0) begin
        if (child_base != 0)
          fail($sformatf("treelet %0d: node index %h has child base %h and no internal child",
                         t, session_first[s] + 24'(actual_offset), child_base));
        continue;
      end
      for (int j = children - 1; j >= 0; j--) begin
        child_offset = int'((child_base + 24'(j) - session_first[s]) & 24'hff_ffff);
        child_line = int'(expected[128 +: 24]) + j;
        if (child_offset <= actual_offset && treelet_nodes[t] >= 0 || child_offset < entry_offset[e]
            || child_offset >= entry_offset[e] + count) begin
          fail($sformatf("treelet %0d: node index %h has child %h outside the treelet", t,
                         session_first[s] + 24'(actual_offset), child_base + 24'(j)));
          continue;
        end
        if (treelet_nodes[t] >= 0 && (child_line < treelet_root_line[t]
            || child_line >= treelet_root_line[t] + count)) begin
          fail($sformatf("case: treelet %0d line %0d names child line %0d", t, expected_line,
                         child_line));
          continue;
        end
        exp_stack.push_back(child_line);
        act_stack.push_back(child_offset);
      end
    end
    if (treelet_nodes[t] < 0) begin
      if (visits != entry_nodes_written[e])
        fail($sformatf("treelet %0d: %0d nodes written, %0d reached from its root", t,
                       entry_nodes_written[e], visits));
    end else if (!partial && visits != treelet_nodes[t]) begin
      fail($sformatf("treelet %0d: %0d of %0d nodes reached", t, visits, treelet_nodes[t]));
    end
  endtask

  task automatic walk_finished(input int s, input int done);
    int e;
    while (session_walked[s] < done && session_walked[s] < session_entries[s]) begin
      e = session_entry_first[s] + session_walked[s];
      if (!treelet_rejected[entry_treelet[e]] && treelet_nodes[entry_treelet[e]] >= 0
          && entry_nodes_done[e] != treelet_nodes[entry_treelet[e]])
        fail($sformatf("treelet %0d counted done with %0d of %0d nodes acknowledged",
                       entry_treelet[e], entry_nodes_done[e], treelet_nodes[entry_treelet[e]]));
      walk_entry(e, 0);
      session_walked[s]++;
    end
  endtask

  // RING ACCESS
  longint ring_edge_cycle;

  task automatic ring_step(input logic shift, input logic capture, input logic update,
                           input logic [31:0] data);
    @(negedge cfg_clk);
    ring_shift <= shift;
    ring_capture <= capture;
    ring_update <= update;
    ring_in <= data;
    @(posedge cfg_clk);
    ring_edge_cycle = cycle;
  endtask

  task automatic ring_idle();
    @(negedge cfg_clk);
    ring_shift <= 0;
    ring_capture <= 0;
    ring_update <= 0;
    ring_in <= next_random();
  endtask

  task automatic ring_write(input logic [31:0] words [6]);
    for (int k = 5; k >= 0; k--)
      ring_step(1, 0, 0, words[k]);
    ring_step(0, 0, 1, next_random());
    ring_idle();
  endtask

  task automatic ring_read(output logic [31:0] words [6], output longint capture);
    ring_step(0, 1, 0, next_random());
    capture = ring_edge_cycle;
    shift_out(words);
  endtask

  task automatic shift_out(output logic [31:0] words [6]);
    for (int k = 5; k >= 0; k--) begin
      @(negedge cfg_clk);
      words[k] = ring_out;
      if (k > 0) begin
        ring_shift <= 1;
        ring_capture <= 0;
        ring_in <= next_random();
      end else begin
        ring_shift <= 0;
        ring_in <= next_random();
      end
    end
  endtask

  // RING SERVER
  // Reads and writes run in this one process, so that their checks are built once.
  localparam int RING_READ = 1;
  localparam int RING_WRITE = 2;

  int          ring_command = 0;
  logic [31:0] ring_words [6];
  longint      ring_capture_cycle;

  always begin
    wait (ring_command != 0);
    if (ring_command == RING_READ) begin
      ring_read(ring_words, ring_capture_cycle);
      check_status(ring_capture_cycle, ring_words[STAGE_STATUS], ring_words[STAGE_NODES_WRITTEN]);
    end else begin
      ring_write(ring_words);
    end
    ring_command = 0;
  end

  task automatic ring_serve(input int command);
    ring_command = command;
    wait (ring_command == 0);
  endtask

  task automatic read_status();
    ring_serve(RING_READ);
  endtask

  task automatic configure(input bit enable, input logic [47:0] base, input logic [23:0] first);
    ring_words[STAGE_CONTROL] = {31'(next_random()), enable};
    ring_words[STAGE_BASE_LOW] = {base[31:6], 6'(next_random())};
    ring_words[STAGE_BASE_HIGH] = {16'(next_random()), base[47:32]};
    ring_words[STAGE_FIRST_INDEX] = {8'(next_random()), first};
    ring_words[STAGE_STATUS] = next_random();
    ring_words[STAGE_NODES_WRITTEN] = next_random();
    ring_serve(RING_WRITE);
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_sent();
    return send_position >= send_list.size() && !link_inside;
  endfunction

  function automatic bit everything_done();
    return all_sent() && session_all_done(session_count - 1, 1, NEVER - 1);
  endfunction

  task automatic wait_done(input bit poll);
    while (!everything_done())
      if (poll)
        read_status();
      else
        @(negedge clk);
  endtask

  task automatic wait_entries_taken(input int count, input int records_into_next);
    while (entry_total < count || (records_into_next > 0 && link_record < records_into_next))
      @(negedge clk);
  endtask

  task automatic settle(input int count);
    repeat (count) begin
      @(posedge clk);
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail("AXI valid with nothing left to write");
    end
  endtask

  // FINAL CHECKS
  task automatic final_checks(input bit expect_whole_case);
    logic [31:0] words [6];
    int s;
    int expected_done;
    int t;
    bit rejected;
    bit bad_tree;
    // status
    settle(80);
    read_status();
    words = ring_words;
    s = session_count - 1;
    expected_done = 0;
    rejected = 0;
    bad_tree = 0;
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++) begin
      t = entry_treelet[e];
      expected_done++;
      rejected |= treelet_rejected[t];
      bad_tree |= treelet_bad_tree[t];
    end
    if (words[STAGE_STATUS] != {1'b0, 12'b0, session_error_response[s] != NEVER, bad_tree, rejected,
                                16'(expected_done)})
      fail($sformatf("final status %h, expected %0d treelets, errors %0d%0d%0d, not busy",
                     words[STAGE_STATUS], expected_done, session_error_response[s] != NEVER,
                     bad_tree, rejected));
    if (int'(words[STAGE_NODES_WRITTEN]) != session_nodes_done[s]
        || session_nodes_done[s] != session_nodes_written[s])
      fail($sformatf("final nodes_written %0d, %0d written and %0d acknowledged",
                     words[STAGE_NODES_WRITTEN], session_nodes_written[s], session_nodes_done[s]));
    if (words[STAGE_CONTROL] != model_control || words[STAGE_BASE_LOW] != model_base_low
        || words[STAGE_BASE_HIGH] != model_base_high
        || words[STAGE_FIRST_INDEX] != model_first_index)
      fail("ring registers read back wrong");

    // memory image
    for (int k = 0; k < session_count; k++) begin
      if (session_cut[k] == NEVER) begin
        walk_finished(k, session_entries[k]);
        if (session_nodes_written[k] != session_node_offset[k] && !has_timing_dependent(k))
          fail($sformatf("session %0d: %0d nodes written, %0d expected", k,
                         session_nodes_written[k], session_node_offset[k]));
      end else begin
        for (int e = session_entry_first[k] + session_walked[k];
             e < session_entry_first[k] + session_entries[k]; e++)
          walk_entry(e, 1);
      end
    end
    if (expect_whole_case) begin
      if (session_entries[s] != treelet_total || session_node_offset[s] != node_total)
        fail($sformatf("%0d treelets taken, %0d in the case", session_entries[s], treelet_total));
      if ({14'b0, bad_tree, rejected, 16'b0} != final_errors)
        fail("sticky errors differ from the case");
    end
    $display("checked %0d nodes, %0d split at 4 KB, %0d status captures (%0d in transition)",
             nodes_seen, split_nodes, status_checks, status_skips);
    $display("%0d enables acted on, the latest %0d cycles after their conditions held",
             enables_timed, enable_worst);
  endtask

  function automatic bit has_timing_dependent(input int s);
    for (int e = session_entry_first[s]; e < session_entry_first[s] + session_entries[s]; e++)
      if (treelet_nodes[entry_treelet[e]] < 0)
        return 1;
    return 0;
  endfunction

  // START-UP
  task automatic power_up();
    rst_n = 0;
    cfg_rst_n = 0;
    core_reset_low = 1;
    core_reset_fall = 0;
    repeat (6) @(posedge clk);
    monitors_active = 1;
    open_session(0);
    session_started[0] = NEVER;
    enable_low_since = 0;
    repeat (40) begin
      @(posedge clk);
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail("AXI valid in power-up reset");
      if (bn_ready !== 1'b0)
        fail("bn_ready high in power-up reset");
    end
    @(negedge clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1;
    #(period_ns * 2.1);
    rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    read_status();
  endtask

  function automatic logic [47:0] random_base();
    return {16'(next_random()), 26'(next_random()), 6'b0};
  endfunction

  function automatic logic [23:0] random_first();
    return 24'h10_0000 + 24'(next_random() % 24'hc0_0000);
  endfunction

  task automatic enable_with(input logic [47:0] base, input logic [23:0] first);
    configure(1, base, first);
    read_status();
  endtask

  task automatic send_treelets(input int from, input int to);
    for (int t = from; t < to; t++)
      send_list.push_back(t);
  endtask

  // RUNS
  bit whole_case;

  task automatic run_workload();
    ready_percent = 100;
    response_latency = 2;
    link_gap_percent = 0;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);
    wait_done(0);
  endtask

  task automatic report_node_cycles(input string name, input longint first, input longint last,
                                    input int intervals);
    real value;
    real limit;
    limit = 36.0 / CONTEXTS;
    if (limit < 8.0)
      limit = 8.0;
    if (intervals < 1) begin
      fail($sformatf("%s has no node interval to time", name));
      return;
    end
    value = real'(last - first) / real'(intervals);
    $display("FIGURE contexts %0d", CONTEXTS);
    $display("FIGURE %s %0.3f", name, value);
    if (value > limit)
      fail($sformatf("%s %0.3f above %0.3f", name, value, limit));
  endtask

  // Each treelet is timed from its second node to its last. The engine starts
  // a treelet only once its last record is in the buffer, and the root's
  // children only once the root has passed the quantizer.
  task automatic report_full_nodes();
    longint spans;
    int intervals;
    int t;
    spans = 0;
    intervals = 0;
    for (int e = session_entry_first[1]; e < session_entry_first[1] + session_entries[1]; e++) begin
      t = entry_treelet[e];
      for (int line = treelet_root_line[t]; line < treelet_root_line[t] + treelet_nodes[t]; line++)
        if (popcount8(node_line[line][120 +: 8]) + leaf_count(node_line[line]) != SLOTS)
          fail($sformatf("case: node line %0d is not full", line));
      if (treelet_nodes[t] > 2) begin
        spans += entry_last_beat[e] - entry_second_beat[e];
        intervals += treelet_nodes[t] - 2;
      end
    end
    $display("link stalled %0d cycles inside treelets, %0d records taken", link_stalls,
             records_taken);
    if (records_taken != record_total)
      fail("not every record was taken");
    report_node_cycles("full_node_cycles", 0, spans, intervals);
  endtask

  function automatic int leaf_count(input logic [639:0] node);
    int count;
    logic [79:0] leaves;
    leaves = node[176 +: 80];
    count = 0;
    for (int k = 0; k < SLOTS; k++)
      if (leaves[10 * k + 8 +: 2] != 0)
        count++;
    return count;
  endfunction

  task automatic run_case_checked(input logic [47:0] base, input logic [23:0] first);
    ready_percent = 70;
    response_latency = 12;
    link_gap_percent = 20;
    enable_with(base, first);
    send_treelets(0, treelet_total);
    wait_done(1);
  endtask

  // The node at the given offset has its second line on a 4 KB boundary.
  function automatic logic [47:0] boundary_base(input logic [23:0] first, input int offset);
    logic [47:0] distance;
    logic [47:0] page;
    distance = 48'd80 * 48'(first + 24'(offset));
    page = {16'(next_random()), 20'(next_random()), 12'b0};
    return page + ((48'd4032 - (distance - (distance % 48'd64))) & PAGE_MASK);
  endfunction

  // The addresses wrap past 2^48 halfway through the case.
  function automatic logic [47:0] wrapping_base(input logic [23:0] first);
    return (48'd0 - 48'd80 * 48'(first + 24'(node_total / 2))) & ~48'h3f;
  endfunction

  task automatic run_stalls();
    ready_percent = 80;
    response_latency = 6;
    link_gap_percent = 0;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);
    // data stall
    while (nodes_seen < 100)
      read_status();
    hold_data = 1;
    repeat (45) read_status();
    hold_data = 0;
    // response stall
    while (nodes_seen < 300)
      read_status();
    hold_response = 1;
    repeat (45) read_status();
    hold_response = 0;
    // both
    while (nodes_seen < 450)
      read_status();
    hold_data = 1;
    hold_response = 1;
    repeat (30) read_status();
    hold_data = 0;
    repeat (10) read_status();
    hold_response = 0;
    wait_done(1);
  endtask

  // The case ends with a full treelet and then eight groups of a large
  // treelet, a short rejected one and a short good one. Writes are held while
  // the full one and the first large one come in and then run at a slow pace,
  // so the FIFO stays full and each short pair is loaded while the large
  // treelet before it drains. The good one then waits behind the rejected one
  // in the collapse engine, for a different number of cycles in each group,
  // because a fault in the waiting entry may show only on waits of one parity.
  task automatic run_bad_treelets();
    ready_percent = 70;
    response_latency = 12;
    link_gap_percent = 20;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);

    // queue behind rejected treelets
    wait_entries_taken(treelet_total - 24, 0);
    link_gap_percent = 0;
    hold_data = 1;
    while (send_position < treelet_total - 23)
      read_status();
    hold_data = 0;
    ready_percent = 5;
    while (!all_sent())
      read_status();
    repeat (2) read_status();
    ready_percent = 70;
    wait_done(1);
  endtask

  task automatic run_slverr();
    ready_percent = 80;
    response_latency = 8;
    link_gap_percent = 10;
    slave_error_burst = 40;
    decode_error_burst = 75;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);
    wait_done(1);
    if (session_error_response[session_count - 1] == NEVER)
      fail("no error response was sent");
  endtask

  task automatic reenable_after_errors();
    configure(0, random_base(), random_first());
    enable_with(random_base(), random_first());
    repeat (4) read_status();
    if (ring_words[STAGE_STATUS] != 0 || ring_words[STAGE_NODES_WRITTEN] != 0)
      fail($sformatf("status %h and nodes_written %0d after a new enable",
                     ring_words[STAGE_STATUS], ring_words[STAGE_NODES_WRITTEN]));
  endtask

  // A short rejected treelet, then a disable and an enable two ring edges
  // apart, with the stages loaded beforehand. The enable reaches the core
  // before the treelet can have finished, so bn_ready shows when it did.
  task automatic reenable_after_rejected();
    logic [47:0] base;
    logic [23:0] first;
    logic [31:0] words [6];
    int t;
    int taken;
    int s;
    longint start;
    t = 0;
    while (t < treelet_total && !(treelet_rejected[t] && treelet_records[t] <= 2))
      t++;
    if (t == treelet_total) begin
      fail("case has no short rejected treelet");
      return;
    end

    // stages of the disable
    base = random_base();
    first = random_first();
    words[STAGE_CONTROL] = {base[31:6], 6'b10_1010};
    words[STAGE_BASE_LOW] = {16'(next_random()), base[47:32]};
    words[STAGE_BASE_HIGH] = {8'(next_random()), first};
    words[STAGE_FIRST_INDEX] = next_random();
    words[STAGE_STATUS] = next_random();
    words[STAGE_NODES_WRITTEN] = next_random();
    for (int k = 5; k >= 0; k--)
      ring_step(1, 0, 0, words[k]);
    ring_idle();

    // treelet, disable, enable
    taken = entry_total;
    send_list.push_back(t);
    while (entry_total == taken || link_inside)
      @(negedge clk);
    ring_step(0, 0, 1, next_random());
    ring_step(1, 0, 0, 32'h8000_0001);
    ring_step(0, 0, 1, next_random());
    ring_idle();
    s = session_count - 1;
    start = cycle;
    while (!session_act_judged[s] && cycle < start + 200)
      @(negedge clk);
    if (!session_act_judged[s] || session_acted[s] == NEVER
        || session_enable_cycle[s] >= entry_finish[taken])
      fail("the enable after the rejected treelet was not timed against its finish");
    else
      $display("enable after a rejected treelet: bn_ready %0d cycles after its last record",
               session_acted[s] - entry_last_cycle[taken]);
    read_status();
  endtask

  task automatic wait_frozen();
    longint start;
    start = cycle;
    while (!frozen) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("the writer never reached the state wanted for the core reset");
        finish_run();
      end
    end
  endtask

  // The first reset comes in mid-treelet, with the first half of a split node
  // offered and not accepted. The base puts a split among the early nodes of
  // the third treelet, which are written while the fourth arrives.
  task automatic run_core_reset();
    logic [23:0] first;
    ready_percent = 90;
    response_latency = 4;
    link_gap_percent = 0;
    first = random_first();
    enable_with(boundary_base(first, treelet_nodes[0] + treelet_nodes[1] + 5), first);
    send_treelets(0, treelet_total);

    // first reset
    wait_entries_taken(4, 0);
    freeze_at_split = 1;
    wait_frozen();
    $display("core reset at cycle %0d, record %0d of treelet %0d, split node held", cycle,
             link_record, send_position);
    if (!link_inside)
      $display("note: first core reset at a treelet boundary");
    // The held address is accepted on the second edge after rst_n falls, the
    // first edge at which the writer is in reset and may not start the
    // second half.
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    repeat (2) @(posedge clk);
    #(period_ns * 0.1);
    ready_percent = 100;
    freeze_at_split = 0;
    wait_cycles(20);
    ready_percent = 90;
    #(period_ns * 0.35);
    rst_n = 1;
    while (session_entries[session_count - 1] < 2 || session_nodes_written[session_count - 1] < 40)
      read_status();

    // The second reset comes after the first beat of a two-beat burst, with
    // wready held low. A writer may also offer its next address by then.
    freeze_mid_burst = 1;
    wait_frozen();
    for (int k = 0; k < 50 && axi_awvalid !== 1'b1; k++)
      @(negedge clk);
    if (axi_awvalid === 1'b1)
      $display("core reset at cycle %0d in mid-burst, with an address offered", cycle);
    else
      $display("core reset at cycle %0d in mid-burst", cycle);
    @(negedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    wait_cycles(30);
    hold_response = 1;
    freeze_mid_burst = 0;
    wait_cycles(40);
    #(period_ns * 0.1);
    rst_n = 1;
    wait_cycles(30);
    hold_response = 0;
    wait_done(1);
  endtask

  task automatic ring_reset_pulse();
    @(negedge cfg_clk);
    #2.9;
    cfg_rst_n = 0;
    ring_reset_fall = cycle;
    ring_reset_rise = NEVER;
    @(negedge cfg_clk);
    ring_shift <= 1;
    ring_in <= 32'hffff_ffff;
    repeat (3) @(negedge cfg_clk);
    ring_shift <= 0;
    ring_capture <= 1;
    @(negedge cfg_clk);
    ring_capture <= 0;
    ring_shift <= 1;
    ring_in <= 32'hffff_ffff;
    #1.3;
    cfg_rst_n = 1;
    ring_reset_rise = cycle;
  endtask

  // After the ring reset, strobes at the first two edges are ignored and one
  // at the third is taken.
  task automatic check_ring_after_reset();
    logic [31:0] words [6];
    logic [31:0] pattern [6];
    longint capture;
    for (int k = 0; k < 6; k++)
      pattern[k] = next_random() | 32'h0100_0000;
    ring_step(1, 0, 0, 32'hffff_ffff);
    for (int k = 0; k < 5; k++)
      ring_step(1, 0, 0, pattern[k]);
    @(negedge cfg_clk);
    if (ring_out !== 32'h0)
      fail($sformatf("ring_out %h after five shifts, a shift before the third edge was taken",
                     ring_out));
    ring_shift <= 1;
    ring_in <= pattern[5];
    @(negedge cfg_clk);
    if (ring_out !== pattern[0])
      fail($sformatf("ring_out %h after six shifts, the third-edge shift was lost", ring_out));
    ring_shift <= 0;
    ring_capture <= 1;
    ring_in <= next_random();
    @(posedge cfg_clk);
    capture = cycle;
    shift_out(words);
    check_status(capture, words[STAGE_STATUS], words[STAGE_NODES_WRITTEN]);
    for (int k = 0; k < 4; k++)
      if (words[k] != 0)
        fail($sformatf("ring register %0d reads %h after a ring reset", k, words[k]));

    // shift wins over update and capture, and capture over update
    for (int k = 5; k >= 0; k--)
      ring_step(1, 0, 0, k == 0 ? 32'hffff_fffe : pattern[k]);
    ring_step(1, 0, 1, 32'h0000_0000);
    ring_step(1, 1, 0, 32'h0000_0000);
    ring_step(0, 1, 1, next_random());
    ring_idle();
    read_status();
    for (int k = 0; k < 4; k++)
      if (ring_words[k] != 0)
        fail($sformatf("ring register %0d reads %h, an update that lost took effect",
                       k, ring_words[k]));
  endtask

  int resume_treelet;

  task automatic run_ring_reset();
    ready_percent = 80;
    response_latency = 6;
    link_gap_percent = 0;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);
    wait_entries_taken(3, 150);
    ring_reset_pulse();
    check_ring_after_reset();
    while (!session_all_done(session_count - 1, 1, cycle) || link_inside)
      read_status();
    repeat (3) read_status();
    resume_treelet = send_position;
    $display("ring reset after %0d treelets", resume_treelet);
    enable_with(random_base(), random_first());
    wait_done(1);
    if (session_entries[session_count - 1] != treelet_total - resume_treelet)
      fail("treelets after the ring reset were lost");
  endtask

  // A disable and an enable two ring edges apart: the stages left by the first
  // update, shifted once, become the new base and index.
  task automatic run_reenable();
    logic [47:0] base;
    logic [23:0] first;
    ready_percent = 50;
    response_latency = 10;
    link_gap_percent = 0;
    enable_with(random_base(), random_first());
    send_treelets(0, treelet_total);
    wait_entries_taken(3, 100);

    // quick disable and enable
    base = random_base();
    first = random_first();
    ring_words[STAGE_CONTROL] = {base[31:6], 6'b10_1010};
    ring_words[STAGE_BASE_LOW] = {16'(next_random()), base[47:32]};
    ring_words[STAGE_BASE_HIGH] = {8'(next_random()), first};
    ring_words[STAGE_FIRST_INDEX] = next_random();
    ring_words[STAGE_STATUS] = next_random();
    ring_words[STAGE_NODES_WRITTEN] = next_random();
    ring_serve(RING_WRITE);
    ring_step(1, 0, 0, 32'h8000_0001);
    ring_step(0, 0, 1, next_random());
    ring_idle();
    if (session_base[session_count - 1] != base || session_first[session_count - 1] != first)
      fail("quick enable did not take the new base");
    read_status();

    // base write while enabled
    while (session_entries[session_count - 1] < 2)
      read_status();
    configure(1, random_base(), random_first());
    read_status();
    if (ring_words[STAGE_BASE_LOW] != {base[31:6], 6'b0}
        || ring_words[STAGE_FIRST_INDEX] != {8'b0, first})
      fail("base or first index written while enabled");
    wait_done(1);
  endtask

  // TREELET CHOICE
  int following_treelet = 0;

  function automatic int next_treelet(input int min_records);
    int t;
    for (int k = 0; k < treelet_total; k++) begin
      t = following_treelet % treelet_total;
      following_treelet++;
      if (!treelet_rejected[t] && treelet_nodes[t] > 0 && treelet_records[t] >= min_records)
        return t;
    end
    failures++;
    $display("BENCH FAIL: case has no good treelet of %0d records", min_records);
    return 0;
  endfunction

  task automatic wait_until_taken(input int records);
    longint start;
    start = cycle;
    while (!link_inside || link_record < records) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        fail("the link never reached the record wanted for the reset");
        finish_run();
      end
    end
  endtask

  // RESET EDGES
  localparam int CORE_RESETS = 24;
  localparam int BOTH_RESETS = 6;

  // A reset of both domains. The pins fall and rise together or a few cycles
  // apart, in either order.
  task automatic both_resets(input int k);
    @(negedge cfg_clk);
    #(0.7 + 1.3 * k);
    case (k % 3)
      0: begin
        rst_n = 0;
        cfg_rst_n = 0;
      end
      1: begin
        rst_n = 0;
        wait_cycles(3);
        #(period_ns * 0.4);
        cfg_rst_n = 0;
      end
      default: begin
        cfg_rst_n = 0;
        wait_cycles(5);
        #(period_ns * 0.7);
        rst_n = 0;
      end
    endcase
    ring_reset_fall = cycle;
    ring_reset_rise = NEVER;
    repeat (5) @(posedge cfg_clk);
    hold_address = 0;
    hold_data = 0;

    // release
    @(negedge cfg_clk);
    #1.3;
    if (k % 2 == 0) begin
      rst_n = 1;
      wait_cycles(2 + k);
      cfg_rst_n = 1;
    end else begin
      cfg_rst_n = 1;
      wait_cycles(k);
      #(period_ns * 0.3);
      rst_n = 1;
    end
    ring_reset_rise = cycle;
  endtask

  // Every core reset comes in mid-treelet, with the builder offering a record
  // each cycle and keeping bn_valid high for three to six edges after rst_n
  // falls. The next treelet is offered before the reset ends.
  task automatic run_reset_edges();
    real phase;
    longint start;
    ready_percent = 90;
    response_latency = 4;
    link_gap_percent = 0;
    if (enable_low_since != NEVER)
      enable_with(random_base(), random_first());
    wait_done(0);
    first_edge_takes = 0;
    later_takes = 0;

    // resets of both domains, with an address and a data beat offered and held
    for (int k = 0; k < BOTH_RESETS; k++) begin
      send_list.push_back(next_treelet(1));
      hold_address = 1;
      hold_data = 1;
      start = cycle;
      while (axi_awvalid !== 1'b1 || axi_wvalid !== 1'b1) begin
        @(negedge clk);
        if (cycle > start + 20000) begin
          fail("the writer never offered a burst for the reset");
          finish_run();
        end
      end
      both_resets(k);
      repeat (2) @(posedge cfg_clk);
      enable_with(random_base(), random_first());
    end

    // core resets alone
    send_list.push_back(next_treelet(64));
    for (int k = 0; k < CORE_RESETS; k++) begin
      send_list.push_back(next_treelet(64));
      wait_until_taken(2 + int'(next_random() % 40));
      phase = (real'(k % 8) + 0.5) / 8.0;
      #(period_ns * phase);
      reset_hold_edges = 3 + k % 4;
      rst_n = 0;
      wait_cycles(4 + int'(next_random() % 5));
      #(period_ns * phase);
      rst_n = 1;
    end
    reset_hold_edges = 0;
    $display("%0d core resets: %0d records taken at the first edge after rst_n fell, %0d later",
             CORE_RESETS, first_edge_takes, later_takes);
    wait_done(1);
  endtask

  // RING RESET AGAINST A PENDING ENABLE
  localparam int EARLIEST = -10;          // clk edges of the response from the ring's clear
  localparam int LATEST = 4;
  localparam int SWEEPS = 2;

  bit  watch_cleared;
  int  trial_offset;                      // edge of the response, 1 the first after the clear

  function automatic int bursts_of(input int s, input int offset, input int nodes);
    logic [47:0] address;
    int count;
    count = 0;
    for (int n = offset; n < offset + nodes; n++) begin
      address = session_base[s] + 48'd80 * 48'(session_first[s] + 24'(n));
      count += (((address & ~48'h3f) + 48'd64) & PAGE_MASK) == 0 ? 2 : 1;
    end
    return count;
  endfunction

  function automatic logic [47:0] high_base();
    return random_base() | 48'h8000_0000_0000;
  endfunction

  // A node from the cleared registers lands just above address 0, and every
  // base that a trial writes lies above 2^47.
  always @(posedge clk)
    if (monitors_active && watch_cleared && burst_done && burst_address < 48'h10000)
      fail($sformatf("node written at %h from the cleared registers (response at edge %0d)",
                     burst_address, trial_offset));

  // clk rises at (m + 0.5) periods. Offset 1 is the first edge after the clear.
  function automatic real response_edge_time(input real clear_time, input int offset);
    real first_after;
    first_after = $ceil((clear_time - period_ns / 2.0) / period_ns);
    return (first_after + offset - (offset > 0 ? 1 : 0) + 0.5) * period_ns;
  endfunction

  // T1 is written with the response of its last node held. One update
  // disables the block and a second enables it at a new base, so T2 waits on
  // the link for T1. The ring is then reset, and T1's response is taken at
  // the given clk edge from the ring's clear.
  task automatic ring_reset_trial(input int offset, output bit taken);
    int s;
    int entries;
    int treelet;
    longint start;
    longint clear_cycle;
    real clear_time;
    real release_time;
    wait_done(0);
    s = session_count - 1;
    treelet = next_treelet(1);
    held_burst = bursts_completed + bursts_of(s, session_node_offset[s], treelet_nodes[treelet])
                 - 1;
    held_response_cycle = NEVER;
    response_hold_from = held_burst;
    send_list.push_back(treelet);
    start = cycle;
    while (bursts_completed <= held_burst) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("the first treelet of the trial was never written");
        finish_run();
      end
    end

    // disable, then enable at a new base
    configure(0, random_base(), random_first());
    configure(1, high_base(), random_first());
    entries = entry_total;
    send_list.push_back(next_treelet(1));
    wait_cycles(8);

    // ring reset, cleared at the third cfg_clk edge
    trial_offset = offset;
    watch_cleared = 1;
    @(negedge cfg_clk);
    clear_time = $realtime + 25.0;
    release_time = response_edge_time(clear_time, offset) - 0.9 * period_ns;
    #2.9;
    cfg_rst_n = 0;
    ring_reset_fall = cycle;
    ring_reset_rise = NEVER;

    // The slave presents the response at the falling edge before the wanted edge.
    fork
      begin
        #(release_time - $realtime);
        response_hold_from = NEVER;
      end
    join_none
    repeat (3) @(posedge cfg_clk);
    clear_cycle = cycle;
    while (held_response_cycle == NEVER)
      @(negedge clk);
    trial_offset = int'(held_response_cycle - clear_cycle);
    if (trial_offset >= 0)
      trial_offset++;
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    #1.3;
    cfg_rst_n = 1;
    ring_reset_rise = cycle;
    wait_cycles(40);

    // T2, if taken, finishes before the new enable
    taken = entry_total != entries;
    start = cycle;
    while (link_inside || !session_all_done(session_count - 1, 1, NEVER - 1)) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("the second treelet of the trial never finished");
        finish_run();
      end
    end

    // new enable at the third ring edge after the reset
    repeat (2) @(posedge cfg_clk);
    enable_with(high_base(), random_first());
    wait_done(0);
    watch_cleared = 0;
  endtask

  task automatic run_ring_reset_enable();
    bit taken;
    bit reached [int];
    int written;
    int trials;
    ready_percent = 100;
    response_latency = 2;
    link_gap_percent = 0;
    cycle_limit += SWEEPS * (LATEST - EARLIEST) * 4000;
    if (enable_low_since != NEVER)
      enable_with(random_base(), random_first());
    written = 0;
    trials = 0;
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int offset = LATEST; offset >= EARLIEST; offset--)
        if (offset != 0) begin
          ring_reset_trial(offset, taken);
          trials++;
          written += taken;
          reached[trial_offset] = 1;
        end
    $display("%0d ring resets: %0d second treelets written at the new base, %0d waited",
             trials, written, trials - written);
    for (int offset = EARLIEST; offset <= LATEST; offset++)
      if (offset != 0 && !reached.exists(offset))
        fail($sformatf("no response was taken at clk edge %0d from the ring's clear", offset));
    wait_done(1);
  endtask

  // MAIN
  string test_list [$];

  function automatic bit keeps_whole_case(input string name);
    case (name)
      "core_reset", "ring_reset", "reenable", "reset_edges", "ring_reset_enable": return 0;
      default: return 1;
    endcase
  endfunction

  task automatic run_test(input string name);
    logic [23:0] first;
    case (name)
      "workload": run_workload();
      "full_nodes": run_workload();
      "small", "malformed": run_case_checked(random_base(), random_first());
      "slverr": run_slverr();
      "bad_treelets": run_bad_treelets();
      "extremes": begin
        first = random_first();
        run_case_checked(wrapping_base(first), first);
      end
      "boundary": begin
        first = random_first();
        run_case_checked(boundary_base(first, 5), first);
      end
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reenable": run_reenable();
      "reset_edges": run_reset_edges();
      "ring_reset_enable": run_ring_reset_enable();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic report_test(input string name);
    case (name)
      "workload":
        report_node_cycles("node_cycles", first_node_beat, last_node_beat, nodes_seen - 1);
      "full_nodes": report_full_nodes();
      "boundary": if (split_nodes < 1) fail("no node was split at a 4 KB boundary");
      "slverr": reenable_after_errors();
      "bad_treelets": reenable_after_rejected();
      default: ;
    endcase
  endtask

  // Tests named together in +test, separated by commas, run one after another
  // on the case of the first.
  task automatic split_tests(input string names);
    int from;
    from = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        if (k > from)
          test_list.push_back(names.substr(from, k - 1));
        from = k + 1;
      end
  endtask

  initial begin
    failures = 0;
    session_count = 0;
    entry_total = 0;
    send_position = 0;
    link_record = 0;
    link_inside = 0;
    link_gap_percent = 0;
    builder_quiet_until = 0;
    records_taken = 0;
    link_stalls = 0;
    builder_hold_until = 0;
    reset_hold_edges = 0;
    first_edge_takes = 0;
    later_takes = 0;
    bursts_completed = 0;
    watch_cleared = 0;
    half_pending = 0;
    split_nodes = 0;
    nodes_seen = 0;
    status_checks = 0;
    status_skips = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 60000;
    stale_cycles = longint'($ceil(40.0 / period_ns));
    split_tests(test_name);
    case (test_list[0])
      "stalls", "core_reset", "ring_reset", "reenable", "reset_edges", "ring_reset_enable":
        case_name = "workload";
      "slverr": case_name = "small";
      default: case_name = test_list[0];
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s, clk period %0.3f ns, seed %0d", test_name, case_name,
             period_ns, seed);
    load_case();
    power_up();
    whole_case = test_list.size() == 1;
    foreach (test_list[k]) begin
      whole_case &= keeps_whole_case(test_list[k]);
      run_test(test_list[k]);
    end
    final_checks(whole_case);
    foreach (test_list[k])
      report_test(test_list[k]);
    finish_run();
  end

endmodule
