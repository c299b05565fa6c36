// Compare stage of the tile (stage 3). Every line of the beat is compared
// with every entry in its pass, 8 x DEPTH comparators, one row of eight per
// entry. A line matches when it is dirty, its scope lies within the entry's
// and its epoch is not newer (12-bit modular). In a replay beat each recorded
// way matches its recorded entry alone, and a recorded way that is no longer
// dirty is flagged to retire its count instead of giving a command.
module rel_match_array
  import rel_pkg::*;
#(
  parameter int DEPTH  = 32,
  parameter int SLOT_W = 5,
  parameter int COPIES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // stage 2 beat, one copy of the line fields per row group
  input  logic                          beat_valid,
  input  logic                          beat_replay,
  input  logic [SET_W-1:0]              beat_set,
  input  logic [COPIES-1:0][WAYS-1:0][LINE_W-1:0] beat_lines,

  // entries
  input  logic [DEPTH-1:0]              in_pass,
  input  logic [DEPTH-1:0]              pass_last,
  input  logic [DEPTH-1:0][SCOPE_W-1:0] entry_scope,
  input  logic [DEPTH-1:0][EPOCH_W-1:0] entry_epoch,

  // replay record head
  input  logic                          rec_hit_valid,
  input  logic [WAYS-1:0]               rec_mask,
  input  logic [WAYS-1:0][SLOT_W-1:0]   rec_slot,

  // stage 3 register
  output logic                          s3_valid,
  output logic                          s3_replay,
  output logic [SET_W-1:0]              s3_set,
  output logic [WAYS-1:0][DEPTH-1:0]    s3_match,
  output logic [WAYS-1:0]               s3_retire,
  output logic [DEPTH-1:0]              s3_last
);

  localparam int ROWS_PER_COPY = (DEPTH + COPIES - 1) / COPIES;

  logic [WAYS-1:0][DEPTH-1:0] match;
  logic [WAYS-1:0]            retire;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int l = 0; l < WAYS; l++) begin
        logic [LINE_W-1:0]  line;
        logic [EPOCH_W-1:0] age;
        logic               dirty;
        logic               scope_ok;
        logic               epoch_ok;

        line = beat_lines[e / ROWS_PER_COPY][l];
        dirty = line[STATE_W-1:0] == LINE_DIRTY;
        scope_ok = line[STATE_W +: SCOPE_W] <= entry_scope[e];
        age = entry_epoch[e] - line[STATE_W + SCOPE_W +: EPOCH_W];
        epoch_ok = ~age[EPOCH_W-1];
        if (beat_replay) begin
          match[l][e] = rec_hit_valid & rec_mask[l] & (rec_slot[l] == SLOT_W'(e));
        end else begin
          match[l][e] = in_pass[e] & dirty & scope_ok & epoch_ok;
        end
      end
    end
  end

  // recorded ways no longer dirty
  always_comb begin
    for (int l = 0; l < WAYS; l++) begin
      retire[l] = beat_valid & beat_replay & rec_hit_valid & rec_mask[l]
                & (beat_lines[0][l][STATE_W-1:0] != LINE_DIRTY);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_retire <= '0;
    end else begin
      s3_valid <= beat_valid;
      s3_retire <= retire;
    end
  end

  always_ff @(posedge clk) begin
    s3_replay <= beat_replay;
    s3_set <= beat_set;
    s3_match <= match;
    s3_last <= pass_last;
  end

endmodule
