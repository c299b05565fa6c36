// Bench of one tile for replay beats that find recorded ways written back
import rel_ref_pkg::*;
import rel_fix_ref_pkg::*;

module rel_tile_fix_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // shortest reset at rst_sync_n, in clk_core cycles
  localparam int RESET_CYCLES = 2;

  real   period_ns;
  string test;
  logic  clk;
  logic  rst_n;
  logic  rst_n_d;
  logic  in_reset;

  logic         rel_req_valid;
  logic         rel_req_ready;
  logic [31:0]  rel_req_data;
  logic         swp_valid;
  logic [138:0] swp_beat;
  logic [3:0]   dgc_valid;
  logic [159:0] dgc_cmd;
  logic [7:0]   dgc_replay;
  logic [3:0]   wbk_ack_valid;
  logic [23:0]  wbk_ack_entry;
  logic         tok_valid;
  logic [31:0]  tok_data;
  logic         tok_credit;
  logic         rel_hold;
  logic [5:0]   stat_live;
  logic         stat_idle;
  logic [1:0]   stat_err;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  rel_tile dut (
    .clk_core      (clk),
    .rst_sync_n    (rst_n),
    .rel_req_valid (rel_req_valid),
    .rel_req_ready (rel_req_ready),
    .rel_req_data  (rel_req_data),
    .swp_valid     (swp_valid),
    .swp_beat      (swp_beat),
    .dgc_valid     (dgc_valid),
    .dgc_cmd       (dgc_cmd),
    .dgc_replay    (dgc_replay),
    .wbk_ack_valid (wbk_ack_valid),
    .wbk_ack_entry (wbk_ack_entry),
    .tok_valid     (tok_valid),
    .tok_data      (tok_data),
    .tok_credit    (tok_credit),
    .rel_hold      (rel_hold),
    .stat_live     (stat_live),
    .stat_idle     (stat_idle),
    .stat_err      (stat_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rel_fix_slice_agent #(.TILE(0)) u_slice (
    .clk           (clk),
    .in_reset      (in_reset),
    .rel_req_valid (rel_req_valid),
    .rel_req_ready (rel_req_ready),
    .rel_req_data  (rel_req_data),
    .swp_valid     (swp_valid),
    .swp_beat      (swp_beat),
    .dgc_valid     (dgc_valid),
    .dgc_cmd       (dgc_cmd),
    .dgc_replay    (dgc_replay),
    .wbk_ack_valid (wbk_ack_valid),
    .wbk_ack_entry (wbk_ack_entry)
  );

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6667;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the tile leaves reset one cycle after rst_sync_n rises
  always @(posedge clk) begin
    rst_n_d <= rst_n;
  end

  assign in_reset = ~rst_n | ~rst_n_d;

  // tokens: checked against the model's head, credits returned after a delay
  int credit_delay_max = 0;
  int credit_due [$];
  int head_wait;
  int busy_cycles;
  int bench_errors;
  int err_seen;
  int cyc;
  logic [31:0] tokens_seen [$];

  always @(posedge clk) begin
    cyc <= cyc + 1;
    tok_credit <= 1'b0;
    if (in_reset) begin
      credit_due.delete();
      head_wait <= 0;
    end else begin
      if (tok_valid === 1'b1) begin
        request_t r;
        if (!u_slice.model.head_complete()) begin
          $error("cycle %0d: token %h before its release is complete", cyc, tok_data);
          bench_errors++;
        end else begin
          r = u_slice.model.complete();
          if (tok_data !== 32'(r)) begin
            $error("cycle %0d: token %h, expected %h", cyc, tok_data, r);
            bench_errors++;
          end
        end
        u_slice.tokens++;
        tokens_seen.push_back(tok_data);
        credit_due.push_back(cyc + $urandom_range(credit_delay_max, 0));
      end
      if (credit_due.size() > 0 && credit_due[0] <= cyc) begin
        tok_credit <= 1'b1;
        void'(credit_due.pop_front());
      end
      if (tok_valid === 1'b1) begin
        head_wait <= 0;
      end else if (u_slice.model.head_complete()) begin
        head_wait <= head_wait + 1;
        if (head_wait == 40 + credit_delay_max * 2) begin
          $error("cycle %0d: the head entry (slot %0d, release %h) has ended its pass and is owed nothing, but sends no token",
                 cyc, u_slice.model.head, u_slice.model.req[u_slice.model.head]);
          bench_errors++;
        end
      end else begin
        head_wait <= 0;
      end
      if (stat_err !== 2'b00) begin
        err_seen++;
      end
      busy_cycles <= (u_slice.model.live > 0) ? busy_cycles + 1 : 0;
      if (busy_cycles > 2 && stat_idle !== 1'b0) begin
        $error("cycle %0d: idle shown with %0d entries live", cyc, u_slice.model.live);
        bench_errors++;
      end
      if (stat_live > 6'(DEPTH)) begin
        $error("cycle %0d: %0d live entries", cyc, stat_live);
        bench_errors++;
      end
    end
  end

  // stimulus helpers
  int epoch;
  int group;

  task automatic add_requests(int n, int scope_min);
    for (int i = 0; i < n; i++) begin
      request_t r;
      r.wave = 12'($urandom);
      r.scope = 2'($urandom_range(3, scope_min));
      r.epoch = 12'(epoch);
      r.group = 6'($urandom_range(63, 0));
      epoch = epoch + $urandom_range(3, 0);
      u_slice.requests.push_back(r);
    end
  endtask

  // inputs change just after an edge, as a register of the slice drives them
  task automatic do_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // drain: stop requests and wait until every entry has sent its token
  task automatic drain(int limit);
    int n;
    n = 0;
    while ((u_slice.model.live > 0 || u_slice.requests.size() > 0 || tok_valid) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (u_slice.model.live > 0) begin
      $error("%0d entries still live after %0d cycles", u_slice.model.live, limit);
      bench_errors++;
    end
  endtask

  // commands for one set, for the replay cases
  int         watch_set = -1;
  logic [7:0] watch_ways;
  int         watch_commands;

  always @(posedge clk) begin
    if (!in_reset && watch_set >= 0) begin
      for (int k = 0; k < CMDS; k++) begin
        if (dgc_valid[k] === 1'b1 && int'(dgc_cmd[k*40 +: 10]) == watch_set) begin
          watch_ways[dgc_cmd[k*40 + 10 +: 3]] = 1'b1;
          watch_commands++;
        end
      end
    end
  end

  function automatic bit token_seen(request_t r);
    foreach (tokens_seen[i]) begin
      if (tokens_seen[i] === 32'(r)) return 1;
    end
    return 0;
  endfunction

  function automatic request_t release_of(int group, int scope, int release_epoch);
    request_t r;
    r.wave = 12'($urandom);
    r.scope = 2'(scope);
    r.epoch = 12'(release_epoch);
    r.group = 6'(group);
    return r;
  endfunction

  function automatic line_t dirty_line(int scope, int line_epoch);
    line_t l;
    l.state = LINE_DIRTY;
    l.scope = 2'(scope);
    l.epoch = 12'(line_epoch);
    return l;
  endfunction

  // One set of eight dirty lines, all attributed to the releases given. The
  // slice writes the ways in clean back on its own, delay cycles after the
  // regular beat and before the replay mask arrives. Every release must then
  // complete, and the set must see exactly the commands in expect_ways. A
  // set offset of SETS - 1 puts the set last in the pass, so that the replay
  // beat comes after the pass has ended.
  task automatic clean_replay(string name, request_t rels [$], line_t set_lines [WAYS], int set_offset,
                              logic [7:0] clean, int delay, logic [7:0] expect_ways, int expect_commands);
    int s;
    int n;
    int writebacks_before;
    bit done;
    u_slice.sweeping = 0;
    tokens_seen.delete();
    foreach (rels[i]) begin
      u_slice.requests.push_back(rels[i]);
    end
    n = 0;
    while (u_slice.model.live != rels.size() && n < 100) begin
      @(posedge clk);
      n++;
    end
    s = (u_slice.next_set + set_offset) % SETS;
    for (int w = 0; w < WAYS; w++) begin
      u_slice.lines[s][w] = set_lines[w];
    end
    u_slice.writeback_set = s;
    u_slice.writeback_ways = clean;
    u_slice.writeback_delay = delay;
    watch_set = s;
    watch_ways = '0;
    watch_commands = 0;
    writebacks_before = u_slice.writebacks;
    u_slice.sweeping = 1;

    // every release's pass and its acknowledgements, with room to spare
    n = 0;
    done = 0;
    while (!done && n < SETS + 600) begin
      @(posedge clk);
      n++;
      done = 1;
      foreach (rels[i]) begin
        if (!token_seen(rels[i])) done = 0;
      end
    end
    if (u_slice.writebacks - writebacks_before != $countones(clean)) begin
      $error("%s: the slice wrote back %0d of the ways %b of set %0d", name, u_slice.writebacks - writebacks_before, clean, s);
      bench_errors++;
    end
    if (watch_ways !== expect_ways || watch_commands != expect_commands) begin
      $error("%s: set %0d gave %0d commands for ways %b, expected %0d for ways %b (ways %b written back before the replay beat)",
             name, s, watch_commands, watch_ways, expect_commands, expect_ways, clean);
      bench_errors++;
    end
    foreach (rels[i]) begin
      if (!token_seen(rels[i])) begin
        $error("%s: release %0d of %0d (group %0d, scope %0d, epoch %0d) sent no token %0d cycles after its pass began; ways %b of set %0d were written back before their replay beat",
               name, i + 1, rels.size(), rels[i].group, rels[i].scope, rels[i].epoch, n, clean, s);
        bench_errors++;
      end
    end
    watch_set = -1;
    u_slice.sweeping = 0;

    // a tile whose head is stuck takes a reset, so that the next case starts clean
    if (!done) begin
      do_reset();
      wait_cycles(4);
    end
  endtask

  int figure_start;
  int figure_cycles;

  initial begin
    bench_errors = 0;
    busy_cycles = 0;
    err_seen = 0;
    cyc = 0;
    epoch = 200;
    rel_hold = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tok_credit = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "replay_clean";
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    case (test)
      "replay_clean": begin
        // release R takes all eight dirty lines of one set; the slice
        // writes way 6 back two cycles after the regular beat, acknowledges
        // the four commands and then presents the replay beat, so ways 4, 5
        // and 7 issue, and R and the release behind it complete
        request_t   rels [$];
        line_t      set_lines [WAYS];
        u_slice.write_pct = 0;
        u_slice.replay_pct = 100;
        u_slice.ack_min = 0;
        u_slice.ack_max = 0;
        u_slice.replay_wait = 2;
        epoch = 600;
        rels.push_back(release_of(3, 3, epoch));
        rels.push_back(release_of(9, 2, epoch + 1));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(0, epoch - 5);
        end
        clean_replay("way 6 written back", rels, set_lines, 100, 8'h40, 2, 8'hBF, 7);
        drain(2000);
      end

      "replay_clean_mix": begin
        request_t   rels [$];
        line_t      set_lines [WAYS];
        u_slice.write_pct = 0;
        u_slice.replay_pct = 100;
        epoch = 900;

        // two recorded ways clean, the set last in the pass, acknowledgements
        // first: the last replayed command's acknowledgement completes R
        u_slice.ack_min = 0;
        u_slice.ack_max = 0;
        u_slice.replay_wait = 3;
        rels.delete();
        rels.push_back(release_of(3, 3, epoch));
        rels.push_back(release_of(11, 1, epoch));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(0, epoch - 5);
        end
        clean_replay("ways 5 and 7 written back", rels, set_lines, SETS - 1, 8'hA0, 5, 8'h5F, 6);

        // all four recorded ways clean, the set last in the pass: the replay
        // beat issues nothing, and its four clean ways complete R
        rels.delete();
        rels.push_back(release_of(3, 3, epoch + 1));
        rels.push_back(release_of(12, 3, epoch + 2));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(w % 4, epoch - 5);
        end
        clean_replay("ways 4 to 7 written back", rels, set_lines, SETS - 1, 8'hF0, 1, 8'h0F, 4);

        // recorded ways of two entries, the replay beat ahead of the
        // acknowledgements: ways 0 to 5 go to R1 and ways 6 and 7, too wide
        // for it, to R2; one recorded way of each is written back
        u_slice.ack_min = 10;
        u_slice.ack_max = 12;
        u_slice.replay_wait = 0;
        rels.delete();
        rels.push_back(release_of(5, 1, epoch + 3));
        rels.push_back(release_of(6, 3, epoch + 4));
        rels.push_back(release_of(7, 0, epoch + 4));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(w < 6 ? 1 : 3, epoch - 5);
        end
        clean_replay("ways 5 and 6 of two entries written back", rels, set_lines, 300, 8'h60, 3, 8'h9F, 6);

        // while the set is recorded, a replay beat of another set, whose
        // lines are clean, raises the replay error and retires nothing; so
        // do cycles without a beat that carry the recorded set
        u_slice.ack_min = 2;
        u_slice.ack_max = 6;
        u_slice.replay_wait = 12;
        u_slice.beat_pct = 70;
        u_slice.idle_lookalike = 1;
        err_seen = 0;
        rels.delete();
        rels.push_back(release_of(8, 2, epoch + 5));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(1, epoch - 5);
        end
        u_slice.stray_replay_set = (u_slice.next_set + 501) % SETS;
        clean_replay("a stray replay beat while ways 4 and 6 are recorded", rels, set_lines, 500, 8'h50, 4, 8'hAF, 6);
        if (err_seen != 1) begin
          $error("replay error flagged %0d times for one replay beat of a set that is not recorded", err_seen);
          bench_errors++;
        end
        err_seen = 0;
        u_slice.beat_pct = 100;
        u_slice.idle_lookalike = 0;

        // a recorded way written again before its mask, wider and newer than
        // its release, is dirty in the replay beat and still issues to it
        rels.delete();
        rels.push_back(release_of(9, 1, epoch + 6));
        for (int w = 0; w < WAYS; w++) begin
          set_lines[w] = dirty_line(0, epoch - 5);
        end
        u_slice.rewrite_ways = 8'h20;
        clean_replay("way 5 written again and way 6 written back", rels, set_lines, 200, 8'h40, 2, 8'hBF, 7);
        u_slice.rewrite_ways = 8'h00;
        drain(2000);
      end

      "replay_writeback": begin
        // the replay run's dense dirty lines, with the slice writing lines
        // of the last six beats back on its own before their masks arrive
        u_slice.line_epoch_max = 600;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if ($urandom_range(99, 0) < 75) begin
              u_slice.lines[s][w] = u_slice.fresh_line();
            end
          end
        end
        u_slice.write_pct = 80;
        u_slice.own_writeback_pct = 40;
        u_slice.beat_pct = 85;
        u_slice.idle_lookalike = 1;
        u_slice.sweeping = 1;
        u_slice.replay_pct = 30;
        credit_delay_max = 3;
        epoch = 250;
        add_requests(4, 0);
        wait_cycles(300);
        epoch = 420;
        add_requests(4, 0);
        wait_cycles(400);
        epoch = 560;
        add_requests(6, 1);
        drain(5000);
        if (u_slice.model.replay_clean == 0) begin
          $error("no recorded way was clean in its replay beat");
          bench_errors++;
        end
        $display("own write-backs %0d, recorded ways clean in their replay beat %0d", u_slice.writebacks,
                 u_slice.model.replay_clean);
      end

      default: begin
        $error("unknown test %s", test);
        bench_errors++;
      end
    endcase

    wait_cycles(20);
    if (err_seen != 0) begin
      $error("error flags raised %0d times", err_seen);
      bench_errors++;
    end
    if (stat_idle !== 1'b1 || stat_live !== 6'd0) begin
      $error("tile not idle at the end: live %0d", stat_live);
      bench_errors++;
    end
    $display("FIGURE sweep_latency_min_cycles %0d", u_slice.lat_min);
    $display("FIGURE sweep_latency_max_cycles %0d", u_slice.lat_max);
    $display("commands %0d tokens %0d cycles %0d", u_slice.commands, u_slice.tokens, cyc);
    if (bench_errors == 0 && u_slice.errors == 0 && u_slice.commands > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000 * 1.0);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
