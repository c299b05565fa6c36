// Runs of the block testbench for the two hangs of release 1.3, included in
// padauk_rel_fix_tb after the common runs

  // The replay run, with the slice writing some lines back on its own in the
  // six cycles after their beat
  task automatic test_replay_writeback();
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
    writeback_percent = 10;
    cycles(1000);
    drain(DRAIN_LIMIT);
    check_quiet_registers();
    if (replay_clean_total() == 0)
      bench_error("no recorded way was clean in its replay beat");
  endtask

  // Bound of a switch that finds releases taken by part of the mask: one
  // lagging release every 8 cycles once the lagging tile can take it, then
  // one pass and the acknowledgements after it. The phases sweep a beat in
  // every cycle, so a pass is 1,024 cycles and a few replay beats, and the
  // margin covers the token path, the group table, the flush and the
  // bench's polls of MASK_STATUS.
  localparam int SWITCH_MARGIN = 200;
  localparam int SPLIT_RELEASES = 50;
  localparam int SPLIT_GROUPS = 13;

  function automatic int switch_bound(int lagging);
    return 8 * (lagging + 1) + SETS + ack_delay_max + SWITCH_MARGIN;
  endfunction

  // MASK_STATUS until the switch from old_mask to new_mask is over, at the
  // latest in cycle deadline
  task automatic wait_switch(string name, int start, int deadline, logic [7:0] old_mask, logic [7:0] new_mask,
                             output bit done);
    logic [31:0] status;
    done = 0;
    forever begin
      reg_read(REG_MASK_STATUS, status);
      if (status == {24'h0, new_mask}) begin
        bench_note($sformatf("%s: switch to %h complete %0d cycles after it began, %0d before its bound", name, new_mask,
                             int'(cycle_now) - start, deadline - int'(cycle_now)));
        done = 1;
        break;
      end
      if (status != {23'h0, 1'b1, old_mask})
        bench_error($sformatf("%s: MASK_STATUS reads %h during the switch from %h to %h", name, status, old_mask, new_mask));
      if (int'(cycle_now) > deadline) begin
        bench_error($sformatf("%s: MASK_STATUS still reads %h %0d cycles after the switch to %h began, past its bound; the switch never completed",
                              name, status, int'(cycle_now) - start, new_mask));
        break;
      end
      cycles(20);
    end
  endtask

  // A switch that never completes keeps the ports closed. A core reset then
  // takes the register's mask into use, and the release source issues the
  // lost releases again, so that the run goes on to its next case.
  task automatic recover_switch(string name);
    bench_note($sformatf("%s: core reset to end the stuck switch", name));
    switch_watch_lagging = 8'h00;
    for (int tile = 0; tile < TILES; tile++) begin
      ack_hold[tile] = 0;
      present_after[tile] = 0;
    end
    lockstep = 1;
    core_reset(CORE_RESET_CYCLES);
    cycles(40);
    drain(DRAIN_LIMIT);
  endtask

  // Checks after a switch that completed in cycle finish: the releases taken
  // before it flushed under old_mask first, the ports open, and releases
  // taken after it flush under the new mask
  task automatic after_switch(string name, int batch, int first, int last, logic [7:0] old_mask, logic [7:0] new_mask,
                              int finish);
    int waited;
    for (int index = first; index <= last; index++) begin
      if (releases[index].accepted != old_mask)
        bench_error($sformatf("%s: release %0d of the batch taken by tiles %b, expected every tile of the old mask %b",
                              name, index - batch + 1, releases[index].accepted, old_mask));
      if (!releases[index].flushed || releases[index].flush_cycle > finish)
        bench_error($sformatf("%s: release %0d of the batch not flushed under mask %h before the switch completed in cycle %0d",
                              name, index - batch + 1, old_mask, finish));
    end
    mask_in_use = new_mask;
    waited = 0;
    while ((rel_req_ready & new_mask) != new_mask && waited < 40) begin
      cycles(1);
      waited++;
    end
    if ((rel_req_ready & new_mask) != new_mask)
      bench_error($sformatf("%s: request ports %b after the switch to %h", name, rel_req_ready, new_mask));
    lockstep = 1;
    dirty_percent = 30;
    beat_percent = 90;
    for (int count = 0; count < 3; count++)
      void'(add_release(new_mask, new_mask, free_group()));
    drain(DRAIN_LIMIT);
  endtask

  // Tile full_tile's slice holds the acknowledgement of its one command, so
  // that the tile's oldest release cannot complete while its ring fills
  // with 48 of 50 releases. The other tiles of old_mask complete their first
  // releases and take the last two. The switch to new_mask then starts, by
  // a write of PART_MASK or by a configuration reset, and 50 cycles later
  // the held acknowledgement returns.
  task automatic split_full_ring(string name, logic [7:0] old_mask, int full_tile, logic [7:0] new_mask,
                                 bit by_cfg_reset);
    int first;
    int last;
    int start;
    int waited;
    bit done;
    logic [7:0] others;
    logic [31:0] status;
    releases_on = 0;
    drain(DRAIN_LIMIT);
    if (mask_in_use != old_mask) begin
      part_mask_reg = old_mask;
      switch_mask(old_mask, 0);
    end
    dirty_percent = 0;
    beat_percent = 100;
    lockstep = 0;
    others = old_mask & ~(8'h01 << full_tile);
    first = release_total;
    last = first + SPLIT_RELEASES - 1;
    for (int count = 0; count < SPLIT_RELEASES; count++) begin
      int index;
      index = new_release(release_data(count % SPLIT_GROUPS), old_mask, old_mask);
      for (int tile = 0; tile < TILES; tile++)
        if (old_mask[tile])
          tile_queue[tile].push_back(index);
    end

    // one dirty line, for the full tile's oldest release
    waited = 0;
    while (!releases[first].accepted[full_tile] && waited < 200) begin
      cycles(1);
      waited++;
    end
    ack_hold[full_tile] = 1;
    plant_line[full_tile] = 1;

    waited = 0;
    while (((releases[last - 1].accepted & others) != others || (releases[last].accepted & others) != others) &&
           waited < 3 * SETS) begin
      cycles(1);
      waited++;
    end
    if ((releases[last - 1].accepted & others) != others || (releases[last].accepted & others) != others)
      bench_error($sformatf("%s: releases %0d and %0d taken by tiles %b and %b, expected %b before the switch",
                            name, SPLIT_RELEASES - 1, SPLIT_RELEASES, releases[last - 1].accepted, releases[last].accepted,
                            others));
    if (releases[last - 1].accepted[full_tile] || live_lower[full_tile] != DEPTH || rel_req_ready[full_tile])
      bench_error($sformatf("%s: tile %0d's ring not full before the switch: %0d live, ready %b",
                            name, full_tile, live_lower[full_tile], rel_req_ready[full_tile]));

    start = int'(cycle_now);
    if (by_cfg_reset)
      cfg_reset($urandom_range(CFG_RESET_CYCLES, CFG_RESET_CYCLES + 2));
    else begin
      reg_write(REG_PART_MASK, {24'h0, new_mask});
      part_mask_reg = new_mask;
    end
    watch_switch(8'h01 << full_tile, last - 1, last);
    reg_expect(REG_PART_MASK, {24'h0, new_mask}, $sformatf("%s: PART_MASK", name));
    reg_read(REG_MASK_STATUS, status);
    if (status != {23'h0, 1'b1, old_mask})
      bench_error($sformatf("%s: MASK_STATUS reads %h as the switch begins, expected %h", name, status,
                            {23'h0, 1'b1, old_mask}));
    while (int'(cycle_now) < start + 50)
      cycles(1);
    ack_hold[full_tile] = 0;

    wait_switch(name, start, int'(cycle_now) + switch_bound(2), old_mask, new_mask, done);
    if (!done) begin
      for (int index = last - 1; index <= last; index++)
        bench_error($sformatf("%s: release %0d of %0d taken by tiles %b of %b, %0s", name, index - first + 1,
                              SPLIT_RELEASES, releases[index].accepted, old_mask,
                              releases[index].flushed ? "flushed" : "never flushed"));
      recover_switch(name);
    end else
      after_switch(name, first, last - 1, last, old_mask, new_mask, int'(cycle_now));
    dirty_percent = 30;
    beat_percent = 90;
    lockstep = 1;
  endtask

  // No full ring: one release that slices 1 to 7 present at once and slice
  // 0 only 200 cycles later, with the write of PART_MASK landing in between
  task automatic split_in_flight(string name);
    int index;
    int start;
    int waited;
    bit done;
    logic [31:0] status;
    releases_on = 0;
    drain(DRAIN_LIMIT);
    if (mask_in_use != 8'hFF) begin
      part_mask_reg = 8'hFF;
      switch_mask(8'hFF, 0);
    end
    beat_percent = 100;
    lockstep = 0;
    index = new_release(release_data(free_group()), 8'hFF, 8'hFF);
    present_after[0] = int'(cycle_now) + 200;
    for (int tile = 0; tile < TILES; tile++)
      tile_queue[tile].push_back(index);
    waited = 0;
    while ((releases[index].accepted & 8'hFE) != 8'hFE && waited < 100) begin
      cycles(1);
      waited++;
    end
    start = int'(cycle_now);
    reg_write(REG_PART_MASK, 32'h0000_007F);
    part_mask_reg = 8'h7F;
    watch_switch(8'h01, index, index);
    if (releases[index].accepted != 8'hFE)
      bench_error($sformatf("%s: the release taken by tiles %b when the write landed, expected 11111110",
                            name, releases[index].accepted));
    reg_read(REG_MASK_STATUS, status);
    if (status != 32'h0000_01FF)
      bench_error($sformatf("%s: MASK_STATUS reads %h as the switch begins, expected 000001ff", name, status));

    wait_switch(name, start, present_after[0] + switch_bound(1), 8'hFF, 8'h7F, done);
    present_after[0] = 0;
    if (!done) begin
      bench_error($sformatf("%s: the release taken by tiles %b of 11111111, %0s", name, releases[index].accepted,
                            releases[index].flushed ? "flushed" : "never flushed"));
      recover_switch(name);
    end else
      after_switch(name, index, index, index, 8'hFF, 8'h7F, int'(cycle_now));
    beat_percent = 90;
    lockstep = 1;
  endtask

  // Equal counts: slice 0 takes a release of one group and slices 1 to 7 one
  // of another, and each is presented the other's 200 cycles later, after
  // the write of PART_MASK. No tile is behind, so the switch waits until the
  // tiles are idle with both places open, then opens every tile once. That
  // round adds a pass and its acknowledgements to the bound.
  task automatic split_crossed(string name);
    int first_group;
    int second_group;
    int alone;
    int rest;
    int start;
    int waited;
    bit done;
    logic [31:0] status;
    releases_on = 0;
    drain(DRAIN_LIMIT);
    if (mask_in_use != 8'hFF) begin
      part_mask_reg = 8'hFF;
      switch_mask(8'hFF, 0);
    end
    beat_percent = 100;
    lockstep = 0;
    first_group = free_group();
    alone = new_release(release_data(first_group), 8'hFF, 8'hFF);
    second_group = (first_group + 1) % GROUPS;
    while (group_in_flight(6'(second_group)) >= GROUP_PLACES)
      second_group = (second_group + 1) % GROUPS;
    rest = new_release(release_data(second_group), 8'hFF, 8'hFF);
    tile_queue[0].push_back(alone);
    for (int tile = 1; tile < TILES; tile++)
      tile_queue[tile].push_back(rest);
    waited = 0;
    while ((releases[alone].accepted != 8'h01 || releases[rest].accepted != 8'hFE) && waited < 100) begin
      cycles(1);
      waited++;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      present_after[tile] = int'(cycle_now) + 200;
      tile_queue[tile].push_back(tile == 0 ? rest : alone);
    end
    start = int'(cycle_now);
    reg_write(REG_PART_MASK, 32'h0000_007F);
    part_mask_reg = 8'h7F;
    watch_switch(8'hFF, alone < rest ? alone : rest, alone < rest ? rest : alone);
    reg_read(REG_MASK_STATUS, status);
    if (status != 32'h0000_01FF)
      bench_error($sformatf("%s: MASK_STATUS reads %h as the switch begins, expected 000001ff", name, status));

    wait_switch(name, start, start + SETS + ack_delay_max + switch_bound(1), 8'hFF, 8'h7F, done);
    for (int tile = 0; tile < TILES; tile++)
      present_after[tile] = 0;
    if (!done) begin
      bench_error($sformatf("%s: the releases of groups %0d and %0d taken by tiles %b and %b of 11111111, %0d of them flushed",
                            name, first_group, second_group, releases[alone].accepted, releases[rest].accepted,
                            releases[alone].flushed + releases[rest].flushed));
      recover_switch(name);
    end else
      after_switch(name, alone, alone, rest, 8'hFF, 8'h7F, int'(cycle_now));
    beat_percent = 90;
    lockstep = 1;
  endtask

  // While the switch waits, a lagging tile's port opens for single cycles at
  // least 8 apart, and every other port stays closed. The watch starts 12
  // cycles after the switch, when the hold has reached every tile, and ends
  // when the lagging tile has taken the last release it lacked.
  task automatic watch_switch(logic [7:0] lagging, int first, int last);
    switch_watch_from = int'(cycle_now) + 12;
    switch_watch_first = first;
    switch_watch_last = last;
    switch_watch_lagging = lagging;
  endtask

  // Mask switches that start while a release has been taken by part of the
  // mask in use
  task automatic test_mask_split();
    cycle_limit = int'(cycle_now) + 30000;
    split_full_ring("split at a write, tile 0 full", 8'hFF, 0, 8'h7F, 0);
    split_full_ring("split at a configuration reset, tile 1 full", 8'h7E, 1, 8'hFF, 1);
    split_in_flight("split between two slices' acceptances");
    split_crossed("two groups taken in crossed order");
    releases_on = 0;
    drain(DRAIN_LIMIT);
    part_mask_reg = 8'hFF;
    switch_mask(8'hFF, 0);
    check_quiet_registers();
  endtask

  // the new runs, and the common ones by their own names
  task automatic run_fix_test();
    case (test_name)
      "mask_split": test_mask_split();
      "replay_writeback": test_replay_writeback();
      default: run_test();
    endcase
  endtask
