// Directed bench of padauk_rel: the slices move in step, so one reference tile predicts all eight
module padauk_rel_corner_tb;
  import rel_ref_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Cycle counts of the specification
  localparam int SETTLE_CYCLES = 20;
  localparam int PROBE_FREE_LATENCY = 10;
  localparam int PROBE_LOOKUP_CYCLES = 4;
  localparam int PROBE_FLUSH_WINDOW = 7;
  localparam int CREDIT_RETIRE_CYCLES = 3;
  localparam int RECORD_SETS = 12;
  localparam int RECORD_PUSH_STAGE = 5;
  localparam int RECORD_POP_STAGE = 3;

  // Register map
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_TILE_ERROR = 12'h010;
  localparam logic [11:0] REG_LIVE_LOW = 12'h014;
  localparam logic [11:0] REG_LIVE_HIGH = 12'h018;
  localparam logic [11:0] REG_FLUSHES = 12'h01C;
  localparam logic [11:0] REG_PROBES = 12'h020;
  localparam logic [11:0] REG_TOKENS = 12'h024;
  localparam logic [11:0] REG_CREDITS = 12'h028;

  // Clocks: clk_cfg rises with every other rising edge of clk_core
  real period_ns = 0.6667;
  logic clk_core = 0;
  logic clk_cfg = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  int cycle_now = 0;
  bit slices_on = 0;
  always @(posedge clk_core)
    cycle_now <= cycle_now + 1;

  // Block ports
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic [7:0] rel_req_valid = '0;
  logic [7:0] rel_req_ready;
  logic [255:0] rel_req_data = '0;
  logic [7:0] swp_valid = '0;
  logic [1111:0] swp_beat = '0;
  logic [31:0] dgc_valid;
  logic [1279:0] dgc_cmd;
  logic [63:0] dgc_replay;
  logic [31:0] wbk_ack_valid = '0;
  logic [191:0] wbk_ack_entry = '0;
  logic fab_flush_valid;
  logic [63:0] fab_flush_data;
  logic fab_credit = 0;
  logic prb_in_valid = 0;
  logic prb_in_ready;
  logic [95:0] prb_in_data = '0;
  logic prb_out_valid;
  logic prb_out_ready = 0;
  logic [95:0] prb_out_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  padauk_rel dut (.*);

  rel_sys_axi u_axi (
    .clk(clk_cfg),
    .drive_clk(clk_core),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  // Reporting
  string test_name;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle_now, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle_now, message);
  endfunction

  // Releases in issue order; the k-th completion of the ring is release k
  typedef struct {
    request_t req;
    bit completed;
    int completed_cycle;
    bit flushed;
  } release_t;

  release_t releases[$];
  int group_open[64][$];
  int completions = 0;
  int wave_next = 0;

  function automatic request_t make_request(int group, logic [11:0] epoch, logic [1:0] scope);
    request_t r;
    r.group = 6'(group);
    r.epoch = epoch;
    r.scope = scope;
    r.wave = 12'(wave_next);
    wave_next++;
    return r;
  endfunction

  // Request port of every slice
  request_t request_queue[$];

  function automatic void issue(request_t r);
    release_t item;
    item.req = r;
    item.completed = 0;
    item.completed_cycle = -1;
    item.flushed = 0;
    group_open[r.group].push_back(releases.size());
    releases.push_back(item);
    request_queue.push_back(r);
  endfunction

  // Slice side: tag state, acknowledgements owed, replays owed
  tile_ref model;
  line_t lines[SETS][WAYS];
  int hold[SETS][WAYS];
  int next_set = 0;
  int outstanding[$];

  typedef struct {
    int due;
    int entry;
    int set;
    int way;
  } ack_t;
  ack_t ack_queue[$];
  int ack_delay_min = 2;
  int ack_delay_max = 8;

  typedef struct {
    int due;
    output_t out;
  } expected_t;
  expected_t expected_queue[$];

  // Beat policy. In state REGULAR the slice presents regular beats while it
  // holds at most four sets outstanding and its budget lasts; it then waits
  // pause_cycles and replays every outstanding set (state REPLAY). With
  // eager set it replays as soon as a set is outstanding.
  typedef enum int {SLICE_IDLE, SLICE_REGULAR, SLICE_PAUSE, SLICE_REPLAY} slice_state_t;
  slice_state_t slice_state = SLICE_IDLE;
  bit eager = 1;
  int regular_budget = -1;
  int pause_cycles = 8;
  int pause_left = 0;
  bit round_done = 0;

  // Directed beats, presented ahead of the policy
  typedef struct {
    int set;
    bit replay;
  } inject_t;
  inject_t inject_queue[$];

  // Beats the slice presented, for the replay record's occupancy: a set
  // enters the record with its mask at stage 5 and leaves it as its replay
  // beat reaches the compare stage
  int masked_beat_cycles[$];
  int replay_beat_cycles[$];
  int record_most = 0;

  // What is driven in the next cycle
  bit drove_beat = 0;
  logic [9:0] drove_set;
  bit drove_replay;
  line_t drove_lines[WAYS];
  bit drove_request = 0;

  logic [7:0] next_rel_req_valid = '0;
  logic [255:0] next_rel_req_data = '0;
  logic [7:0] next_swp_valid = '0;
  logic [1111:0] next_swp_beat = '0;
  logic [31:0] next_wbk_ack_valid = '0;
  logic [191:0] next_wbk_ack_entry = '0;

  // Inputs change at the falling edge: the block's registers sit behind
  // clock gates, so an input changed at the rising edge could be taken early
  always @(negedge clk_core) begin
    rel_req_valid = next_rel_req_valid;
    rel_req_data = next_rel_req_data;
    swp_valid = next_swp_valid;
    swp_beat = next_swp_beat;
    wbk_ack_valid = next_wbk_ack_valid;
    wbk_ack_entry = next_wbk_ack_entry;
  end

  function automatic bit set_held(int set);
    for (int way = 0; way < WAYS; way++)
      if (hold[set][way] == 1)
        return 1;
    return 0;
  endfunction

  function automatic int record_occupancy(int now);
    int pushed;
    int popped;
    pushed = 0;
    popped = 0;
    foreach (masked_beat_cycles[index])
      if (masked_beat_cycles[index] <= now - RECORD_PUSH_STAGE)
        pushed++;
    foreach (replay_beat_cycles[index])
      if (replay_beat_cycles[index] <= now - RECORD_POP_STAGE)
        popped++;
    return pushed - popped;
  endfunction

  function automatic void present_beat(int set, bit replay);
    logic [138:0] beat;
    beat[9:0] = 10'(set);
    beat[10] = replay;
    for (int way = 0; way < WAYS; way++) begin
      drove_lines[way] = lines[set][way];
      beat[11 + way * 16 +: 16] = lines[set][way];
    end
    drove_beat = 1;
    drove_set = 10'(set);
    drove_replay = replay;
    for (int tile = 0; tile < 8; tile++) begin
      next_swp_valid[tile] = 1;
      next_swp_beat[tile * 139 +: 139] = beat;
    end
  endfunction

  // One policy step: the beat of the next cycle
  function automatic void choose_beat();
    bit regular_ok;
    if (inject_queue.size() != 0) begin
      inject_t item;
      item = inject_queue.pop_front();
      present_beat(item.set, item.replay);
      return;
    end
    regular_ok = outstanding.size() <= REPLAY_OUT && !set_held(next_set) && regular_budget != 0;
    case (slice_state)
      SLICE_REGULAR: begin
        if (eager && outstanding.size() != 0) begin
          present_beat(outstanding.pop_front(), 1);
        end else if (regular_ok) begin
          present_beat(next_set, 0);
          next_set = (next_set + 1) % SETS;
          if (regular_budget > 0)
            regular_budget--;
        end else if (!eager) begin
          slice_state = SLICE_PAUSE;
          pause_left = pause_cycles;
        end
      end
      SLICE_PAUSE: begin
        if (pause_left > 0)
          pause_left--;
        if (pause_left == 0)
          slice_state = SLICE_REPLAY;
      end
      SLICE_REPLAY: begin
        if (outstanding.size() != 0)
          present_beat(outstanding.pop_front(), 1);
        if (outstanding.size() == 0) begin
          slice_state = SLICE_IDLE;
          round_done = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void book_completions(int now);
    while (model.head_complete()) begin
      request_t r;
      r = model.complete();
      if (completions >= releases.size() || releases[completions].req != r)
        fail($sformatf("reference completed %h out of issue order", r));
      else begin
        releases[completions].completed = 1;
        releases[completions].completed_cycle = now;
      end
      completions++;
    end
  endfunction

  // Tiles: each cycle's requests, beats and east outputs
  always @(posedge clk_core) begin
    int now;
    output_t expected;
    bit have_expected;
    now = cycle_now;

    if (slices_on) begin
      // Request taken in cycle now, ahead of the beat of that cycle
      if (drove_request) begin
        if (rel_req_ready != 8'h00 && rel_req_ready != 8'hFF)
          fail($sformatf("request ports ready %b, the slices are in step", rel_req_ready));
        if (rel_req_ready == 8'hFF) begin
          model.request(request_queue.pop_front());
        end
      end

      // Beat presented in cycle now
      if (drove_beat) begin
        output_t out;
        out = model.beat(drove_set, drove_replay, drove_lines);
        if (out.valid != 0 || out.replay != 0)
          expected_queue.push_back('{due: now + LATENCY, out: out});
        if (!drove_replay && out.replay != 0)
          masked_beat_cycles.push_back(now);
        if (drove_replay)
          replay_beat_cycles.push_back(now);
      end
      if (record_occupancy(now) > record_most)
        record_most = record_occupancy(now);

      // East outputs of cycle now
      have_expected = expected_queue.size() != 0 && expected_queue[0].due == now;
      if (have_expected) begin
        expected_t item;
        item = expected_queue.pop_front();
        expected = item.out;
      end else begin
        expected.valid = '0;
        expected.cmd = '0;
        expected.replay = '0;
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (dgc_valid[tile * 4 +: 4] !== expected.valid || dgc_replay[tile * 8 +: 8] !== expected.replay)
          fail($sformatf("tile %0d: commands %b replay %b, expected %b replay %b", tile, dgc_valid[tile * 4 +: 4],
                         dgc_replay[tile * 8 +: 8], expected.valid, expected.replay));
        else
          for (int slot = 0; slot < CMDS; slot++)
            if (expected.valid[slot] && dgc_cmd[tile * 160 + slot * 40 +: 40] !== expected.cmd[slot])
              fail($sformatf("tile %0d: command slot %0d is %h, expected %h", tile, slot,
                             dgc_cmd[tile * 160 + slot * 40 +: 40], expected.cmd[slot]));
      end
      while (expected_queue.size() != 0 && expected_queue[0].due < now) begin
        fail("expected commands were skipped");
        void'(expected_queue.pop_front());
      end

      // The slice takes the commands and the replay mask
      if (have_expected) begin
        for (int slot = 0; slot < CMDS; slot++)
          if (expected.valid[slot]) begin
            int set;
            int way;
            set = int'(expected.cmd[slot][9:0]);
            way = int'(expected.cmd[slot][12:10]);
            hold[set][way] = 2;
            lines[set][way].state = 2'd3;
            ack_queue.push_back('{due: now + 1 + $urandom_range(ack_delay_max, ack_delay_min),
                                  entry: int'(expected.cmd[slot][18:13]), set: set, way: way});
          end
        if (expected.replay != 0) begin
          for (int way = 0; way < WAYS; way++)
            if (expected.replay[way])
              hold[int'(expected.cmd[0][9:0])][way] = 1;
          outstanding.push_back(int'(expected.cmd[0][9:0]));
        end
      end

      book_completions(now);
    end

    // Inputs of cycle now + 1
    drove_beat = 0;
    drove_request = 0;
    next_swp_valid = '0;
    next_wbk_ack_valid = '0;
    next_rel_req_valid = '0;
    if (slices_on) begin
      int lanes;
      if (request_queue.size() != 0) begin
        drove_request = 1;
        next_rel_req_valid = 8'hFF;
        for (int tile = 0; tile < 8; tile++)
          next_rel_req_data[tile * 32 +: 32] = request_queue[0];
      end
      choose_beat();
      lanes = 0;
      for (int index = 0; index < ack_queue.size() && lanes < 4; index++)
        if (ack_queue[index].due <= now + 1) begin
          ack_t ack;
          ack = ack_queue[index];
          if (!model.ack(ack.entry))
            fail($sformatf("bench acknowledged entry %0d with nothing owed", ack.entry));
          hold[ack.set][ack.way] = 0;
          lines[ack.set][ack.way].state = LINE_CLEAN;
          for (int tile = 0; tile < 8; tile++) begin
            next_wbk_ack_valid[tile * 4 + lanes] = 1;
            next_wbk_ack_entry[tile * 24 + lanes * 6 +: 6] = 6'(ack.entry);
          end
          ack_queue.delete(index);
          index--;
          lanes++;
        end
    end
  end

  // Fabric end: checks every flush and returns credits in flush order
  typedef struct {
    int group;
    int sent;
    int credit;
  } flight_t;
  flight_t flights[$];
  int first_uncredited = 0;
  int flushes_seen = 0;
  bit credit_auto = 1;
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  int credit_due[$];
  bit credit_plan[int];
  logic next_fab_credit = 0;

  // Probe source and sink
  typedef struct {
    logic [95:0] data;
    int taken;
  } probe_t;
  logic [95:0] probe_send_queue[$];
  int probe_send_from = 0;
  probe_t probes_inside[$];
  int probes_out = 0;
  bit probe_exact = 0;
  bit probe_per_flush = 0;
  logic next_prb_in_valid = 0;
  logic [95:0] next_prb_in_data = '0;
  logic next_prb_out_ready = 1;

  always @(negedge clk_core) begin
    fab_credit = next_fab_credit;
    prb_in_valid = next_prb_in_valid;
    prb_in_data = next_prb_in_data;
    prb_out_ready = next_prb_out_ready;
  end

  function automatic logic [95:0] random_probe(int group);
    logic [95:0] data;
    data = {$urandom, $urandom, $urandom};
    data[5:0] = 6'(group);
    return data;
  endfunction

  function automatic void check_flush(logic [63:0] data, int now);
    int group;
    int index;
    request_t r;
    logic [63:0] expected;
    group = int'(data[5:0]);
    if (group_open[group].size() == 0) begin
      fail($sformatf("flush %h of group %0d with no release open", data, group));
      return;
    end
    index = group_open[group].pop_front();
    r = releases[index].req;
    expected = {16'h0000, 8'(flushes_seen), r.wave, 8'hFF, r.scope, r.epoch, r.group};
    if (data !== expected)
      fail($sformatf("flush %h, expected %h for release %0d", data, expected, index));
    if (!releases[index].completed || releases[index].completed_cycle >= now)
      fail($sformatf("flush of release %0d before every tile completed it", index));
    releases[index].flushed = 1;
    if (flights.size() - first_uncredited >= FAB_CREDITS)
      fail("flush sent with every credit in use");
    flights.push_back('{group: group, sent: now, credit: -1});
    flushes_seen++;
    if (credit_auto)
      credit_due.push_back(now + $urandom_range(credit_delay_max, credit_delay_min));
    if (probe_per_flush)
      probe_send_queue.push_back(random_probe(group));
  endfunction

  // Latest credit of the flushes of a group that a probe taken in cycle
  // taken must wait for, or -1 where there is none
  function automatic int probe_release_cycle(int group, int taken, int now);
    int latest;
    latest = -1;
    foreach (flights[index])
      if (flights[index].group == group && flights[index].sent <= taken + PROBE_FLUSH_WINDOW) begin
        if (flights[index].credit < 0 || flights[index].credit >= now)
          fail($sformatf("probe of group %0d taken in cycle %0d left in cycle %0d before the credit of the flush sent in cycle %0d",
                         group, taken, now, flights[index].sent));
        else if (flights[index].credit > latest)
          latest = flights[index].credit;
      end
    return latest;
  endfunction

  always @(posedge clk_core) begin
    int now;
    now = cycle_now;
    if (slices_on) begin
      if (fab_flush_valid)
        check_flush(fab_flush_data, now);

      // Probes
      if (prb_in_valid && prb_in_ready)
        probes_inside.push_back('{data: prb_in_data, taken: now});
      if (prb_out_valid && prb_out_ready) begin
        if (probes_inside.size() == 0)
          fail($sformatf("probe %h out that was never taken", prb_out_data));
        else begin
          probe_t probe;
          int credit;
          int expected_cycle;
          probe = probes_inside.pop_front();
          if (prb_out_data !== probe.data)
            fail($sformatf("probe out %h, expected %h", prb_out_data, probe.data));
          credit = probe_release_cycle(int'(probe.data[5:0]), probe.taken, now);

          // A credit in cycle k retires its flush in k + 3 and ends the wait in
          // k + 4, the offset at which a probe taken in k looks up its group,
          // so the probe leaves as one taken in k that waits for nothing
          expected_cycle = probe.taken + PROBE_FREE_LATENCY;
          if (credit > probe.taken)
            expected_cycle = credit + CREDIT_RETIRE_CYCLES + 1 + PROBE_FREE_LATENCY - PROBE_LOOKUP_CYCLES;
          if (probe_exact && now != expected_cycle)
            fail($sformatf("probe of group %0d taken in cycle %0d, its flush's credit in cycle %0d, left in cycle %0d, expected %0d",
                           probe.data[5:0], probe.taken, credit, now, expected_cycle));
          probes_out++;
        end
      end

      // Credits of cycle now + 1
      next_fab_credit = 0;
      if (credit_auto) begin
        if (credit_due.size() != 0 && credit_due[0] <= now + 1) begin
          void'(credit_due.pop_front());
          next_fab_credit = 1;
        end
      end else if (credit_plan.exists(now + 1)) begin
        credit_plan.delete(now + 1);
        next_fab_credit = 1;
      end
      if (next_fab_credit) begin
        if (first_uncredited >= flights.size())
          fail("bench returned a credit with no flush in flight");
        else begin
          flights[first_uncredited].credit = now + 1;
          first_uncredited++;
        end
      end

      // Probe of cycle now + 1
      if (prb_in_valid && prb_in_ready)
        next_prb_in_valid = 0;
      if (!next_prb_in_valid && probe_send_queue.size() != 0 && now + 1 >= probe_send_from) begin
        next_prb_in_valid = 1;
        next_prb_in_data = probe_send_queue.pop_front();
      end
    end
  end

  // Register port
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, response);
    if (response != 2'b00)
      fail($sformatf("write of %h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_drained(int limit);
    int waited;
    waited = 0;
    while (!(request_queue.size() == 0 && completions == releases.size() && flushes_seen == releases.size() &&
             first_uncredited == flights.size() && probes_inside.size() == 0 && probe_send_queue.size() == 0 &&
             ack_queue.size() == 0 && expected_queue.size() == 0)) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d of %0d releases complete, %0d flushed, %0d probes inside",
                       limit, completions, releases.size(), flushes_seen, probes_inside.size()));
        break;
      end
    end
    cycles(20);
  endtask

  task automatic check_registers(logic [15:0] tile_error);
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_TILE_ERROR, {16'h0, tile_error}, "TILE_ERROR");
    reg_expect(REG_LIVE_LOW, 32'h0, "LIVE_LOW");
    reg_expect(REG_LIVE_HIGH, 32'h0, "LIVE_HIGH");
    reg_expect(REG_FLUSHES, 32'(flushes_seen), "FLUSHES");
    reg_expect(REG_PROBES, 32'(probes_out), "PROBES");
    reg_expect(REG_TOKENS, 32'(8 * flushes_seen), "TOKENS");
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS");
  endtask

  task automatic run_round(int budget);
    round_done = 0;
    regular_budget = budget;
    slice_state = SLICE_REGULAR;
    while (!round_done)
      cycles(1);
  endtask

  task automatic set_line(int set, int way, logic [1:0] state, logic [1:0] scope, logic [11:0] epoch);
    lines[set][way].state = state;
    lines[set][way].scope = scope;
    lines[set][way].epoch = epoch;
  endtask

  // A replay beat that names a set other than the record's oldest, and one
  // with nothing recorded, must issue nothing and raise the replay error,
  // whatever their lines hold
  task automatic test_replay_wrong_set();
    int first_set;
    for (int slot = 0; slot < 9; slot++)
      issue(make_request(slot, slot < 8 ? 12'h100 : 12'h200, 2'd3));

    // Ways 0 to 3 go to slot 0, ways 4 to 7 match only slot 8 and replay
    first_set = 40;
    for (int set = first_set; set < first_set + 16; set++)
      for (int way = 0; way < WAYS; way++)
        set_line(set, way, LINE_DIRTY, 2'd0, way < 4 ? 12'h000 : 12'h180);
    for (int way = 0; way < WAYS; way++)
      set_line(700, way, LINE_DIRTY, 2'd0, 12'h180);
    for (int way = 0; way < WAYS; way++)
      set_line(701, way, LINE_DIRTY, 2'd0, 12'h180);

    eager = 0;
    pause_cycles = 1000000;
    regular_budget = -1;
    slice_state = SLICE_REGULAR;
    while (outstanding.size() == 0)
      cycles(1);
    slice_state = SLICE_IDLE;
    cycles(2);
    inject_queue.push_back('{set: 700, replay: 1});
    cycles(12);
    inject_queue.push_back('{set: outstanding.pop_front(), replay: 1});
    cycles(12);

    // Every place of the record then holds way 7 for slot 8
    eager = 1;
    slice_state = SLICE_REGULAR;
    while (next_set < first_set + 16)
      cycles(1);
    regular_budget = 0;
    while (outstanding.size() != 0 || expected_queue.size() != 0)
      cycles(1);
    cycles(4);
    if (model.rec_set.size() != 0)
      fail("replay record of the reference is not empty");
    inject_queue.push_back('{set: 701, replay: 1});
    cycles(12);

    regular_budget = -1;
    wait_until_drained(4000);
    check_registers(16'hAAAA);
    reg_write(REG_TILE_ERROR, 32'h0000_AAAA);
    cycles(8);
    reg_expect(REG_TILE_ERROR, 32'h0, "TILE_ERROR after clearing");
  endtask

  // Oldest-match select in a wrapped ring: the head stands at slot 24, and
  // each line matches only the releases in slots i to 23, which lie below it
  task automatic test_wrapped_ring();
    for (int slot = 0; slot < 24; slot++)
      issue(make_request(slot, 12'h100, 2'd3));
    eager = 1;
    slice_state = SLICE_REGULAR;
    cycles(400);
    for (int slot = 24; slot < 48; slot++)
      issue(make_request(slot, 12'h100, 2'd3));
    for (int slot = 0; slot < 24; slot++)
      issue(make_request(48 + slot % 16, 12'h200 + 12'(slot), 2'd3));
    while (model.live < 48 || model.head != 24)
      cycles(1);
    note($sformatf("head at slot %0d with %0d releases live, sweep at set %0d", model.head, model.live, next_set));
    for (int step = 0; step < 72; step++) begin
      int set;
      set = (next_set + 8 + step) % SETS;
      for (int way = 0; way < WAYS; way++)
        set_line(set, way, LINE_DIRTY, 2'(way % 3 == 0 ? 1 : 0), 12'h200 + 12'((set + way) % 24));
    end
    cycles(200);
    if (model.head != 24)
      fail($sformatf("the lines were swept with the head at slot %0d", model.head));
    wait_until_drained(6000);
    check_registers(16'h0000);
  endtask

  // Replay record filled to its twelve sets, at every write position, and
  // held full for pause_cycles before the replays
  task automatic test_replay_full();
    issue(make_request(5, 12'h100, 2'd3));
    for (int set = 0; set < 200; set++)
      for (int way = 0; way < WAYS; way++)
        set_line(set, way, LINE_DIRTY, 2'(way % 4), 12'(way * 7));
    eager = 0;
    pause_cycles = 10;
    cycles(4);
    for (int round = 0; round < RECORD_SETS + 1; round++) begin
      run_round(1);
      run_round(-1);
    end
    note($sformatf("replay record held up to %0d sets", record_most));
    if (record_most != RECORD_SETS)
      fail($sformatf("replay record reached %0d sets, the run needs %0d", record_most, RECORD_SETS));
    eager = 1;
    regular_budget = -1;
    slice_state = SLICE_REGULAR;
    wait_until_drained(4000);
    check_registers(16'h0000);
  endtask

  // TOKENS counts past 2^14 while every slice completes releases at full rate
  task automatic test_token_count();
    int total;
    logic [31:0] count;
    logic [31:0] last_count;
    total = 2100;
    if ($value$plusargs("releases=%d", total))
      note($sformatf("%0d releases", total));
    eager = 1;
    slice_state = SLICE_REGULAR;
    last_count = 0;
    for (int index = 0; index < total; index++) begin
      while (request_queue.size() >= 8)
        cycles(1);
      issue(make_request(index % 64, 12'(index / 64), 2'(index % 4)));
      if (index % 400 == 399) begin
        reg_read(REG_TOKENS, count);
        if (count < last_count || count > 32'(8 * completions))
          fail($sformatf("TOKENS reads %0d after %0d, with %0d releases complete", count, last_count, completions));
        last_count = count;
      end
    end
    wait_until_drained(4000);
    note($sformatf("%0d releases flushed, %0d tokens", flushes_seen, 8 * flushes_seen));
    check_registers(16'h0000);
  endtask

  // A probe leaves in the cycle that the credit of its group's flush allows:
  // ten cycles after it was taken, or nine after that credit
  task automatic test_probe_wait();
    int offsets[$] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 9, 12};
    credit_auto = 0;
    probe_exact = 1;
    for (int index = 0; index < 18; index++)
      issue(make_request(20 + index, 12'h040, 2'd1));
    eager = 1;
    slice_state = SLICE_REGULAR;
    while (flights.size() < FAB_CREDITS)
      cycles(1);
    cycles(4);

    // A probe of a group with nothing queued or in flight
    probe_send_from = cycle_now + 3;
    probe_send_queue.push_back({64'h0123_4567_89AB_CDEF, 26'h155_5555, 6'd63});
    cycles(30);

    foreach (offsets[index]) begin
      int group;
      int start;
      group = flights[first_uncredited].group;
      start = cycle_now + 6;
      probe_send_from = start;
      probe_send_queue.push_back(random_probe(group));
      credit_plan[start + offsets[index]] = 1;
      cycles(36);
      if (probes_inside.size() != 0)
        fail($sformatf("probe of group %0d still inside", group));
    end
    probe_exact = 0;
    credit_auto = 1;
    for (int index = first_uncredited; index < flights.size(); index++)
      credit_due.push_back(cycle_now + 2 + index - first_uncredited);
    wait_until_drained(4000);
    check_registers(16'h0000);
  endtask

  // Every group's flushes meet a probe of their group while in flight, over
  // all 256 sequence numbers. Releases are spaced so that each probe is
  // alone in the block and nothing but its own flush can hold it.
  task automatic test_group_probes();
    int total;
    total = 260;
    credit_delay_min = 30;
    credit_delay_max = 30;
    probe_per_flush = 1;
    probe_exact = 1;
    eager = 1;
    slice_state = SLICE_REGULAR;
    for (int index = 0; index < total; index++) begin
      issue(make_request(index % 64, 12'h300, 2'd2));
      cycles(48);
    end
    wait_until_drained(4000);
    if (probes_out != total)
      fail($sformatf("%0d probes out, expected %0d", probes_out, total));
    check_registers(16'h0000);
  endtask

  // Watchdog
  int cycle_limit = 20000;
  always @(posedge clk_core)
    if (cycle_now > cycle_limit) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle_limit);
      $finish;
    end

  initial begin
    model = new();
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        lines[set][way].state = LINE_CLEAN;
        lines[set][way].scope = 2'd0;
        lines[set][way].epoch = 12'd0;
        hold[set][way] = 0;
      end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "replay_wrong_set";
    $display("test %s, clk_core period %0.4f ns", test_name, period_ns);
    u_axi.random_delays = 0;

    // Power-on reset of both domains; the register master ignores the port
    // until the register block has left its reset
    u_axi.abort = 1;
    cycles(16);
    rst_core_n = 1;
    rst_cfg_n = 1;
    cycles(SETTLE_CYCLES);
    u_axi.abort = 0;
    slices_on = 1;

    case (test_name)
      "replay_wrong_set": test_replay_wrong_set();
      "wrapped_ring": test_wrapped_ring();
      "replay_full": test_replay_full();
      "token_count": begin
        cycle_limit = 60000;
        test_token_count();
      end
      "probe_wait": test_probe_wait();
      "group_probes": test_group_probes();
      default: fail($sformatf("no test %s", test_name));
    endcase

    errors += rel_sys_pkg::error_count;
    $display("%0d cycles, %0d releases, %0d flushes, %0d probes", cycle_now, releases.size(), flushes_seen, probes_out);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
