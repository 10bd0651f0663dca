// Collapse engine with its contexts, task queue, claim map and arbiters.
module bvh_collapse
  import bvh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  input  logic                         load_valid,
  input  logic                         load_buffer,
  input  logic                         load_reject,
  input  pair_t                        load_root_pair,
  output logic                         release_valid,
  output logic                         release_buffer,

  output logic                         read_even,
  output logic                         read_odd,
  output logic                         read_buffer,
  output pair_t                        read_word,
  input  logic [RECORD_BITS-1:0]       read_even_data,
  input  logic [RECORD_BITS-1:0]       read_odd_data,

  output logic                         node_valid,
  input  logic                         node_ready,
  output logic [3:0]                   node_count,
  output logic [SLOTS-1:0]             node_internal,
  output logic [191:0]                 node_parent,
  output logic [SLOTS*RECORD_BITS-1:0] node_children,
  output logic [31:0]                  node_tag,

  input  pair_t                        lookup_pair,      // child entering the assembler
  output logic                         lookup_free,      // its pair is unclaimed after this cycle
  input  pair_t                        watch_pair,       // child held at the assembler
  output logic                         watch_claimed,    // its pair is claimed by a read this cycle
  input  logic                         push_valid,
  input  pair_t                        push_pair,
  input  logic                         push_refused,     // internal child found claimed, written as a leaf
  input  logic                         node_resolved,    // a node with internal children has made all its pushes

  output logic                         error_tree
);

  localparam int N = CONTEXTS;

  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] request);
    return request & (~request + N'(1));
  endfunction

  // CONTEXT SIGNALS
  logic [N-1:0]             take;
  logic [N-1:0]             request;
  pair_t                    request_pair [N];
  logic [N-1:0]             request_first;
  logic [N-1:0]             request_leaf_root;
  logic [N-1:0]             grant;
  logic                     writeback_refused;
  logic [N-1:0]             handoff_request;
  logic [N-1:0]             handoff_accept;
  logic [3:0]               context_count [N];
  logic [SLOTS-1:0]         context_internal [N];
  logic [191:0]             context_parent [N];
  logic [SLOTS*RECORD_BITS-1:0] context_children [N];
  logic [7:0]               context_position [N];
  logic [N-1:0]             idle;
  logic [N-1:0]             context_buffer;
  logic [N-1:0]             finished_leaves;
  logic [191:0]             read_parent;

  pair_t                    head_pair;
  logic                     head_valid;
  logic [7:0]               position;
  logic                     current_buffer;

  for (genvar c = 0; c < N; c++) begin : g_context
    bvh_context u_context (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .task_take      (take[c]),
      .task_pair      (head_pair),
      .task_position  (position),
      .task_buffer    (current_buffer),
      .read_request   (request[c]),
      .read_pair      (request_pair[c]),
      .read_first     (request_first[c]),
      .read_leaf_root (request_leaf_root[c]),
      .read_grant     (grant[c]),
      .read_refused   (writeback_refused),
      .read_even      (read_even_data),
      .read_odd       (read_odd_data),
      .read_parent    (read_parent),
      .handoff_request(handoff_request[c]),
      .handoff_grant  (handoff_accept[c]),
      .node_count     (context_count[c]),
      .node_internal  (context_internal[c]),
      .node_parent    (context_parent[c]),
      .node_children  (context_children[c]),
      .node_position  (context_position[c]),
      .idle           (idle[c]),
      .buffer         (context_buffer[c]),
      .finished_leaves(finished_leaves[c])
    );
  end

  // CONTEXT OCCUPANCY
  logic [1:0] busy_on;
  logic       previous_live;

  assign busy_on[0] = |(~idle & ~context_buffer);
  assign busy_on[1] = |(~idle & context_buffer);

  assign previous_live = busy_on[!current_buffer];

  // LOAD TOKENS
  // At most two treelets are loaded and not yet released, so two entries suffice.
  logic [1:0] token_valid;
  logic [1:0] token_buffer;
  logic [1:0] token_reject;
  pair_t      token_root [2];
  logic       token_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      if (token_pop) begin
        token_valid[0] <= token_valid[1] || load_valid;
        token_valid[1] <= token_valid[1] && load_valid;
      end else if (load_valid) begin
        token_valid[0] <= 1'b1;
        token_valid[1] <= token_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_pop) begin
      if (token_valid[1]) begin
        token_buffer[0] <= token_buffer[1];
        token_reject[0] <= token_reject[1];
        token_root[0] <= token_root[1];
      end else begin
        token_buffer[0] <= load_buffer;
        token_reject[0] <= load_reject;
        token_root[0] <= load_root_pair;
      end
      token_buffer[1] <= load_buffer;
      token_reject[1] <= load_reject;
      token_root[1] <= load_root_pair;
    end else if (load_valid) begin
      if (token_valid[0]) begin
        token_buffer[1] <= load_buffer;
        token_reject[1] <= load_reject;
        token_root[1] <= load_root_pair;
      end else begin
        token_buffer[0] <= load_buffer;
        token_reject[0] <= load_reject;
        token_root[0] <= load_root_pair;
      end
    end
  end

  // TREELET START AND RELEASE
  // A treelet starts once the current one has done its last read and every
  // node of the one before has been handed off, so contexts never hold nodes
  // of more than two treelets and the buffer bit tells them apart.
  logic       current_active;
  logic [8:0] pending;                  // tasks of the current treelet that may still read or push
  logic       drained;
  logic       start;
  logic       marker_valid;
  logic       marker_accept;
  logic       release_now;

  assign drained = !current_active || pending == '0;
  assign release_now = current_active && pending == '0;
  assign start = token_valid[0] && !token_reject[0] && drained && !busy_on[token_buffer[0]];
  assign marker_valid = token_valid[0] && token_reject[0] && !current_active && busy_on == '0;
  assign marker_accept = marker_valid && node_ready;
  assign token_pop = start || marker_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_active <= 1'b0;
      current_buffer <= 1'b1;
      release_valid <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      release_valid <= release_now || marker_accept;
      release_buffer <= marker_accept ? token_buffer[0] : current_buffer;
      if (start) begin
        current_active <= 1'b1;
      end else if (release_now) begin
        current_active <= 1'b0;
      end
      if (start || marker_accept) begin
        current_buffer <= token_buffer[0];
      end
    end
  end

  // PENDING WORK
  logic [2:0] finished_count;

  always_comb begin
    finished_count = '0;
    for (int c = 0; c < N; c++) begin
      finished_count = finished_count + 3'(finished_leaves[c] && context_buffer[c] == current_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (start) begin
      pending <= 9'd1;
    end else begin
      pending <= pending + 9'(push_valid) - 9'(node_resolved) - 9'(finished_count);
    end
  end

  // TASK QUEUE
  // The root task enters the queue a cycle after the start, which keeps the
  // start decision off the queue write enables. No push can come meanwhile,
  // because the new treelet has no node yet and the old one has no work.
  logic  root_push;
  pair_t root_pair;
  logic  queue_push;
  pair_t queue_pair;
  logic  pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_push <= 1'b0;
    end else begin
      root_push <= start;
    end
    if (start) begin
      root_pair <= token_root[0];
    end
  end

  assign queue_push = root_push || push_valid;
  assign queue_pair = root_push ? root_pair : push_pair;

  bvh_task_queue u_task_queue (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .push_valid(queue_push),
    .push_pair (queue_pair),
    .pop       (pop),
    .head_valid(head_valid),
    .head_pair (head_pair)
  );

  // TASK DISPATCH
  assign take = head_valid ? lowest_set(idle | handoff_accept) : '0;
  assign pop = |take;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (start) begin
      position <= '0;
    end else if (pop) begin
      position <= position + 8'd1;
    end
  end

  // CLAIM MAP
  // An expansion read is checked and claims its pair in the cycle after its
  // grant, with one lookup for all contexts. The read itself is not held
  // back, and a refusal reaches the context with the read data, which it then
  // drops. When a push and an expansion meet on one pair the push wins,
  // because the pushed task reads the pair itself. The assembler looks a child
  // up as it enters its beat register and keeps the answer current while the
  // child waits.
  logic [PAIRS-1:0] claimed;
  logic [PAIRS-1:0] claim_set;
  logic             expansion_read;
  logic             expansion_check;    // expansion read granted last cycle
  pair_t            expansion_pair;
  logic             expansion_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      expansion_check <= 1'b0;
      writeback_refused <= 1'b0;
    end else begin
      expansion_check <= expansion_read;
      writeback_refused <= expansion_refused;
    end
    expansion_pair <= read_word;
  end

  assign expansion_refused = expansion_check && (claimed[expansion_pair] || (push_valid && push_pair == expansion_pair));
  assign lookup_free = !claimed[lookup_pair] && !(expansion_check && expansion_pair == lookup_pair) && !(push_valid && push_pair == lookup_pair);
  assign watch_claimed = expansion_check && expansion_pair == watch_pair;

  always_comb begin
    claim_set = '0;
    if (expansion_check) begin
      claim_set[expansion_pair] = 1'b1;
    end
    if (push_valid) begin
      claim_set[push_pair] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      claimed <= '0;
      if (start && token_root[0] != '0) begin
        claimed[token_root[0]] <= 1'b1;
      end
    end else begin
      claimed <= claimed | claim_set;
    end
  end

  // READ PORT ARBITER
  logic [N-1:0] read_mask;              // contexts after the last grant
  logic [N-1:0] read_masked;
  logic         read_granted;
  logic         read_first;
  logic         read_leaf_root;

  assign read_masked = request & read_mask;
  assign grant = read_masked != '0 ? lowest_set(read_masked) : lowest_set(request);
  assign read_granted = request != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_mask <= '0;
    end else if (read_granted) begin
      read_mask <= ~(grant | (grant - N'(1)));
    end
  end

  always_comb begin
    read_word = '0;
    for (int c = 0; c < N; c++) begin
      if (grant[c]) begin
        read_word = read_word | request_pair[c];
      end
    end
  end

  assign read_first = |(grant & request_first);
  assign read_leaf_root = |(grant & request_leaf_root);
  assign expansion_read = read_granted && !read_first;
  assign read_even = read_granted && !read_leaf_root;
  assign read_odd = read_granted;
  assign read_buffer = current_buffer;

  // PARENT BOX
  // The parent is the union of the pair read first. A leaf root is its own
  // parent.
  logic [1:0] leaf_root_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_root_stage <= '0;
    end else begin
      leaf_root_stage <= {leaf_root_stage[0], read_granted && read_leaf_root};
    end
  end

  function automatic logic [31:0] order_key(input fp32_t value);
    if (value[30:23] == '0) begin
      return 32'h8000_0000;
    end
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      fp32_t even_min;
      fp32_t odd_min;
      fp32_t even_max;
      fp32_t odd_max;
      even_min = read_even_data[32*axis +: 32];
      odd_min = read_odd_data[32*axis +: 32];
      even_max = read_even_data[96 + 32*axis +: 32];
      odd_max = read_odd_data[96 + 32*axis +: 32];
      if (leaf_root_stage[1]) begin
        read_parent[32*axis +: 32] = odd_min;
        read_parent[96 + 32*axis +: 32] = odd_max;
      end else begin
        read_parent[32*axis +: 32] = order_key(odd_min) < order_key(even_min) ? odd_min : even_min;
        read_parent[96 + 32*axis +: 32] = order_key(odd_max) > order_key(even_max) ? odd_max : even_max;
      end
    end
  end

  // HAND-OFF ARBITER
  // Nodes of an older treelet go first, so every write of a treelet precedes
  // those of the next one.
  logic [N-1:0] handoff_allowed;
  logic [N-1:0] handoff_mask;
  logic [N-1:0] handoff_masked;
  logic [N-1:0] handoff_grant;

  assign handoff_allowed = handoff_request & ((context_buffer ^ {N{current_buffer}}) | {N{!previous_live}});
  assign handoff_masked = handoff_allowed & handoff_mask;
  assign handoff_grant = handoff_masked != '0 ? lowest_set(handoff_masked) : lowest_set(handoff_allowed);
  assign handoff_accept = node_ready ? handoff_grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_mask <= '0;
    end else if (handoff_accept != '0) begin
      handoff_mask <= ~(handoff_accept | (handoff_accept - N'(1)));
    end
  end

  // NODE TO QUANTIZER
  // A marker goes out with count 0 while no context is busy.
  always_comb begin
    node_count = '0;
    node_internal = '0;
    node_parent = '0;
    node_children = '0;
    node_tag = '0;
    for (int c = 0; c < N; c++) begin
      if (handoff_grant[c]) begin
        node_count = node_count | context_count[c];
        node_internal = node_internal | context_internal[c];
        node_parent = node_parent | context_parent[c];
        node_children = node_children | context_children[c];
        node_tag = node_tag | {23'b0, context_buffer[c], context_position[c]};
      end
    end
  end

  assign node_valid = handoff_allowed != '0 || marker_valid;

  // CLAIM ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      error_tree <= 1'b0;
    end else begin
      error_tree <= expansion_refused || push_refused;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_valid && token_valid == 2'b11 && !token_pop))
        else $error("more than two treelet loads outstanding");
      assert (!(root_push && push_valid))
        else $error("root task and push in one cycle");
      assert (!(start && head_valid))
        else $error("treelet started with tasks queued");
      assert (!(marker_valid && handoff_allowed != '0))
        else $error("marker offered beside a node");
      assert (!(pending == '0 && (push_valid || node_resolved || finished_count != '0)))
        else $error("work reported on a drained treelet");
    end
  end

endmodule
