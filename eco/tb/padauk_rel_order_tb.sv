// Directed bench of the strict probe order of padauk_rel (PROBE_ORDER at 0x02C)
module padauk_rel_order_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import rel_sys_pkg::*;

  // Register of the change
  localparam logic [11:0] REG_PROBE_ORDER = 12'h02C;
  localparam logic [11:0] REG_PAST_MAP = 12'h030;
  localparam logic [31:0] ID_CHANGED = 32'h5052_4C02;

  // A probe taken this many clk_core cycles after the first cycle of a
  // PROBE_ORDER response, or after the cycle that ends with the clk_cfg edge
  // first sampling rst_cfg_n low, follows the new setting. The planted run
  // sets +switch_cycles=4, one short, so that cfg_boundary must fail.
  int switch_cycles = 5;

  // Probe path of the interface specification
  localparam int PROBE_FREE_LATENCY = 10;
  localparam int PROBE_PAIR_CYCLES = 9;
  // A credit in cycle k retires its flush in the queue in k + 4, and the
  // next waiting flush is sent in k + 5 and is on fab_flush in k + 8
  localparam int CREDIT_LOOP_CYCLES = 8;

  // The bench's margin on the latest cycle a probe may leave under STRICT = 0
  localparam int PROMPT_SLACK = 2;
  localparam int DRAIN_LIMIT = 6000;

  // Clocks: clk_cfg rises with every other rising edge of clk_core
  logic clk_core = 0;
  logic clk_cfg = 0;
  real period_ns = 0.6667;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("switch_cycles=%d", switch_cycles));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  always @(posedge clk_core)
    cycle_now <= cycle_now + 1;

  // Block ports
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic [7:0] rel_req_valid = '0;
  logic [7:0] rel_req_ready;
  logic [255:0] rel_req_data = '0;
  logic [7:0] swp_valid;
  logic [1111:0] swp_beat;
  logic [31:0] dgc_valid;
  logic [1279:0] dgc_cmd;
  logic [63:0] dgc_replay;
  logic [31:0] wbk_ack_valid;
  logic [191:0] wbk_ack_entry;
  logic fab_flush_valid;
  logic [63:0] fab_flush_data;
  logic fab_credit;
  logic prb_in_valid = 0;
  logic prb_in_ready;
  logic [95:0] prb_in_data = '0;
  logic prb_out_valid;
  logic prb_out_ready = 1;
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

  // Slices
  for (genvar tile = 0; tile < TILES; tile++) begin : g_slice
    rel_sys_slice u_slice (
      .clk(clk_core),
      .tile_index(tile),
      .rel_req_valid(rel_req_valid[tile]),
      .rel_req_ready(rel_req_ready[tile]),
      .swp_valid(swp_valid[tile]),
      .swp_beat(swp_beat[tile * 139 +: 139]),
      .dgc_valid(dgc_valid[tile * 4 +: 4]),
      .dgc_cmd(dgc_cmd[tile * 160 +: 160]),
      .dgc_replay(dgc_replay[tile * 8 +: 8]),
      .wbk_ack_valid(wbk_ack_valid[tile * 4 +: 4]),
      .wbk_ack_entry(wbk_ack_entry[tile * 24 +: 24])
    );
  end

  // Fabric end of the flush port. This bench drives and checks the probe
  // ports itself: the agent's own probe checks know only the order of
  // release 1.1, so its probe source and sink are left unconnected.
  logic fabric_prb_in_valid;
  logic [95:0] fabric_prb_in_data;
  logic fabric_prb_out_ready;

  rel_sys_north u_fabric (
    .clk(clk_core),
    .fab_flush_valid(fab_flush_valid),
    .fab_flush_data(fab_flush_data),
    .fab_credit(fab_credit),
    .prb_in_valid(fabric_prb_in_valid),
    .prb_in_ready(prb_in_ready),
    .prb_in_data(fabric_prb_in_data),
    .prb_out_valid(1'b0),
    .prb_out_ready(fabric_prb_out_ready),
    .prb_out_data(96'h0)
  );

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

  // Release source: every release goes to all eight slices in one cycle
  int release_queue[$];
  logic [11:0] wavefront_next = 0;

  function automatic int issue_release(int group);
    int index;
    if (group_in_flight(6'(group)) >= GROUP_PLACES)
      bench_error($sformatf("bench issued a fifth release of group %0d", group));
    wavefront_next = wavefront_next + 12'd1;
    index = new_release(pack_release(wavefront_next, 2'($urandom_range(3)), epoch_base, 6'(group)), 8'hFF, 8'hFF);
    release_queue.push_back(index);
    return index;
  endfunction

  always @(negedge clk_core) begin
    int now;
    bit idle;
    now = int'(cycle_now);
    for (int tile = 0; tile < TILES; tile++)
      if (request_taken[tile]) begin
        request_taken[tile] = 0;
        rel_req_valid[tile] = 0;
      end
    if (core_in_reset(now)) begin
      rel_req_valid = '0;
      for (int tile = 0; tile < TILES; tile++)
        request_index[tile] = -1;
    end else begin
      idle = 1;
      for (int tile = 0; tile < TILES; tile++)
        if (request_index[tile] >= 0)
          idle = 0;
      if (idle && release_queue.size() != 0 && rel_req_ready == 8'hFF) begin
        int index;
        index = release_queue.pop_front();
        for (int tile = 0; tile < TILES; tile++) begin
          request_index[tile] = index;
          rel_req_valid[tile] = 1;
          rel_req_data[tile * 32 +: 32] = releases[index].data;
        end
      end
    end
  end

  // Settings of STRICT as the specification orders them: each change takes
  // effect for probes taken from its effective cycle on; a probe taken
  // before and still inside at the change's base cycle may follow either
  int change_base[$];
  int change_effective[$];
  int change_value[$];
  logic strict_now = 0;

  function automatic void add_change(int base, logic value);
    change_base.push_back(base);
    change_effective.push_back(base + switch_cycles);
    change_value.push_back(int'(value));
    strict_now = value;
  endfunction

  // 1 or 0 for the setting a probe must follow, -1 where either is allowed
  function automatic int required_setting(int taken, int left);
    int value;
    int result;
    value = 0;
    for (int index = 0; index < change_base.size(); index++)
      if (change_effective[index] <= taken)
        value = change_value[index];
    result = value;
    for (int index = 0; index < change_base.size(); index++)
      if (change_effective[index] > taken && change_base[index] < left && change_value[index] != value)
        result = -1;
    return result;
  endfunction

  // Probes planned, taken and out
  typedef struct packed {
    logic [95:0] data;
    int send_at;
  } planned_t;
  planned_t probe_plan[$];

  typedef struct packed {
    logic [95:0] data;
    int taken;
    int left;
    int required;
    int overtook;
  } probe_t;
  probe_t probes[$];
  int probe_out_next = 0;
  int last_left = -1000;
  int probe_serial = 0;

  // Probes planned relative to the next PROBE_ORDER response or configuration reset
  int response_offsets[$];
  int response_groups[$];
  int reset_offsets[$];
  int reset_groups[$];

  // Figures of a run
  int required_strict = 0;
  int required_loose = 0;
  int either_total = 0;
  int overtakes = 0;
  int held_by_other = 0;

  function automatic logic [95:0] make_probe(int group);
    probe_serial++;
    return {$urandom, $urandom, 16'(probe_serial), 10'h0, 6'(group)};
  endfunction

  function automatic void plan_probe(int group, int send_at);
    planned_t item;
    int position;
    item.data = make_probe(group);
    item.send_at = send_at;
    position = probe_plan.size();
    while (position > 0 && probe_plan[position - 1].send_at > send_at)
      position--;
    probe_plan.insert(position, item);
  endfunction

  // Judges a probe as it leaves, against every flush sent so far
  function automatic void judge(inout probe_t probe, input int index);
    int group;
    int own_credit;
    int bound;
    int first_open;
    int latest_any;
    int latest_own;
    group = int'(probe.data[5:0]);
    check_probe_order(6'(group), probe.taken, probe.left);

    first_open = -1;
    latest_any = -1;
    latest_own = -1;
    own_credit = -1;
    for (int flush = 0; flush < flush_total; flush++) begin
      bit in_window;
      bit credited_before;
      in_window = flushes[flush].send_cycle >= 0 && flushes[flush].send_cycle <= probe.taken + PROBE_FLUSH_WINDOW;
      credited_before = flushes[flush].credited && flushes[flush].credit_cycle < probe.left;
      if (in_window && !credited_before && first_open < 0)
        first_open = flush;
      if (in_window && credited_before && flushes[flush].credit_cycle > latest_any)
        latest_any = flushes[flush].credit_cycle;
      if (in_window && credited_before && int'(flushes[flush].group) == group && flushes[flush].credit_cycle > latest_own)
        latest_own = flushes[flush].credit_cycle;
      if (int'(flushes[flush].group) == group && credited_before && flushes[flush].credit_cycle > own_credit)
        own_credit = flushes[flush].credit_cycle;
    end
    probe.overtook = first_open >= 0;
    if (probe.overtook)
      overtakes++;
    else if (latest_any > probe.taken && latest_any > latest_own)
      held_by_other++;

    probe.required = required_setting(probe.taken, probe.left);
    if (probe.required == 1) begin
      required_strict++;
      if (probe.overtook)
        bench_error($sformatf("probe %0d of group %0d taken in cycle %0d left in cycle %0d under STRICT = 1, before the credit of the flush of group %0d sent in cycle %0d",
                              index, group, probe.taken, probe.left, flushes[first_open].group,
                              flushes[first_open].send_cycle));
    end else if (probe.required == 0) begin
      required_loose++;
      bound = probe.taken + PROBE_FREE_LATENCY;
      if (last_left + PROBE_PAIR_CYCLES > bound)
        bound = last_left + PROBE_PAIR_CYCLES;
      if (own_credit + PROBE_FREE_LATENCY > bound)
        bound = own_credit + PROBE_FREE_LATENCY;
      if (probe.left > bound + PROMPT_SLACK)
        bench_error($sformatf("probe %0d of group %0d taken in cycle %0d left in cycle %0d under STRICT = 0, after cycle %0d, as if it waited for another group",
                              index, group, probe.taken, probe.left, bound + PROMPT_SLACK));
    end else
      either_total++;
  endfunction

  // Probe source and sink; prb_out_ready stays high, so that the prompt bound holds
  logic next_prb_in_valid = 0;
  logic [95:0] next_prb_in_data = '0;

  always @(negedge clk_core) begin
    prb_in_valid = next_prb_in_valid;
    prb_in_data = next_prb_in_data;
  end

  always @(posedge clk_core) begin
    int now;
    now = int'(cycle_now);
    if (prb_in_valid && prb_in_ready === 1'b1 && !core_in_reset(now)) begin
      probe_t probe;
      probe.data = prb_in_data;
      probe.taken = now;
      probe.left = -1;
      probe.required = -2;
      probe.overtook = 0;
      probes.push_back(probe);
      next_prb_in_valid = 0;
    end
    if (prb_out_valid === 1'b1 && prb_out_ready) begin
      if (probe_out_next >= probes.size())
        bench_error($sformatf("probe %h out that was never taken", prb_out_data));
      else begin
        probe_t probe;
        probe = probes[probe_out_next];
        if (prb_out_data !== probe.data)
          bench_error($sformatf("probe out %h, expected probe %0d %h", prb_out_data, probe_out_next, probe.data));
        probe.left = now;
        judge(probe, probe_out_next);
        probes[probe_out_next] = probe;
        probe_out_next++;
        last_left = now;
        probes_checked++;
        probes_out_since_reset++;
      end
    end
    if (!next_prb_in_valid && probe_plan.size() != 0 && probe_plan[0].send_at <= now + 1 && !core_in_reset(now + 1)) begin
      planned_t item;
      item = probe_plan.pop_front();
      next_prb_in_valid = 1;
      next_prb_in_data = item.data;
    end
  end

  // PROBE_ORDER writes: the first clk_core cycle with the response high
  bit order_write_armed = 0;
  logic order_write_value = 0;
  int response_cycle = -1;
  logic bvalid_before = 0;

  always @(posedge clk_core) begin
    int now;
    now = int'(cycle_now);
    if (axi_bvalid === 1'b1 && !bvalid_before) begin
      response_cycle = now;
      if (order_write_armed) begin
        order_write_armed = 0;
        add_change(now, order_write_value);
        for (int index = 0; index < response_offsets.size(); index++)
          plan_probe(response_groups[index], now + response_offsets[index]);
        response_offsets.delete();
        response_groups.delete();
      end
    end
    bvalid_before = axi_bvalid === 1'b1;
  end

  // Configuration reset: the clk_cfg edge that first samples the pin low
  logic cfg_pin_before = 0;
  int cfg_sampled_low = -1;
  int cfg_fall_cfg_cycle = -100;
  int cfg_rise_cfg_cycle = -100;

  always @(posedge clk_cfg) begin
    int now;
    int cfg_now;
    now = int'(cycle_now);
    cfg_now = u_axi.cfg_cycle;
    if (!rst_cfg_n && cfg_pin_before) begin
      cfg_sampled_low = now;
      add_change(now, 1'b0);
      for (int index = 0; index < reset_offsets.size(); index++)
        plan_probe(reset_groups[index], now + reset_offsets[index]);
      reset_offsets.delete();
      reset_groups.delete();
    end
    cfg_pin_before = rst_cfg_n;

    // No transfer while the register block is in reset, all three readies in
    // the first clk_cfg cycle that takes one
    if (cfg_fall_cfg_cycle >= 0 && cfg_now >= cfg_fall_cfg_cycle + FIRST_AXI_CYCLE &&
        cfg_now < cfg_rise_cfg_cycle + FIRST_AXI_CYCLE && (axi_awready || axi_wready || axi_arready))
      bench_error($sformatf("register port ready in clk_cfg cycle %0d of its reset", cfg_now - cfg_fall_cfg_cycle));
    if (cfg_rise_cfg_cycle >= 0 && cfg_now == cfg_rise_cfg_cycle + FIRST_AXI_CYCLE &&
        !(axi_awready && axi_wready && axi_arready))
      bench_error($sformatf("register port readies %b%b%b in the first clk_cfg cycle after reset that takes a transfer",
                            axi_awready, axi_wready, axi_arready));
  end

  // Register accesses go through one process, as in the block bench, since
  // a task with timing is expanded at every call in Verilator
  event reg_start;
  event reg_finish;
  int reg_kind;
  logic [11:0] reg_address;
  logic [31:0] reg_data;
  logic [3:0] reg_strobes;
  logic [31:0] reg_result;
  logic [1:0] reg_response;
  bit reg_same_cycle;

  initial
    forever begin
      @(reg_start);
      if (reg_kind == 0)
        u_axi.read(reg_address, reg_result, reg_response);
      else if (reg_kind == 1)
        u_axi.write(reg_address, reg_data, reg_strobes, reg_response);
      else
        u_axi.write_and_read(reg_address, reg_data, reg_result, reg_same_cycle);
      ->reg_finish;
    end

  task automatic reg_access(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                            output logic [31:0] result, output logic [1:0] response);
    reg_kind = kind;
    reg_address = address;
    reg_data = data;
    reg_strobes = strobes;
    ->reg_start;
    @(reg_finish);
    result = reg_result;
    response = reg_response;
  endtask

  // Helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(int cycle);
    while (int'(cycle_now) < cycle)
      @(negedge clk_core);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_access(0, address, 0, 0, data, response);
    if (response !== RESP_OKAY)
      bench_error($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] unused;
    reg_access(1, address, data, 4'hF, unused, response);
    if (response !== RESP_OKAY)
      bench_error($sformatf("write of %h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      bench_error($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_response(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                 logic [1:0] expected, string what);
    logic [31:0] result;
    logic [1:0] response;
    reg_access(kind, address, data, strobes, result, response);
    if (response !== expected || (kind == 0 && result !== 32'h0 && expected == RESP_SLVERR))
      bench_error($sformatf("%s of %h answered %b with %h, expected %b", what, address, response, result, expected));
  endtask

  // STRICT through a write whose response the switch rule counts from
  int write_latency = -1;
  int write_trigger_cycle = -1;

  task automatic set_strict(logic value);
    int trigger;
    trigger = int'(cycle_now);
    order_write_value = value;
    order_write_armed = 1;
    reg_write(REG_PROBE_ORDER, {31'h0, value});
    if (order_write_armed)
      bench_error("no response seen for a PROBE_ORDER write");
    order_write_armed = 0;
    if (write_latency < 0) begin
      write_latency = response_cycle - trigger;
      write_trigger_cycle = trigger;
    end
  endtask

  // A PROBE_ORDER write whose response comes in the given cycle. The register
  // port runs on clk_cfg, so the write starts in a cycle of the same phase
  // as the one that measured its latency.
  task automatic set_strict_responding_in(logic value, int cycle);
    int trigger;
    trigger = cycle - write_latency;
    if (((trigger - write_trigger_cycle) % 2) != 0)
      bench_error($sformatf("response planned in cycle %0d, of the wrong clk_cfg phase", cycle));
    wait_until(trigger);
    set_strict(value);
    if (response_cycle != cycle)
      bench_error($sformatf("PROBE_ORDER response in cycle %0d, planned %0d", response_cycle, cycle));
  endtask

  // Fabric credits: the agent returns them only while credits_held is low
  task automatic give_credits(int count, int first_cycle);
    int credited_earlier;
    credited_earlier = flush_first_uncredited;
    if (int'(cycle_now) > first_cycle - 1)
      bench_error($sformatf("credits planned from cycle %0d, now %0d", first_cycle, cycle_now));
    wait_until(first_cycle - 1);
    credits_held = 0;
    wait_until(first_cycle + count - 1);
    credits_held = 1;
    cycles(1);
    if (flush_first_uncredited != credited_earlier + count)
      bench_error($sformatf("%0d credits planned from cycle %0d, %0d returned", count, first_cycle,
                            flush_first_uncredited - credited_earlier));
  endtask

  task automatic wait_flushes(int total, int limit);
    int waited;
    waited = 0;
    while (flush_total < total) begin
      cycles(1);
      if (++waited > limit) begin
        bench_error($sformatf("%0d flushes sent, the run waits for %0d", flush_total, total));
        break;
      end
    end
  endtask

  task automatic wait_probes_taken(int total, int limit);
    int waited;
    waited = 0;
    while (probes.size() < total) begin
      cycles(1);
      if (++waited > limit) begin
        bench_error($sformatf("%0d probes taken, the run waits for %0d", probes.size(), total));
        break;
      end
    end
  endtask

  task automatic wait_probes_out(int limit);
    int waited;
    waited = 0;
    while (probe_out_next < probes.size() || probe_plan.size() != 0 || next_prb_in_valid) begin
      cycles(1);
      if (++waited > limit) begin
        bench_error($sformatf("%0d of %0d probes out after %0d cycles", probe_out_next, probes.size(), limit));
        break;
      end
    end
  endtask

  function automatic bit slices_drained();
    bit done;
    done = 1;
    if (!g_slice[0].u_slice.drained()) done = 0;
    if (!g_slice[1].u_slice.drained()) done = 0;
    if (!g_slice[2].u_slice.drained()) done = 0;
    if (!g_slice[3].u_slice.drained()) done = 0;
    if (!g_slice[4].u_slice.drained()) done = 0;
    if (!g_slice[5].u_slice.drained()) done = 0;
    if (!g_slice[6].u_slice.drained()) done = 0;
    if (!g_slice[7].u_slice.drained()) done = 0;
    return done;
  endfunction

  // Every release flushed and credited, every probe out, then the registers
  task automatic drain(int limit);
    int waited;
    credits_held = 0;
    waited = 0;
    forever begin
      if (release_queue.size() == 0 && releases_waiting() == 0 && flush_first_uncredited == flush_total &&
          probe_out_next == probes.size() && probe_plan.size() == 0 && !next_prb_in_valid && slices_drained())
        break;
      cycles(1);
      if (++waited > limit) begin
        bench_error($sformatf("not drained after %0d cycles: %0d releases waiting, %0d flushes in flight, %0d of %0d probes out",
                              limit, releases_waiting(), flush_total - flush_first_uncredited, probe_out_next,
                              probes.size()));
        break;
      end
    end
    cycles(40);
    reg_expect(REG_ERROR, {29'h0, expected_error}, "ERROR");
    reg_expect(REG_TILE_ERROR, {16'h0, expected_tile_error}, "TILE_ERROR");
    reg_expect(REG_FLUSHES, 32'(flushes_since_reset), "FLUSHES");
    reg_expect(REG_PROBES, 32'(probes_out_since_reset), "PROBES");
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS");
    reg_expect(REG_PROBE_ORDER, {31'h0, strict_now}, "PROBE_ORDER");
  endtask

  // Resets
  task automatic cfg_reset_fall();
    rst_cfg_n = 0;
    u_axi.abort = 1;
    cfg_fall = int'(cycle_now);
    cfg_rise = 1 << 30;
    cfg_fall_cfg_cycle = u_axi.cfg_cycle;
    cfg_rise_cfg_cycle = 1 << 30;
  endtask

  task automatic cfg_reset_rise();
    rst_cfg_n = 1;
    cfg_rise = int'(cycle_now);
    cfg_rise_cfg_cycle = u_axi.cfg_cycle;
  endtask

  task automatic wait_cfg_ready();
    while (u_axi.cfg_cycle <= cfg_rise_cfg_cycle + FIRST_AXI_CYCLE)
      @(negedge clk_core);
    u_axi.abort = 0;
  endtask

  task automatic cfg_reset(int length);
    @(negedge clk_core);
    cfg_reset_fall();
    repeat (2 * length) @(negedge clk_core);
    cfg_reset_rise();
    wait_cfg_ready();
  endtask

  // A probe taken in cycle taken, reported in the cycles of the run
  function automatic string probe_story(int index);
    return $sformatf("probe %0d of group %0d taken in cycle %0d left in cycle %0d", index, probes[index].data[5:0],
                     probes[index].taken, probes[index].left);
  endfunction

  // Registers of the change and their neighbours
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;

    reg_expect(REG_ID, ID_CHANGED, "ID");
    reg_access(1, REG_ID, 32'h0, 4'hF, data, response);
    reg_expect(REG_ID, ID_CHANGED, "ID after a write");

    // Reset value, read-back, bits other than STRICT
    reg_access(0, REG_PROBE_ORDER, 0, 0, data, response);
    if (response !== RESP_OKAY || data !== 32'h0)
      bench_error($sformatf("PROBE_ORDER read after reset answered %b with %h, expected OKAY with 0", response, data));
    reg_access(1, REG_PROBE_ORDER, 32'hFFFF_FFFF, 4'hF, data, response);
    if (response !== RESP_OKAY)
      bench_error($sformatf("PROBE_ORDER write of all ones answered %b", response));
    strict_now = 1;
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after a write of all ones");
    reg_access(1, REG_PROBE_ORDER, 32'hFFFF_FFFE, 4'hF, data, response);
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after a write of FFFFFFFE");
    reg_access(1, REG_PROBE_ORDER, 32'h0000_0001, 4'hF, data, response);
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after a write of 1");

    // Byte strobes: only wstrb[0] writes STRICT
    reg_access(1, REG_PROBE_ORDER, 32'h0000_0000, 4'b1110, data, response);
    if (response !== RESP_OKAY)
      bench_error($sformatf("PROBE_ORDER write without byte 0 answered %b", response));
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after a write of 0 with wstrb[0] low");
    reg_access(1, REG_PROBE_ORDER, 32'hFFFF_FF00, 4'b0001, data, response);
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after a byte write of 0");
    reg_access(1, REG_PROBE_ORDER, 32'h0000_0101, 4'b0010, data, response);
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after a write of 1 with wstrb[0] low");
    reg_access(1, REG_PROBE_ORDER, 32'h0000_0001, 4'b0001, data, response);
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after a byte write of 1");

    // A write and a read of PROBE_ORDER in one cycle read the old value
    reg_access(2, REG_PROBE_ORDER, 32'h0000_0000, 4'hF, read_data, response);
    if (!reg_same_cycle)
      bench_note("the port did not take the write and the read of PROBE_ORDER in one cycle");
    else if (read_data !== 32'h1)
      bench_error($sformatf("read beside a write of PROBE_ORDER returned %h, expected the old value 1", read_data));
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after a write beside a read");
    reg_write(REG_PROBE_ORDER, 32'h1);

    // Neighbours: CREDITS below, the first unmapped word above
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS");
    expect_response(1, REG_CREDITS, 32'h0, 4'hF, RESP_OKAY, "write");
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS after a write");
    expect_response(0, REG_PAST_MAP, 0, 0, RESP_SLVERR, "read");
    expect_response(1, REG_PAST_MAP, 32'h0, 4'hF, RESP_SLVERR, "write");
    expect_response(0, 12'hFFC, 0, 0, RESP_SLVERR, "read");
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after writes of 0 to CREDITS and 030");

    // PROBE_ORDER with one more address bit set is outside the map
    for (int bit_index = 6; bit_index < 12; bit_index++) begin
      logic [11:0] address;
      address = REG_PROBE_ORDER | 12'(1 << bit_index);
      expect_response(0, address, 0, 0, RESP_SLVERR, "read");
      expect_response(1, address, 32'h0, 4'hF, RESP_SLVERR, "write");
    end
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after writes of 0 to its aliases");

    // Writes of the other registers leave STRICT, and a write of STRICT leaves them
    reg_write(REG_ERROR, 32'h0000_0007);
    reg_write(REG_TILE_ERROR, 32'h0000_FFFF);
    reg_write(REG_PART_MASK, 32'h0000_00FE);
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after writes of ERROR, TILE_ERROR and PART_MASK");
    reg_expect(REG_PART_MASK, 32'h0000_00FE, "PART_MASK");
    reg_write(REG_PROBE_ORDER, 32'h0);
    reg_expect(REG_PART_MASK, 32'h0000_00FE, "PART_MASK after a write of PROBE_ORDER");
    reg_write(REG_PART_MASK, 32'h0000_00FF);
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER");
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS");
    strict_now = 0;
    cycles(40);
    reg_expect(REG_MASK_STATUS, 32'h0000_00FF, "MASK_STATUS");
  endtask

  // Traffic of many groups with the probes of one group among it
  localparam int PROBE_GROUP = 7;

  task automatic probe_traffic(int release_total_run, int probe_total);
    credit_delay_min = 40;
    credit_delay_max = 220;
    credits_held = 0;
    fork
      begin
        int issued;
        int pick;
        issued = 0;
        pick = 0;
        while (issued < release_total_run) begin
          int group;
          group = issued % 5 == 4 ? PROBE_GROUP : 40 + pick % 16;
          if (group != PROBE_GROUP)
            pick++;
          if (group_in_flight(6'(group)) < GROUP_PLACES && release_queue.size() < 2) begin
            void'(issue_release(group));
            issued++;
          end
          cycles(40);
        end
      end
      begin
        cycles(1000);
        for (int count = 0; count < probe_total; count++) begin
          plan_probe(count % 9 == 8 ? 8 + count % 3 : PROBE_GROUP, int'(cycle_now) + 1);
          cycles($urandom_range(6, 36));
        end
      end
    join
  endtask

  // STRICT = 1: every probe waits for every flush sent by its cycle + 7
  task automatic test_strict();
    // With nothing queued or in flight a strict probe waits for nothing
    set_strict(1);
    for (int count = 0; count < 4; count++) begin
      plan_probe(count, int'(cycle_now) + 1);
      cycles(PROBE_FREE_LATENCY + 4);
    end
    wait_probes_out(100);
    for (int index = 0; index < 4; index++)
      if (probes[index].left > probes[index].taken + PROBE_FREE_LATENCY + PROMPT_SLACK)
        bench_error($sformatf("%s with nothing in flight under STRICT = 1", probe_story(index)));

    probe_traffic(70, 140);
    drain(DRAIN_LIMIT);
    bench_note($sformatf("%0d probes held by another group's flush, %0d overtook one", held_by_other, overtakes));
    if (held_by_other == 0)
      bench_error("no probe met a flush of another group, so the run does not tell the settings apart");
  endtask

  // STRICT = 0: the order of release 1.1, and probes overtake other groups' flushes
  task automatic test_loose();
    probe_traffic(70, 140);
    drain(DRAIN_LIMIT);
    bench_note($sformatf("%0d probes overtook a flush of another group", overtakes));
    if (overtakes == 0)
      bench_error("no probe overtook a flush of another group under STRICT = 0");
  endtask

  // Writes of PROBE_ORDER with one flush of another group in flight, each
  // with a probe at the rule's edge (4 and 5 cycles after the first cycle
  // of the response), one before the write and one well after it
  task automatic test_write_boundary(logic value);
    int offsets[4] = '{4, 5, -1, 20};
    int first_probe;
    credits_held = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    if (value == 0)
      set_strict(1);
    else
      set_strict(0);
    fork
      for (int trial = 0; trial < 4; trial++) begin
        void'(issue_release(50 + trial));
        cycles(260);
      end
    join_none
    for (int trial = 0; trial < 4; trial++) begin
      wait_flushes(trial + 1, 3000);
      cycles(6);
      first_probe = probes.size();
      if (offsets[trial] < 0) begin
        plan_probe(PROBE_GROUP, int'(cycle_now) + 1);
        cycles(3);
        response_offsets.push_back(12);
        response_groups.push_back(PROBE_GROUP);
      end else begin
        response_offsets.push_back(offsets[trial]);
        response_groups.push_back(PROBE_GROUP);
      end
      set_strict(value);
      cycles(60);
      for (int index = first_probe; index < probes.size(); index++)
        if (offsets[trial] >= 0 && probes[index].taken != response_cycle + offsets[trial])
          bench_error($sformatf("trial %0d: probe taken in cycle %0d, planned %0d", trial, probes[index].taken,
                                response_cycle + offsets[trial]));
      give_credits(1, int'(cycle_now) + 2);
      wait_probes_out(200);
      for (int index = first_probe; index < probes.size(); index++)
        bench_note($sformatf("trial %0d, write of %0d answered in cycle %0d: %s, must follow %0s", trial, value,
                             response_cycle, probe_story(index),
                             probes[index].required < 0 ? "either" : probes[index].required == 1 ? "STRICT = 1" : "STRICT = 0"));
      set_strict(!value);
      cycles(20);
    end
    drain(DRAIN_LIMIT);
  endtask

  // Design review finding E1, in cycles counted from the probe of group 9
  task automatic test_e1();
    int origin;
    int credit_cycle;
    int group5_flush;
    int group9_probe;
    logic [31:0] data;
    credits_held = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    set_strict(1);

    // Flushes of groups 10, 11, 12 and 3 in flight, one of group 5 waiting
    void'(issue_release(10));
    void'(issue_release(11));
    void'(issue_release(12));
    void'(issue_release(3));
    fork
      begin
        cycles(200);
        void'(issue_release(5));
      end
    join_none
    wait_flushes(4, 3000);
    if (flushes[3].group != 6'd3)
      bench_error($sformatf("fourth flush of group %0d, the run needs group 3", flushes[3].group));

    // Sixteen probes of group 3 fill the band's buffer
    for (int count = 0; count < PROBE_BUFFER; count++)
      plan_probe(3, int'(cycle_now) + 1);
    wait_probes_taken(PROBE_BUFFER, 200);
    cycles(40);
    data = 0;
    while (data[12:8] != 5'd1 && int'(cycle_now) < 20000) begin
      reg_read(REG_CREDITS, data);
      cycles(10);
    end
    if (data != 32'h0000_0100)
      bench_error($sformatf("CREDITS reads %h with group 5 waiting, expected 00000100", data));

    // Probe of group 9 in cycle 1000, flush of group 5 in 1005, PROBE_ORDER
    // written to 0 with its response in 1010
    credit_cycle = int'(cycle_now) + 30;
    origin = credit_cycle + CREDIT_LOOP_CYCLES - 5;
    if (((origin + 10 - write_latency - write_trigger_cycle) % 2) != 0) begin
      credit_cycle++;
      origin++;
    end
    group9_probe = probes.size();
    plan_probe(9, origin);
    fork
      give_credits(1, credit_cycle);
      set_strict_responding_in(0, origin + 10);
    join
    wait_flushes(5, 200);
    group5_flush = 4;
    if (probes.size() <= group9_probe || probes[group9_probe].taken != origin)
      bench_error($sformatf("probe of group 9 not taken in cycle %0d", origin));
    if (flushes[group5_flush].group != 6'd5 || flushes[group5_flush].send_cycle != origin + 5)
      bench_error($sformatf("flush of group %0d sent in cycle %0d, planned group 5 in %0d", flushes[group5_flush].group,
                            flushes[group5_flush].send_cycle, origin + 5));

    // Credits of groups 11, 12 and 3 in 1400, of group 5 in 1700
    give_credits(3, origin + 400);
    give_credits(1, origin + 700);
    drain(DRAIN_LIMIT);
    bench_note($sformatf("sequence origin: cycle %0d of the run is cycle 1000 of the finding", origin));
    if (probes.size() > group9_probe)
      bench_note($sformatf("probe of group 9 taken in 1000 left in %0d, the credit of group 5 came in %0d: it followed STRICT = %0d",
                           probes[group9_probe].left - origin + 1000, flushes[group5_flush].credit_cycle - origin + 1000,
                           probes[group9_probe].overtook ? 0 : 1));
  endtask

  // Configuration reset alone in traffic, with the band's buffer full and
  // probes in the north buffers
  task automatic test_cfg_reset();
    int flushes_before;
    logic [31:0] data;
    credits_held = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    set_strict(1);
    void'(issue_release(10));
    void'(issue_release(11));
    void'(issue_release(12));
    void'(issue_release(3));
    fork
      begin
        cycles(200);
        void'(issue_release(5));
        cycles(500);
        void'(issue_release(33));
      end
    join_none
    wait_flushes(4, 3000);
    for (int count = 0; count < PROBE_BUFFER; count++)
      plan_probe(3, int'(cycle_now) + 1);
    plan_probe(9, int'(cycle_now) + 1);
    plan_probe(21, int'(cycle_now) + 1);
    wait_probes_taken(PROBE_BUFFER + 1, 200);
    cycles(40);
    bench_note($sformatf("%0d probes taken with the band's buffer full", probes.size()));
    data = 0;
    while (data[12:8] != 5'd1 && int'(cycle_now) < 20000) begin
      reg_read(REG_CREDITS, data);
      cycles(10);
    end

    // Flush of group 5 sent, then the reset, with a credit and the flush
    // counter read across it
    give_credits(1, int'(cycle_now) + 4);
    wait_flushes(5, 200);
    flushes_before = flush_total;
    cycles(4);
    @(negedge clk_core);
    cfg_reset_fall();
    fork
      give_credits(1, int'(cycle_now) + 3);
      repeat (2 * CFG_RESET_CYCLES) @(negedge clk_core);
    join
    cfg_reset_rise();
    wait_cfg_ready();
    reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after the configuration reset");
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after the configuration reset");
    reg_expect(REG_FLUSHES, 32'(flushes_before), "FLUSHES after the configuration reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the configuration reset");

    // A probe taken after the reset, then the band empties; group 5's credit
    // waits until cycle 600 after the reset
    plan_probe(22, int'(cycle_now) + 1);
    give_credits(2, int'(cycle_now) + 100);
    give_credits(1, cfg_sampled_low + 600);

    // A flush of group 33 in flight: probes of a quiet group overtake it
    wait_flushes(flushes_before + 1, 3000);
    cycles(10);
    for (int count = 0; count < 6; count++) begin
      plan_probe(23, int'(cycle_now) + 1);
      cycles(5);
    end
    cycles(80);
    for (int index = probes.size() - 6; index < probes.size(); index++)
      if (!probes[index].overtook || probes[index].required != 0)
        bench_error($sformatf("%s after the configuration reset did not overtake the flush of group 33 in flight",
                              probe_story(index)));
    give_credits(1, int'(cycle_now) + 2);
    drain(DRAIN_LIMIT);
    for (int index = PROBE_BUFFER; index < PROBE_BUFFER + 3 && index < probes.size(); index++)
      bench_note($sformatf("%s, the reset sampled in cycle %0d, the credit of group 5 in %0d: must follow %0s",
                           probe_story(index), cfg_sampled_low, flushes[4].credit_cycle,
                           probes[index].required < 0 ? "either" :
                           probes[index].required == 1 ? "STRICT = 1" : "STRICT = 0"));
  endtask

  // Configuration resets with STRICT = 1 and a flush of another group in
  // flight, each with one probe the given number of cycles after the edge
  // that samples the pin low
  task automatic test_cfg_boundary(int offsets[$]);
    credits_held = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    fork
      for (int trial = 0; trial < offsets.size(); trial++) begin
        void'(issue_release(50 + trial));
        cycles(260);
      end
    join_none
    for (int trial = 0; trial < offsets.size(); trial++) begin
      int first_probe;
      set_strict(1);
      wait_flushes(trial + 1, 3000);
      cycles(6);
      first_probe = probes.size();
      reset_offsets.push_back(offsets[trial]);
      reset_groups.push_back(PROBE_GROUP);
      cfg_reset(CFG_RESET_CYCLES);
      reg_expect(REG_PROBE_ORDER, 32'h0, "PROBE_ORDER after the configuration reset");
      cycles(60);
      if (probes.size() != first_probe + 1 || probes[first_probe].taken != cfg_sampled_low + offsets[trial])
        bench_error($sformatf("trial %0d: probe not taken in cycle %0d", trial, cfg_sampled_low + offsets[trial]));
      give_credits(1, int'(cycle_now) + 2);
      wait_probes_out(200);
      if (probes.size() > first_probe)
        bench_note($sformatf("trial %0d, reset sampled in cycle %0d, probe at R + %0d: %s, must follow %0s", trial,
                             cfg_sampled_low, offsets[trial], probe_story(first_probe),
                             probes[first_probe].required < 0 ? "either" :
                             probes[first_probe].required == 1 ? "STRICT = 1" : "STRICT = 0"));
    end
    drain(DRAIN_LIMIT);
  endtask

  // A core reset keeps STRICT, a configuration reset clears it; an access in
  // the first cycle after each reset is released
  task automatic test_reset_ports();
    logic [31:0] data;
    logic [1:0] response;
    int start_cfg;
    credits_held = 0;
    u_axi.random_delays = 0;
    set_strict(1);

    // rst_core_n alone: the register block is not in reset
    @(negedge clk_core);
    rst_core_n = 0;
    core_fall = int'(cycle_now);
    core_rise = 1 << 30;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1;
    core_rise = int'(cycle_now);
    start_cfg = u_axi.cfg_cycle;
    reg_access(0, REG_PROBE_ORDER, 0, 0, data, response);
    if (response !== RESP_OKAY || data !== 32'h1)
      bench_error($sformatf("PROBE_ORDER read in the first cycle after a core reset answered %b with %h, expected 1",
                            response, data));
    if (u_axi.read_cycle != start_cfg + 1)
      bench_error($sformatf("read after a core reset taken in clk_cfg cycle %0d after the pin rose, expected 1",
                            u_axi.read_cycle - start_cfg));
    cycles(20);
    reg_expect(REG_FLUSHES, 32'h0, "FLUSHES after a core reset");

    // Strict order still in force after the core reset
    credits_held = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    void'(issue_release(44));
    wait_flushes(1, 3000);
    cycles(6);
    plan_probe(PROBE_GROUP, int'(cycle_now) + 1);
    cycles(60);
    if (probe_out_next != 0)
      bench_error("probe left under STRICT = 1 kept through a core reset, with a flush of group 44 in flight");
    give_credits(1, int'(cycle_now) + 2);
    wait_probes_out(100);

    // rst_cfg_n alone: a read waits from the first cycle to the fifth
    @(negedge clk_core);
    cfg_reset_fall();
    repeat (2 * CFG_RESET_CYCLES) @(negedge clk_core);
    cfg_reset_rise();
    u_axi.abort = 0;
    reg_access(0, REG_PROBE_ORDER, 0, 0, data, response);
    if (u_axi.read_cycle != cfg_rise_cfg_cycle + FIRST_AXI_CYCLE)
      bench_error($sformatf("read after a configuration reset taken in clk_cfg cycle %0d, expected %0d",
                            u_axi.read_cycle - cfg_rise_cfg_cycle, FIRST_AXI_CYCLE));
    if (response !== RESP_OKAY || data !== 32'h0)
      bench_error($sformatf("PROBE_ORDER read first after a configuration reset answered %b with %h, expected 0",
                            response, data));
    set_strict(1);

    // Both resets: a write waits to the fifth cycle, then STRICT reads back
    @(negedge clk_core);
    rst_core_n = 0;
    core_fall = int'(cycle_now);
    core_rise = 1 << 30;
    cfg_reset_fall();
    for (int step = 1; step <= CORE_RESET_CYCLES || step <= 2 * CFG_RESET_CYCLES; step++) begin
      @(negedge clk_core);
      if (step == CORE_RESET_CYCLES) begin
        rst_core_n = 1;
        core_rise = int'(cycle_now);
      end
      if (step == 2 * CFG_RESET_CYCLES)
        cfg_reset_rise();
    end
    u_axi.abort = 0;
    u_axi.write_order = 0;
    reg_access(1, REG_PROBE_ORDER, 32'h1, 4'hF, data, response);
    if (u_axi.write_cycle != cfg_rise_cfg_cycle + FIRST_AXI_CYCLE)
      bench_error($sformatf("write after both resets taken in clk_cfg cycle %0d, expected %0d",
                            u_axi.write_cycle - cfg_rise_cfg_cycle, FIRST_AXI_CYCLE));
    if (response !== RESP_OKAY)
      bench_error($sformatf("PROBE_ORDER write first after both resets answered %b", response));
    reg_expect(REG_PROBE_ORDER, 32'h1, "PROBE_ORDER after a write first after both resets");
    reg_expect(REG_ID, ID_CHANGED, "ID after both resets");
    reg_write(REG_PROBE_ORDER, 32'h0);
    strict_now = 0;
    u_axi.write_order = -1;
    cycles(20);
    drain(DRAIN_LIMIT);
  endtask

  // Watchdog
  int cycle_limit = 15000;
  always @(posedge clk_core)
    if (int'(cycle_now) > cycle_limit) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    $display("test %s, clk_core period %0.4f ns", test_name, period_ns);
    credits_held = 1;
    probe_percent = 0;
    beat_percent = 100;
    dirty_percent = 10;
    u_axi.random_delays = 0;

    // Power-on reset of both domains
    core_fall = 0;
    core_rise = 1 << 30;
    cfg_fall_cfg_cycle = 0;
    cfg_rise_cfg_cycle = 1 << 30;
    u_axi.abort = 1;
    cycles(16);
    rst_core_n = 1;
    core_rise = int'(cycle_now);
    cfg_reset_rise();
    wait_cfg_ready();
    cycles(4);

    case (test_name)
      "registers": test_registers();
      "strict": test_strict();
      "loose": test_loose();
      "write_boundary_on": test_write_boundary(1);
      "write_boundary_off": test_write_boundary(0);
      "e1": test_e1();
      "cfg_reset": test_cfg_reset();
      "cfg_boundary": test_cfg_boundary('{3, 4, 5, 6});
      "reset_ports": test_reset_ports();
      default: bench_error($sformatf("no test %s", test_name));
    endcase

    for (int index = probe_out_next; index < probes.size(); index++)
      bench_error($sformatf("probe %0d of group %0d taken in cycle %0d never left", index, probes[index].data[5:0],
                            probes[index].taken));
    $display("%0d cycles; %0d flushes, %0d probes out: %0d held to STRICT = 1, %0d to STRICT = 0, %0d either",
             cycle_now, flush_total, probe_out_next, required_strict, required_loose, either_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
