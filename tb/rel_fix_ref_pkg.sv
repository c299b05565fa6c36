// Reference model of the tile with the repaired replay rule: a recorded way
// that is no longer dirty in its replay beat takes one off its entry's count
package rel_fix_ref_pkg;
  import rel_ref_pkg::*;

  class tile_fix_ref extends tile_ref;
    int replay_clean;

    function new();
      super.new();
      replay_clean = 0;
    endfunction

    function void reset();
      super.reset();
      replay_clean = 0;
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
        // a recorded way that is no longer dirty has been written back, so
        // its entry is owed nothing for it
        for (int l = 0; l < WAYS; l++) begin
          if (rec_mask[0][l] && lines[l].state == LINE_DIRTY) begin
            hit[l] = 1;
            slot[l] = rec_slot[0][l];
          end else if (rec_mask[0][l]) begin
            count[rec_slot[0][l]]--;
            replay_clean++;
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
  endclass
endpackage
