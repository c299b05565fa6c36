// Compaction of the tile (stage 5). The matching lines of a beat fill up to
// four command slots in lane order; the rest form the beat's replay mask.
module rel_compact
  import rel_pkg::*;
#(
  parameter int SLOT_W = 5
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        s4_valid,
  input  logic                        s4_replay,
  input  logic [SET_W-1:0]            s4_set,
  input  logic [WAYS-1:0]             s4_hit,
  input  logic [WAYS-1:0][SLOT_W-1:0] s4_slot,

  output logic [WAYS-1:0]             replay_mask,

  output logic                        s5_valid,
  output logic [SET_W-1:0]            s5_set,
  output logic [CMDS-1:0]             s5_cmd_valid,
  output logic [CMDS-1:0][WAY_W-1:0]  s5_cmd_way,
  output logic [CMDS-1:0][SLOT_W-1:0] s5_cmd_slot,
  output logic [WAYS-1:0]             s5_replay_mask
);

  logic [WAYS-1:0][WAY_W:0]      rank;
  logic [CMDS-1:0]               cmd_valid;
  logic [CMDS-1:0][WAY_W-1:0]    cmd_way;
  logic [CMDS-1:0][SLOT_W-1:0]   cmd_slot;

  // rank of each matching lane among the matches below it
  always_comb begin
    logic [WAY_W:0] below;

    below = '0;
    for (int l = 0; l < WAYS; l++) begin
      rank[l] = below;
      below = below + (WAY_W + 1)'(s4_hit[l]);
    end
  end

  always_comb begin
    for (int k = 0; k < CMDS; k++) begin
      cmd_valid[k] = 1'b0;
      cmd_way[k] = '0;
      cmd_slot[k] = '0;
      for (int l = 0; l < WAYS; l++) begin
        if (s4_hit[l] && rank[l] == (WAY_W + 1)'(k)) begin
          cmd_valid[k] = 1'b1;
          cmd_way[k] = cmd_way[k] | WAY_W'(l);
          cmd_slot[k] = cmd_slot[k] | s4_slot[l];
        end
      end
    end
    for (int l = 0; l < WAYS; l++) begin
      replay_mask[l] = s4_hit[l] & (rank[l] >= (WAY_W + 1)'(CMDS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_cmd_valid <= '0;
      s5_replay_mask <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_cmd_valid <= s4_valid ? cmd_valid : '0;
      s5_replay_mask <= (s4_valid & ~s4_replay) ? replay_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    s5_set <= s4_set;
    s5_cmd_way <= cmd_way;
    s5_cmd_slot <= cmd_slot;
  end

endmodule
