// Slice-engine tile. Release requests from the slice enter a ring of DEPTH
// entries; each cycle a sweep beat of eight lines is compared with every entry
// in its pass, each matching line goes to its oldest entry, and up to four
// downgrade commands leave on the east edge exactly seven cycles after the
// beat entered on the west edge, with the other matches in the replay mask.
// Acknowledgements count the entries down, and the head sends its token to
// the top when its pass is over and its count is zero.
module rel_tile
  import rel_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic                    clk_core,
  input  logic                    rst_sync_n,

  // west: release requests and sweep beats
  input  logic                    rel_req_valid,
  output logic                    rel_req_ready,
  input  logic [REQ_W-1:0]        rel_req_data,
  input  logic                    swp_valid,
  input  logic [BEAT_W-1:0]       swp_beat,

  // east: downgrade commands and writeback acknowledgements
  output logic [CMDS-1:0]         dgc_valid,
  output logic [CMDS*CMD_W-1:0]   dgc_cmd,
  output logic [WAYS-1:0]         dgc_replay,
  input  logic [ACKS-1:0]         wbk_ack_valid,
  input  logic [ACKS*ENTRY_W-1:0] wbk_ack_entry,

  // band: tokens, status, hold and test
  output logic                    tok_valid,
  output logic [TOKEN_W-1:0]      tok_data,
  input  logic                    tok_credit,
  input  logic                    rel_hold,
  output logic [5:0]              stat_live,
  output logic                    stat_idle,
  output logic [1:0]              stat_err,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int SLOT_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COPIES = 4;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset and band inputs
  logic rst_n_q;
  logic rst;
  logic hold_q;
  logic credit_q;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_sync_n;
  end

  assign rst = ~rst_n_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hold_q <= 1'b1;
      credit_q <= 1'b0;
    end else begin
      hold_q <= rel_hold;
      credit_q <= tok_credit;
    end
  end

  // stage 1: west and east input registers
  logic                    req_accept;
  logic                    s1_req_valid;
  logic [REQ_W-1:0]        s1_req_data;
  logic                    s1_valid;
  logic [BEAT_W-1:0]       s1_beat;
  logic [ACKS-1:0]         ack_valid_q;
  logic [ACKS*ENTRY_W-1:0] ack_entry_q;

  assign req_accept = rel_req_valid & rel_req_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s1_req_valid <= 1'b0;
      s1_valid <= 1'b0;
      ack_valid_q <= '0;
    end else begin
      s1_req_valid <= req_accept;
      s1_valid <= swp_valid;
      ack_valid_q <= wbk_ack_valid;
    end
  end

  // The request's fields are taken in every cycle and read only with
  // s1_req_valid: an enable from the handshake hung 32 registers on a
  // pin with a 290 ps budget, 22 ps short at SS.
  always_ff @(posedge clk_core) begin
    s1_req_data <= rel_req_data;
    s1_beat <= swp_beat;
    ack_entry_q <= wbk_ack_entry;
  end

  // stage 2: line fields copied toward the row groups of the array
  logic                                   s2_valid;
  logic                                   s2_replay;
  logic [SET_W-1:0]                       s2_set;
  logic [COPIES-1:0][WAYS-1:0][LINE_W-1:0] s2_lines;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_replay <= s1_beat[BEAT_REPLAY_BIT];
    s2_set <= s1_beat[BEAT_SET_LSB +: SET_W];
    for (int c = 0; c < COPIES; c++) begin
      s2_lines[c] <= s1_beat[BEAT_LINE_LSB +: WAYS * LINE_W];
    end
  end

  // release table
  logic [DEPTH-1:0]              in_pass;
  logic [DEPTH-1:0]              pass_last;
  logic [DEPTH-1:0][SCOPE_W-1:0] entry_scope;
  logic [DEPTH-1:0][EPOCH_W-1:0] entry_epoch;
  logic [DEPTH-1:0]              older_mask;
  logic [CMDS-1:0][REQ_W-1:0]    read_fields;
  logic [CMDS-1:0]               read_gen;
  logic                          err_ack;
  logic                          err_replay;

  logic                          s4_valid;
  logic                          s4_replay;
  logic [SET_W-1:0]              s4_set;
  logic [WAYS-1:0]               s4_hit;
  logic [WAYS-1:0][SLOT_W-1:0]   s4_slot;
  logic [DEPTH-1:0][2:0]         s4_retire;
  logic [DEPTH-1:0]              s4_last;

  logic [SET_W-1:0]              s5_set;
  logic                          s5_valid;
  logic [CMDS-1:0]               s5_cmd_valid;
  logic [CMDS-1:0][WAY_W-1:0]    s5_cmd_way;
  logic [CMDS-1:0][SLOT_W-1:0]   s5_cmd_slot;
  logic [WAYS-1:0]               s5_replay_mask;
  logic [WAYS-1:0]               replay_mask;

  rel_release_table #(
    .DEPTH  (DEPTH),
    .SLOT_W (SLOT_W)
  ) u_table (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .alloc_valid (s1_req_valid),
    .alloc_data  (s1_req_data),
    .req_accept  (req_accept),
    // the request port closes as rst_sync_n falls, one cycle ahead of the
    // table's own reset, so that no request is taken and then cleared
    .hold        (hold_q | ~rst_sync_n),
    .req_ready   (rel_req_ready),
    .cmp_valid   (s2_valid),
    .cmp_replay  (s2_replay),
    .cmp_set     (s2_set),
    .in_pass     (in_pass),
    .pass_last   (pass_last),
    .entry_scope (entry_scope),
    .entry_epoch (entry_epoch),
    .older_mask  (older_mask),
    .book_valid  (s4_valid),
    .book_replay (s4_replay),
    .book_hit    (s4_hit),
    .book_slot   (s4_slot),
    .book_retire (s4_retire),
    .book_last   (s4_last),
    .read_slot   (s5_cmd_slot),
    .read_fields (read_fields),
    .read_gen    (read_gen),
    .ack_valid   (ack_valid_q),
    .ack_entry   (ack_entry_q),
    .tok_credit  (credit_q),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .stat_live   (stat_live),
    .stat_idle   (stat_idle),
    .err_ack     (err_ack)
  );

  // replay record
  logic                        rec_hit;
  logic [WAYS-1:0]             rec_mask;
  logic [WAYS-1:0][SLOT_W-1:0] rec_slot;

  rel_replay_record #(
    .SLOT_W (SLOT_W)
  ) u_record (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (s4_valid & ~s4_replay & (|replay_mask)),
    .push_set    (s4_set),
    .push_mask   (replay_mask),
    .push_slot   (s4_slot),
    .replay_beat (s2_valid & s2_replay),
    .replay_set  (s2_set),
    .head_hit    (rec_hit),
    .head_mask   (rec_mask),
    .head_slot   (rec_slot),
    .err_replay  (err_replay)
  );

  // stage 3: match array
  logic                       s3_valid;
  logic                       s3_replay;
  logic [SET_W-1:0]           s3_set;
  logic [WAYS-1:0][DEPTH-1:0] s3_match;
  logic [WAYS-1:0]            s3_retire;
  logic [DEPTH-1:0]           s3_last;

  rel_match_array #(
    .DEPTH  (DEPTH),
    .SLOT_W (SLOT_W),
    .COPIES (COPIES)
  ) u_array (
    .clk           (clk_core),
    .rst           (rst),
    .beat_valid    (s2_valid),
    .beat_replay   (s2_replay),
    .beat_set      (s2_set),
    .beat_lines    (s2_lines),
    .in_pass       (in_pass),
    .pass_last     (pass_last),
    .entry_scope   (entry_scope),
    .entry_epoch   (entry_epoch),
    .rec_hit_valid (rec_hit),
    .rec_mask      (rec_mask),
    .rec_slot      (rec_slot),
    .s3_valid      (s3_valid),
    .s3_replay     (s3_replay),
    .s3_set        (s3_set),
    .s3_match      (s3_match),
    .s3_retire     (s3_retire),
    .s3_last       (s3_last)
  );

  // stage 4: oldest-match select
  rel_oldest_select #(
    .DEPTH  (DEPTH),
    .SLOT_W (SLOT_W)
  ) u_select (
    .clk        (clk_core),
    .rst        (rst),
    .s3_valid   (s3_valid),
    .s3_replay  (s3_replay),
    .s3_set     (s3_set),
    .s3_match   (s3_match),
    .s3_retire  (s3_retire),
    .s3_last    (s3_last),
    .older_mask (older_mask),
    .s4_valid   (s4_valid),
    .s4_replay  (s4_replay),
    .s4_set     (s4_set),
    .s4_hit     (s4_hit),
    .s4_slot    (s4_slot),
    .s4_retire  (s4_retire),
    .s4_last    (s4_last)
  );

  // stage 5: compaction and replay mask
  rel_compact #(
    .SLOT_W (SLOT_W)
  ) u_compact (
    .clk            (clk_core),
    .rst            (rst),
    .s4_valid       (s4_valid),
    .s4_replay      (s4_replay),
    .s4_set         (s4_set),
    .s4_hit         (s4_hit),
    .s4_slot        (s4_slot),
    .replay_mask    (replay_mask),
    .s5_valid       (s5_valid),
    .s5_set         (s5_set),
    .s5_cmd_valid   (s5_cmd_valid),
    .s5_cmd_way     (s5_cmd_way),
    .s5_cmd_slot    (s5_cmd_slot),
    .s5_replay_mask (s5_replay_mask)
  );

  // stages 6 and 7: fields, transport and east outputs
  rel_command_out #(
    .SLOT_W (SLOT_W)
  ) u_out (
    .clk            (clk_core),
    .rst            (rst),
    .s5_set         (s5_set),
    .s5_cmd_valid   (s5_cmd_valid),
    .s5_cmd_way     (s5_cmd_way),
    .s5_cmd_slot    (s5_cmd_slot),
    .s5_replay_mask (s5_replay_mask),
    .read_fields    (read_fields),
    .read_gen       (read_gen),
    .dgc_valid      (dgc_valid),
    .dgc_cmd        (dgc_cmd),
    .dgc_replay     (dgc_replay)
  );

  // error flags toward the register block
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stat_err <= '0;
    end else begin
      stat_err <= {err_replay, err_ack};
    end
  end

endmodule
