// Replay record of the tile: for each set named in a replay mask, in mask
// order, the replayed ways and the entry each was attributed to. A replay
// beat must present the oldest recorded set; its ways then issue to their
// recorded entries and the record drops the set.
module rel_replay_record
  import rel_pkg::*;
#(
  parameter int SLOT_W = 5,
  parameter int SETS_HELD = 12
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // push from the compaction stage
  input  logic                        push,
  input  logic [SET_W-1:0]            push_set,
  input  logic [WAYS-1:0]             push_mask,
  input  logic [WAYS-1:0][SLOT_W-1:0] push_slot,

  // replay beat at the compare stage
  input  logic                        replay_beat,
  input  logic [SET_W-1:0]            replay_set,
  output logic                        head_hit,
  output logic [WAYS-1:0]             head_mask,
  output logic [WAYS-1:0][SLOT_W-1:0] head_slot,

  output logic                        err_replay
);

  localparam int PTR_W = $clog2(SETS_HELD);

  logic [SETS_HELD-1:0][SET_W-1:0]            rec_set;
  logic [SETS_HELD-1:0][WAYS-1:0]             rec_mask;
  logic [SETS_HELD-1:0][WAYS-1:0][SLOT_W-1:0] rec_slot;

  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W:0]   used;

  logic full;
  logic empty;
  logic pop;
  logic do_push;

  assign full = used == (PTR_W + 1)'(SETS_HELD);
  assign empty = used == '0;
  assign head_hit = ~empty & (rec_set[rd_ptr] == replay_set);
  assign head_mask = rec_mask[rd_ptr];
  assign head_slot = rec_slot[rd_ptr];
  assign pop = replay_beat & head_hit;
  assign do_push = push & ~full;

  for (genvar r = 0; r < SETS_HELD; r++) begin : g_set
    logic                        set_clk;
    logic [SET_W-1:0]            set_q;
    logic [WAYS-1:0]             mask_q;
    logic [WAYS-1:0][SLOT_W-1:0] slot_q;

    rel_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && wr_ptr == PTR_W'(r)),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_q <= push_set;
      mask_q <= push_mask;
      slot_q <= push_slot;
    end

    assign rec_set[r] = set_q;
    assign rec_mask[r] = mask_q;
    assign rec_slot[r] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      used <= '0;
      err_replay <= 1'b0;
    end else begin
      if (pop) begin
        rd_ptr <= (rd_ptr == PTR_W'(SETS_HELD - 1)) ? '0 : rd_ptr + 1'b1;
      end
      if (do_push) begin
        wr_ptr <= (wr_ptr == PTR_W'(SETS_HELD - 1)) ? '0 : wr_ptr + 1'b1;
      end
      used <= used + (PTR_W + 1)'(do_push) - (PTR_W + 1)'(pop);
      err_replay <= (replay_beat & ~head_hit) | (push & full);
    end
  end

endmodule
