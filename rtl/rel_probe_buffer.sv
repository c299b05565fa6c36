// Probe buffer of the top: 16 cross-die probes in arrival order. A probe
// notes, as it is written, the newest flush of its group that is queued or
// in flight, and leaves only after a credit has retired that flush.
module rel_probe_buffer
  import rel_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // north, probes in
  input  logic               prb_in_valid,
  output logic               prb_in_ready,
  input  logic [PROBE_W-1:0] prb_in_data,

  // north, probes out
  output logic               prb_out_valid,
  input  logic               prb_out_ready,
  output logic [PROBE_W-1:0] prb_out_data,

  // flush state
  output logic [GROUP_W-1:0] lookup_group,
  input  logic               lookup_busy,
  input  logic [7:0]         lookup_seq,
  input  logic [7:0]         retire_seq,

  output logic               probe_sent,
  output logic               empty
);

  localparam int PTR_W = $clog2(ENTRIES);

  // input register
  logic               in_valid_q;
  logic [PROBE_W-1:0] in_data_q;
  logic               accept;

  assign accept = prb_in_valid & prb_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data_q <= prb_in_data;
    end
  end

  assign lookup_group = in_data_q[GROUP_W-1:0];

  // buffer
  logic [ENTRIES-1:0][PROBE_W-1:0] data;
  logic [ENTRIES-1:0]              wait_on;
  logic [ENTRIES-1:0][7:0]         wait_seq;
  logic [PTR_W-1:0]                rd_ptr;
  logic [PTR_W-1:0]                wr_ptr;
  logic [PTR_W:0]                  used;
  logic                            push;
  logic                            pop;
  logic                            head_free;
  logic                            out_load;
  logic [7:0]                      behind;

  assign push = in_valid_q;
  assign behind = retire_seq - wait_seq[rd_ptr];
  assign head_free = ~wait_on[rd_ptr] | (behind != 8'd0 && !behind[7]);
  assign out_load = ~prb_out_valid | prb_out_ready;
  assign pop = (used != '0) & head_free & out_load;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               entry_clk;
    logic [PROBE_W-1:0] data_q;
    logic [7:0]         seq_q;

    rel_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && wr_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data_q;
      seq_q <= lookup_seq;
    end

    assign data[i] = data_q;
    assign wait_seq[i] = seq_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        wait_on[i] <= 1'b0;
      end else if (push && wr_ptr == PTR_W'(i)) begin
        wait_on[i] <= lookup_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      used <= '0;
      prb_in_ready <= 1'b0;
      prb_out_valid <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      used <= used + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
      prb_in_ready <= (used + (PTR_W + 1)'(push) + (PTR_W + 1)'(accept) - (PTR_W + 1)'(pop))
                      < (PTR_W + 1)'(ENTRIES);
      if (out_load) begin
        prb_out_valid <= pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      prb_out_data <= data[rd_ptr];
    end
  end

  assign probe_sent = prb_out_valid & prb_out_ready;
  assign empty = (used == '0) & ~in_valid_q & ~prb_out_valid;

endmodule
