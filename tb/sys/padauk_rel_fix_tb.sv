// Block testbench of padauk_rel for mask switches that split a release and
// for replay beats that find recorded ways written back
module padauk_rel_fix_tb;
  import rel_sys_pkg::*;
  import rel_fix_pkg::*;

  // Clocks: clk_cfg rises with every other rising edge of clk_core
  logic clk_core = 0;
  logic clk_cfg = 0;
  real period_ns = 0.6667;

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
  logic prb_in_valid;
  logic prb_in_ready;
  logic [95:0] prb_in_data;
  logic prb_out_valid;
  logic prb_out_ready;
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

  padauk_rel dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rel_req_valid(rel_req_valid),
    .rel_req_ready(rel_req_ready),
    .rel_req_data(rel_req_data),
    .swp_valid(swp_valid),
    .swp_beat(swp_beat),
    .dgc_valid(dgc_valid),
    .dgc_cmd(dgc_cmd),
    .dgc_replay(dgc_replay),
    .wbk_ack_valid(wbk_ack_valid),
    .wbk_ack_entry(wbk_ack_entry),
    .fab_flush_valid(fab_flush_valid),
    .fab_flush_data(fab_flush_data),
    .fab_credit(fab_credit),
    .prb_in_valid(prb_in_valid),
    .prb_in_ready(prb_in_ready),
    .prb_in_data(prb_in_data),
    .prb_out_valid(prb_out_valid),
    .prb_out_ready(prb_out_ready),
    .prb_out_data(prb_out_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Agents
  for (genvar tile = 0; tile < TILES; tile++) begin : g_slice
    rel_fix_slice u_slice (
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

  rel_sys_north u_north (
    .clk(clk_core),
    .fab_flush_valid(fab_flush_valid),
    .fab_flush_data(fab_flush_data),
    .fab_credit(fab_credit),
    .prb_in_valid(prb_in_valid),
    .prb_in_ready(prb_in_ready),
    .prb_in_data(prb_in_data),
    .prb_out_valid(prb_out_valid),
    .prb_out_ready(prb_out_ready),
    .prb_out_data(prb_out_data)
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

  // Register port after a configuration reset
  int cfg_rise_cfg_cycle = -100;
  int cfg_fall_cfg_cycle = -100;
  always @(posedge clk_cfg) begin
    int cfg_now;
    cfg_now = u_axi.cfg_cycle;
    if (cfg_fall_cfg_cycle >= 0 && cfg_now >= cfg_fall_cfg_cycle + FIRST_AXI_CYCLE &&
        cfg_now < cfg_rise_cfg_cycle + FIRST_AXI_CYCLE && (axi_awready || axi_wready || axi_arready))
      bench_error($sformatf("register port ready in clk_cfg cycle %0d of its reset", cfg_now - cfg_fall_cfg_cycle));
    if (cfg_rise_cfg_cycle >= 0 && cfg_now == cfg_rise_cfg_cycle + FIRST_AXI_CYCLE &&
        !(axi_awready && axi_wready && axi_arready))
      bench_error($sformatf("register port readies %b%b%b in the first clk_cfg cycle after reset that takes a transfer",
                            axi_awready, axi_wready, axi_arready));
  end

  // Release source
  int release_queue[$];
  int tile_queue[TILES][$];
  bit releases_on = 0;
  bit lockstep = 1;
  bit rotate = 0;
  int release_percent = 20;
  int release_backlog = 2;
  int group_pool = GROUPS;
  int same_epoch_percent = 30;
  logic [11:0] wavefront_next = 0;
  int releases_since_epoch = 0;
  logic [7:0] part_mask_reg = 8'hFF;
  int outside_tokens = 0;
  int request_first_taken = -1;
  bit reissue_pending = 0;
  bit check_request_ready = 1;
  int present_after[TILES] = '{default: 0};

  function automatic int free_group();
    int start;
    start = $urandom_range(group_pool - 1);
    for (int step = 0; step < group_pool; step++) begin
      int group;
      group = (start + step) % group_pool;
      if (group_in_flight(6'(group)) < GROUP_PLACES)
        return group;
    end
    return -1;
  endfunction

  function automatic logic [31:0] release_data(int group);
    logic [11:0] epoch;
    logic [1:0] scope;
    if (virus) begin
      epoch = 12'h800 + 12'(wavefront_next % 32);
      scope = wavefront_next[0] ? 2'd3 : 2'd2;
    end else begin
      if (++releases_since_epoch > 40) begin
        releases_since_epoch = 0;
        epoch_base = epoch_base + 12'd1;
      end
      epoch = $urandom_range(99) < same_epoch_percent ? epoch_base : epoch_base + 12'($urandom_range(3));
      scope = 2'($urandom_range(3));
    end
    wavefront_next = wavefront_next + 12'd1;
    return pack_release(wavefront_next, scope, epoch, 6'(group));
  endfunction

  function automatic int add_release(logic [7:0] targets, logic [7:0] flush_mask, int group);
    int index;
    index = new_release(release_data(group), targets, flush_mask);
    if (lockstep)
      release_queue.push_back(index);
    return index;
  endfunction

  function automatic int source_backlog();
    int most;
    most = release_queue.size();
    for (int tile = 0; tile < TILES; tile++)
      if (tile_queue[tile].size() / TILES > most)
        most = tile_queue[tile].size() / TILES;
    return most;
  endfunction

  // Rotated batches: every slice gets one batch of distinct groups, each
  // slice in its own rotation, so a group's releases keep their order
  function automatic void add_rotated_batch();
    int batch[TILES];
    int used;
    used = 0;
    for (int slot = 0; slot < TILES; slot++) begin
      int group;
      bit fresh;
      group = free_group();
      if (group < 0)
        break;
      fresh = 1;
      for (int other = 0; other < used; other++)
        if (release_group(releases[batch[other]].data) == 6'(group))
          fresh = 0;
      if (!fresh)
        continue;
      batch[used] = new_release(release_data(group), mask_in_use, mask_in_use);
      used++;
    end
    for (int tile = 0; tile < TILES; tile++)
      if (mask_in_use[tile])
        for (int slot = 0; slot < used; slot++)
          tile_queue[tile].push_back(batch[(slot + tile) % used]);
  endfunction

  function automatic void reissue_abandoned();
    int reissued;
    reissued = 0;
    release_queue.delete();
    for (int tile = 0; tile < TILES; tile++)
      tile_queue[tile].delete();
    for (int index = 0; index < release_total; index++)
      if (releases[index].abandoned) begin
        int copy;
        releases[index].abandoned = 0;
        copy = new_release(releases[index].data, mask_in_use, mask_in_use);
        release_queue.push_back(copy);
        reissued++;
      end
    if (reissued != 0)
      bench_note($sformatf("%0d releases issued again after the core reset", reissued));
  endfunction

  always @(negedge clk_core) begin
    int now;
    now = int'(cycle_now);
    for (int tile = 0; tile < TILES; tile++)
      if (request_taken[tile]) begin
        request_taken[tile] = 0;
        rel_req_valid[tile] = 0;
        if (request_first_taken < 0 && now > core_rise)
          request_first_taken = now - 1;
      end
    if (core_in_reset(now)) begin
      rel_req_valid = '0;
      for (int tile = 0; tile < TILES; tile++)
        request_index[tile] = -1;
    end else begin
      if (reissue_pending) begin
        reissue_pending = 0;
        reissue_abandoned();
      end
      if (releases_on && source_backlog() < release_backlog && $urandom_range(99) < release_percent) begin
        if (!lockstep)
          add_rotated_batch();
        else begin
          int group;
          group = free_group();
          if (group >= 0)
            void'(add_release(mask_in_use, mask_in_use, group));
        end
      end
      if (lockstep) begin
        bit idle;
        idle = 1;
        for (int tile = 0; tile < TILES; tile++)
          if (request_index[tile] >= 0)
            idle = 0;
        if (idle && release_queue.size() != 0) begin
          int index;
          logic [7:0] targets;
          index = release_queue[0];
          targets = releases[index].targets;
          if ((rel_req_ready & targets) == targets) begin
            void'(release_queue.pop_front());
            for (int tile = 0; tile < TILES; tile++)
              if (targets[tile]) begin
                request_index[tile] = index;
                rel_req_valid[tile] = 1;
                rel_req_data[tile * 32 +: 32] = releases[index].data;
              end
          end
        end
      end else begin
        for (int tile = 0; tile < TILES; tile++)
          if (request_index[tile] < 0 && tile_queue[tile].size() != 0 && now >= present_after[tile]) begin
            int index;
            index = tile_queue[tile].pop_front();
            request_index[tile] = index;
            rel_req_valid[tile] = 1;
            rel_req_data[tile * 32 +: 32] = releases[index].data;
          end
      end
    end
  end

  // Request ports after a core reset
  always @(posedge clk_core) begin
    int now;
    now = int'(cycle_now);
    if (core_fall >= 0 && now == core_rise + FIRST_REQUEST_CYCLE - 1 && rel_req_ready != 0)
      bench_error($sformatf("request ports %b ready in cycle %0d after rst_core_n rose, before the first that takes a transfer",
                            rel_req_ready, FIRST_REQUEST_CYCLE - 1));
    if (core_fall >= 0 && now == core_rise + FIRST_REQUEST_CYCLE + reset_slack && rel_req_ready != 8'hFF &&
        check_request_ready)
      bench_error($sformatf("request ports %b not ready in cycle %0d after rst_core_n rose, the first that takes a transfer",
                            rel_req_ready, FIRST_REQUEST_CYCLE + reset_slack));
    if (measuring)
      cycles_measured++;
  end

  // Closed request ports, for the mask switch
  int closed_run = 0;
  int closed_longest = 0;
  always @(posedge clk_core) begin
    if (rel_req_ready == 0 && !core_in_reset(int'(cycle_now)))
      closed_run++;
    else
      closed_run = 0;
    if (closed_run > closed_longest)
      closed_longest = closed_run;
  end

  // Request ports while a mask switch waits for lagging tiles, until the
  // lagging tiles have taken the releases switch_watch_first to
  // switch_watch_last
  int switch_watch_from = 0;
  int switch_watch_first = 0;
  int switch_watch_last = 0;
  logic [7:0] switch_watch_lagging = 8'h00;
  int last_open[TILES] = '{default: -100};
  always @(posedge clk_core) begin
    int now;
    bit caught_up;
    now = int'(cycle_now);
    caught_up = 1;
    for (int index = switch_watch_first; index <= switch_watch_last; index++)
      if ((releases[index].accepted & switch_watch_lagging) != switch_watch_lagging)
        caught_up = 0;
    if (caught_up)
      switch_watch_lagging = 8'h00;
    if (switch_watch_lagging != 0 && now >= switch_watch_from && !core_in_reset(now))
      for (int tile = 0; tile < TILES; tile++)
        if (rel_req_ready[tile]) begin
          if (!switch_watch_lagging[tile])
            bench_error($sformatf("tile %0d's request port open while the mask switch waits for tiles %b",
                                  tile, switch_watch_lagging));
          else if (now - last_open[tile] < 8)
            bench_error($sformatf("tile %0d's request port open in cycles %0d and %0d while the mask switch waits, less than 8 apart",
                                  tile, last_open[tile], now));
          last_open[tile] = now;
        end
  end

  // Register accesses go through one process that drives the AXI master,
  // because Verilator expands a task with timing at every call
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

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_access(0, address, 0, 0, data, response);
    if (response != RESP_OKAY)
      bench_error($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] unused;
    reg_access(1, address, data, 4'hF, unused, response);
    if (response != RESP_OKAY)
      bench_error($sformatf("write of %h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      bench_error($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    rst_core_n = 0;
    core_fall = int'(cycle_now);
    core_rise = 1 << 30;
    reissue_pending = 1;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
    core_rise = int'(cycle_now);
    mask_in_use = part_mask_reg;
    expected_error = 0;
    expected_tile_error = 0;
    request_first_taken = -1;
    u_north.first_probe_taken = -1;
  endtask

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
    part_mask_reg = 8'hFF;
  endtask

  task automatic cfg_reset(int length);
    @(negedge clk_core);
    cfg_reset_fall();
    repeat (2 * length) @(negedge clk_core);
    cfg_reset_rise();
    wait_cfg_ready();
  endtask

  task automatic wait_cfg_ready();
    while (u_axi.cfg_cycle <= cfg_rise_cfg_cycle + FIRST_AXI_CYCLE)
      @(negedge clk_core);
    u_axi.abort = 0;
  endtask

  task automatic both_resets(int core_length, int cfg_length);
    @(negedge clk_core);
    rst_core_n = 0;
    core_fall = int'(cycle_now);
    core_rise = 1 << 30;
    reissue_pending = 1;
    cfg_reset_fall();
    for (int step = 1; step <= core_length || step <= 2 * cfg_length; step++) begin
      @(negedge clk_core);
      if (step == core_length) begin
        rst_core_n = 1;
        core_rise = int'(cycle_now);
      end
      if (step == 2 * cfg_length)
        cfg_reset_rise();
    end
    mask_in_use = 8'hFF;
    expected_error = 0;
    expected_tile_error = 0;
    request_first_taken = -1;
    u_north.first_probe_taken = -1;
    wait_cfg_ready();
  endtask

  // The participation mask: write it, then wait for the block to switch
  task automatic switch_mask(logic [7:0] mask, bit expect_wait);
    logic [31:0] status;
    logic [31:0] earlier;
    int polls;
    int first_wait_cycle;
    bit seen_wait;
    releases_on = 0;
    wait_source_empty();
    reg_write(REG_PART_MASK, {24'h0, mask});
    part_mask_reg = mask;
    seen_wait = 0;
    polls = 0;
    first_wait_cycle = -1;
    forever begin
      reg_read(REG_MASK_STATUS, status);
      if (status[8]) begin
        if (status[7:0] != mask_in_use)
          bench_error($sformatf("MASK_STATUS %h while waiting, mask in use %h", status, mask_in_use));
        if (!seen_wait) begin
          first_wait_cycle = int'(cycle_now);
          closed_longest = 0;
        end
        seen_wait = 1;
      end else if (status[7:0] == mask)
        break;
      else if (status[7:0] != mask_in_use)
        bench_error($sformatf("MASK_STATUS %h, expected %h or %h", status, mask_in_use, mask));
      if (++polls > 400) begin
        bench_error($sformatf("participation mask %h never taken into use", mask));
        break;
      end
      cycles(20);
    end
    if (expect_wait && !seen_wait)
      bench_error("mask switch with releases in flight never showed as waiting");
    if (seen_wait && int'(cycle_now) - first_wait_cycle > 40 && closed_longest < 16)
      bench_error($sformatf("request ports closed for only %0d cycles while the mask switch waited", closed_longest));
    mask_in_use = mask;
  endtask

  task automatic wait_source_empty();
    int waited;
    waited = 0;
    forever begin
      bit empty;
      empty = release_queue.size() == 0;
      for (int tile = 0; tile < TILES; tile++)
        if (tile_queue[tile].size() != 0 || request_index[tile] >= 0)
          empty = 0;
      if (empty)
        break;
      cycles(1);
      if (++waited > 20000) begin
        bench_error("release source never emptied");
        break;
      end
    end
  endtask

  function automatic int replay_clean_total();
    return g_slice[0].u_slice.replay_clean + g_slice[1].u_slice.replay_clean + g_slice[2].u_slice.replay_clean +
           g_slice[3].u_slice.replay_clean + g_slice[4].u_slice.replay_clean + g_slice[5].u_slice.replay_clean +
           g_slice[6].u_slice.replay_clean + g_slice[7].u_slice.replay_clean;
  endfunction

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

  // Stop issuing, let every release flush and every credit and probe return
  task automatic drain(int limit);
    int waited;
    releases_on = 0;
    probe_percent = 0;
    credits_held = 0;
    wait_source_empty();
    waited = 0;
    forever begin
      if (releases_waiting() == 0 && flush_first_uncredited == flush_total && u_north.probe_queue.size() == 0 &&
          slices_drained())
        break;
      cycles(1);
      if (++waited > limit) begin
        bench_error($sformatf("not drained after %0d cycles: %0d releases waiting, %0d flushes in flight, %0d probes inside",
                              limit, releases_waiting(), flush_total - flush_first_uncredited, u_north.probe_queue.size()));
        for (int group = 0; group < GROUPS; group++)
          if (group_waiting[group].size() != 0) begin
            release_t item;
            item = releases[group_waiting[group][0]];
            bench_note($sformatf("group %0d waits for release %0d %h: accepted %b ended %b owed nothing %b",
                                 group, group_waiting[group][0], item.data, item.accepted, item.pass_ended,
                                 item.owed_nothing));
          end
        break;
      end
    end
    cycles(40);
  endtask

  // Registers after a drain
  task automatic check_quiet_registers();
    logic [31:0] data;
    reg_expect(REG_ERROR, {29'h0, expected_error}, "ERROR");
    reg_expect(REG_TILE_ERROR, {16'h0, expected_tile_error}, "TILE_ERROR");
    reg_expect(REG_LIVE_LOW, 32'h0, "LIVE_LOW");
    reg_expect(REG_LIVE_HIGH, 32'h0, "LIVE_HIGH");
    reg_expect(REG_FLUSHES, 32'(flushes_since_reset), "FLUSHES");
    reg_expect(REG_PROBES, 32'(probes_out_since_reset), "PROBES");
    reg_read(REG_TOKENS, data);
    if (data < 32'(tokens_since_reset) || data > 32'(tokens_since_reset + outside_tokens))
      bench_error($sformatf("TOKENS reads %0d, expected %0d to %0d", data, tokens_since_reset,
                            tokens_since_reset + outside_tokens));
    reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS");
    reg_expect(REG_MASK_STATUS, {24'h0, mask_in_use}, "MASK_STATUS");
    reg_expect(REG_PART_MASK, {24'h0, part_mask_reg}, "PART_MASK");
  endtask

  task automatic clear_errors();
    if (expected_error != 0)
      reg_write(REG_ERROR, {29'h0, expected_error});
    if (expected_tile_error != 0)
      reg_write(REG_TILE_ERROR, {16'h0, expected_tile_error});
    expected_error = 0;
    expected_tile_error = 0;
    cycles(8);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing");
    reg_expect(REG_TILE_ERROR, 32'h0, "TILE_ERROR after clearing");
  endtask

  task automatic start_traffic();
    releases_on = 1;
    sweeping = 1;
  endtask

  `include "rel_sys_tests.svh"
  `include "rel_fix_tests.svh"

  // Trace of the handshakes, for debugging a run
  int trace_from = -1;
  int trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($test$plusargs("axi_fixed"))
      u_axi.random_delays = 0;
  end
  always @(posedge clk_core)
    if (int'(cycle_now) >= trace_from && int'(cycle_now) <= trace_to)
      $display("trace %0d rst %b%b req %b/%b prb %b%b/%b%b fab %b %b axi aw %b%b %h w %b%b %h %h b %b%b ar %b%b r %b%b %h",
               cycle_now, rst_core_n, rst_cfg_n, rel_req_valid, rel_req_ready, prb_in_valid, prb_in_ready,
               prb_out_valid, prb_out_ready, fab_flush_valid, fab_credit, axi_awvalid, axi_awready, axi_awaddr, axi_wvalid,
               axi_wready, axi_wdata, axi_wstrb, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready,
               axi_rdata);

  // Watchdog
  int cycle_limit = 40000;
  always @(posedge clk_core)
    if (int'(cycle_now) > cycle_limit) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mask_split";
    $display("test %s, clk_core period %0.4f ns", test_name, period_ns);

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

    run_fix_test();

    $display("%0d cycles; checked %0d beats with %0d commands, %0d flushes, %0d probes out", cycle_now,
             beats_checked, commands_checked,
             flush_seen_total, probes_checked);
    if (latency_max >= 0) begin
      $display("FIGURE sweep_latency_min_cycles %0d", latency_min);
      $display("FIGURE sweep_latency_max_cycles %0d", latency_max);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
