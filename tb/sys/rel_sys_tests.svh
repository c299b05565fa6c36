// Runs of the block testbench, included in padauk_rel_sys_tb

  localparam int VIRUS_WINDOW = 14000;
  localparam int DRAIN_LIMIT = 8000;

  // A core reset of the given length whose first cycles after the pin rises
  // carry one access at each port: the cycle before the first that takes a
  // transfer, and the first one
  task automatic core_reset_with_accesses(int length, bit credit_in_first_cycle, int base_tile);
    int rise;
    rise = int'(cycle_now) + 1 + length;
    scripted_credit_cycle = credit_in_first_cycle ? rise + FIRST_CREDIT_CYCLE : rise + FIRST_CREDIT_CYCLE - 1;
    scripted_replay_cycle[base_tile] = rise + FIRST_SWEEP_CYCLE - 1;
    scripted_ack_cycle[(base_tile + 1) % TILES] = rise + FIRST_SWEEP_CYCLE - 1;
    scripted_replay_cycle[(base_tile + 2) % TILES] = rise + FIRST_SWEEP_CYCLE;
    scripted_ack_cycle[(base_tile + 3) % TILES] = rise + FIRST_SWEEP_CYCLE;
    core_reset(length);
    if (core_rise != rise)
      bench_error($sformatf("reset rose in cycle %0d, planned %0d", core_rise, rise));
    probe_percent = 100;
    cycles(FIRST_REQUEST_CYCLE + 4);
    if (u_north.first_probe_taken != rise + FIRST_NORTH_CYCLE)
      bench_error($sformatf("first probe after reset taken in cycle %0d, expected %0d",
                            u_north.first_probe_taken - rise, FIRST_NORTH_CYCLE));
    if (request_first_taken >= 0 && request_first_taken != rise + FIRST_REQUEST_CYCLE)
      bench_error($sformatf("first request after reset taken in cycle %0d, expected %0d",
                            request_first_taken - rise, FIRST_REQUEST_CYCLE));
    probe_percent = 20;
    for (int tile = 0; tile < TILES; tile++) begin
      scripted_replay_cycle[tile] = -1;
      scripted_ack_cycle[tile] = -1;
    end
    scripted_credit_cycle = -1;
    cycles(30);
    reg_expect(REG_ERROR, {29'h0, expected_error}, "ERROR after the accesses that follow the reset");
    reg_expect(REG_TILE_ERROR, {16'h0, expected_tile_error}, "TILE_ERROR after the accesses that follow the reset");
    clear_errors();
  endtask

  // A read presented in exactly one clk_cfg cycle
  task automatic read_in_cfg_cycle(logic [11:0] address, int cfg_cycle, output logic [31:0] data);
    logic [1:0] response;
    while (u_axi.cfg_cycle < cfg_cycle - 2)
      @(posedge clk_cfg);
    u_axi.random_delays = 0;
    reg_access(0, address, 0, 0, data, response);
    u_axi.random_delays = 1;
    if (u_axi.read_cycle != cfg_cycle)
      bench_error($sformatf("read presented in clk_cfg cycle %0d after reset taken in %0d",
                            cfg_cycle - cfg_rise_cfg_cycle, u_axi.read_cycle - cfg_rise_cfg_cycle));
    if (response != RESP_OKAY)
      bench_error("first read after the configuration reset answered an error");
  endtask

  task automatic test_traffic();
    probe_percent = 25;
    release_percent = 30;
    start_traffic();
    cycles(3000);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_replay();
    dirty_percent = 95;
    newer_percent = 0;
    beat_percent = 100;
    replay_lazy = 1;
    release_percent = 30;
    ack_delay_max = 40;
    start_traffic();
    cycles(1500);
    replay_lazy = 0;
    dirty_percent = 85;
    newer_percent = 5;
    beat_percent = 90;
    cycles(1000);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_full_rings();
    logic [31:0] low;
    logic [31:0] high;
    bit full;
    int waited;
    release_percent = 100;
    release_backlog = 4;
    beat_percent = 70;
    dirty_percent = 40;
    ack_delay_max = 60;
    probe_percent = 5;
    start_traffic();
    waited = 0;
    do begin
      cycles(10);
      full = 1;
      for (int tile = 0; tile < TILES; tile++)
        if (live_lower[tile] < DEPTH)
          full = 0;
      waited += 10;
    end while (!full && waited < 2000);
    if (!full)
      bench_error("rings never full");
    reg_read(REG_LIVE_LOW, low);
    reg_read(REG_LIVE_HIGH, high);
    full = 1;
    for (int tile = 0; tile < TILES; tile++)
      if (live_lower[tile] < DEPTH)
        full = 0;
    if (full && {high, low} != {8{8'(DEPTH)}})
      bench_error($sformatf("LIVE_HIGH, LIVE_LOW read %h %h on full rings", high, low));
    cycles(2500);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_rotated();
    lockstep = 0;
    group_pool = 10;
    same_epoch_percent = 80;
    release_percent = 40;
    probe_percent = 10;
    start_traffic();
    cycles(3000);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_probes();
    probe_percent = 40;
    probe_out_ready_percent = 50;
    release_percent = 60;
    credit_delay_max = 30;
    start_traffic();
    repeat (5) begin
      cycles(300);
      credits_held = 1;
      cycles(250);
      credits_held = 0;
    end
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit same_cycle;
    int waited;

    // Values after reset
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK");
    reg_expect(REG_MASK_STATUS, 32'h0000_00FF, "MASK_STATUS");
    reg_expect(REG_ERROR, 32'h0, "ERROR");
    reg_expect(REG_TILE_ERROR, 32'h0, "TILE_ERROR");
    reg_expect(REG_LIVE_LOW, 32'h0, "LIVE_LOW");
    reg_expect(REG_LIVE_HIGH, 32'h0, "LIVE_HIGH");
    reg_expect(REG_FLUSHES, 32'h0, "FLUSHES");
    reg_expect(REG_PROBES, 32'h0, "PROBES");
    reg_expect(REG_TOKENS, 32'h0, "TOKENS");
    reg_expect(REG_CREDITS, 32'h4, "CREDITS");

    // Addresses outside the map, and a read-only register
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h02C : index == 1 ? 12'h030 : index == 2 ? 12'h400 : 12'hFFC;
      reg_access(0, address, 0, 0, data, response);
      if (response != RESP_SLVERR || data != 0)
        bench_error($sformatf("read of %h outside the map answered %b with %h", address, response, data));
      reg_access(1, address, 32'hFFFF_FFFF, 4'hF, data, response);
      if (response != RESP_SLVERR)
        bench_error($sformatf("write of %h outside the map answered %b", address, response));
    end
    reg_access(1, REG_ID, 32'h0, 4'hF, data, response);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after writes outside the map");

    // Each order of the write channels
    for (int order = 0; order < 3; order++) begin
      logic [7:0] mask;
      mask = order == 0 ? 8'h3C : order == 1 ? 8'hC3 : 8'h5A;
      u_axi.write_order = order;
      reg_access(1, REG_PART_MASK, {24'h0, mask}, 4'hF, data, response);
      if (response != RESP_OKAY)
        bench_error($sformatf("PART_MASK write with channel order %0d answered %b", order, response));
      reg_expect(REG_PART_MASK, {24'h0, mask}, $sformatf("PART_MASK after a write with channel order %0d", order));
    end
    u_axi.write_order = -1;
    reg_access(1, REG_PART_MASK, 32'h0000_00FF, 4'hF, data, response);
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after a write of FF");

    // Byte strobes
    reg_access(1, REG_PART_MASK, 32'h0000_0012, 4'b1110, data, response);
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after a write without its byte strobe");
    reg_access(1, REG_PART_MASK, 32'hA5A5_A577, 4'b0001, data, response);
    if (response != RESP_OKAY)
      bench_error("PART_MASK write answered an error");
    reg_expect(REG_PART_MASK, 32'h0000_0077, "PART_MASK after a byte write");
    part_mask_reg = 8'h77;
    switch_mask(8'h77, 0);

    // A write and a read of one register in one cycle
    reg_access(2, REG_PART_MASK, 32'h0000_00FF, 4'hF, data, response);
    same_cycle = reg_same_cycle;
    if (!same_cycle)
      bench_note("the port did not take the write and the read in one cycle");
    else if (data != 32'h0000_0077)
      bench_error($sformatf("read beside a write of PART_MASK returned %h, expected the old value 77", data));
    part_mask_reg = 8'hFF;
    switch_mask(8'hFF, 0);

    // Error flags and clearing them by writing ones
    scripted_credit_cycle = int'(cycle_now) + 4;
    scripted_ack_cycle[2] = int'(cycle_now) + 6;
    scripted_replay_cycle[5] = int'(cycle_now) + 7;
    cycles(40);
    reg_expect(REG_ERROR, {29'h0, expected_error}, "ERROR after a credit with no flush");
    reg_expect(REG_TILE_ERROR, {16'h0, expected_tile_error}, "TILE_ERROR after a stray acknowledgement and replay");
    reg_write(REG_TILE_ERROR, 32'h0000_0010);
    reg_expect(REG_TILE_ERROR, 32'h0000_0800, "TILE_ERROR after clearing one flag");
    reg_write(REG_ERROR, 32'h0000_0003);
    reg_expect(REG_ERROR, 32'h0000_0004, "ERROR after writing ones to clear flags");
    expected_tile_error = 16'h0800;
    clear_errors();

    // Counters under traffic
    probe_percent = 20;
    release_percent = 30;
    start_traffic();
    cycles(1500);
    drain(DRAIN_LIMIT);
    check_quiet_registers();

    // Credits: seven releases with the fabric holding its credits
    credits_held = 1;
    for (int count = 0; count < 7; count++)
      void'(add_release(mask_in_use, mask_in_use, free_group()));
    wait_source_empty();
    waited = 0;
    while (!slices_drained() && waited < 4000) begin
      cycles(10);
      waited += 10;
    end
    cycles(100);
    reg_read(REG_CREDITS, data);
    if (data != {19'h0, 5'(releases_waiting()), 8'h0} || flush_total - flush_first_uncredited != FAB_CREDITS)
      bench_error($sformatf("CREDITS reads %h with %0d flushes in flight and %0d releases waiting", data,
                            flush_total - flush_first_uncredited, releases_waiting()));
    credits_held = 0;
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_mask_change();
    int index;
    probe_percent = 10;
    release_percent = 30;
    start_traffic();
    cycles(600);
    switch_mask(8'h7F, 1);
    start_traffic();
    cycles(500);

    // A release that only tile 7, outside the mask, takes
    releases_on = 0;
    wait_source_empty();
    index = new_release(release_data(free_group()), 8'h80, 8'h00);
    release_queue.push_back(index);
    outside_tokens++;
    expected_error[ERROR_TOKEN_OUTSIDE] = 1;
    start_traffic();
    cycles(400);
    switch_mask(8'hFF, 1);
    start_traffic();
    cycles(600);
    switch_mask(8'hA5, 1);
    start_traffic();
    cycles(400);
    switch_mask(8'hFF, 1);
    start_traffic();
    cycles(300);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_core_reset();
    reset_slack = 0;
    dirty_percent = 60;
    probe_percent = 20;
    credit_delay_max = 40;
    release_percent = 30;
    start_traffic();
    cycles(900);

    // Core registers read their reset values while the core is in reset
    fork
      core_reset_with_accesses(48, 0, 0);
      begin
        cycles(TOP_RESET_DELAY + 2);
        reg_expect(REG_FLUSHES, 32'h0, "FLUSHES during a core reset");
        reg_expect(REG_TOKENS, 32'h0, "TOKENS during a core reset");
        reg_expect(REG_CREDITS, 32'(FAB_CREDITS), "CREDITS during a core reset");
        reg_expect(REG_MASK_STATUS, {24'h0, part_mask_reg}, "MASK_STATUS during a core reset");
      end
    join
    cycles(700);
    core_reset_with_accesses(CORE_RESET_CYCLES, 1, 4);
    cycles(1200);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    int polls;
    probe_percent = 10;
    release_percent = 30;
    start_traffic();
    cycles(300);
    switch_mask(8'h7F, 1);
    start_traffic();
    cycles(500);
    scripted_replay_cycle[6] = int'(cycle_now) + 3;
    cycles(20);
    scripted_replay_cycle[6] = -1;

    // Configuration reset alone, with releases in flight under mask 7F
    releases_on = 0;
    wait_source_empty();
    @(negedge clk_core);
    cfg_reset_fall();
    cycles(12);
    cfg_reset_rise();
    u_axi.abort = 0;
    read_in_cfg_cycle(REG_PART_MASK, cfg_rise_cfg_cycle + FIRST_AXI_CYCLE, data);
    if (data != 32'h0000_00FF)
      bench_error($sformatf("PART_MASK reads %h after the configuration reset", data));
    reg_expect(REG_TILE_ERROR, {16'h0, expected_tile_error}, "TILE_ERROR kept through the configuration reset");
    reg_read(REG_MASK_STATUS, data);
    if (data != 32'h0000_017F && data != 32'h0000_00FF)
      bench_error($sformatf("MASK_STATUS reads %h after the configuration reset, expected 17F or FF", data));
    polls = 0;
    while (data != 32'h0000_00FF && polls < 200) begin
      cycles(20);
      reg_read(REG_MASK_STATUS, data);
      polls++;
    end
    if (data != 32'h0000_00FF)
      bench_error("mask in use never followed the configuration reset");
    mask_in_use = 8'hFF;
    clear_errors();
    start_traffic();
    cycles(600);

    // Once more in the middle of a register write
    fork
      begin
        logic [1:0] response;
        reg_access(1, REG_PART_MASK, 32'h0000_00F0, 4'h1, data, response);
      end
      begin
        @(posedge clk_cfg);
        @(negedge clk_core);
        cfg_reset_fall();
      end
    join
    cycles(8);
    cfg_reset_rise();
    wait_cfg_ready();
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after a reset during its write");
    cycles(600);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  // Five releases of one group while tile 7 holds its acknowledgements: the
  // other tiles' tokens open all four places, and the fifth is dropped
  task automatic group_breach();
    int group;
    int first;
    releases_on = 0;
    wait_source_empty();
    group = free_group();
    ack_hold[7] = 1;
    first = release_total;
    for (int count = 0; count < GROUP_PLACES + 1; count++) begin
      int index;
      index = new_release(release_data(group), 8'hFF, 8'hFF);
      release_queue.push_back(index);
    end
    wait_source_empty();
    for (int waited = 0; waited < 4000; waited += 20) begin
      if ((releases[first + GROUP_PLACES].owed_nothing & 8'h7F) == 8'h7F &&
          releases[first + GROUP_PLACES].pass_ended == 8'hFF)
        break;
      cycles(20);
    end
    cycles(100);
    expected_error[ERROR_GROUP_BREACH] = 1;
    reg_expect(REG_ERROR, {29'h0, expected_error}, "ERROR after a fifth release of one group");

    // The fifth release must never flush; the next core reset issues it again
    void'(group_waiting[group].pop_back());
    releases[first + GROUP_PLACES].abandoned = 1;
    ack_hold[7] = 0;
    for (int waited = 0; waited < 4000 && !releases[first + GROUP_PLACES - 1].flushed; waited += 20)
      cycles(20);
    if (!releases[first + GROUP_PLACES - 1].flushed)
      bench_error("the four releases before the dropped one never flushed");
  endtask

  task automatic test_both_resets();
    probe_percent = 20;
    release_percent = 30;
    start_traffic();
    cycles(400);
    switch_mask(8'h7F, 1);
    start_traffic();
    cycles(700);
    switch_mask(8'hFF, 1);
    group_breach();
    start_traffic();
    cycles(200);
    both_resets(12, 6);
    reg_expect(REG_PART_MASK, 32'h0000_00FF, "PART_MASK after both resets");
    reg_expect(REG_MASK_STATUS, 32'h0000_00FF, "MASK_STATUS after both resets");
    reg_expect(REG_CREDITS, 32'h4, "CREDITS after both resets");
    reg_expect(REG_ERROR, 32'h0, "ERROR after both resets");
    start_traffic();
    cycles(1000);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  // Resets of the shortest length from random points in traffic, then each
  // reset started in every core cycle of a register transfer that crosses
  // between the clocks
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [1:0] response;
    probe_percent = 15;
    release_percent = 30;
    start_traffic();
    repeat (2) begin
      cycles($urandom_range(100, 400));
      core_reset(CORE_RESET_CYCLES);
      cycles($urandom_range(100, 400));
      cfg_reset(CFG_RESET_CYCLES);
      cycles($urandom_range(100, 400));
      both_resets(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    end
    cycles(300);
    drain(DRAIN_LIMIT);
    check_quiet_registers();

    for (int offset = 0; offset < 12; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        int transfer;
        logic [7:0] written;
        logic [31:0] read_data;
        bit aborted;
        transfer = (offset + kind) % 3;
        written = offset % 2 == 0 ? 8'h7F : 8'hFF;
        if (transfer == 0 && kind == 2 && part_mask_reg != 8'hFF) begin
          part_mask_reg = 8'hFF;
          switch_mask(8'hFF, 0);
        end
        if (transfer != 0) begin
          scripted_credit_cycle = int'(cycle_now) + 2;
          cycles(20);
          scripted_credit_cycle = -1;
        end
        check_request_ready = transfer != 0;
        u_axi.random_delays = 0;
        read_data = 0;
        response = 0;
        fork
          begin
            if (transfer == 0)
              reg_access(1, REG_PART_MASK, {24'h0, written}, 4'h1, data, response);
            else if (transfer == 1)
              reg_access(1, REG_ERROR, 32'h0000_0004, 4'hF, data, response);
            else
              reg_access(0, REG_ERROR, 0, 0, read_data, response);
          end
          begin
            @(posedge clk_cfg);
            repeat (offset) @(negedge clk_core);
            if (kind == 0)
              core_reset(CORE_RESET_CYCLES);
            else if (kind == 1)
              cfg_reset(CFG_RESET_CYCLES);
            else
              both_resets(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
          end
        join
        aborted = u_axi.aborted;
        u_axi.random_delays = 1;
        cycles(30);
        if (kind == 0) begin
          if (response != RESP_OKAY)
            bench_error($sformatf("transfer %0d cut by a core reset at offset %0d answered %b", transfer, offset, response));
          if (transfer == 0)
            part_mask_reg = written;
          if (transfer == 2 && read_data != 32'h4 && read_data != 32'h0)
            bench_error($sformatf("ERROR read across a core reset at offset %0d returned %h", offset, read_data));
        end else begin
          part_mask_reg = 8'hFF;
          if (!aborted && transfer == 2 && read_data != 32'h4)
            bench_error($sformatf("ERROR read across a configuration reset at offset %0d returned %h", offset, read_data));
        end
        if (kind != 1 || transfer != 1) begin
          reg_read(REG_ERROR, data);
          if (kind == 1 && data != 32'h4 && data != 32'h0)
            bench_error($sformatf("ERROR reads %h after a configuration reset at offset %0d", data, offset));
          if (kind != 1 && data != 32'h0)
            bench_error($sformatf("ERROR reads %h after a core reset at offset %0d", data, offset));
        end
        expected_error = 0;
        reg_write(REG_ERROR, 32'h7);
        reg_expect(REG_PART_MASK, {24'h0, part_mask_reg}, $sformatf("PART_MASK after reset kind %0d at offset %0d", kind, offset));
        switch_mask(part_mask_reg, 0);
        check_request_ready = 1;
      end
    part_mask_reg = 8'hFF;
    switch_mask(8'hFF, 0);
    start_traffic();
    cycles(500);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic test_virus();
    logic [31:0] tokens_before;
    logic [31:0] tokens_after;
    int flushes_before;
    int cycle_before;
    real commands_per_cycle;
    real tokens_per_cycle;
    virus = 1;
    release_percent = 100;
    release_backlog = 1;
    ack_delay_min = 1;
    ack_delay_max = 1;
    probe_percent = 5;
    credit_delay_max = 4;
    start_traffic();
    cycles(300);
    reg_read(REG_TOKENS, tokens_before);
    cycle_before = int'(cycle_now);
    flushes_before = flush_total;
    measuring = 1;
    cycles(VIRUS_WINDOW);
    measuring = 0;
    reg_read(REG_TOKENS, tokens_after);
    commands_per_cycle = real'(commands_measured) / real'(cycles_measured);
    tokens_per_cycle = real'(tokens_after - tokens_before) / real'(int'(cycle_now) - cycle_before);
    $display("FIGURE virus_commands_per_cycle %0.2f", commands_per_cycle);
    $display("FIGURE virus_tokens_per_cycle %0.3f", tokens_per_cycle);
    if (flush_total == flushes_before)
      bench_error("no flush left during the virus");
    if (commands_per_cycle < real'(4 * TILES))
      bench_error($sformatf("virus gives %0.2f commands a cycle, below %0d", commands_per_cycle, 4 * TILES));
    drain(DRAIN_LIMIT);
    check_quiet_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "traffic": test_traffic();
      "replay": test_replay();
      "full_rings": test_full_rings();
      "rotated": test_rotated();
      "probes": test_probes();
      "registers": test_registers();
      "mask_change": test_mask_change();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "virus": test_virus();
      default: bench_error($sformatf("no test named %s", test_name));
    endcase
  endtask
