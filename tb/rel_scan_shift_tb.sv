`timescale 1ps/1ps
// Scan shift through every chain of a level's routed netlist. With scan_en
// high and the clocks running, each chain's scan_in gets its own
// pseudo-random sequence; a chain shifts if its scan_out repeats that
// sequence after a fixed number of cycles, inverted or not (the scan flops
// drive QN). The bench finds that delay for each chain and prints it; a
// chain whose output follows no delay fails the run ($error). Define
// SCAN_BLOCK for the block (16 chains, both clocks); the tile otherwise.
module rel_scan_shift_tb;
`ifdef SCAN_BLOCK
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int WINDOW = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int errors = 0;

  always #500 clk = ~clk;

`ifdef SCAN_BLOCK
  padauk_rel dut (
    .clk_core (clk),
    .clk_cfg  (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .rel_req_valid ('0), .rel_req_data ('0), .swp_valid ('0), .swp_beat ('0),
    .wbk_ack_valid ('0), .wbk_ack_entry ('0), .fab_credit (1'b0),
    .prb_in_valid (1'b0), .prb_in_data ('0), .prb_out_ready (1'b0),
    .axi_awvalid (1'b0), .axi_awaddr ('0), .axi_wvalid (1'b0), .axi_wdata ('0),
    .axi_wstrb ('0), .axi_bready (1'b0), .axi_arvalid (1'b0), .axi_araddr ('0),
    .axi_rready (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rel_tile dut (
    .clk_core (clk),
    .rst_sync_n (1'b1),
    .rel_req_valid (1'b0), .rel_req_data ('0), .swp_valid (1'b0), .swp_beat ('0),
    .wbk_ack_valid ('0), .wbk_ack_entry ('0), .tok_credit (1'b0), .rel_hold (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // one 16-bit LFSR a chain, each from its own seed
  logic [15:0] lfsr [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 16'hACE1 ^ (16'(c) * 16'h1357);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        scan_in[c] = lfsr[c][0];
      end
      sent[t] = scan_in;
      @(posedge clk);
      #1 seen[t] = scan_out;
    end
    // the delay of each chain: the output of the last WINDOW cycles equals
    // the input that many cycles before, all inverted or none
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int flips;
      found = -1;
      flips = 0;
      for (int d = 1; d < CYCLES - WINDOW && found < 0; d++) begin
        for (int inv = 0; inv < 2 && found < 0; inv++) begin
          bit ok;
          ok = 1;
          for (int t = CYCLES - WINDOW; t < CYCLES && ok; t++) begin
            if (seen[t][c] !== (sent[t - d][c] ^ 1'(inv))) ok = 0;
          end
          if (ok) begin
            found = d;
            flips = inv;
          end
        end
      end
      if (found < 0) begin
        $error("SCAN SHIFT: chain %0d does not shift (scan_out follows its scan_in at no delay up to %0d cycles)",
               c, CYCLES - WINDOW);
        errors++;
      end else begin
        $display("SCAN SHIFT: chain %0d shifts through %0d scan flops%s", c, found + 1, flips ? ", inverted" : "");
      end
    end
    if (errors) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains do not shift", errors, CHAINS);
    $display("SCAN SHIFT PASS: all %0d chains shift", CHAINS);
    $finish;
  end
endmodule
