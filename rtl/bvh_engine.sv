// Collapse engine with its node buffer, quantizer and node assembler.
module bvh_engine
  import bvh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  nb_wr_en,
  input  logic                  nb_wr_buffer,
  input  logic [8:0]            nb_wr_index,
  input  logic [255:0]          nb_wr_data,
  input  logic                  load_valid,
  input  logic                  load_buffer,
  input  logic                  load_reject,
  input  logic [7:0]            load_root_pair,
  output logic                  release_valid,
  output logic                  release_buffer,
  input  logic                  config_load,
  input  logic [47:6]           node_base,
  input  logic [23:0]           first_index,
  output logic                  fifo_wr_en,
  output logic [767:0]          fifo_wr_data,
  input  logic                  fifo_full,
  output logic                  error_tree
);

  // NODE BUFFER
  logic                   read_even;
  logic                   read_odd;
  logic                   read_buffer;
  pair_t                  read_word;
  logic [RECORD_BITS-1:0] read_even_data;
  logic [RECORD_BITS-1:0] read_odd_data;

  bvh_node_buffer u_node_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .write_enable  (nb_wr_en),
    .write_buffer  (nb_wr_buffer),
    .write_index   (nb_wr_index),
    .write_data    (nb_wr_data),
    .read_even     (read_even),
    .read_odd      (read_odd),
    .read_buffer   (read_buffer),
    .read_word     (read_word),
    .read_even_data(read_even_data),
    .read_odd_data (read_odd_data)
  );

  // COLLAPSE
  logic                         node_valid;
  logic                         node_ready;
  logic [3:0]                   node_count;
  logic [SLOTS-1:0]             node_internal;
  logic [191:0]                 node_parent;
  logic [SLOTS*RECORD_BITS-1:0] node_children;
  logic [31:0]                  node_tag;
  pair_t                        lookup_pair;
  logic                         lookup_free;
  pair_t                        watch_pair;
  logic                         watch_claimed;
  logic                         push_valid;
  pair_t                        push_pair;
  logic                         push_refused;
  logic                         node_resolved;

  bvh_collapse u_collapse (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .load_valid    (load_valid),
    .load_buffer   (load_buffer),
    .load_reject   (load_reject),
    .load_root_pair(load_root_pair),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .read_even     (read_even),
    .read_odd      (read_odd),
    .read_buffer   (read_buffer),
    .read_word     (read_word),
    .read_even_data(read_even_data),
    .read_odd_data (read_odd_data),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_count    (node_count),
    .node_internal (node_internal),
    .node_parent   (node_parent),
    .node_children (node_children),
    .node_tag      (node_tag),
    .lookup_pair   (lookup_pair),
    .lookup_free   (lookup_free),
    .watch_pair    (watch_pair),
    .watch_claimed (watch_claimed),
    .push_valid    (push_valid),
    .push_pair     (push_pair),
    .push_refused  (push_refused),
    .node_resolved (node_resolved),
    .error_tree    (error_tree)
  );

  // QUANTIZER
  logic                   child_valid;
  logic                   child_ready;
  logic                   child_first;
  logic                   child_last;
  logic                   child_marker;
  logic [2:0]             child_slot;
  logic                   child_internal;
  logic [RECORD_BITS-1:0] child_record;
  logic [47:0]            child_bounds;
  logic [95:0]            child_origin;
  logic [23:0]            child_scale;
  logic [31:0]            child_tag;

  bvh_quantizer u_quantizer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_count    (node_count),
    .node_internal (node_internal),
    .node_parent   (node_parent),
    .node_children (node_children),
    .node_tag      (node_tag),
    .child_valid   (child_valid),
    .child_ready   (child_ready),
    .child_first   (child_first),
    .child_last    (child_last),
    .child_marker  (child_marker),
    .child_slot    (child_slot),
    .child_internal(child_internal),
    .child_record  (child_record),
    .child_bounds  (child_bounds),
    .child_origin  (child_origin),
    .child_scale   (child_scale),
    .child_tag     (child_tag)
  );

  // ASSEMBLER
  bvh_assembler u_assembler (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .config_load   (config_load),
    .node_base     (node_base),
    .first_index   (first_index),
    .child_valid   (child_valid),
    .child_ready   (child_ready),
    .child_first   (child_first),
    .child_last    (child_last),
    .child_marker  (child_marker),
    .child_slot    (child_slot),
    .child_internal(child_internal),
    .child_record  (child_record),
    .child_bounds  (child_bounds),
    .child_origin  (child_origin),
    .child_scale   (child_scale),
    .child_tag     (child_tag),
    .lookup_pair   (lookup_pair),
    .lookup_free   (lookup_free),
    .watch_pair    (watch_pair),
    .watch_claimed (watch_claimed),
    .push_valid    (push_valid),
    .push_pair     (push_pair),
    .push_refused  (push_refused),
    .node_resolved (node_resolved),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_full     (fifo_full)
  );

endmodule
