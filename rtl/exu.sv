// ----------------------------------------------------------------------------
// exu.sv
// Six-cluster integer execution block, top level
// ----------------------------------------------------------------------------

module exu
  import exu_pkg::*;
(
  input  logic                                clk,
  input  logic                                axi_clk,
  input  logic                                rst_n,
  input  logic                                axi_rst_n,

  // Scheduler
  input  logic [CLUSTERS-1:0]                 issue_valid,
  input  logic [CLUSTERS*INDEX_BITS-1:0]      issue_index,
  output logic [CLUSTERS-1:0]                 issue_ready,
  output logic [CLUSTERS-1:0]                 issue_hold,
  input  logic [CLUSTERS-1:0]                 dispatch_valid,
  input  logic [CLUSTERS*INDEX_BITS-1:0]      dispatch_index,
  input  logic [CLUSTERS*PAYLOAD_BITS-1:0]    dispatch_payload,
  output logic [CLUSTERS-1:0]                 wakeup_valid,
  output logic [CLUSTERS*TAG_BITS-1:0]        wakeup_tag,

  // Reorder buffer
  output logic [CLUSTERS-1:0]                 result_valid,
  output logic [CLUSTERS*TAG_BITS-1:0]        result_tag,
  output logic [CLUSTERS*DATA_BITS-1:0]       result_data,

  // Load-store unit
  input  logic [LOAD_PORTS-1:0]               load_valid,
  input  logic [LOAD_PORTS*TAG_BITS-1:0]      load_tag,
  input  logic [LOAD_PORTS*DATA_BITS-1:0]     load_data,
  input  logic [LOAD_PORTS*3-1:0]             load_offset,
  input  logic [LOAD_PORTS*2-1:0]             load_size,
  input  logic [LOAD_PORTS-1:0]               load_signed,

  // AXI4-Lite register slave on axi_clk. The prot inputs and the byte lane of
  // the address are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [7:0]                          s_axi_awaddr,
  input  logic [2:0]                          s_axi_awprot,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  output logic [1:0]                          s_axi_bresp,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  input  logic [7:0]                          s_axi_araddr,
  input  logic [2:0]                          s_axi_arprot,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan. The top chains are stitched by the flow, so scan_in[26:24] has no
  // load in RTL.
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLUSTERS*4+2:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTERS*4+2:0]               scan_out
);

  // --------------------------------------------------------------------------
  // Core reset distribution
  // --------------------------------------------------------------------------
  logic core_rst_n;

  exu_reset_pipe u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Cluster outputs
  // --------------------------------------------------------------------------
  logic [CLUSTERS-1:0]              cluster_result_valid;
  logic [CLUSTERS*TAG_BITS-1:0]     cluster_result_tag;
  logic [CLUSTERS*DATA_BITS-1:0]    cluster_result_data;
  logic [CLUSTERS-1:0]              cluster_result_parity;
  logic [CLUSTERS-1:0]              pending_r_valid;
  logic [CLUSTERS*TAG_BITS-1:0]     pending_r_tag;
  logic [CLUSTERS-1:0]              pending_p_valid;
  logic [CLUSTERS*TAG_BITS-1:0]     pending_p_tag;
  logic [CLUSTERS-1:0]              debug_done;
  logic [CLUSTERS*DATA_BITS-1:0]    debug_data;
  logic [CLUSTERS-1:0]              debug_parity_error;
  logic [CLUSTERS*2-1:0]            parity_error_valid;
  logic [CLUSTERS*2*TAG_BITS-1:0]   parity_error_tag;

  // --------------------------------------------------------------------------
  // Result spine
  // --------------------------------------------------------------------------
  // One copy of the spine registers for each cluster row, placed level with
  // that row's pins, so the broadcast to the peers crosses the spine only.
  // The result ports and the register block take the north row's copy.
  localparam int ROWS = 3;

  logic [ROWS-1:0][CLUSTERS-1:0]           spine_valid;
  logic [ROWS-1:0][CLUSTERS*TAG_BITS-1:0]  spine_tag;
  logic [ROWS-1:0][CLUSTERS*DATA_BITS-1:0] spine_data;
  logic [ROWS-1:0][CLUSTERS-1:0]           spine_parity;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    exu_spine u_spine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .result_valid  (cluster_result_valid),
      .result_tag    (cluster_result_tag),
      .result_data   (cluster_result_data),
      .result_parity (cluster_result_parity),
      .spine_valid   (spine_valid[r]),
      .spine_tag     (spine_tag[r]),
      .spine_data    (spine_data[r]),
      .spine_parity  (spine_parity[r])
    );
  end

  assign result_valid = spine_valid[0];
  assign result_tag   = spine_tag[0];
  assign result_data  = spine_data[0];

  // --------------------------------------------------------------------------
  // Load path
  // --------------------------------------------------------------------------
  logic [LOAD_PORTS-1:0]            load_bus_valid;
  logic [LOAD_PORTS*TAG_BITS-1:0]   load_bus_tag;
  logic [LOAD_PORTS*DATA_BITS-1:0]  load_bus_data;
  logic [LOAD_PORTS-1:0]            load_bus_parity;

  exu_load_path u_load_path (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .load_valid  (load_valid),
    .load_tag    (load_tag),
    .load_data   (load_data),
    .load_offset (load_offset),
    .load_size   (load_size),
    .load_signed (load_signed),
    .bus_valid   (load_bus_valid),
    .bus_tag     (load_bus_tag),
    .bus_data    (load_bus_data),
    .bus_parity  (load_bus_parity)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------
  logic                 axi_run;
  logic                 request_toggle;
  logic                 request_write;
  logic [5:0]           request_index;
  logic [31:0]          request_wdata;
  logic                 request_full;
  logic                 acknowledge_toggle;
  logic                 response_error;
  logic [31:0]          response_rdata;
  logic [CLUSTERS-1:0]  cluster_enable;
  logic [CLUSTERS-1:0]  parity_inject;
  logic [CLUSTERS-1:0]  debug_valid;
  logic [TAG_BITS-1:0]  debug_tag;

  exu_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[7:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[7:2]),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .axi_run            (axi_run),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .request_full       (request_full),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  exu_regs_core u_regs_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .axi_run            (axi_run),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .request_full       (request_full),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .cluster_enable     (cluster_enable),
    .parity_inject      (parity_inject),
    .debug_valid        (debug_valid),
    .debug_tag          (debug_tag),
    .issue_hold         (issue_hold),
    .debug_done         (debug_done),
    .debug_data         (debug_data),
    .debug_parity_error (debug_parity_error),
    .parity_error_valid (parity_error_valid),
    .parity_error_tag   (parity_error_tag),
    .spine_valid        (spine_valid[0]),
    .spine_tag          (spine_tag[0]),
    .spine_data         (spine_data[0]),
    .spine_parity       (spine_parity[0])
  );

  // --------------------------------------------------------------------------
  // Clusters
  // --------------------------------------------------------------------------
  // Peer slot j of cluster c is cluster (c + 1 + j) mod 6, for the spine, the
  // unregistered result tags and the pending tags alike. Cluster c stands in
  // row c mod 3 and reads that row's spine copy.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int R = c % ROWS;

    logic [PEERS-1:0]           peer_spine_valid;
    logic [PEERS*TAG_BITS-1:0]  peer_spine_tag;
    logic [PEERS*DATA_BITS-1:0] peer_spine_data;
    logic [PEERS-1:0]           peer_spine_parity;
    logic [PEERS-1:0]           peer_result_valid;
    logic [PEERS*TAG_BITS-1:0]  peer_result_tag;
    logic [PEERS-1:0]           peer_pending_r_valid;
    logic [PEERS*TAG_BITS-1:0]  peer_pending_r_tag;
    logic [PEERS-1:0]           peer_pending_p_valid;
    logic [PEERS*TAG_BITS-1:0]  peer_pending_p_tag;

    for (genvar j = 0; j < PEERS; j++) begin : g_peer
      localparam int P = (c + 1 + j) % CLUSTERS;

      assign peer_spine_valid[j]                       = spine_valid[R][P];
      assign peer_spine_tag[j*TAG_BITS +: TAG_BITS]    = spine_tag[R][P*TAG_BITS +: TAG_BITS];
      assign peer_spine_data[j*DATA_BITS +: DATA_BITS] = spine_data[R][P*DATA_BITS +: DATA_BITS];
      assign peer_spine_parity[j]                      = spine_parity[R][P];
      assign peer_result_valid[j]                      = cluster_result_valid[P];
      assign peer_result_tag[j*TAG_BITS +: TAG_BITS]   = cluster_result_tag[P*TAG_BITS +: TAG_BITS];
      assign peer_pending_r_valid[j]                   = pending_r_valid[P];
      assign peer_pending_r_tag[j*TAG_BITS +: TAG_BITS] = pending_r_tag[P*TAG_BITS +: TAG_BITS];
      assign peer_pending_p_valid[j]                   = pending_p_valid[P];
      assign peer_pending_p_tag[j*TAG_BITS +: TAG_BITS] = pending_p_tag[P*TAG_BITS +: TAG_BITS];
    end

    exu_cluster u_cluster (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .scan_in              (scan_in[c*4 +: 4]),
      .scan_out             (scan_out[c*4 +: 4]),
      .cluster_enable       (cluster_enable[c]),
      .issue_valid          (issue_valid[c]),
      .issue_index          (issue_index[c*INDEX_BITS +: INDEX_BITS]),
      .issue_ready          (issue_ready[c]),
      .issue_hold           (issue_hold[c]),
      .dispatch_valid       (dispatch_valid[c]),
      .dispatch_index       (dispatch_index[c*INDEX_BITS +: INDEX_BITS]),
      .dispatch_payload     (dispatch_payload[c*PAYLOAD_BITS +: PAYLOAD_BITS]),
      .wakeup_valid         (wakeup_valid[c]),
      .wakeup_tag           (wakeup_tag[c*TAG_BITS +: TAG_BITS]),
      .result_valid         (cluster_result_valid[c]),
      .result_tag           (cluster_result_tag[c*TAG_BITS +: TAG_BITS]),
      .result_data          (cluster_result_data[c*DATA_BITS +: DATA_BITS]),
      .result_parity        (cluster_result_parity[c]),
      .pending_r_valid      (pending_r_valid[c]),
      .pending_r_tag        (pending_r_tag[c*TAG_BITS +: TAG_BITS]),
      .pending_p_valid      (pending_p_valid[c]),
      .pending_p_tag        (pending_p_tag[c*TAG_BITS +: TAG_BITS]),
      .spine_valid          (peer_spine_valid),
      .spine_tag            (peer_spine_tag),
      .spine_data           (peer_spine_data),
      .spine_parity         (peer_spine_parity),
      .peer_result_valid    (peer_result_valid),
      .peer_result_tag      (peer_result_tag),
      .peer_pending_r_valid (peer_pending_r_valid),
      .peer_pending_r_tag   (peer_pending_r_tag),
      .peer_pending_p_valid (peer_pending_p_valid),
      .peer_pending_p_tag   (peer_pending_p_tag),
      .load_valid           (load_bus_valid),
      .load_tag             (load_bus_tag),
      .load_data            (load_bus_data),
      .load_parity          (load_bus_parity),
      .load_next_valid      (load_valid),
      .load_next_tag        (load_tag),
      .debug_valid          (debug_valid[c]),
      .debug_tag            (debug_tag),
      .debug_done           (debug_done[c]),
      .debug_data           (debug_data[c*DATA_BITS +: DATA_BITS]),
      .debug_parity_error   (debug_parity_error[c]),
      .parity_inject        (parity_inject[c]),
      .parity_error_valid   (parity_error_valid[c*2 +: 2]),
      .parity_error_tag     (parity_error_tag[c*2*TAG_BITS +: 2*TAG_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The flow stitches the top chains (24 and 25 on clk, 26 on axi_clk). Each
  // cluster's own four chains already reach their scan_out bits above.
  assign scan_out[CLUSTERS*4 +: 3] = '0;

endmodule
