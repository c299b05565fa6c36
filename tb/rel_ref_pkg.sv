// Reference model of the tile and the block, from the specification, used
// as the scoreboard of both benches
package rel_ref_pkg;

  localparam int DEPTH       = 48;
  localparam int SETS        = 1024;
  localparam int WAYS        = 8;
  localparam int CMDS        = 4;
  localparam int LATENCY     = 7;
  localparam int REPLAY_OUT  = 4;
  localparam int TILES       = 8;
  localparam int Q           = 4;
  localparam int FAB_CREDITS = 4;

  localparam logic [1:0] LINE_CLEAN = 2'd1;
  localparam logic [1:0] LINE_DIRTY = 2'd2;

  typedef struct packed {
    logic [5:0]  group;
    logic [11:0] epoch;
    logic [1:0]  scope;
    logic [11:0] wave;
  } request_t;

  typedef struct packed {
    logic [11:0] epoch;
    logic [1:0]  scope;
    logic [1:0]  state;
  } line_t;

  typedef struct {
    logic [3:0]       valid;
    logic [3:0][39:0] cmd;
    logic [7:0]       replay;
  } output_t;

  function automatic logic epoch_not_newer(logic [11:0] line_epoch, logic [11:0] entry_epoch);
    logic [11:0] age;
    age = entry_epoch - line_epoch;
    return ~age[11];
  endfunction

  function automatic logic [39:0] command(logic [9:0] set, int way, int slot, request_t req);
    return {1'b0, req.group, req.epoch, req.scope, 6'(slot), 3'(way), set};
  endfunction

  // One tile: the ring, each entry's pass and count, the replay record
  class tile_ref;
    request_t   req   [DEPTH];
    bit         valid [DEPTH];
    bit         started [DEPTH];
    int         start_set [DEPTH];
    bit         over  [DEPTH];
    int         count [DEPTH];
    int         head;
    int         tail;
    int         live;
    int         done_since;
    int         errors_expected;

    // replay record: set, mask and entry of each replayed way
    int         rec_set [$];
    logic [7:0] rec_mask [$];
    int         rec_slot [$][WAYS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < DEPTH; e++) begin
        valid[e] = 0;
        started[e] = 0;
        over[e] = 0;
        count[e] = 0;
      end
      head = 0;
      tail = 0;
      live = 0;
      done_since = -1;
      errors_expected = 0;
      rec_set.delete();
      rec_mask.delete();
      rec_slot.delete();
    endfunction

    function void request(request_t r);
      req[tail] = r;
      valid[tail] = 1;
      started[tail] = 0;
      over[tail] = 0;
      count[tail] = 0;
      tail = (tail + 1) % DEPTH;
      live++;
    endfunction

    function bit head_complete();
      return live > 0 && valid[head] && over[head] && count[head] == 0;
    endfunction

    // a beat on the west ports; returns what the east ports show seven cycles later
    function output_t beat(logic [9:0] set, bit replay, line_t lines [WAYS]);
      output_t out;
      int      slot [WAYS];
      bit      hit  [WAYS];
      int      n;
      bit      last [DEPTH];

      out.valid = '0;
      out.cmd = '0;
      out.replay = '0;
      for (int l = 0; l < WAYS; l++) begin
        hit[l] = 0;
        slot[l] = 0;
      end
      for (int e = 0; e < DEPTH; e++) begin
        last[e] = 0;
      end
      if (replay) begin
        if (rec_set.size() == 0 || rec_set[0] != int'(set)) begin
          errors_expected++;
          return out;
        end
        for (int l = 0; l < WAYS; l++) begin
          if (rec_mask[0][l] && lines[l].state == LINE_DIRTY) begin
            hit[l] = 1;
            slot[l] = rec_slot[0][l];
          end
        end
        void'(rec_set.pop_front());
        void'(rec_mask.pop_front());
        rec_slot.delete(0);
      end else begin
        for (int k = 0; k < live; k++) begin
          int e;
          e = (head + k) % DEPTH;
          if (valid[e] && !over[e]) begin
            if (!started[e]) begin
              started[e] = 1;
              start_set[e] = set;
            end else if (((int'(set) + 1) % SETS) == start_set[e]) begin
              last[e] = 1;
            end
            for (int l = 0; l < WAYS; l++) begin
              if (!hit[l] && lines[l].state == LINE_DIRTY
                  && lines[l].scope <= req[e].scope
                  && epoch_not_newer(lines[l].epoch, req[e].epoch)) begin
                hit[l] = 1;
                slot[l] = e;
              end
            end
          end
        end
      end
      n = 0;
      for (int l = 0; l < WAYS; l++) begin
        if (hit[l]) begin
          if (!replay) begin
            count[slot[l]]++;
          end
          if (n < CMDS) begin
            out.valid[n] = 1;
            out.cmd[n] = command(set, l, slot[l], req[slot[l]]);
          end else begin
            out.replay[l] = 1;
          end
          n++;
        end
      end
      if (out.replay != 0) begin
        int s [WAYS];
        for (int l = 0; l < WAYS; l++) begin
          s[l] = slot[l];
        end
        rec_set.push_back(set);
        rec_mask.push_back(out.replay);
        rec_slot.push_back(s);
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (last[e]) begin
          over[e] = 1;
        end
      end
      return out;
    endfunction

    // a writeback acknowledgement; returns 0 where the tile must flag it
    function bit ack(int entry);
      if (!valid[entry] || count[entry] == 0) begin
        errors_expected++;
        return 0;
      end
      count[entry]--;
      return 1;
    endfunction

    // the token the head sends
    function request_t complete();
      request_t r;
      r = req[head];
      valid[head] = 0;
      head = (head + 1) % DEPTH;
      live--;
      return r;
    endfunction
  endclass

endpackage
