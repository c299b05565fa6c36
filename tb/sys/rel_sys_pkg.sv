// Constants, record layouts and shared scoreboard state of the block testbench
package rel_sys_pkg;

  // Block sizes
  localparam int TILES = 8;
  localparam int DEPTH = 48;
  localparam int SETS = 1024;
  localparam int WAYS = 8;
  localparam int GROUPS = 64;
  localparam int GROUP_PLACES = 4;
  localparam int FAB_CREDITS = 4;
  localparam int REPLAY_OUTSTANDING = 4;
  localparam int PROBE_BUFFER = 16;

  // Tile pipeline
  localparam int SWEEP_LATENCY = 7;

  // North edge latencies. A register stage on the band-to-north link would
  // move these, so every check reads them from here.
  localparam int PROBE_FLUSH_WINDOW = 7;
  localparam int FIRST_NORTH_CYCLE = 6;
  localparam int FIRST_CREDIT_CYCLE = 5;

  // Resets
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int TILE_RESET_DELAY = 6;
  localparam int TOP_RESET_DELAY = 4;
  localparam int FIRST_SWEEP_CYCLE = 6;
  localparam int FIRST_REQUEST_CYCLE = 8;
  localparam int FIRST_AXI_CYCLE = 5;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PART_MASK = 12'h004;
  localparam logic [11:0] REG_MASK_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_TILE_ERROR = 12'h010;
  localparam logic [11:0] REG_LIVE_LOW = 12'h014;
  localparam logic [11:0] REG_LIVE_HIGH = 12'h018;
  localparam logic [11:0] REG_FLUSHES = 12'h01C;
  localparam logic [11:0] REG_PROBES = 12'h020;
  localparam logic [11:0] REG_TOKENS = 12'h024;
  localparam logic [11:0] REG_CREDITS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5052_4C01;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int ERROR_GROUP_BREACH = 0;
  localparam int ERROR_TOKEN_OUTSIDE = 1;
  localparam int ERROR_CREDIT_OVERFLOW = 2;

  // Line states
  localparam logic [1:0] LINE_INVALID = 2'd0;
  localparam logic [1:0] LINE_CLEAN = 2'd1;
  localparam logic [1:0] LINE_DIRTY = 2'd2;
  localparam logic [1:0] LINE_PENDING = 2'd3;

  // Bench limits
  localparam int MAX_RELEASES = 8192;
  localparam int ENTRY_HISTORY = 64;
  localparam int MAX_FLUSHES = 8192;

  // Release request and token
  function automatic logic [31:0] pack_release(logic [11:0] wavefront, logic [1:0] scope,
                                               logic [11:0] epoch, logic [5:0] group);
    return {group, epoch, scope, wavefront};
  endfunction

  function automatic logic [11:0] release_wavefront(logic [31:0] data);
    return data[11:0];
  endfunction

  function automatic logic [1:0] release_scope(logic [31:0] data);
    return data[13:12];
  endfunction

  function automatic logic [11:0] release_epoch(logic [31:0] data);
    return data[25:14];
  endfunction

  function automatic logic [5:0] release_group(logic [31:0] data);
    return data[31:26];
  endfunction

  // Sweep line and beat
  function automatic logic [15:0] pack_line(logic [1:0] state, logic [1:0] scope, logic [11:0] epoch);
    return {epoch, scope, state};
  endfunction

  function automatic logic [138:0] pack_beat(logic [9:0] set, logic replay, logic [127:0] lines);
    return {lines, replay, set};
  endfunction

  // A line matches a release when it is dirty, no wider and not newer
  function automatic bit line_matches(logic [15:0] line, logic [31:0] release_data);
    logic [11:0] distance;
    distance = release_epoch(release_data) - line[15:4];
    return line[1:0] == LINE_DIRTY && line[3:2] <= release_scope(release_data) && distance < 12'd2048;
  endfunction

  // Downgrade command
  function automatic logic [39:0] pack_command(logic [9:0] set, logic [2:0] way, logic [5:0] entry,
                                               logic [31:0] release_data);
    return {1'b0, release_group(release_data), release_epoch(release_data),
            release_scope(release_data), entry, way, set};
  endfunction

  // Fabric flush
  function automatic logic [63:0] pack_flush(logic [31:0] release_data, logic [7:0] tile_mask,
                                             logic [7:0] sequence_number);
    return {16'h0000, sequence_number, release_wavefront(release_data), tile_mask,
            release_scope(release_data), release_epoch(release_data), release_group(release_data)};
  endfunction

  // Checking and reporting
  int unsigned error_count = 0;
  int unsigned cycle_now = 0;
  string test_name = "";

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle_now, message);
  endfunction

  function automatic void bench_note(string message);
    $display("note cycle %0d: %s", cycle_now, message);
  endfunction

  // Releases as the release source issued them
  typedef struct packed {
    logic [31:0] data;
    logic [7:0] targets;
    logic [7:0] flush_mask;
    logic [7:0] accepted;
    logic [7:0] pass_ended;
    logic [7:0] owed_nothing;
    logic flushed;
    logic abandoned;
    int first_accept_cycle;
    int last_end_cycle;
    int last_ack_cycle;
    int flush_cycle;
  } release_t;

  release_t releases[MAX_RELEASES];
  int release_total = 0;

  // Releases of each group in release order, waiting for their flush
  int group_waiting[GROUPS][$];

  // Flushes sent, for the credit and probe checks
  typedef struct packed {
    logic [5:0] group;
    int release_index;
    int send_cycle;
    int credit_cycle;
    logic credited;
  } flush_t;

  flush_t flushes[MAX_FLUSHES];
  int flush_total = 0;
  int flush_first_uncredited = 0;
  int flushes_since_reset = 0;
  int tokens_since_reset = 0;
  int flush_seen_total = 0;
  int beats_checked = 0;
  int commands_checked = 0;
  int probes_checked = 0;

  // Mask in use as the release source knows it
  logic [7:0] mask_in_use = 8'hFF;

  // Requests presented to each slice port (release index, -1 for none)
  int request_index[TILES] = '{default: -1};
  bit request_taken[TILES];

  // Reset pins, in core cycles (first low cycle, first high cycle)
  int core_fall = -100000;
  int core_rise = -100000;
  int cfg_fall = -100000;
  int cfg_rise = -100000;

  function automatic bit core_in_reset(int now);
    return now >= core_fall && now < core_rise;
  endfunction

  // True from fall + after_fall up to rise + after_rise of the last core reset
  function automatic bit core_window(int now, int after_fall, int after_rise);
    return core_fall >= 0 && now >= core_fall + after_fall && now <= core_rise + after_rise;
  endfunction

  // Cycles that the block may lag the reset timing of the specification.
  // Only the core_reset run holds it to the exact cycles; the other runs
  // allow one cycle, so that they keep checking the rest.
  int reset_slack = 1;

  // Slice behaviour
  int beat_percent = 90;
  int dirty_percent = 30;
  int newer_percent = 25;
  int ack_delay_min = 1;
  int ack_delay_max = 24;
  int ack_percent = 100;
  bit replay_lazy = 0;
  bit virus = 0;
  bit sweeping = 1;
  logic [11:0] epoch_base = 12'h100;
  bit ack_hold[TILES];
  int scripted_replay_cycle[TILES] = '{default: -1};
  int scripted_ack_cycle[TILES] = '{default: -1};
  logic [15:0] expected_tile_error = 0;

  // North side behaviour
  int credit_delay_min = 1;
  int credit_delay_max = 12;
  bit credits_held = 0;
  int scripted_credit_cycle = -1;
  int probe_percent = 0;
  int probe_out_ready_percent = 80;
  logic [2:0] expected_error = 0;
  int probes_out_since_reset = 0;

  // Figures
  int latency_min = 1000000;
  int latency_max = -1;
  bit measuring = 0;
  longint commands_measured = 0;
  int cycles_measured = 0;
  int live_lower[TILES];

  function automatic int new_release(logic [31:0] data, logic [7:0] targets, logic [7:0] flush_mask);
    release_t item;
    int index;
    if (release_total >= MAX_RELEASES) begin
      bench_error("release table of the bench is full");
      return 0;
    end
    index = release_total;
    release_total++;
    item = '0;
    item.data = data;
    item.targets = targets;
    item.flush_mask = flush_mask;
    item.first_accept_cycle = -1;
    item.last_end_cycle = -1;
    item.last_ack_cycle = -1;
    item.flush_cycle = -1;
    releases[index] = item;
    if (flush_mask != 0)
      group_waiting[release_group(data)].push_back(index);
    return index;
  endfunction

  function automatic int group_in_flight(logic [5:0] group);
    return group_waiting[group].size();
  endfunction

  function automatic bit group_quiet(logic [5:0] group);
    if (group_waiting[group].size() != 0)
      return 0;
    for (int index = flush_first_uncredited; index < flush_total; index++)
      if (flushes[index].group == group && !flushes[index].credited)
        return 0;
    return 1;
  endfunction

  function automatic int releases_waiting();
    int total = 0;
    for (int group = 0; group < GROUPS; group++)
      total += group_waiting[group].size();
    return total;
  endfunction

  // A core reset loses every release that the block has not flushed
  function automatic void abandon_releases();
    for (int group = 0; group < GROUPS; group++) begin
      for (int position = 0; position < group_waiting[group].size(); position++)
        releases[group_waiting[group][position]].abandoned = 1;
      group_waiting[group].delete();
    end
    for (int index = flush_first_uncredited; index < flush_total; index++)
      flushes[index].credited = 1;
    flush_first_uncredited = flush_total;
    flushes_since_reset = 0;
    tokens_since_reset = 0;
  endfunction

  // Flush on the north port in cycle now
  function automatic void check_flush(logic [63:0] data, int now, bit during_reset);
    logic [5:0] group;
    int index;
    release_t item;
    logic [63:0] expected;
    group = data[5:0];
    flush_seen_total++;
    if (group_waiting[group].size() == 0) begin
      bench_error($sformatf("flush %h of group %0d with no release of the group waiting", data, group));
      return;
    end
    index = group_waiting[group][0];
    item = releases[index];
    expected = pack_flush(item.data, item.flush_mask, flushes_since_reset[7:0]);
    if (data != expected)
      bench_error($sformatf("flush %h, expected %h (oldest release %0d of group %0d)", data, expected, index, group));
    if (item.accepted != item.targets)
      bench_error($sformatf("flush of release %0d before every slice took it (%b of %b)",
                            index, item.accepted, item.targets));
    for (int tile = 0; tile < TILES; tile++)
      if (item.flush_mask[tile] && !(item.pass_ended[tile] && item.owed_nothing[tile]))
        bench_error($sformatf("flush of release %0d while tile %0d has not ended its pass or is owed acknowledgements",
                              index, tile));
    if (item.last_end_cycle >= now || item.last_ack_cycle >= now)
      bench_error($sformatf("flush of release %0d in cycle %0d, last pass end %0d, last acknowledgement %0d",
                            index, now, item.last_end_cycle, item.last_ack_cycle));
    void'(group_waiting[group].pop_front());
    releases[index].flushed = 1;
    releases[index].flush_cycle = now;
    flushes_since_reset++;
    tokens_since_reset += $countones(item.accepted);
    if (during_reset) begin
      releases[index].abandoned = 1;
      return;
    end
    if (flush_total - flush_first_uncredited >= FAB_CREDITS)
      bench_error($sformatf("flush sent with %0d flushes in flight", flush_total - flush_first_uncredited));
    if (flush_total >= MAX_FLUSHES) begin
      bench_error("flush table of the bench is full");
      return;
    end
    flushes[flush_total] = '{group: group, release_index: index, send_cycle: now, credit_cycle: -1, credited: 0};
    flush_total++;
  endfunction

  function automatic void credit_flush(int now);
    if (flush_first_uncredited >= flush_total) begin
      bench_error("bench returned a credit with no flush in flight");
      return;
    end
    flushes[flush_first_uncredited].credited = 1;
    flushes[flush_first_uncredited].credit_cycle = now;
    flush_first_uncredited++;
  endfunction

  // A probe taken in cycle taken may leave in cycle now only when every flush
  // of its group sent by taken + PROBE_FLUSH_WINDOW has had its credit
  function automatic void check_probe_order(logic [5:0] group, int taken, int now);
    for (int index = 0; index < flush_total; index++)
      if (flushes[index].group == group && flushes[index].send_cycle <= taken + PROBE_FLUSH_WINDOW &&
          flushes[index].send_cycle >= 0) begin
        if (!flushes[index].credited || flushes[index].credit_cycle >= now)
          bench_error($sformatf("probe of group %0d taken in cycle %0d left in cycle %0d before the credit of the flush sent in cycle %0d",
                                group, taken, now, flushes[index].send_cycle));
      end
  endfunction

endpackage
