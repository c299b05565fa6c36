// Release table of the tile: a ring of DEPTH entries that allocates at the
// tail and completes from the head. Each entry tracks its pass over the sweep
// at the compare stage (stage 3), books its pass end and its line count where
// attribution is final (stage 5), and counts down on writeback
// acknowledgements and on recorded ways that a replay beat finds no longer
// dirty. The head completes when its pass is booked as over and its count is
// zero; it then sends its token on a credit and frees its slot.
module rel_release_table
  import rel_pkg::*;
#(
  parameter int DEPTH  = 32,
  parameter int SLOT_W = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // allocation from the request register
  input  logic                      alloc_valid,
  input  logic [REQ_W-1:0]          alloc_data,
  input  logic                      req_accept,
  input  logic                      hold,
  output logic                      req_ready,

  // beat at the compare stage
  input  logic                      cmp_valid,
  input  logic                      cmp_replay,
  input  logic [SET_W-1:0]          cmp_set,
  output logic [DEPTH-1:0]          in_pass,
  output logic [DEPTH-1:0]          pass_last,
  output logic [DEPTH-1:0][SCOPE_W-1:0] entry_scope,
  output logic [DEPTH-1:0][EPOCH_W-1:0] entry_epoch,
  output logic [DEPTH-1:0]          older_mask,

  // booking at stage 5
  input  logic                      book_valid,
  input  logic                      book_replay,
  input  logic [WAYS-1:0]           book_hit,
  input  logic [WAYS-1:0][SLOT_W-1:0] book_slot,
  input  logic [DEPTH-1:0][2:0]     book_retire,
  input  logic [DEPTH-1:0]          book_last,

  // field read for the command stage
  input  logic [CMDS-1:0][SLOT_W-1:0] read_slot,
  output logic [CMDS-1:0][REQ_W-1:0]  read_fields,
  output logic [CMDS-1:0]             read_gen,

  // acknowledgements
  input  logic [ACKS-1:0]           ack_valid,
  input  logic [ACKS-1:0][ENTRY_W-1:0] ack_entry,

  // tokens
  input  logic                      tok_credit,
  output logic                      tok_valid,
  output logic [TOKEN_W-1:0]        tok_data,

  // status
  output logic [5:0]                stat_live,
  output logic                      stat_idle,
  output logic                      err_ack
);

  localparam int COUNT_W = SET_W + WAY_W + 1;
  localparam bit GEN_IN_ID = (SLOT_W < ENTRY_W);

  // entry state
  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0]              gen;
  logic [DEPTH-1:0]              started;
  logic [DEPTH-1:0]              cmp_over;
  logic [DEPTH-1:0]              pass_over;
  logic [DEPTH-1:0][SET_W-1:0]   start_set;
  logic [DEPTH-1:0][COUNT_W-1:0] count;
  logic [DEPTH-1:0][REQ_W-1:0]   fields;

  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [5:0]        live;
  logic [1:0]        credits;

  // pointer steps
  logic [SLOT_W-1:0] head_inc;
  logic [SLOT_W-1:0] tail_inc;

  assign head_inc = (head == SLOT_W'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_inc = (tail == SLOT_W'(DEPTH - 1)) ? '0 : tail + 1'b1;

  // completion at the head
  logic head_done;
  logic complete;

  assign head_done = valid[head] & pass_over[head] & (count[head] == '0);
  assign complete = head_done & (credits != 2'd0);

  // pass membership of the beat at the compare stage
  logic             cmp_regular;
  logic [SET_W-1:0] cmp_set_next;

  assign cmp_regular = cmp_valid & ~cmp_replay;
  assign cmp_set_next = cmp_set + 1'b1;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      in_pass[e] = cmp_regular & valid[e] & ~cmp_over[e];
      pass_last[e] = in_pass[e] & started[e] & (cmp_set_next == start_set[e]);
      entry_scope[e] = fields[e][REQ_SCOPE_LSB +: SCOPE_W];
      entry_epoch[e] = fields[e][REQ_EPOCH_LSB +: EPOCH_W];
    end
  end

  // slots at or after the head, for the oldest-match select
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      older_mask[e] <= (SLOT_W'(e) >= (complete ? head_inc : head));
    end
  end

  // line count per entry: booked lines up, acknowledgements and retired
  // ways down
  logic [DEPTH-1:0][WAY_W:0] inc;
  logic [DEPTH-1:0][3:0]     dec;
  logic [DEPTH-1:0]          ack_bad;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      inc[e] = '0;
      if (book_valid && !book_replay) begin
        for (int l = 0; l < WAYS; l++) begin
          inc[e] = inc[e] + (WAY_W + 1)'(book_hit[l] && book_slot[l] == SLOT_W'(e));
        end
      end
      dec[e] = 4'(book_retire[e]);
      for (int k = 0; k < ACKS; k++) begin
        dec[e] = dec[e] + 4'(ack_valid[k] && ack_entry[k][SLOT_W-1:0] == SLOT_W'(e));
      end
    end
  end

  // acknowledgement checks: a slot beyond the table, a free slot, a stale
  // generation or more taken off than the count holds
  logic [ACKS-1:0] ack_stale;

  always_comb begin
    for (int k = 0; k < ACKS; k++) begin
      ack_stale[k] = ack_valid[k]
                   & ((ack_entry[k][SLOT_W-1:0] >= SLOT_W'(DEPTH))
                     | ~valid[ack_entry[k][SLOT_W-1:0]]
                     | (GEN_IN_ID & (ack_entry[k][ENTRY_W-1] != gen[ack_entry[k][SLOT_W-1:0]])));
    end
    for (int e = 0; e < DEPTH; e++) begin
      ack_bad[e] = (COUNT_W + 1)'(dec[e]) > ((COUNT_W + 1)'(count[e]) + (COUNT_W + 1)'(inc[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_ack <= 1'b0;
    end else begin
      err_ack <= (|ack_bad) | (|ack_stale);
    end
  end

  // entry control state
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        valid[e] <= 1'b0;
        gen[e] <= 1'b0;
        started[e] <= 1'b0;
        cmp_over[e] <= 1'b0;
        pass_over[e] <= 1'b0;
        count[e] <= '0;
      end else if (alloc_valid && tail == SLOT_W'(e)) begin
        valid[e] <= 1'b1;
        gen[e] <= ~gen[e];
        started[e] <= 1'b0;
        cmp_over[e] <= 1'b0;
        pass_over[e] <= 1'b0;
        count[e] <= '0;
      end else begin
        if (complete && head == SLOT_W'(e)) begin
          valid[e] <= 1'b0;
        end
        if (in_pass[e] && !started[e]) begin
          started[e] <= 1'b1;
        end
        if (pass_last[e]) begin
          cmp_over[e] <= 1'b1;
        end
        if (book_valid && book_last[e]) begin
          pass_over[e] <= 1'b1;
        end
        if (ack_bad[e]) begin
          count[e] <= '0;
        end else begin
          count[e] <= count[e] + COUNT_W'(inc[e]) - COUNT_W'(dec[e]);
        end
      end
    end
  end

  // start of each pass; data only
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (in_pass[e] && !started[e]) begin
        start_set[e] <= cmp_set;
      end
    end
  end

  // request fields, one clock gate an entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [REQ_W-1:0] entry_q;

    assign entry_write = alloc_valid & (tail == SLOT_W'(e));

    rel_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= alloc_data;
    end

    assign fields[e] = entry_q;
  end

  // ring pointers and occupancy
  logic [5:0] live_next;
  logic       s1_next;

  assign live_next = live + 6'(alloc_valid) - 6'(complete);
  assign s1_next = req_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      live <= '0;
      req_ready <= 1'b0;
      stat_live <= '0;
      stat_idle <= 1'b0;
    end else begin
      if (complete) begin
        head <= head_inc;
      end
      if (alloc_valid) begin
        tail <= tail_inc;
      end
      live <= live_next;
      req_ready <= ~hold & ((live_next + 6'(s1_next)) < 6'(DEPTH));
      stat_live <= live_next + 6'(s1_next);
      stat_idle <= (live_next == '0) & ~s1_next & ~alloc_valid & ~tok_valid & ~complete
                 & (credits == 2'(TOKEN_CREDITS));
    end
  end

  // token sender on credits from the top
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'(TOKEN_CREDITS);
      tok_valid <= 1'b0;
    end else begin
      credits <= credits - 2'(complete) + 2'(tok_credit);
      tok_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      tok_data <= fields[head];
    end
  end

  // entry fields for the commands
  always_comb begin
    for (int k = 0; k < CMDS; k++) begin
      read_fields[k] = fields[read_slot[k]];
      read_gen[k] = gen[read_slot[k]];
    end
  end

endmodule
