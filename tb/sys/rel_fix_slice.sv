// Slice agent of one tile: sweep beats, replays, acknowledgements, own
// write-backs and the tile's reference
module rel_fix_slice (
  input  logic         clk,
  input  int           tile_index,
  input  logic         rel_req_valid,
  input  logic         rel_req_ready,
  output logic         swp_valid,
  output logic [138:0] swp_beat,
  input  logic [3:0]   dgc_valid,
  input  logic [159:0] dgc_cmd,
  input  logic [7:0]   dgc_replay,
  output logic [3:0]   wbk_ack_valid,
  output logic [23:0]  wbk_ack_entry
);
  import rel_sys_pkg::*;
  import rel_fix_pkg::*;

  // Tile ring as the specification defines it
  int entry_release[ENTRY_HISTORY];
  int entry_accept[ENTRY_HISTORY];
  int entry_state[ENTRY_HISTORY];
  int entry_regular[ENTRY_HISTORY];
  int entry_count[ENTRY_HISTORY];
  int entry_end[ENTRY_HISTORY];
  int entry_last_ack[ENTRY_HISTORY];
  int allocated;
  int oldest_open;
  int oldest_kept;

  // Replay record of the tile
  typedef struct packed {
    logic [9:0] set;
    logic [7:0] ways;
    logic [7:0][15:0] entry_seq;
  } record_t;
  record_t record_queue[$];

  // Outputs each beat must give
  typedef struct packed {
    int beat_cycle;
    logic [3:0] valid;
    logic [3:0][39:0] command;
    logic [3:0][15:0] command_seq;
    logic [7:0] replay;
  } expected_t;
  expected_t expected_queue[$];

  // Slice side: tag state, acknowledgements owed, replays owed
  logic [15:0] tag[SETS][WAYS];
  bit pending[SETS][WAYS];
  typedef struct packed {
    int due;
    logic [5:0] entry;
    logic [15:0] seq;
    logic [9:0] set;
    logic [2:0] way;
  } ack_t;
  ack_t ack_queue[$];
  typedef struct packed {
    logic [9:0] set;
    logic [7:0] ways;
  } replay_t;
  replay_t replay_queue[$];
  typedef struct packed {
    int due;
    logic [9:0] set;
    logic [2:0] way;
  } writeback_t;
  writeback_t writeback_queue[$];
  int replay_clean = 0;
  logic [9:0] sweep_set;
  int virus_phase;

  // Inputs are worked out at the rising edge and applied at the falling edge.
  // The block's registers sit behind clock gates, whose clocks rise a delta
  // after the port clock, so an input that changed at the edge itself would
  // be taken a cycle early.
  logic next_swp_valid = 0;
  logic [138:0] next_swp_beat = '0;
  logic [3:0] next_wbk_ack_valid = '0;
  logic [23:0] next_wbk_ack_entry = '0;

  always @(negedge clk) begin
    swp_valid = next_swp_valid;
    swp_beat = next_swp_beat;
    wbk_ack_valid = next_wbk_ack_valid;
    wbk_ack_entry = next_wbk_ack_entry;
  end

  // Driven last cycle
  logic drove_beat;
  logic [138:0] drove_beat_value;
  logic [3:0] drove_ack_valid;
  logic [3:0][15:0] drove_ack_seq;

  function automatic int slot_of(int seq);
    return seq % ENTRY_HISTORY;
  endfunction

  function automatic void clear_model();
    allocated = 0;
    oldest_open = 0;
    oldest_kept = 0;
    record_queue.delete();
    expected_queue.delete();
    ack_queue.delete();
    replay_queue.delete();
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        pending[set][way] = 0;
  endfunction

  initial begin
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        tag[set][way] = pack_line(LINE_INVALID, 2'd0, 12'd0);
    clear_model();
    sweep_set = 10'(tile_index * 131);
    virus_phase = 0;
    drove_beat = 0;
    drove_beat_value = '0;
    drove_ack_valid = '0;
    drove_ack_seq = '0;
    swp_valid = 0;
    swp_beat = '0;
    wbk_ack_valid = '0;
    wbk_ack_entry = '0;
  end

  // Entries that cannot have completed before cycle now, counted as the ring
  // must count them (a request on its way in included)
  function automatic int live_lower_bound(int now);
    int first_live;
    first_live = allocated;
    for (int seq = oldest_kept; seq < allocated; seq++) begin
      int slot;
      slot = slot_of(seq);
      if (entry_state[slot] != 2 || entry_end[slot] >= now - 5 || entry_count[slot] != 0 ||
          entry_last_ack[slot] >= now - 1) begin
        first_live = seq;
        break;
      end
    end
    return allocated - first_live;
  endfunction

  function automatic void accept_request(int now);
    int index;
    int slot;
    index = request_index[tile_index];
    if (allocated - oldest_kept >= ENTRY_HISTORY)
      oldest_kept = allocated - ENTRY_HISTORY + 1;
    slot = slot_of(allocated);
    entry_release[slot] = index;
    entry_accept[slot] = now;
    entry_state[slot] = 0;
    entry_regular[slot] = 0;
    entry_count[slot] = 0;
    entry_end[slot] = -1;
    entry_last_ack[slot] = -1;
    allocated++;
    releases[index].accepted[tile_index] = 1;
    releases[index].owed_nothing[tile_index] = 1;
    if (releases[index].first_accept_cycle < 0)
      releases[index].first_accept_cycle = now;
    request_index[tile_index] = -1;
    request_taken[tile_index] = 1;
  endfunction

  function automatic void book_acks(int now);
    for (int lane = 0; lane < 4; lane++)
      if (drove_ack_valid[lane]) begin
        int seq;
        int slot;
        int index;
        seq = int'(drove_ack_seq[lane]);
        slot = slot_of(seq);
        if (seq < oldest_kept || seq >= allocated || entry_count[slot] == 0) begin
          bench_error($sformatf("tile %0d: bench acknowledged entry %0d with nothing owed", tile_index, seq));
          continue;
        end
        entry_count[slot]--;
        entry_last_ack[slot] = now;
        index = entry_release[slot];
        releases[index].owed_nothing[tile_index] = entry_count[slot] == 0;
        if (now > releases[index].last_ack_cycle)
          releases[index].last_ack_cycle = now;
      end
  endfunction

  // Commands and replay mask that a beat must give
  function automatic void predict_beat(logic [138:0] beat, int now);
    logic [9:0] set;
    logic [15:0] line;
    expected_t item;
    int used;
    set = beat[9:0];
    item = '0;
    item.beat_cycle = now;
    used = 0;
    if (!beat[10]) begin
      record_t record;
      record = '0;
      record.set = set;
      for (int seq = oldest_open; seq < allocated; seq++)
        if (entry_state[slot_of(seq)] == 0)
          entry_state[slot_of(seq)] = 1;
      for (int way = 0; way < WAYS; way++) begin
        line = beat[11 + way * 16 +: 16];
        for (int seq = oldest_open; seq < allocated; seq++) begin
          int slot;
          slot = slot_of(seq);
          if (entry_state[slot] == 1 && line_matches(line, releases[entry_release[slot]].data)) begin
            entry_count[slot]++;
            releases[entry_release[slot]].owed_nothing[tile_index] = 0;
            if (used < 4) begin
              item.valid[used] = 1;
              item.command[used] = pack_command(set, 3'(way), 6'(seq % DEPTH), releases[entry_release[slot]].data);
              item.command_seq[used] = 16'(seq);
              used++;
            end else begin
              item.replay[way] = 1;
              record.ways[way] = 1;
              record.entry_seq[way] = 16'(seq);
            end
            break;
          end
        end
      end
      if (record.ways != 0)
        record_queue.push_back(record);
      for (int seq = oldest_open; seq < allocated; seq++) begin
        int slot;
        slot = slot_of(seq);
        if (entry_state[slot] == 1) begin
          entry_regular[slot]++;
          if (entry_regular[slot] == SETS) begin
            int index;
            entry_state[slot] = 2;
            entry_end[slot] = now;
            index = entry_release[slot];
            releases[index].pass_ended[tile_index] = 1;
            if (now > releases[index].last_end_cycle)
              releases[index].last_end_cycle = now;
          end
        end
      end
      while (oldest_open < allocated && entry_state[slot_of(oldest_open)] == 2)
        oldest_open++;
    end else begin
      if (record_queue.size() == 0 || record_queue[0].set != set) begin
        expected_tile_error[2 * tile_index + 1] = 1;
      end else begin
        record_t record;
        record = record_queue.pop_front();
        for (int way = 0; way < WAYS; way++) begin
          line = beat[11 + way * 16 +: 16];
          if (record.ways[way] && line[1:0] == LINE_DIRTY && used < 4) begin
            int seq;
            seq = int'(record.entry_seq[way]);
            item.valid[used] = 1;
            item.command[used] = pack_command(set, 3'(way), 6'(seq % DEPTH), releases[entry_release[slot_of(seq)]].data);
            item.command_seq[used] = 16'(seq);
            used++;
          end else if (record.ways[way] && line[1:0] != LINE_DIRTY) begin
            // Written back before its mask arrived, so nothing is owed for
            // it. It counts as an acknowledgement presented three cycles
            // after the replay beat.
            int seq;
            int slot;
            int index;
            seq = int'(record.entry_seq[way]);
            slot = slot_of(seq);
            entry_count[slot]--;
            if (now + 3 > entry_last_ack[slot])
              entry_last_ack[slot] = now + 3;
            index = entry_release[slot];
            releases[index].owed_nothing[tile_index] = entry_count[slot] == 0;
            if (now + 3 > releases[index].last_ack_cycle)
              releases[index].last_ack_cycle = now + 3;
            replay_clean++;
          end
        end
      end
    end
    if (used > 0)
      expected_queue.push_back(item);
  endfunction

  // Outputs of cycle now against the reference, then the slice's reaction
  function automatic void check_outputs(int now);
    expected_t item;
    bit checked;
    if (core_fall == 0 && now <= TILE_RESET_DELAY)
      return;
    checked = !core_window(now, 0, FIRST_SWEEP_CYCLE + SWEEP_LATENCY);
    if (core_window(now, TILE_RESET_DELAY + 1 + reset_slack, FIRST_SWEEP_CYCLE + SWEEP_LATENCY - 1) && dgc_valid != 0)
      bench_error($sformatf("tile %0d: command while its logic is in reset", tile_index));
    if (dgc_valid == 0) begin
      if (dgc_replay != 0)
        bench_error($sformatf("tile %0d: replay mask %b with no command", tile_index, dgc_replay));
      if (checked && expected_queue.size() != 0 && now - expected_queue[0].beat_cycle >= SWEEP_LATENCY) begin
        item = expected_queue.pop_front();
        bench_error($sformatf("tile %0d: no commands for the beat of cycle %0d, expected %b %h replay %b",
                              tile_index, item.beat_cycle, item.valid, item.command, item.replay));
      end
      return;
    end
    if (dgc_valid != 4'b0001 && dgc_valid != 4'b0011 && dgc_valid != 4'b0111 && dgc_valid != 4'b1111)
      bench_error($sformatf("tile %0d: command slots %b not filled from slot 0", tile_index, dgc_valid));
    if (expected_queue.size() == 0) begin
      if (checked)
        bench_error($sformatf("tile %0d: commands %b %h that no beat asked for", tile_index, dgc_valid, dgc_cmd));
      return;
    end
    item = expected_queue.pop_front();
    beats_checked++;
    commands_checked += $countones(dgc_valid);
    if (now - item.beat_cycle < latency_min)
      latency_min = now - item.beat_cycle;
    if (now - item.beat_cycle > latency_max)
      latency_max = now - item.beat_cycle;
    if (now - item.beat_cycle != SWEEP_LATENCY)
      bench_error($sformatf("tile %0d: commands of the beat of cycle %0d came after %0d cycles",
                            tile_index, item.beat_cycle, now - item.beat_cycle));
    if (dgc_valid != item.valid || dgc_replay != item.replay)
      bench_error($sformatf("tile %0d: beat of cycle %0d gave slots %b replay %b, expected %b replay %b",
                            tile_index, item.beat_cycle, dgc_valid, dgc_replay, item.valid, item.replay));
    for (int slot = 0; slot < 4; slot++)
      if (item.valid[slot] && dgc_valid[slot] && dgc_cmd[slot * 40 +: 40] != item.command[slot])
        bench_error($sformatf("tile %0d: beat of cycle %0d slot %0d command %h, expected %h",
                              tile_index, item.beat_cycle, slot, dgc_cmd[slot * 40 +: 40], item.command[slot]));
    if (measuring)
      commands_measured += $countones(dgc_valid);
    if (core_in_reset(now))
      return;
    for (int slot = 0; slot < 4; slot++)
      if (dgc_valid[slot] && item.valid[slot]) begin
        ack_t ack;
        logic [9:0] set;
        logic [2:0] way;
        set = dgc_cmd[slot * 40 +: 10];
        way = dgc_cmd[slot * 40 + 10 +: 3];
        pending[set][way] = 1;
        tag[set][way][1:0] = LINE_PENDING;
        ack.due = now + 1 + ack_delay_min + $urandom_range(ack_delay_max - ack_delay_min);
        ack.entry = dgc_cmd[slot * 40 + 13 +: 6];
        ack.seq = item.command_seq[slot];
        ack.set = set;
        ack.way = way;
        ack_queue.push_back(ack);
      end
    if (dgc_replay != 0) begin
      replay_t owed;
      owed.set = dgc_cmd[9:0];
      owed.ways = dgc_replay;
      replay_queue.push_back(owed);
    end
  endfunction

  // Line of a regular beat
  function automatic logic [15:0] fresh_line(logic [9:0] set, int way);
    int pick;
    logic [1:0] scope;
    logic [11:0] epoch;
    if (virus) begin
      scope = ((way + virus_phase) % 2) == 0 ? 2'd1 : 2'd2;
      epoch = ((way + virus_phase) % 2) == 0 ? 12'h800 : 12'h3FF;
      return pack_line(LINE_DIRTY, scope, epoch);
    end
    pick = $urandom_range(99);
    scope = 2'($urandom_range(3));
    if (pick < dirty_percent) begin
      if ($urandom_range(99) < newer_percent)
        epoch = epoch_base + 12'($urandom_range(1, 40));
      else
        epoch = epoch_base - 12'($urandom_range(40));
      return pack_line(LINE_DIRTY, scope, epoch);
    end
    epoch = 12'($urandom);
    return pack_line(pick < dirty_percent + 40 ? LINE_CLEAN : LINE_INVALID, scope, epoch);
  endfunction

  // A regular beat presented in cycle t. The slice may write a dirty line
  // back on its own in cycles t + 1 to t + 6, before the beat's replay mask
  // arrives; from the mask on it keeps a replayed line unchanged.
  function automatic logic [138:0] regular_beat();
    logic [127:0] lines;
    logic [9:0] set;
    int beat_cycle;
    set = sweep_set;
    beat_cycle = int'(cycle_now) + 1;
    for (int way = 0; way < WAYS; way++) begin
      if (!pending[set][way])
        tag[set][way] = fresh_line(set, way);
      if (plant_line[tile_index] && way == 0 && !pending[set][way]) begin
        tag[set][way] = pack_line(LINE_DIRTY, 2'd0, epoch_base - 12'd5);
        plant_line[tile_index] = 0;
      end
      if (tag[set][way][1:0] == LINE_DIRTY && $urandom_range(99) < writeback_percent)
        writeback_queue.push_back('{due: beat_cycle + $urandom_range(1, SWEEP_LATENCY - 1), set: set, way: 3'(way)});
      lines[way * 16 +: 16] = tag[set][way];
    end
    sweep_set = sweep_set + 10'd1;
    virus_phase++;
    return pack_beat(set, 1'b0, lines);
  endfunction

  // Replay beat: the named ways stay as they were; the others may change, and
  // half of them turn dirty and older than every release, so that they would
  // match if the block let a way outside the record take part
  function automatic logic [138:0] replay_beat(logic [9:0] set, logic [7:0] ways);
    logic [127:0] lines;
    for (int way = 0; way < WAYS; way++) begin
      if (!ways[way] && !pending[set][way] && !virus)
        tag[set][way] = $urandom_range(1) == 0 ? fresh_line(set, way) :
                        pack_line(LINE_DIRTY, 2'd0, epoch_base - 12'd100);
      lines[way * 16 +: 16] = tag[set][way];
    end
    return pack_beat(set, 1'b1, lines);
  endfunction

  function automatic bit replay_owed(logic [9:0] set);
    foreach (replay_queue[index])
      if (replay_queue[index].set == set)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    int now;
    bit reset_now;
    now = int'(cycle_now);
    reset_now = core_in_reset(now);

    // Own write-backs due in this cycle
    for (int index = 0; index < writeback_queue.size(); index++)
      if (writeback_queue[index].due <= now) begin
        writeback_t item;
        item = writeback_queue[index];
        if (!pending[item.set][item.way] && tag[item.set][item.way][1:0] == LINE_DIRTY)
          tag[item.set][item.way][1:0] = LINE_CLEAN;
        writeback_queue.delete(index);
        index--;
      end

    // Ring bound on the request port
    live_lower[tile_index] = live_lower_bound(now);
    if (rel_req_ready && live_lower[tile_index] >= DEPTH)
      bench_error($sformatf("tile %0d: request port ready with %0d releases that cannot have completed",
                            tile_index, live_lower[tile_index]));
    if (core_window(now, TILE_RESET_DELAY + 1 + reset_slack, FIRST_REQUEST_CYCLE - 1) && rel_req_ready)
      bench_error($sformatf("tile %0d: request port ready while the tile is in reset", tile_index));

    // What happened in cycle now
    if (rel_req_valid && rel_req_ready && request_index[tile_index] >= 0)
      accept_request(now);
    book_acks(now);
    if (drove_beat && !core_window(now, TILE_RESET_DELAY, FIRST_SWEEP_CYCLE - 1 + reset_slack))
      predict_beat(drove_beat_value, now);
    check_outputs(now);

    // A core reset also resets the slice
    if (now == core_fall) begin
      ack_queue.delete();
      replay_queue.delete();
      writeback_queue.delete();
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++)
          if (pending[set][way]) begin
            pending[set][way] = 0;
            tag[set][way][1:0] = LINE_CLEAN;
          end
    end
    if (now == core_fall + TILE_RESET_DELAY + reset_slack) begin
      allocated = 0;
      oldest_open = 0;
      oldest_kept = 0;
      record_queue.delete();
      expected_queue.delete();
    end

    // Inputs for cycle now + 1
    drove_beat = 0;
    drove_ack_valid = '0;
    next_swp_valid = 0;
    next_wbk_ack_valid = '0;
    if (scripted_replay_cycle[tile_index] == now + 1) begin
      logic [138:0] beat;
      beat = pack_beat(sweep_set, 1'b1, '0);
      next_swp_valid = 1;
      next_swp_beat = beat;
      drove_beat = 1;
      drove_beat_value = beat;
    end else if (!reset_now && now + 1 >= core_rise + FIRST_SWEEP_CYCLE + reset_slack && !core_in_reset(now + 1) && sweeping &&
                 (virus || $urandom_range(99) < beat_percent)) begin
      logic [138:0] beat;
      bit replay;
      replay = 0;
      if (replay_queue.size() > REPLAY_OUTSTANDING || replay_owed(sweep_set))
        replay = 1;
      else if (replay_queue.size() != 0 && (virus || (!replay_lazy && $urandom_range(1) == 1)))
        replay = 1;
      if (replay) begin
        replay_t owed;
        owed = replay_queue.pop_front();
        beat = replay_beat(owed.set, owed.ways);
      end else
        beat = regular_beat();
      next_swp_valid = 1;
      next_swp_beat = beat;
      drove_beat = 1;
      drove_beat_value = beat;
    end
    if (scripted_ack_cycle[tile_index] == now + 1) begin
      next_wbk_ack_valid = 4'b0001;
      next_wbk_ack_entry = '0;
      if (!core_window(now + 1, TILE_RESET_DELAY, FIRST_SWEEP_CYCLE - 1 + reset_slack))
        expected_tile_error[2 * tile_index] = 1;
    end else if (!reset_now && !core_in_reset(now + 1) && ack_queue.size() != 0 && !ack_hold[tile_index] &&
                 $urandom_range(99) < ack_percent) begin
      logic [3:0] lanes;
      logic [23:0] entries;
      int sent;
      lanes = '0;
      entries = '0;
      sent = 0;
      for (int index = 0; index < ack_queue.size() && index < 16 && sent < 4; index++)
        if (ack_queue[index].due <= now + 1) begin
          int lane;
          lane = virus ? sent : $urandom_range(3);
          while (lanes[lane])
            lane = (lane + 1) % 4;
          lanes[lane] = 1;
          entries[lane * 6 +: 6] = ack_queue[index].entry;
          drove_ack_seq[lane] = ack_queue[index].seq;
          pending[ack_queue[index].set][ack_queue[index].way] = 0;
          tag[ack_queue[index].set][ack_queue[index].way][1:0] = LINE_CLEAN;
          ack_queue.delete(index);
          index--;
          sent++;
        end
      drove_ack_valid = lanes;
      next_wbk_ack_valid = lanes;
      next_wbk_ack_entry = entries;
    end
  end

  function automatic int owed_total();
    int total = 0;
    for (int seq = oldest_kept; seq < allocated; seq++)
      total += entry_count[slot_of(seq)];
    return total;
  endfunction

  function automatic bit drained();
    return expected_queue.size() == 0 && ack_queue.size() == 0 && replay_queue.size() == 0 && owed_total() == 0;
  endfunction

endmodule
