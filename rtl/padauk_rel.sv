// Padauk-REL block: eight slice-engine tiles and the band logic between
// tiles 3 and 4. Tokens from the tiles are merged in a three-level tree,
// collected per group until every participating tile has completed the
// release, and leave as one fabric flush on a credit. Probes from the other
// die wait in a 16-entry buffer for the flushes of their group that were
// queued or in flight when they arrived.
module padauk_rel
  import rel_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_cfg,
  input  logic                          rst_core_n,
  input  logic                          rst_cfg_n,

  // west
  input  logic [TILES-1:0]              rel_req_valid,
  output logic [TILES-1:0]              rel_req_ready,
  input  logic [TILES*REQ_W-1:0]        rel_req_data,
  input  logic [TILES-1:0]              swp_valid,
  input  logic [TILES*BEAT_W-1:0]       swp_beat,

  // east
  output logic [TILES*CMDS-1:0]         dgc_valid,
  output logic [TILES*CMDS*CMD_W-1:0]   dgc_cmd,
  output logic [TILES*WAYS-1:0]         dgc_replay,
  input  logic [TILES*ACKS-1:0]         wbk_ack_valid,
  input  logic [TILES*ACKS*ENTRY_W-1:0] wbk_ack_entry,

  // north
  output logic                          fab_flush_valid,
  output logic [FLUSH_W-1:0]            fab_flush_data,
  input  logic                          fab_credit,
  input  logic                          prb_in_valid,
  output logic                          prb_in_ready,
  input  logic [PROBE_W-1:0]            prb_in_data,
  output logic                          prb_out_valid,
  input  logic                          prb_out_ready,
  output logic [PROBE_W-1:0]            prb_out_data,

  // south
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets: one synchronizer a domain, then a register stage
  logic core_sync_n;
  logic cfg_sync_n;
  logic core_n_q;
  logic cfg_n_q;
  logic rst;
  logic rst_cfg;

  rel_reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .rst_sync_n (core_sync_n)
  );

  rel_reset_sync u_cfg_sync (
    .clk        (clk_cfg),
    .rst_pin_n  (rst_cfg_n),
    .rst_sync_n (cfg_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_n_q <= core_sync_n;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_n_q <= cfg_sync_n;
  end

  assign rst = ~core_n_q;
  assign rst_cfg = ~cfg_n_q;

  // The band's own copy of the core reset. The channel registers and the
  // north interface keep copies of their own, each one register from
  // core_n_q as the tiles' resets are, so that no reset net runs from the
  // band to every register of the block and all leave reset together.
  logic rst_band;

  always_ff @(posedge clk_core) begin
    rst_band <= rst;
  end

  // tiles and their channel registers
  logic [TILES-1:0]              tok_valid;
  logic [TILES-1:0][TOKEN_W-1:0] tok_data;
  logic [TILES-1:0]              tok_credit;
  logic [TILES-1:0][5:0]         tile_live;
  logic [TILES-1:0]              tile_idle;
  logic [TILES-1:0][1:0]         tile_err;
  logic [TILES-1:0]              hold;
  logic [TILES-1:0]              accepted;

  // tile side of the channel registers
  logic [TILES-1:0]              t_tok_valid;
  logic [TILES-1:0][TOKEN_W-1:0] t_tok_data;
  logic [TILES-1:0]              t_tok_credit;
  logic [TILES-1:0]              t_rst_n;
  logic [TILES-1:0]              t_hold;
  logic [TILES-1:0][5:0]         t_live;
  logic [TILES-1:0]              t_idle;
  logic [TILES-1:0][1:0]         t_err;
  logic [TILES-1:0][3:0]         t_scan_out;

  // tile 0
  rel_tile u_tile_0 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[0]),
    .rel_req_valid (rel_req_valid[0]),
    .rel_req_ready (rel_req_ready[0]),
    .rel_req_data  (rel_req_data[0*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[0]),
    .swp_beat      (swp_beat[0*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[0*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[0*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[0*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[0*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[0*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[0]),
    .tok_data      (t_tok_data[0]),
    .tok_credit    (t_tok_credit[0]),
    .rel_hold      (t_hold[0]),
    .stat_live     (t_live[0]),
    .stat_idle     (t_idle[0]),
    .stat_err      (t_err[0]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[0])
  );

  rel_tile_link u_link_0 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[0]),
    .tile_tok_data   (t_tok_data[0]),
    .tile_tok_credit (t_tok_credit[0]),
    .tile_rst_n      (t_rst_n[0]),
    .tile_hold       (t_hold[0]),
    .tile_live       (t_live[0]),
    .tile_idle       (t_idle[0]),
    .tile_err        (t_err[0]),
    .tile_req_valid  (rel_req_valid[0]),
    .tile_req_ready  (rel_req_ready[0]),
    .tok_valid       (tok_valid[0]),
    .tok_data        (tok_data[0]),
    .tok_credit      (tok_credit[0]),
    .hold            (hold[0]),
    .accepted        (accepted[0]),
    .live            (tile_live[0]),
    .idle            (tile_idle[0]),
    .err             (tile_err[0])
  );

  // tile 1
  rel_tile u_tile_1 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[1]),
    .rel_req_valid (rel_req_valid[1]),
    .rel_req_ready (rel_req_ready[1]),
    .rel_req_data  (rel_req_data[1*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[1]),
    .swp_beat      (swp_beat[1*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[1*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[1*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[1*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[1*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[1*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[1]),
    .tok_data      (t_tok_data[1]),
    .tok_credit    (t_tok_credit[1]),
    .rel_hold      (t_hold[1]),
    .stat_live     (t_live[1]),
    .stat_idle     (t_idle[1]),
    .stat_err      (t_err[1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[1])
  );

  rel_tile_link u_link_1 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[1]),
    .tile_tok_data   (t_tok_data[1]),
    .tile_tok_credit (t_tok_credit[1]),
    .tile_rst_n      (t_rst_n[1]),
    .tile_hold       (t_hold[1]),
    .tile_live       (t_live[1]),
    .tile_idle       (t_idle[1]),
    .tile_err        (t_err[1]),
    .tile_req_valid  (rel_req_valid[1]),
    .tile_req_ready  (rel_req_ready[1]),
    .tok_valid       (tok_valid[1]),
    .tok_data        (tok_data[1]),
    .tok_credit      (tok_credit[1]),
    .hold            (hold[1]),
    .accepted        (accepted[1]),
    .live            (tile_live[1]),
    .idle            (tile_idle[1]),
    .err             (tile_err[1])
  );

  // tile 2
  rel_tile u_tile_2 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[2]),
    .rel_req_valid (rel_req_valid[2]),
    .rel_req_ready (rel_req_ready[2]),
    .rel_req_data  (rel_req_data[2*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[2]),
    .swp_beat      (swp_beat[2*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[2*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[2*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[2*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[2*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[2*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[2]),
    .tok_data      (t_tok_data[2]),
    .tok_credit    (t_tok_credit[2]),
    .rel_hold      (t_hold[2]),
    .stat_live     (t_live[2]),
    .stat_idle     (t_idle[2]),
    .stat_err      (t_err[2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[2])
  );

  rel_tile_link u_link_2 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[2]),
    .tile_tok_data   (t_tok_data[2]),
    .tile_tok_credit (t_tok_credit[2]),
    .tile_rst_n      (t_rst_n[2]),
    .tile_hold       (t_hold[2]),
    .tile_live       (t_live[2]),
    .tile_idle       (t_idle[2]),
    .tile_err        (t_err[2]),
    .tile_req_valid  (rel_req_valid[2]),
    .tile_req_ready  (rel_req_ready[2]),
    .tok_valid       (tok_valid[2]),
    .tok_data        (tok_data[2]),
    .tok_credit      (tok_credit[2]),
    .hold            (hold[2]),
    .accepted        (accepted[2]),
    .live            (tile_live[2]),
    .idle            (tile_idle[2]),
    .err             (tile_err[2])
  );

  // tile 3
  rel_tile u_tile_3 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[3]),
    .rel_req_valid (rel_req_valid[3]),
    .rel_req_ready (rel_req_ready[3]),
    .rel_req_data  (rel_req_data[3*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[3]),
    .swp_beat      (swp_beat[3*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[3*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[3*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[3*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[3*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[3*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[3]),
    .tok_data      (t_tok_data[3]),
    .tok_credit    (t_tok_credit[3]),
    .rel_hold      (t_hold[3]),
    .stat_live     (t_live[3]),
    .stat_idle     (t_idle[3]),
    .stat_err      (t_err[3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[3])
  );

  rel_tile_link u_link_3 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[3]),
    .tile_tok_data   (t_tok_data[3]),
    .tile_tok_credit (t_tok_credit[3]),
    .tile_rst_n      (t_rst_n[3]),
    .tile_hold       (t_hold[3]),
    .tile_live       (t_live[3]),
    .tile_idle       (t_idle[3]),
    .tile_err        (t_err[3]),
    .tile_req_valid  (rel_req_valid[3]),
    .tile_req_ready  (rel_req_ready[3]),
    .tok_valid       (tok_valid[3]),
    .tok_data        (tok_data[3]),
    .tok_credit      (tok_credit[3]),
    .hold            (hold[3]),
    .accepted        (accepted[3]),
    .live            (tile_live[3]),
    .idle            (tile_idle[3]),
    .err             (tile_err[3])
  );

  // tile 4
  rel_tile u_tile_4 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[4]),
    .rel_req_valid (rel_req_valid[4]),
    .rel_req_ready (rel_req_ready[4]),
    .rel_req_data  (rel_req_data[4*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[4]),
    .swp_beat      (swp_beat[4*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[4*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[4*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[4*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[4*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[4*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[4]),
    .tok_data      (t_tok_data[4]),
    .tok_credit    (t_tok_credit[4]),
    .rel_hold      (t_hold[4]),
    .stat_live     (t_live[4]),
    .stat_idle     (t_idle[4]),
    .stat_err      (t_err[4]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[4])
  );

  rel_tile_link u_link_4 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[4]),
    .tile_tok_data   (t_tok_data[4]),
    .tile_tok_credit (t_tok_credit[4]),
    .tile_rst_n      (t_rst_n[4]),
    .tile_hold       (t_hold[4]),
    .tile_live       (t_live[4]),
    .tile_idle       (t_idle[4]),
    .tile_err        (t_err[4]),
    .tile_req_valid  (rel_req_valid[4]),
    .tile_req_ready  (rel_req_ready[4]),
    .tok_valid       (tok_valid[4]),
    .tok_data        (tok_data[4]),
    .tok_credit      (tok_credit[4]),
    .hold            (hold[4]),
    .accepted        (accepted[4]),
    .live            (tile_live[4]),
    .idle            (tile_idle[4]),
    .err             (tile_err[4])
  );

  // tile 5
  rel_tile u_tile_5 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[5]),
    .rel_req_valid (rel_req_valid[5]),
    .rel_req_ready (rel_req_ready[5]),
    .rel_req_data  (rel_req_data[5*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[5]),
    .swp_beat      (swp_beat[5*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[5*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[5*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[5*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[5*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[5*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[5]),
    .tok_data      (t_tok_data[5]),
    .tok_credit    (t_tok_credit[5]),
    .rel_hold      (t_hold[5]),
    .stat_live     (t_live[5]),
    .stat_idle     (t_idle[5]),
    .stat_err      (t_err[5]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[5])
  );

  rel_tile_link u_link_5 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[5]),
    .tile_tok_data   (t_tok_data[5]),
    .tile_tok_credit (t_tok_credit[5]),
    .tile_rst_n      (t_rst_n[5]),
    .tile_hold       (t_hold[5]),
    .tile_live       (t_live[5]),
    .tile_idle       (t_idle[5]),
    .tile_err        (t_err[5]),
    .tile_req_valid  (rel_req_valid[5]),
    .tile_req_ready  (rel_req_ready[5]),
    .tok_valid       (tok_valid[5]),
    .tok_data        (tok_data[5]),
    .tok_credit      (tok_credit[5]),
    .hold            (hold[5]),
    .accepted        (accepted[5]),
    .live            (tile_live[5]),
    .idle            (tile_idle[5]),
    .err             (tile_err[5])
  );

  // tile 6
  rel_tile u_tile_6 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[6]),
    .rel_req_valid (rel_req_valid[6]),
    .rel_req_ready (rel_req_ready[6]),
    .rel_req_data  (rel_req_data[6*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[6]),
    .swp_beat      (swp_beat[6*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[6*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[6*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[6*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[6*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[6*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[6]),
    .tok_data      (t_tok_data[6]),
    .tok_credit    (t_tok_credit[6]),
    .rel_hold      (t_hold[6]),
    .stat_live     (t_live[6]),
    .stat_idle     (t_idle[6]),
    .stat_err      (t_err[6]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[6])
  );

  rel_tile_link u_link_6 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[6]),
    .tile_tok_data   (t_tok_data[6]),
    .tile_tok_credit (t_tok_credit[6]),
    .tile_rst_n      (t_rst_n[6]),
    .tile_hold       (t_hold[6]),
    .tile_live       (t_live[6]),
    .tile_idle       (t_idle[6]),
    .tile_err        (t_err[6]),
    .tile_req_valid  (rel_req_valid[6]),
    .tile_req_ready  (rel_req_ready[6]),
    .tok_valid       (tok_valid[6]),
    .tok_data        (tok_data[6]),
    .tok_credit      (tok_credit[6]),
    .hold            (hold[6]),
    .accepted        (accepted[6]),
    .live            (tile_live[6]),
    .idle            (tile_idle[6]),
    .err             (tile_err[6])
  );

  // tile 7
  rel_tile u_tile_7 (
    .clk_core      (clk_core),
    .rst_sync_n    (t_rst_n[7]),
    .rel_req_valid (rel_req_valid[7]),
    .rel_req_ready (rel_req_ready[7]),
    .rel_req_data  (rel_req_data[7*REQ_W +: REQ_W]),
    .swp_valid     (swp_valid[7]),
    .swp_beat      (swp_beat[7*BEAT_W +: BEAT_W]),
    .dgc_valid     (dgc_valid[7*CMDS +: CMDS]),
    .dgc_cmd       (dgc_cmd[7*CMDS*CMD_W +: CMDS*CMD_W]),
    .dgc_replay    (dgc_replay[7*WAYS +: WAYS]),
    .wbk_ack_valid (wbk_ack_valid[7*ACKS +: ACKS]),
    .wbk_ack_entry (wbk_ack_entry[7*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
    .tok_valid     (t_tok_valid[7]),
    .tok_data      (t_tok_data[7]),
    .tok_credit    (t_tok_credit[7]),
    .rel_hold      (t_hold[7]),
    .stat_live     (t_live[7]),
    .stat_idle     (t_idle[7]),
    .stat_err      (t_err[7]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out[7])
  );

  rel_tile_link u_link_7 (
    .clk             (clk_core),
    .rst             (rst),
    .rst_core_n      (core_n_q),
    .tile_tok_valid  (t_tok_valid[7]),
    .tile_tok_data   (t_tok_data[7]),
    .tile_tok_credit (t_tok_credit[7]),
    .tile_rst_n      (t_rst_n[7]),
    .tile_hold       (t_hold[7]),
    .tile_live       (t_live[7]),
    .tile_idle       (t_idle[7]),
    .tile_err        (t_err[7]),
    .tile_req_valid  (rel_req_valid[7]),
    .tile_req_ready  (rel_req_ready[7]),
    .tok_valid       (tok_valid[7]),
    .tok_data        (tok_data[7]),
    .tok_credit      (tok_credit[7]),
    .hold            (hold[7]),
    .accepted        (accepted[7]),
    .live            (tile_live[7]),
    .idle            (tile_idle[7]),
    .err             (tile_err[7])
  );

  // token inputs
  logic [TILES-1:0]              leaf_valid;
  logic [TILES-1:0][TOKEN_W-1:0] leaf_token;
  logic [TILES-1:0]              leaf_ready;
  logic [TILES-1:0]              rx_outside;
  logic [TILES-1:0]              rx_empty;
  logic [TILES-1:0]              mask;

  for (genvar k = 0; k < TILES; k++) begin : g_rx
    rel_token_rx u_rx (
      .clk         (clk_core),
      .rst         (rst_band),
      .in_valid    (tok_valid[k]),
      .in_data     (tok_data[k]),
      .credit      (tok_credit[k]),
      .member      (mask[k]),
      .out_valid   (leaf_valid[k]),
      .out_data    (leaf_token[k]),
      .out_ready   (leaf_ready[k]),
      .err_outside (rx_outside[k]),
      .empty       (rx_empty[k])
    );
  end

  // merge tree: nodes 0-3 take tile pairs, 4-5 take node pairs, 6 is the root
  logic [6:0]              node_valid;
  logic [6:0][TOKEN_W-1:0] node_token;
  logic [6:0][TILES-1:0]   node_mask;
  logic [6:0]              node_ready;

  for (genvar n = 0; n < 4; n++) begin : g_level1
    rel_merge_node u_node (
      .clk       (clk_core),
      .rst       (rst_band),
      .a_valid   (leaf_valid[2*n]),
      .a_token   (leaf_token[2*n]),
      .a_mask    (TILES'(1) << (2*n)),
      .a_ready   (leaf_ready[2*n]),
      .b_valid   (leaf_valid[2*n+1]),
      .b_token   (leaf_token[2*n+1]),
      .b_mask    (TILES'(1) << (2*n+1)),
      .b_ready   (leaf_ready[2*n+1]),
      .out_valid (node_valid[n]),
      .out_token (node_token[n]),
      .out_mask  (node_mask[n]),
      .out_ready (node_ready[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_level2
    rel_merge_node u_node (
      .clk       (clk_core),
      .rst       (rst_band),
      .a_valid   (node_valid[2*n]),
      .a_token   (node_token[2*n]),
      .a_mask    (node_mask[2*n]),
      .a_ready   (node_ready[2*n]),
      .b_valid   (node_valid[2*n+1]),
      .b_token   (node_token[2*n+1]),
      .b_mask    (node_mask[2*n+1]),
      .b_ready   (node_ready[2*n+1]),
      .out_valid (node_valid[4+n]),
      .out_token (node_token[4+n]),
      .out_mask  (node_mask[4+n]),
      .out_ready (node_ready[4+n])
    );
  end

  logic table_ready;

  rel_merge_node u_root (
    .clk       (clk_core),
    .rst       (rst_band),
    .a_valid   (node_valid[4]),
    .a_token   (node_token[4]),
    .a_mask    (node_mask[4]),
    .a_ready   (node_ready[4]),
    .b_valid   (node_valid[5]),
    .b_token   (node_token[5]),
    .b_mask    (node_mask[5]),
    .b_ready   (node_ready[5]),
    .out_valid (node_valid[6]),
    .out_token (node_token[6]),
    .out_mask  (node_mask[6]),
    .out_ready (table_ready)
  );

  // group table
  logic               done_valid;
  logic [TOKEN_W-1:0] done_token;
  logic [TILES-1:0]   done_mask;
  logic               fq_room;
  logic               table_empty;
  logic               err_breach;

  rel_group_table u_groups (
    .clk        (clk_core),
    .rst        (rst_band),
    .scan_en    (scan_en),
    .in_valid   (node_valid[6]),
    .in_token   (node_token[6]),
    .in_mask    (node_mask[6]),
    .in_ready   (table_ready),
    .part_mask  (mask),
    .done_valid (done_valid),
    .done_token (done_token),
    .done_mask  (done_mask),
    .done_room  (fq_room),
    .empty      (table_empty),
    .err_breach (err_breach)
  );

  // north interface
  logic               flush_valid;
  logic [FLUSH_W-1:0] flush_data;
  logic               north_credit;
  logic               north_credit_error;
  logic               probe_in_valid;
  logic [PROBE_W-1:0] probe_in_data;
  logic               probe_in_credit;
  logic               probe_out_valid;
  logic [PROBE_W-1:0] probe_out_data;
  logic               probe_out_credit;

  // north side of the link stage
  logic               n_flush_valid;
  logic [FLUSH_W-1:0] n_flush_data;
  logic               n_credit;
  logic               n_credit_error;
  logic               n_probe_in_valid;
  logic [PROBE_W-1:0] n_probe_in_data;
  logic               n_probe_in_credit;
  logic               n_probe_out_valid;
  logic [PROBE_W-1:0] n_probe_out_data;
  logic               n_probe_out_credit;

  // The link stage stands in the channel between tiles 5 and 6, halfway to
  // the north interface, so that neither leg crosses more than two tiles.
  rel_north_link u_north_link (
    .clk                    (clk_core),
    .rst                    (rst),
    .band_flush_valid       (flush_valid),
    .band_flush_data        (flush_data),
    .band_credit            (north_credit),
    .band_credit_error      (north_credit_error),
    .band_probe_in_valid    (probe_in_valid),
    .band_probe_in_data     (probe_in_data),
    .band_probe_in_credit   (probe_in_credit),
    .band_probe_out_valid   (probe_out_valid),
    .band_probe_out_data    (probe_out_data),
    .band_probe_out_credit  (probe_out_credit),
    .north_flush_valid      (n_flush_valid),
    .north_flush_data       (n_flush_data),
    .north_credit           (n_credit),
    .north_credit_error     (n_credit_error),
    .north_probe_in_valid   (n_probe_in_valid),
    .north_probe_in_data    (n_probe_in_data),
    .north_probe_in_credit  (n_probe_in_credit),
    .north_probe_out_valid  (n_probe_out_valid),
    .north_probe_out_data   (n_probe_out_data),
    .north_probe_out_credit (n_probe_out_credit)
  );

  rel_north_if u_north (
    .clk              (clk_core),
    .rst              (rst),
    .fab_flush_valid  (fab_flush_valid),
    .fab_flush_data   (fab_flush_data),
    .fab_credit       (fab_credit),
    .prb_in_valid     (prb_in_valid),
    .prb_in_ready     (prb_in_ready),
    .prb_in_data      (prb_in_data),
    .prb_out_valid    (prb_out_valid),
    .prb_out_ready    (prb_out_ready),
    .prb_out_data     (prb_out_data),
    .flush_valid      (n_flush_valid),
    .flush_data       (n_flush_data),
    .credit           (n_credit),
    .credit_error     (n_credit_error),
    .probe_in_valid   (n_probe_in_valid),
    .probe_in_data    (n_probe_in_data),
    .probe_in_credit  (n_probe_in_credit),
    .probe_out_valid  (n_probe_out_valid),
    .probe_out_data   (n_probe_out_data),
    .probe_out_credit (n_probe_out_credit)
  );

  // flush queue and fabric credits
  logic [GROUP_W-1:0] lookup_group;
  logic               lookup_busy;
  logic [7:0]         lookup_seq;
  logic [7:0]         retire_seq;
  logic [3:0]         credits_free;
  logic [4:0]         flushes_queued;
  logic               flush_sent;
  logic               err_credit;

  rel_flush_queue u_flush (
    .clk             (clk_core),
    .rst             (rst_band),
    .scan_en         (scan_en),
    .push            (done_valid),
    .push_token      (done_token),
    .push_mask       (done_mask),
    .room            (fq_room),
    .flush_valid     (flush_valid),
    .flush_data      (flush_data),
    .credit          (north_credit),
    .credit_error    (north_credit_error),
    .lookup_group    (lookup_group),
    .lookup_busy     (lookup_busy),
    .lookup_seq      (lookup_seq),
    .retire_seq      (retire_seq),
    .credits_free    (credits_free),
    .queued          (flushes_queued),
    .flush_sent      (flush_sent),
    .err_credit      (err_credit)
  );

  // probe buffer
  logic probe_sent;
  logic probes_empty;

  rel_probe_buffer u_probes (
    .clk           (clk_core),
    .rst           (rst_band),
    .scan_en       (scan_en),
    .in_valid      (probe_in_valid),
    .in_data       (probe_in_data),
    .in_credit     (probe_in_credit),
    .out_valid     (probe_out_valid),
    .out_data      (probe_out_data),
    .out_credit    (probe_out_credit),
    .lookup_group  (lookup_group),
    .lookup_busy   (lookup_busy),
    .lookup_seq    (lookup_seq),
    .retire_seq    (retire_seq),
    .probe_sent    (probe_sent),
    .empty         (probes_empty)
  );

  // participation mask in use
  logic [TILES-1:0] reg_mask;
  logic [TILES-1:0] accepted_q;
  logic             quiet;
  logic             drained;
  logic             mask_waiting;

  // acceptances come from the channel registers, up to four tiles away, and
  // are registered here before the counts
  always_ff @(posedge clk_core) begin
    if (rst_band) begin
      accepted_q <= '0;
      quiet <= 1'b0;
      drained <= 1'b0;
    end else begin
      accepted_q <= accepted;
      quiet <= (&tile_idle) & (&rx_empty) & ~(|node_valid) & ~done_valid;
      drained <= (&tile_idle) & (&rx_empty) & ~(|node_valid) & table_empty & ~done_valid;
    end
  end

  rel_mask_control u_mask (
    .clk      (clk_core),
    .rst      (rst_band),
    .reg_mask (reg_mask),
    .accepted (accepted_q),
    .quiet    (quiet),
    .drained  (drained),
    .mask     (mask),
    .waiting  (mask_waiting),
    .hold     (hold)
  );

  // status and registers
  logic [2:0]         top_clear;
  logic [2*TILES-1:0] tile_clear;
  logic [2:0]         top_flags;
  logic [2*TILES-1:0] tile_flags;
  logic [31:0]        flush_count;
  logic [31:0]        probe_count;
  logic [31:0]        token_count;

  // Tokens arriving from the tiles, registered in the band before they are
  // counted: the valids come from channel registers up to 200 um away, and
  // the count's adder after that hop missed the period by 176 ps.
  logic [TILES-1:0] tok_seen;
  logic [3:0]       tokens_in;

  always_ff @(posedge clk_core) begin
    if (rst_band) begin
      tok_seen <= '0;
    end else begin
      tok_seen <= tok_valid;
    end
  end

  always_comb begin
    tokens_in = '0;
    for (int k = 0; k < TILES; k++) begin
      tokens_in = tokens_in + 4'(tok_seen[k]);
    end
  end

  rel_status u_status (
    .clk         (clk_core),
    .rst         (rst_band),
    .top_err     ({err_credit, |rx_outside, err_breach}),
    .tile_err    (tile_err),
    .flush_sent  (flush_sent),
    .probe_sent  (probe_sent),
    .tokens_in   (tokens_in),
    .top_clear   (top_clear),
    .tile_clear  (tile_clear),
    .top_flags   (top_flags),
    .tile_flags  (tile_flags),
    .flush_count (flush_count),
    .probe_count (probe_count),
    .token_count (token_count)
  );

  // live counts come from the channels, up to four tiles away; a register
  // in the band takes them before the register block's read mux
  logic [TILES-1:0][5:0] live_q;

  always_ff @(posedge clk_core) begin
    live_q <= tile_live;
  end

  rel_regs u_regs (
    .clk            (clk_cfg),
    .rst            (rst_cfg),
    .rst_early      (~cfg_sync_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .part_mask      (reg_mask),
    .top_clear      (top_clear),
    .tile_clear     (tile_clear),
    .mask_in_use    (mask),
    .mask_pending   (mask_waiting),
    .top_flags      (top_flags),
    .tile_flags     (tile_flags),
    .tile_live      (live_q),
    .flush_count    (flush_count),
    .probe_count    (probe_count),
    .token_count    (token_count),
    .credits_free   (credits_free),
    .flushes_queued (flushes_queued)
  );

endmodule
