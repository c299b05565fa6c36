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

  // tiles and their channel registers
  logic [TILES-1:0]              tok_valid;
  logic [TILES-1:0][TOKEN_W-1:0] tok_data;
  logic [TILES-1:0]              tok_credit;
  logic [TILES-1:0][5:0]         tile_live;
  logic [TILES-1:0]              tile_idle;
  logic [TILES-1:0][1:0]         tile_err;
  logic                          hold;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic               t_tok_valid;
    logic [TOKEN_W-1:0] t_tok_data;
    logic               t_tok_credit;
    logic               t_rst_n;
    logic               t_hold;
    logic [5:0]         t_live;
    logic               t_idle;
    logic [1:0]         t_err;
    logic [3:0]         t_scan_out;

    rel_tile u_tile (
      .clk_core      (clk_core),
      .rst_sync_n    (t_rst_n),
      .rel_req_valid (rel_req_valid[k]),
      .rel_req_ready (rel_req_ready[k]),
      .rel_req_data  (rel_req_data[k*REQ_W +: REQ_W]),
      .swp_valid     (swp_valid[k]),
      .swp_beat      (swp_beat[k*BEAT_W +: BEAT_W]),
      .dgc_valid     (dgc_valid[k*CMDS +: CMDS]),
      .dgc_cmd       (dgc_cmd[k*CMDS*CMD_W +: CMDS*CMD_W]),
      .dgc_replay    (dgc_replay[k*WAYS +: WAYS]),
      .wbk_ack_valid (wbk_ack_valid[k*ACKS +: ACKS]),
      .wbk_ack_entry (wbk_ack_entry[k*ACKS*ENTRY_W +: ACKS*ENTRY_W]),
      .tok_valid     (t_tok_valid),
      .tok_data      (t_tok_data),
      .tok_credit    (t_tok_credit),
      .rel_hold      (t_hold),
      .stat_live     (t_live),
      .stat_idle     (t_idle),
      .stat_err      (t_err),
      .scan_en       (scan_en),
      .scan_in       (4'd0),
      .scan_out      (t_scan_out)
    );

    rel_tile_link u_link (
      .clk             (clk_core),
      .rst             (rst),
      .rst_core_n      (core_n_q),
      .tile_tok_valid  (t_tok_valid),
      .tile_tok_data   (t_tok_data),
      .tile_tok_credit (t_tok_credit),
      .tile_rst_n      (t_rst_n),
      .tile_hold       (t_hold),
      .tile_live       (t_live),
      .tile_idle       (t_idle),
      .tile_err        (t_err),
      .tok_valid       (tok_valid[k]),
      .tok_data        (tok_data[k]),
      .tok_credit      (tok_credit[k]),
      .hold            (hold),
      .live            (tile_live[k]),
      .idle            (tile_idle[k]),
      .err             (tile_err[k])
    );
  end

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
      .rst         (rst),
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
      .rst       (rst),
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
      .rst       (rst),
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
    .rst       (rst),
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
    .rst        (rst),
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
  logic               probe_in_valid;
  logic [PROBE_W-1:0] probe_in_data;
  logic               probe_in_credit;
  logic               probe_out_valid;
  logic [PROBE_W-1:0] probe_out_data;
  logic               probe_out_credit;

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
    .flush_valid      (flush_valid),
    .flush_data       (flush_data),
    .credit           (north_credit),
    .probe_in_valid   (probe_in_valid),
    .probe_in_data    (probe_in_data),
    .probe_in_credit  (probe_in_credit),
    .probe_out_valid  (probe_out_valid),
    .probe_out_data   (probe_out_data),
    .probe_out_credit (probe_out_credit)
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
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (done_valid),
    .push_token      (done_token),
    .push_mask       (done_mask),
    .room            (fq_room),
    .flush_valid     (flush_valid),
    .flush_data      (flush_data),
    .credit          (north_credit),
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
    .rst           (rst),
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
  logic             drained;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= (&tile_idle) & (&rx_empty) & ~(|node_valid) & table_empty & ~done_valid;
    end
  end

  rel_mask_control u_mask (
    .clk      (clk_core),
    .rst      (rst),
    .reg_mask (reg_mask),
    .drained  (drained),
    .mask     (mask),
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

  // tokens arriving from the tiles this cycle
  logic [3:0] tokens_in;

  always_comb begin
    tokens_in = '0;
    for (int k = 0; k < TILES; k++) begin
      tokens_in = tokens_in + 4'(tok_valid[k]);
    end
  end

  rel_status u_status (
    .clk         (clk_core),
    .rst         (rst),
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

  rel_regs u_regs (
    .clk            (clk_cfg),
    .rst            (rst_cfg),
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
    .mask_pending   (hold),
    .top_flags      (top_flags),
    .tile_flags     (tile_flags),
    .tile_live      (tile_live),
    .flush_count    (flush_count),
    .probe_count    (probe_count),
    .token_count    (token_count),
    .credits_free   (credits_free),
    .flushes_queued (flushes_queued)
  );

endmodule
