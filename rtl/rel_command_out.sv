// Command stages of the tile: stage 6 reads each command's entry fields and
// moves the commands east, stage 7 holds the east output registers.
module rel_command_out
  import rel_pkg::*;
#(
  parameter int SLOT_W = 5
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [SET_W-1:0]            s5_set,
  input  logic [CMDS-1:0]             s5_cmd_valid,
  input  logic [CMDS-1:0][WAY_W-1:0]  s5_cmd_way,
  input  logic [CMDS-1:0][SLOT_W-1:0] s5_cmd_slot,
  input  logic [WAYS-1:0]             s5_replay_mask,
  input  logic [CMDS-1:0][REQ_W-1:0]  read_fields,
  input  logic [CMDS-1:0]             read_gen,

  output logic [CMDS-1:0]             dgc_valid,
  output logic [CMDS*CMD_W-1:0]       dgc_cmd,
  output logic [WAYS-1:0]             dgc_replay
);

  localparam bit GEN_IN_ID = (SLOT_W < ENTRY_W);

  logic [CMDS-1:0][CMD_W-1:0] cmd;
  logic [CMDS-1:0]            s6_valid;
  logic [CMDS-1:0][CMD_W-1:0] s6_cmd;
  logic [WAYS-1:0]            s6_replay;

  // command record: {spare, group, epoch, scope, entry, way, set}
  always_comb begin
    for (int k = 0; k < CMDS; k++) begin
      logic [ENTRY_W-1:0] entry;

      entry = ENTRY_W'(s5_cmd_slot[k]);
      if (GEN_IN_ID) begin
        entry[ENTRY_W-1] = read_gen[k];
      end
      cmd[k] = {1'b0,
                read_fields[k][REQ_GROUP_LSB +: GROUP_W],
                read_fields[k][REQ_EPOCH_LSB +: EPOCH_W],
                read_fields[k][REQ_SCOPE_LSB +: SCOPE_W],
                entry,
                s5_cmd_way[k],
                s5_set};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= '0;
      s6_replay <= '0;
      dgc_valid <= '0;
      dgc_replay <= '0;
    end else begin
      s6_valid <= s5_cmd_valid;
      s6_replay <= s5_replay_mask;
      dgc_valid <= s6_valid;
      dgc_replay <= s6_replay;
    end
  end

  always_ff @(posedge clk) begin
    s6_cmd <= cmd;
    dgc_cmd <= s6_cmd;
  end

endmodule
