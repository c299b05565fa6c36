// Oldest-match select of the tile (stage 4). Each line goes to its oldest
// matching entry in ring order, found as the lowest match at or after the
// head and, failing that, the lowest match below it. A recorded way that
// retires in a replay beat gives no hit, and its entry's retire count is
// summed here, a stage ahead of the count update.
module rel_oldest_select
  import rel_pkg::*;
#(
  parameter int DEPTH  = 32,
  parameter int SLOT_W = 5
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        s3_valid,
  input  logic                        s3_replay,
  input  logic [SET_W-1:0]            s3_set,
  input  logic [WAYS-1:0][DEPTH-1:0]  s3_match,
  input  logic [WAYS-1:0]             s3_retire,
  input  logic [DEPTH-1:0]            s3_last,
  input  logic [DEPTH-1:0]            older_mask,

  output logic                        s4_valid,
  output logic                        s4_replay,
  output logic [SET_W-1:0]            s4_set,
  output logic [WAYS-1:0]             s4_hit,
  output logic [WAYS-1:0][SLOT_W-1:0] s4_slot,
  output logic [DEPTH-1:0][2:0]       s4_retire,
  output logic [DEPTH-1:0]            s4_last
);

  function automatic logic [SLOT_W-1:0] lowest(input logic [DEPTH-1:0] bits);
    lowest = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (bits[e]) begin
        lowest = SLOT_W'(e);
      end
    end
  endfunction

  logic [WAYS-1:0]             hit;
  logic [WAYS-1:0][SLOT_W-1:0] slot;

  always_comb begin
    for (int l = 0; l < WAYS; l++) begin
      logic [DEPTH-1:0] upper;

      upper = s3_match[l] & older_mask;
      hit[l] = (|s3_match[l]) & ~s3_retire[l];
      slot[l] = (|upper) ? lowest(upper) : lowest(s3_match[l]);
    end
  end

  // Only ways 4 to 7 are summed for the retire count: a replayed way has four
  // matches below it, so ways 0 to 3 are never recorded.
  logic [DEPTH-1:0][2:0] retire;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      retire[e] = '0;
      for (int l = CMDS; l < WAYS; l++) begin
        retire[e] = retire[e] + 3'(s3_retire[l] & s3_match[l][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_replay <= s3_replay;
    s4_set <= s3_set;
    s4_hit <= hit;
    s4_slot <= slot;
    s4_retire <= retire;
    s4_last <= s3_last;
  end

endmodule
