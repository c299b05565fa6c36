// Four-state reset check of both levels: every input held at 0, the resets
// asserted for ten cycles with the clocks running, then released. From
// then on no control output (valid, ready, credit, status) of the tile or
// the block may be unknown; data outputs may be, while their valid is low.
// Run in a four-state simulator with registers starting unknown; the run
// fails with $error on the first unknown control output, and prints
// RESET CHECK PASS at the end otherwise.
module rel_reset_check_tb;
  import rel_pkg::*;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #333 clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  // the tile alone, its reset as the block's channel register gives it
  logic                    t_rel_req_ready;
  logic [CMDS-1:0]         t_dgc_valid;
  logic [CMDS*CMD_W-1:0]   t_dgc_cmd;
  logic [WAYS-1:0]         t_dgc_replay;
  logic                    t_tok_valid;
  logic [TOKEN_W-1:0]      t_tok_data;
  logic [5:0]              t_stat_live;
  logic                    t_stat_idle;
  logic [1:0]              t_stat_err;
  logic [3:0]              t_scan_out;

  rel_tile u_tile (
    .clk_core      (clk_core),
    .rst_sync_n    (rst_n),
    .rel_req_valid (1'b0),
    .rel_req_ready (t_rel_req_ready),
    .rel_req_data  ('0),
    .swp_valid     (1'b0),
    .swp_beat      ('0),
    .dgc_valid     (t_dgc_valid),
    .dgc_cmd       (t_dgc_cmd),
    .dgc_replay    (t_dgc_replay),
    .wbk_ack_valid ('0),
    .wbk_ack_entry ('0),
    .tok_valid     (t_tok_valid),
    .tok_data      (t_tok_data),
    .tok_credit    (1'b0),
    .rel_hold      (1'b0),
    .stat_live     (t_stat_live),
    .stat_idle     (t_stat_idle),
    .stat_err      (t_stat_err),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (t_scan_out)
  );

  // the block, both resets at its pins
  logic [TILES-1:0]             b_rel_req_ready;
  logic [TILES*CMDS-1:0]        b_dgc_valid;
  logic [TILES*CMDS*CMD_W-1:0]  b_dgc_cmd;
  logic [TILES*WAYS-1:0]        b_dgc_replay;
  logic                         b_fab_flush_valid;
  logic [FLUSH_W-1:0]           b_fab_flush_data;
  logic                         b_prb_in_ready;
  logic                         b_prb_out_valid;
  logic [PROBE_W-1:0]           b_prb_out_data;
  logic                         b_axi_awready;
  logic                         b_axi_wready;
  logic                         b_axi_bvalid;
  logic [1:0]                   b_axi_bresp;
  logic                         b_axi_arready;
  logic                         b_axi_rvalid;
  logic [31:0]                  b_axi_rdata;
  logic [1:0]                   b_axi_rresp;
  logic [15:0]                  b_scan_out;

  padauk_rel u_block (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_n),
    .rst_cfg_n       (rst_n),
    .rel_req_valid   ('0),
    .rel_req_ready   (b_rel_req_ready),
    .rel_req_data    ('0),
    .swp_valid       ('0),
    .swp_beat        ('0),
    .dgc_valid       (b_dgc_valid),
    .dgc_cmd         (b_dgc_cmd),
    .dgc_replay      (b_dgc_replay),
    .wbk_ack_valid   ('0),
    .wbk_ack_entry   ('0),
    .fab_flush_valid (b_fab_flush_valid),
    .fab_flush_data  (b_fab_flush_data),
    .fab_credit      (1'b0),
    .prb_in_valid    (1'b0),
    .prb_in_ready    (b_prb_in_ready),
    .prb_in_data     ('0),
    .prb_out_valid   (b_prb_out_valid),
    .prb_out_ready   (1'b0),
    .prb_out_data    (b_prb_out_data),
    .axi_awvalid     (1'b0),
    .axi_awready     (b_axi_awready),
    .axi_awaddr      ('0),
    .axi_wvalid      (1'b0),
    .axi_wready      (b_axi_wready),
    .axi_wdata       ('0),
    .axi_wstrb       ('0),
    .axi_bvalid      (b_axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (b_axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (b_axi_arready),
    .axi_araddr      ('0),
    .axi_rvalid      (b_axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (b_axi_rdata),
    .axi_rresp       (b_axi_rresp),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (b_scan_out)
  );

  // control outputs of each level
  wire [31:0] tile_control = {t_rel_req_ready, t_dgc_valid, t_tok_valid, t_stat_live, t_stat_idle,
                              t_stat_err, t_scan_out};
  wire [TILES + TILES * CMDS + 8 + 16 - 1:0] block_control = {
    b_rel_req_ready, b_dgc_valid, b_fab_flush_valid, b_prb_in_ready, b_prb_out_valid,
    b_axi_awready, b_axi_wready, b_axi_bvalid, b_axi_arready, b_axi_rvalid, b_scan_out};

  task automatic check(string name, logic [255:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        $error("RESET CHECK: control output bit %0d of %s unknown at %0t after reset", i, name, $time);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    repeat (10) @(posedge clk_core);
    rst_n <= 1'b1;
    // the block's synchronizers and reset registers take five cycles
    repeat (8) @(posedge clk_core);
    repeat (64) begin
      @(negedge clk_core);
      check("rel_tile", 256'(tile_control), $bits(tile_control));
      check("padauk_rel", 256'(block_control), $bits(block_control));
      if (errors) break;
    end
    if (errors) begin
      $fatal(1, "RESET CHECK FAIL: %0d unknown control outputs", errors);
    end
    $display("RESET CHECK PASS: no control output of rel_tile or padauk_rel unknown after reset");
    $finish;
  end
endmodule
