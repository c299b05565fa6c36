// Slice model for one tile: sweeps the sets in order, replays named ways in
// mask order, writes lines dirty, accepts downgrades and returns their
// acknowledgements, and checks every east output against the reference;
// it may also write a line back on its own before the line's replay mask
import rel_ref_pkg::*;
import rel_fix_ref_pkg::*;

module rel_fix_slice_agent #(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         in_reset,

  output logic         rel_req_valid,
  input  logic         rel_req_ready,
  output logic [31:0]  rel_req_data,
  output logic         swp_valid,
  output logic [138:0] swp_beat,

  input  logic [3:0]   dgc_valid,
  input  logic [159:0] dgc_cmd,
  input  logic [7:0]   dgc_replay,
  output logic [3:0]   wbk_ack_valid,
  output logic [23:0]  wbk_ack_entry
);

  // settings, from the bench
  int  beat_pct    = 100;
  int  write_pct   = 30;
  int  replay_pct  = 50;
  int  ack_min     = 2;
  int  ack_max     = 12;
  bit  virus       = 0;
  bit  sweeping    = 0;
  bit  auto_complete = 0;
  bit  bad_ack     = 0;
  bit  bad_ack_live = 0;
  int  bad_ack_slot = -1;
  bit  bad_replay  = 0;
  bit  inject      = 0;
  bit  inject_replay = 0;
  int  inject_set  = 0;
  int  line_epoch_min = 0;
  int  line_epoch_max = 100;

  // Write-backs of the slice's own. A dirty line may be written back and
  // marked clean until its replay mask arrives, seven cycles after its
  // beat; from then on a replayed line stays as it is until its replay beat.
  int         own_writeback_pct = 0;
  int         writeback_set = -1;
  logic [7:0] writeback_ways = '0;
  int         writeback_delay = 2;
  int         writeback_due = -1;
  int         writeback_due_set = 0;
  logic [7:0] writeback_due_ways = '0;
  int         writebacks = 0;

  // ways that are written back and then written again, wider and newer than
  // any release, in the same cycle as the write-backs above
  logic [7:0] rewrite_ways = '0;
  logic [7:0] rewrite_due_ways = '0;

  // cycles from a replay mask to the earliest replay beat of its set
  int  replay_wait = 0;

  // A replay beat of this set, not the recorded one, once a set is
  // recorded; and cycles without a beat that carry the oldest recorded set
  // with the replay flag and clean lines, which the tile must ignore
  int  stray_replay_set = -1;
  bit  idle_lookalike = 0;

  tile_fix_ref model;
  request_t requests [$];

  // slice state: 0 free, 1 held for a replay, 2 downgrade pending
  line_t lines [SETS][WAYS];
  int    hold  [SETS][WAYS];
  int    next_set;
  int    known [$];
  int    known_at [$];

  // beats in flight and acknowledgements owed
  typedef struct {
    int         due;
    int         at;
    logic [9:0] set;
    bit         replay;
    line_t      lines [WAYS];
  } beat_t;

  beat_t   sent [$];
  output_t expect_q [$];
  int      expect_due [$];
  int      expect_at [$];
  int      ack_due [$];
  int      ack_entry [$];
  int      ack_set [$];
  int      ack_way [$];

  int cycle;
  int errors;
  int lat_min;
  int lat_max;
  int commands;
  int window_start;
  int window_end;
  int window_commands;
  int window_cycles;
  int tokens;
  int completed;
  int mismatches;
  request_t done [$];


  function automatic line_t fresh_line();
    line_t l;
    l.state = LINE_DIRTY;
    l.scope = 2'($urandom_range(3, 0));
    l.epoch = 12'($urandom_range(line_epoch_max, line_epoch_min));
    return l;
  endfunction

  task automatic clear_slice();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (hold[s][w] != 0) begin
          lines[s][w].state = LINE_DIRTY;
        end
        hold[s][w] = 0;
      end
    end
    known.delete();
    known_at.delete();
    writeback_due = -1;
    sent.delete();
    expect_q.delete();
    expect_due.delete();
    expect_at.delete();
    ack_due.delete();
    ack_entry.delete();
    ack_set.delete();
    ack_way.delete();
    model.reset();
  endtask

  initial begin
    model = new();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        lines[s][w].state = LINE_CLEAN;
        lines[s][w].scope = 2'd0;
        lines[s][w].epoch = 12'd0;
        hold[s][w] = 0;
      end
    end
    next_set = 0;
    cycle = 0;
    errors = 0;
    lat_min = 1000;
    lat_max = 0;
    commands = 0;
    window_start = -1;
    window_end = -1;
    window_commands = 0;
    window_cycles = 0;
    tokens = 0;
    completed = 0;
    mismatches = 0;
  end

  // commands a cycle over the virus window
  function automatic real window_rate();
    return real'(window_commands) / real'(window_cycles);
  endfunction

  function automatic bit set_held(int s);
    for (int w = 0; w < WAYS; w++) begin
      if (hold[s][w] == 1) return 1;
    end
    return 0;
  endfunction

  function automatic int held_in_flight();
    int n;
    n = 0;
    foreach (sent[i]) begin
      if (!sent[i].replay) n++;
    end
    return n;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      rel_req_valid <= 1'b0;
      swp_valid <= 1'b0;
      wbk_ack_valid <= '0;
      clear_slice();
    end else begin
      // request accepted in the cycle that just ended
      if (rel_req_valid && rel_req_ready) begin
        model.request(request_t'(rel_req_data));
        void'(requests.pop_front());
      end

      // beat presented in the cycle that just ended
      if (sent.size() > 0 && sent[sent.size()-1].at == cycle - 1) begin
        beat_t   b;
        output_t o;
        b = sent[sent.size()-1];
        o = model.beat(b.set, b.replay, b.lines);
        if (o.valid != 0 || o.replay != 0) begin
          expect_q.push_back(o);
          expect_due.push_back(b.at + LATENCY + 1);
          expect_at.push_back(b.at);
        end
      end
      while (sent.size() > 0 && sent[0].at < cycle - LATENCY - 2) begin
        void'(sent.pop_front());
      end

      // east outputs of the cycle that just ended
      if (expect_due.size() > 0 && expect_due[0] == cycle && expect_q[0].valid != 0 && window_start == -2) begin
        window_start = cycle - 1;
      end
      if (window_start >= 0 && cycle > window_start && (window_end < 0 || cycle <= window_end)) begin
        window_cycles++;
      end
      if (expect_due.size() > 0 && expect_due[0] == cycle) begin
        output_t o;
        o = expect_q.pop_front();
        void'(expect_due.pop_front());
        if (dgc_valid !== o.valid || dgc_replay !== o.replay) begin
          $error("tile %0d cycle %0d: commands %b replay %b, expected %b and %b", TILE, cycle, dgc_valid, dgc_replay, o.valid, o.replay);
          errors++;
        end else begin
          for (int k = 0; k < CMDS; k++) begin
            if (o.valid[k] && dgc_cmd[k*40 +: 40] !== o.cmd[k]) begin
              $error("tile %0d cycle %0d: command %0d is %h, expected %h", TILE, cycle, k, dgc_cmd[k*40 +: 40], o.cmd[k]);
              errors++;
            end
          end
          if (cycle - 1 - expect_at[0] < lat_min) lat_min = cycle - 1 - expect_at[0];
          if (cycle - 1 - expect_at[0] > lat_max) lat_max = cycle - 1 - expect_at[0];
        end
        void'(expect_at.pop_front());
        for (int k = 0; k < CMDS; k++) begin
          if (o.valid[k]) begin
            int s;
            int w;
            s = int'(o.cmd[k][9:0]);
            w = int'(o.cmd[k][12:10]);
            hold[s][w] = 2;
            lines[s][w].state = 2'd3;
            ack_due.push_back(cycle + $urandom_range(ack_max, ack_min));
            ack_entry.push_back(int'(o.cmd[k][18:13]));
            ack_set.push_back(s);
            ack_way.push_back(w);
            commands++;
            if (window_start >= 0 && cycle > window_start && (window_end < 0 || cycle <= window_end)) begin
              window_commands++;
            end
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          if (o.replay[w]) begin
            hold[int'(o.cmd[0][9:0])][w] = 1;
          end
        end
        if (o.replay != 0) begin
          known.push_back(int'(o.cmd[0][9:0]));
          known_at.push_back(cycle);
        end
      end else if (dgc_valid !== '0 || dgc_replay !== '0) begin
        $error("tile %0d cycle %0d: commands %b replay %b with none expected", TILE, cycle, dgc_valid, dgc_replay);
        errors++;
      end
      while (expect_due.size() > 0 && expect_due[0] < cycle) begin
        $error("tile %0d cycle %0d: expected commands did not come", TILE, cycle);
        errors++;
        void'(expect_q.pop_front());
        void'(expect_due.pop_front());
        void'(expect_at.pop_front());
      end

      // acknowledgements, four a cycle at most
      begin
        logic [3:0]  av;
        logic [23:0] ae;
        int          n;
        av = '0;
        ae = '0;
        n = 0;
        for (int i = 0; i < ack_due.size() && n < 4; ) begin
          if (ack_due[i] <= cycle) begin
            int e;
            e = ack_entry[i];
            av[n] = 1'b1;
            ae[n*6 +: 6] = 6'(e);
            if (!model.ack(e)) begin
              $error("tile %0d cycle %0d: acknowledgement to entry %0d with nothing owed", TILE, cycle, e);
              errors++;
            end
            hold[ack_set[i]][ack_way[i]] = 0;
            if (virus) begin
              lines[ack_set[i]][ack_way[i]] = fresh_line();
            end else begin
              lines[ack_set[i]][ack_way[i]].state = LINE_CLEAN;
            end
            ack_due.delete(i);
            ack_entry.delete(i);
            ack_set.delete(i);
            ack_way.delete(i);
            n++;
          end else begin
            i++;
          end
        end
        if (bad_ack) begin
          av[3] = 1'b1;
          ae[18 +: 6] = 6'(model.tail);
          void'(model.ack(model.tail));
          bad_ack = 0;
        end
        // an acknowledgement for a given slot that is owed nothing
        if (bad_ack_slot >= 0 && n < 4) begin
          av[n] = 1'b1;
          ae[n*6 +: 6] = 6'(bad_ack_slot);
          void'(model.ack(bad_ack_slot));
          bad_ack_slot = -1;
          n++;
        end
        // an acknowledgement for a live entry that is owed nothing
        if (bad_ack_live && model.live > 0 && model.count[model.head] == 0 && n < 4) begin
          av[n] = 1'b1;
          ae[n*6 +: 6] = 6'(model.head);
          void'(model.ack(model.head));
          bad_ack_live = 0;
        end
        wbk_ack_valid <= av;
        wbk_ack_entry <= ae;
      end

      // the head completes in the model, where the bench sees no token
      if (auto_complete) begin
        if (model.head_complete()) begin
          done.push_back(model.complete());
          completed++;
        end
      end

      // own write-backs: a line of a regular beat whose mask has not
      // arrived yet, so that the replay beat can find a recorded way clean
      if (writeback_due == cycle) begin
        for (int w = 0; w < WAYS; w++) begin
          if (writeback_due_ways[w] && hold[writeback_due_set][w] == 0
              && lines[writeback_due_set][w].state == LINE_DIRTY) begin
            lines[writeback_due_set][w].state = LINE_CLEAN;
            writebacks++;
          end
          if (rewrite_due_ways[w] && hold[writeback_due_set][w] == 0) begin
            lines[writeback_due_set][w].scope = 2'd3;
            lines[writeback_due_set][w].epoch = lines[writeback_due_set][w].epoch + 12'd1500;
          end
        end
        writeback_due = -1;
      end
      if (own_writeback_pct > 0 && sent.size() > 0 && $urandom_range(99, 0) < own_writeback_pct) begin
        int i;
        int w;
        i = $urandom_range(sent.size() - 1, 0);
        w = $urandom_range(WAYS - 1, 0);
        if (!sent[i].replay && sent[i].at < cycle && sent[i].at + LATENCY > cycle
            && hold[sent[i].set][w] == 0 && lines[sent[i].set][w].state == LINE_DIRTY) begin
          lines[sent[i].set][w].state = LINE_CLEAN;
          writebacks++;
        end
      end

      // writes make clean lines dirty
      if (!virus && $urandom_range(99, 0) < write_pct) begin
        int s;
        int w;
        s = $urandom_range(SETS - 1, 0);
        w = $urandom_range(WAYS - 1, 0);
        if (hold[s][w] == 0 && lines[s][w].state != LINE_DIRTY) begin
          lines[s][w] = fresh_line();
        end
      end

      // next beat
      begin
        bit    present;
        bit    replay;
        beat_t b;
        present = 0;
        replay = 0;
        if (sweeping && $urandom_range(99, 0) < beat_pct) begin
          if (known.size() > 0 && known_at[0] + replay_wait <= cycle
              && (known.size() + held_in_flight() >= REPLAY_OUT + 7
                  || set_held(next_set)
                  || $urandom_range(99, 0) < replay_pct
                  || virus)) begin
            present = 1;
            replay = 1;
          end else if (!set_held(next_set) && known.size() < REPLAY_OUT) begin
            present = 1;
          end
        end
        if (bad_replay) begin
          present = 1;
          replay = 1;
          bad_replay = 0;
        end
        if (stray_replay_set >= 0 && sweeping && known.size() > 0) begin
          present = 1;
          replay = 1;
        end
        if (inject) begin
          present = 1;
          replay = inject_replay;
          inject = 0;
        end
        if (present) begin
          b.at = cycle;
          b.due = cycle + LATENCY + 1;
          b.replay = replay;
          if (stray_replay_set >= 0 && sweeping && replay && known.size() > 0) begin
            b.set = 10'(stray_replay_set);
            stray_replay_set = -1;
          end else if (inject_set >= 0 && present && !sweeping) begin
            b.set = 10'(inject_set);
            if (replay && known.size() > 0 && known[0] == inject_set) begin
              void'(known.pop_front());
              void'(known_at.pop_front());
            end
          end else if (replay && known.size() > 0) begin
            b.set = 10'(known.pop_front());
            void'(known_at.pop_front());
          end else if (replay) begin
            b.set = 10'(next_set);
          end else begin
            b.set = 10'(next_set);
            next_set = (next_set + 1) % SETS;
          end
          for (int w = 0; w < WAYS; w++) begin
            b.lines[w] = lines[b.set][w];
          end
          // a recorded way that is clean in its replay beat gets no command
          // and is free again
          if (replay) begin
            for (int w = 0; w < WAYS; w++) begin
              if (hold[b.set][w] == 1 && b.lines[w].state != LINE_DIRTY) begin
                hold[b.set][w] = 0;
              end
            end
          end else if (int'(b.set) == writeback_set) begin
            writeback_due = cycle + writeback_delay;
            writeback_due_set = writeback_set;
            writeback_due_ways = writeback_ways;
            rewrite_due_ways = rewrite_ways;
            writeback_set = -1;
          end
          sent.push_back(b);
          swp_valid <= 1'b1;
          swp_beat <= {b.lines[7], b.lines[6], b.lines[5], b.lines[4],
                       b.lines[3], b.lines[2], b.lines[1], b.lines[0], b.replay, b.set};
        end else begin
          swp_valid <= 1'b0;
          swp_beat <= {$urandom, $urandom, $urandom, $urandom, $urandom};
          if (idle_lookalike && known.size() > 0) begin
            swp_beat <= {{WAYS{14'd0, LINE_CLEAN}}, 1'b1, 10'(known[0])};
          end
        end
      end

      // next request
      if (!rel_req_valid || rel_req_ready) begin
        if (requests.size() > 0) begin
          rel_req_valid <= 1'b1;
          rel_req_data <= requests[0];
        end else begin
          rel_req_valid <= 1'b0;
        end
      end
    end
  end

endmodule
