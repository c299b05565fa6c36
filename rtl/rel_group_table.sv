// Group table of the top: one slot per group, each holding up to Q releases
// of its group in order with the mask of tiles whose tokens have arrived.
// Every tile sends one group's tokens in release order and no two releases
// in flight are equal, so a merged token belongs to the oldest release in
// the slot that none of its tiles has reached yet, or opens the next place;
// a place therefore needs only its mask. A release is complete when its mask
// covers the participation mask in use; it then leaves for the flush queue.
// A token takes four cycles: its group is decoded, its slot read with the
// pending updates of the two tokens ahead of it bypassed into the read, the
// update computed, and the slot written. The write has a cycle of its own
// because the update goes to all 64 slots.
module rel_group_table
  import rel_pkg::*;
#(
  parameter int Q = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [TOKEN_W-1:0] in_token,
  input  logic [TILES-1:0]   in_mask,
  output logic               in_ready,

  input  logic [TILES-1:0]   part_mask,

  output logic               done_valid,
  output logic [TOKEN_W-1:0] done_token,
  output logic [TILES-1:0]   done_mask,
  input  logic               done_room,

  output logic               empty,
  output logic               err_breach
);

  localparam int GROUPS = 1 << GROUP_W;
  localparam int PLACE_W = 1 + TILES;
  localparam int CNT_W = $clog2(GROUPS * Q + 1);

  // place: {valid, mask}
  typedef logic [Q-1:0][PLACE_W-1:0] slot_t;

  slot_t [GROUPS-1:0] slots;

  // stage D: the token and its group decoded
  logic               d_valid;
  logic [TOKEN_W-1:0] d_token;
  logic [TILES-1:0]   d_mask;
  logic [GROUPS-1:0]  d_select;

  // stage A: the token and its slot
  logic               a_valid;
  logic [TOKEN_W-1:0] a_token;
  logic [TILES-1:0]   a_mask;
  slot_t              a_slot;

  // stage W: the update on its way to the slots
  logic               w_write;
  logic [GROUP_W-1:0] w_group;
  slot_t              w_slot;

  // stage B: place, completion and the updated slot
  logic [GROUP_W-1:0]   group;
  slot_t                cur;
  slot_t                upd;
  logic                 hit;
  logic [$clog2(Q)-1:0] at;
  logic                 breach;
  logic                 complete;
  logic                 write;
  logic [GROUP_W-1:0]   in_group;

  assign in_ready = done_room;
  assign in_group = in_token[REQ_GROUP_LSB +: GROUP_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      d_valid <= in_valid & in_ready;
      a_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_token <= in_token;
    d_mask <= in_mask;
    for (int g = 0; g < GROUPS; g++) begin
      d_select[g] <= in_group == GROUP_W'(g);
    end
  end

  // slot read as an AND-OR of the decoded select
  slot_t read;

  always_comb begin
    read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read = read | (d_select[g] ? slots[g] : '0);
    end
  end

  always_ff @(posedge clk) begin
    a_token <= d_token;
    a_mask <= d_mask;
    if (write && group == d_token[REQ_GROUP_LSB +: GROUP_W]) begin
      a_slot <= upd;
    end else if (w_write && w_group == d_token[REQ_GROUP_LSB +: GROUP_W]) begin
      a_slot <= w_slot;
    end else begin
      a_slot <= read;
    end
  end

  assign group = a_token[REQ_GROUP_LSB +: GROUP_W];
  assign cur = a_slot;

  // the place for this token: the first one without any of its tiles
  always_comb begin
    hit = 1'b0;
    at = '0;
    for (int k = Q - 1; k >= 0; k--) begin
      if ((cur[k][TILES-1:0] & a_mask) == '0) begin
        hit = 1'b1;
        at = ($clog2(Q))'(k);
      end
    end
  end

  always_comb begin
    logic [PLACE_W-1:0] place;
    logic [TILES-1:0]   mask;

    place = cur[at];
    mask = place[TILES-1:0] | a_mask;
    breach = ~hit;
    complete = hit & ((mask & part_mask) == part_mask);
    upd = cur;
    upd[at] = {1'b1, mask};
    if (complete) begin
      for (int k = 0; k < Q - 1; k++) begin
        if (k >= int'(at)) begin
          upd[k] = upd[k + 1];
        end
      end
      upd[Q-1] = '0;
    end
  end

  assign write = a_valid & ~breach;

  // stage W: the update on its way to the slots
  always_ff @(posedge clk) begin
    if (rst) begin
      w_write <= 1'b0;
    end else begin
      w_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    w_group <= group;
    w_slot <= upd;
  end

  // slots, one clock gate a slot
  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic  slot_clk;
    logic  slot_write;
    slot_t slot_q;

    assign slot_write = rst | (w_write & (w_group == GROUP_W'(g)));

    rel_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        slot_q <= '0;
      end else begin
        slot_q <= w_slot;
      end
    end

    assign slots[g] = slot_q;
  end

  // completions and occupancy
  logic [CNT_W-1:0] places;
  logic             opened;
  logic             closed;

  assign opened = write & ~cur[at][PLACE_W-1] & ~complete;
  assign closed = write & complete & cur[at][PLACE_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      places <= '0;
      err_breach <= 1'b0;
    end else begin
      done_valid <= write & complete;
      places <= places + CNT_W'(opened) - CNT_W'(closed);
      err_breach <= a_valid & breach;
    end
  end

  always_ff @(posedge clk) begin
    done_token <= a_token;
    done_mask <= cur[at][TILES-1:0] | a_mask;
  end

  assign empty = (places == '0) & ~in_valid & ~d_valid & ~a_valid & ~w_write;

endmodule
