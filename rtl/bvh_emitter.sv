// Top level of the BVH node emitter.
module bvh_emitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         bn_valid,
  output logic         bn_ready,
  input  logic         bn_last,
  input  logic [255:0] bn_data,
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
  input  logic [31:0]  ring_in,
  output logic [31:0]  ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow, which drives scan_out and reads scan_en and scan_in.
  assign scan_out = 16'd0;

  // RESETS
  logic core_running;
  logic ring_running;
  logic ring_running_core;
  logic rst;
  logic ring_rst;
  logic writer_rst;

  bvh_sync u_core_reset_sync (
    .clk    (clk),
    .rst    (1'b0),
    .data   (rst_n),
    .synced (core_running)
  );

  bvh_sync u_ring_reset_sync (
    .clk    (cfg_clk),
    .rst    (1'b0),
    .data   (cfg_rst_n),
    .synced (ring_running)
  );

  bvh_sync u_ring_reset_core_sync (
    .clk    (clk),
    .rst    (1'b0),
    .data   (cfg_rst_n),
    .synced (ring_running_core)
  );

  assign rst = !core_running;
  assign ring_rst = !ring_running;
  assign writer_rst = !core_running && !ring_running_core;

  // CONFIGURATION RING
  logic        ring_enable;
  logic [47:6] node_base;
  logic [23:0] first_index;
  logic [2:0]       status_request;
  logic [2:0]       status_request_core;
  logic [2:0]       status_acknowledge;
  logic [2:0]       status_acknowledge_ring;
  logic [2:0][31:0] status_snapshot;
  logic [2:0][31:0] nodes_snapshot;

  bvh_config_ring u_config_ring (
    .cfg_clk            (cfg_clk),
    .rst                (ring_rst),
    .test_mode          (test_mode),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .enable             (ring_enable),
    .node_base          (node_base),
    .first_index        (first_index),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge_ring),
    .status_snapshot    (status_snapshot),
    .nodes_snapshot     (nodes_snapshot)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_status_sync
    bvh_sync u_request_sync (
      .clk    (clk),
      .rst    (1'b0),
      .data   (status_request[channel]),
      .synced (status_request_core[channel])
    );

    bvh_sync u_acknowledge_sync (
      .clk    (cfg_clk),
      .rst    (1'b0),
      .data   (status_acknowledge[channel]),
      .synced (status_acknowledge_ring[channel])
    );
  end

  // CORE CONTROL
  logic enable;
  logic core_enable;
  logic config_load;
  logic accept_enable;
  logic receiving;
  logic treelet_start;
  logic treelet_done;
  logic node_written;
  logic error_treelet;
  logic error_tree;
  logic error_response;

  bvh_sync u_enable_sync (
    .clk    (clk),
    .rst    (1'b0),
    .data   (ring_enable),
    .synced (enable)
  );

  // A ring reset disables the core at its clk copy, long before the ring clears node_base and
  // first_index, so no act of the core samples them while they change.
  assign core_enable = enable && ring_running_core;

  bvh_core_control u_core_control (
    .clk                (clk),
    .rst                (rst),
    .status_rst         (writer_rst),
    .test_mode          (test_mode),
    .enable             (core_enable),
    .config_load        (config_load),
    .accept_enable      (accept_enable),
    .receiving          (receiving),
    .treelet_start      (treelet_start),
    .treelet_done       (treelet_done),
    .node_written       (node_written),
    .error_treelet      (error_treelet),
    .error_tree         (error_tree),
    .error_response     (error_response),
    .status_request     (status_request_core),
    .status_acknowledge (status_acknowledge),
    .status_snapshot    (status_snapshot),
    .nodes_snapshot     (nodes_snapshot)
  );

  // INGEST
  logic         nb_wr_en;
  logic         nb_wr_buffer;
  logic [8:0]   nb_wr_index;
  logic [255:0] nb_wr_data;
  logic         load_valid;
  logic         load_buffer;
  logic         load_reject;
  logic [7:0]   load_root_pair;
  logic         release_valid;
  logic         release_buffer;

  bvh_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .accept_enable  (accept_enable),
    .bn_valid       (bn_valid),
    .bn_ready       (bn_ready),
    .bn_last        (bn_last),
    .bn_data        (bn_data),
    .nb_wr_en       (nb_wr_en),
    .nb_wr_buffer   (nb_wr_buffer),
    .nb_wr_index    (nb_wr_index),
    .nb_wr_data     (nb_wr_data),
    .load_valid     (load_valid),
    .load_buffer    (load_buffer),
    .load_reject    (load_reject),
    .load_root_pair (load_root_pair),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .receiving      (receiving),
    .treelet_start  (treelet_start),
    .error_treelet  (error_treelet)
  );

  // COLLAPSE ENGINE
  logic         fifo_wr_en;
  logic [767:0] fifo_wr_data;
  logic         fifo_full;

  bvh_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .nb_wr_en       (nb_wr_en),
    .nb_wr_buffer   (nb_wr_buffer),
    .nb_wr_index    (nb_wr_index),
    .nb_wr_data     (nb_wr_data),
    .load_valid     (load_valid),
    .load_buffer    (load_buffer),
    .load_reject    (load_reject),
    .load_root_pair (load_root_pair),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .config_load    (config_load),
    .node_base      (node_base),
    .first_index    (first_index),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_full      (fifo_full),
    .error_tree     (error_tree)
  );

  // OUTPUT FIFO AND AXI WRITER
  logic         head_valid;
  logic         head_ready;
  logic [767:0] head_data;

  bvh_output_fifo u_output_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .full      (fifo_full),
    .rd_valid  (head_valid),
    .rd_ready  (head_ready),
    .rd_data   (head_data)
  );

  bvh_axi_writer u_axi_writer (
    .clk            (clk),
    .rst            (writer_rst),
    .core_rst       (rst),
    .test_mode      (test_mode),
    .rd_valid       (head_valid),
    .rd_ready       (head_ready),
    .rd_data        (head_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .treelet_done   (treelet_done),
    .node_written   (node_written),
    .response_error (error_response)
  );

endmodule
