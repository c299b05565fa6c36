package rel_pkg;

  // Field widths
  localparam int SET_W     = 10;
  localparam int WAY_W     = 3;
  localparam int WAYS      = 8;
  localparam int STATE_W   = 2;
  localparam int SCOPE_W   = 2;
  localparam int EPOCH_W   = 12;
  localparam int GROUP_W   = 6;
  localparam int WAVE_W    = 12;
  localparam int ENTRY_W   = 6;
  localparam int LINE_W    = STATE_W + SCOPE_W + EPOCH_W;
  localparam int BEAT_W    = SET_W + 1 + WAYS * LINE_W;
  localparam int REQ_W     = WAVE_W + SCOPE_W + EPOCH_W + GROUP_W;
  localparam int CMD_W     = 40;
  localparam int CMDS      = 4;
  localparam int ACKS      = 4;
  localparam int TOKEN_W   = REQ_W;
  localparam int TILES     = 8;
  localparam int FLUSH_W   = 64;
  localparam int PROBE_W   = 96;

  // Line states
  localparam logic [STATE_W-1:0] LINE_INVALID = 2'd0;
  localparam logic [STATE_W-1:0] LINE_CLEAN   = 2'd1;
  localparam logic [STATE_W-1:0] LINE_DIRTY   = 2'd2;
  localparam logic [STATE_W-1:0] LINE_PENDING = 2'd3;

  // Request record: {group, epoch, scope, wavefront}
  localparam int REQ_WAVE_LSB  = 0;
  localparam int REQ_SCOPE_LSB = WAVE_W;
  localparam int REQ_EPOCH_LSB = WAVE_W + SCOPE_W;
  localparam int REQ_GROUP_LSB = WAVE_W + SCOPE_W + EPOCH_W;

  // Sweep beat: {lines[7:0], replay, set}; line: {epoch, scope, state}
  localparam int BEAT_SET_LSB    = 0;
  localparam int BEAT_REPLAY_BIT = SET_W;
  localparam int BEAT_LINE_LSB   = SET_W + 1;

  // Sweep and replay
  localparam int SETS          = 1 << SET_W;
  localparam int TOKEN_CREDITS = 2;

endpackage
