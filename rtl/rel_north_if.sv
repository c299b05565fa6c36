// North interface of the block, in the north end band: registers for the
// flush and credit, a two-entry buffer for probes coming in and one for
// probes going out. The band behind it lies far to the south, so every
// signal between them is registered at both ends and the probe paths run
// on credits.
module rel_north_if
  import rel_pkg::*;
#(
  parameter int BAND_ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst,

  // die-to-die edge
  output logic               fab_flush_valid,
  output logic [FLUSH_W-1:0] fab_flush_data,
  input  logic               fab_credit,
  input  logic               prb_in_valid,
  output logic               prb_in_ready,
  input  logic [PROBE_W-1:0] prb_in_data,
  output logic               prb_out_valid,
  input  logic               prb_out_ready,
  output logic [PROBE_W-1:0] prb_out_data,

  // band side
  input  logic               flush_valid,
  input  logic [FLUSH_W-1:0] flush_data,
  output logic               credit,
  output logic               probe_in_valid,
  output logic [PROBE_W-1:0] probe_in_data,
  input  logic               probe_in_credit,
  input  logic               probe_out_valid,
  input  logic [PROBE_W-1:0] probe_out_data,
  output logic               probe_out_credit
);

  // a local copy of the block's reset, one register from its reset
  // register like the band's
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // flushes and credits
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fab_flush_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      fab_flush_valid <= flush_valid;
      credit <= fab_credit;
    end
  end

  // the band holds flush_data between flushes, so a plain register serves
  always_ff @(posedge clk) begin
    fab_flush_data <= flush_data;
  end

  // probes in: two entries, sent south on the band's credits
  logic [1:0][PROBE_W-1:0] in_store;
  logic [1:0]              in_used;
  logic                    in_rd;
  logic                    in_wr;
  logic                    in_take;
  logic                    in_send;
  logic [4:0]              band_credits;
  logic                    in_credit_q;

  assign in_take = prb_in_valid & prb_in_ready;
  assign in_send = in_used[0] & (band_credits != '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_used <= '0;
      in_rd <= 1'b0;
      in_wr <= 1'b0;
      prb_in_ready <= 1'b0;
      probe_in_valid <= 1'b0;
      band_credits <= 5'(BAND_ENTRIES);
      in_credit_q <= 1'b0;
    end else begin
      case ({in_take, in_send})
        2'b10: in_used <= {in_used[0], 1'b1};
        2'b01: in_used <= {1'b0, in_used[1]};
        default: in_used <= in_used;
      endcase
      if (in_take) begin
        in_wr <= ~in_wr;
      end
      if (in_send) begin
        in_rd <= ~in_rd;
      end
      // room for one more after this cycle's changes
      prb_in_ready <= (in_take ~^ in_send) ? ~in_used[1] : (in_send | ~in_used[0]);
      probe_in_valid <= in_send;
      in_credit_q <= probe_in_credit;
      band_credits <= band_credits - 5'(in_send) + 5'(in_credit_q);
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      in_store[in_wr] <= prb_in_data;
    end
    if (in_send) begin
      probe_in_data <= in_store[in_rd];
    end
  end

  // probes out: two entries, a head register that drives the pins and a
  // second entry behind it, filled by the band on credits
  logic [PROBE_W-1:0] out_head;
  logic [PROBE_W-1:0] out_next;
  logic               out_head_valid;
  logic               out_next_valid;
  logic               out_put;
  logic               out_take;
  logic [PROBE_W-1:0] out_data_q;

  // the band's probes are registered here first, so that the write enable
  // stays local
  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_put <= 1'b0;
    end else begin
      out_put <= probe_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= probe_out_data;
  end

  assign out_take = out_head_valid & prb_out_ready;
  assign prb_out_data = out_head;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_head_valid <= 1'b0;
      prb_out_valid <= 1'b0;
      out_next_valid <= 1'b0;
      probe_out_credit <= 1'b0;
    end else begin
      // the head is full after this cycle unless it was taken with nothing
      // behind it and nothing arriving
      out_head_valid <= out_put | out_next_valid | (out_head_valid & ~out_take);
      // a copy of the head's valid for the pin alone: the head's own drives
      // the enables of both entries
      prb_out_valid <= out_put | out_next_valid | (out_head_valid & ~out_take);
      // the second entry fills when a probe arrives behind a head that stays
      out_next_valid <= out_head_valid & (out_take ? (out_next_valid & out_put)
                                                   : (out_next_valid | out_put));
      probe_out_credit <= out_take;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_head_valid | out_take) begin
      out_head <= out_next_valid ? out_next : out_data_q;
    end
    if (out_put & out_head_valid & (out_next_valid ? out_take : ~out_take)) begin
      out_next <= out_data_q;
    end
  end

endmodule
