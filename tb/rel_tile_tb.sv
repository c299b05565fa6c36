// Self-checking bench of one tile
import rel_ref_pkg::*;

module rel_tile_tb;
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

  rel_slice_agent #(.TILE(0)) u_slice (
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
          $error("cycle %0d: the head entry is complete but sends no token", cyc);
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
      test = "smoke";
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    case (test)
      "smoke": begin
        u_slice.write_pct = 20;
        u_slice.sweeping = 1;
        add_requests(6, 0);
        wait_cycles(1500);
        drain(2500);
      end

      "traffic": begin
        u_slice.write_pct = 60;
        u_slice.beat_pct = 80;
        u_slice.sweeping = 1;
        credit_delay_max = 6;
        for (int i = 0; i < 60; i++) begin
          add_requests($urandom_range(6, 1), 0);
          wait_cycles($urandom_range(120, 20));
        end
        drain(4000);
      end

      "replay": begin
        // dense dirty lines of mixed epochs, so that most beats overflow,
        // some of them newer than every entry so that they stay dirty
        // beside the replayed ways
        u_slice.line_epoch_max = 600;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if ($urandom_range(99, 0) < 70) begin
              u_slice.lines[s][w] = u_slice.fresh_line();
            end
          end
        end
        u_slice.write_pct = 80;
        u_slice.sweeping = 1;
        u_slice.replay_pct = 30;
        epoch = 250;
        add_requests(4, 0);
        wait_cycles(300);
        epoch = 420;
        add_requests(4, 0);
        drain(5000);
      end

      "full_ring": begin
        // fill the ring before any beat, then sweep with acknowledgements at once
        u_slice.ack_min = 1;
        u_slice.ack_max = 3;
        u_slice.write_pct = 90;
        add_requests(DEPTH + 10, 0);
        wait_cycles(200);
        if (u_slice.model.live != DEPTH) begin
          $error("%0d live entries on a full ring, expected %0d", u_slice.model.live, DEPTH);
          bench_errors++;
        end
        if (rel_req_ready !== 1'b0 || stat_live !== 6'(DEPTH)) begin
          $error("full ring shows ready %b and %0d live", rel_req_ready, stat_live);
          bench_errors++;
        end
        u_slice.sweeping = 1;
        wait_cycles(1200);
        add_requests(8, 0);
        drain(4000);
      end

      "reset": begin
        // a reset of the shortest length in mid-traffic, then a beat and a
        // request in the first cycle that the tile takes them
        u_slice.write_pct = 70;
        u_slice.sweeping = 1;
        add_requests(10, 0);
        wait_cycles(700);
        do_reset();
        wait_cycles(1);
        if (stat_live !== 6'd0 || dgc_valid !== 4'd0) begin
          $error("state left after the reset: %0d live", stat_live);
          bench_errors++;
        end
        // a full sweep of dirty lines of every scope and epoch with no
        // release live must give no command
        u_slice.line_epoch_max = 4095;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if ($urandom_range(99, 0) < 50) begin
              u_slice.lines[s][w] = u_slice.fresh_line();
            end
          end
        end
        wait_cycles(SETS + 20);
        u_slice.line_epoch_max = 100;
        add_requests(3, 0);
        drain(3000);
      end

      "errors": begin
        // an acknowledgement for an entry with nothing owed, and a replay
        // beat with no recorded set, each flagged once
        add_requests(2, 0);
        wait_cycles(20);
        u_slice.bad_ack = 1;
        wait_cycles(20);
        if (err_seen != 1) begin
          $error("acknowledgement error flagged %0d times", err_seen);
          bench_errors++;
        end
        u_slice.bad_replay = 1;
        wait_cycles(20);
        if (err_seen != 2) begin
          $error("replay error flagged %0d times in all", err_seen);
          bench_errors++;
        end
        // a replay beat of a set other than the recorded one issues
        // nothing, even for a way that the record names for a live entry:
        // 23 more releases bring the ring to slot 25, whose release then
        // overflows set 40 and has way 7 recorded
        u_slice.sweeping = 1;
        add_requests(23, 0);
        drain(3000);
        u_slice.sweeping = 0;
        add_requests(1, 3);
        wait_cycles(6);
        for (int w = 0; w < 8; w++) begin
          u_slice.lines[40][w].state = LINE_CLEAN;
          u_slice.lines[41][w] = u_slice.fresh_line();
        end
        for (int w = 3; w < 8; w++) begin
          u_slice.lines[40][w] = u_slice.fresh_line();
        end
        u_slice.inject_set = 40;
        u_slice.inject = 1;
        wait_cycles(12);
        u_slice.inject_set = 41;
        u_slice.inject_replay = 1;
        u_slice.inject = 1;
        wait_cycles(12);
        if (err_seen != 3) begin
          $error("replay of another set flagged %0d times in all", err_seen);
          bench_errors++;
        end
        u_slice.inject_set = 40;
        u_slice.inject = 1;
        wait_cycles(12);
        u_slice.inject_replay = 0;
        u_slice.inject_set = 0;
        u_slice.sweeping = 1;
        drain(3000);
        err_seen = 0;
      end

      "hold": begin
        // a held port takes no request; requests wait and go in afterwards
        rel_hold <= 1'b1;
        wait_cycles(3);
        add_requests(4, 0);
        wait_cycles(10);
        if (rel_req_ready !== 1'b0 || u_slice.model.live != 0) begin
          $error("a held tile took a request");
          bench_errors++;
        end
        rel_hold <= 1'b0;
        u_slice.sweeping = 1;
        wait_cycles(10);
        if (u_slice.model.live == 0) begin
          $error("no request taken after the hold");
          bench_errors++;
        end
        drain(3000);
      end

      "virus": begin
        // every line dirty and matching every entry in its pass, fields
        // changing with every write, acknowledgements and credits at once
        u_slice.virus = 1;
        u_slice.ack_min = 2;
        u_slice.ack_max = 6;
        u_slice.line_epoch_max = 150;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            u_slice.lines[s][w] = u_slice.fresh_line();
          end
        end
        epoch = 1000;
        add_requests(1, 3);
        wait_cycles(4);
        u_slice.sweeping = 1;
        u_slice.window_start = -2;
        for (int i = 0; i < 240; i++) begin
          add_requests(1, 3);
          wait_cycles(40);
        end
        u_slice.window_end = cyc;
        figure_cycles = u_slice.window_end - u_slice.window_start;
        $display("FIGURE virus_commands_per_cycle %0.3f", u_slice.window_rate());
        $display("FIGURE virus_tokens_per_cycle %0.4f", real'(u_slice.tokens) / real'(figure_cycles));
        if (u_slice.tokens == 0) begin
          $error("no token left in the virus run");
          bench_errors++;
        end
        u_slice.virus = 0;
        drain(4000);
      end

      default: begin
        $error("unknown test %s", test);
        bench_errors++;
      end
    endcase

    wait_cycles(20);
    if (test != "errors" && err_seen != 0) begin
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
