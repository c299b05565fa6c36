// Participation mask in use. When the register's value differs from it,
// every tile's request port is closed, and a tile of the mask in use that
// has taken fewer releases than another is then let take one more at a time
// until none lags, so that no release stays taken by part of the mask. Once
// the tiles, the token path and the group table have been empty together,
// the new mask is taken and the ports reopen. A release therefore completes
// under the mask that was in force when the first tile accepted it.
module rel_mask_control
  import rel_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [TILES-1:0] reg_mask,
  input  logic [TILES-1:0] accepted,
  input  logic             quiet,
  input  logic             drained,

  output logic [TILES-1:0] mask,
  output logic             waiting,
  output logic [TILES-1:0] hold
);

  // cycles for a closed port to reach the tiles and their status to return
  localparam int SETTLE = 8;

  // An opening drops a tile's hold for one cycle, so the tile is ready for
  // one cycle at most. Its acceptance reaches the lag vector 8 cycles after
  // the decision (band hold, channel, tile hold, ready, channel tap, band
  // tap, count, lag), and the next decision waits for it.
  localparam int OPEN_WAIT = 7;

  // Tiles that share a release differ by at most the 256 releases in flight
  // (64 groups, four each), inside the 512 that a 10-bit count tells apart.
  localparam int COUNT_W = 10;

  logic                                 change;
  logic [3:0]                           settle;
  logic [2:0]                           pause;
  logic [3:0]                           still;
  logic [TILES-1:0][COUNT_W-1:0]        count;
  logic [TILES-1:0]                     behind;
  logic [TILES-1:0]                     lag;
  logic                                 step;
  logic [TILES-1:0]                     openings;
  logic                                 take_mask;

  // The register lives in clk_cfg, 100 to 250 um away: taken into a core
  // register first, so that only a wire crosses between the clocks.
  logic [TILES-1:0] reg_mask_q;

  always_ff @(posedge clk) begin
    reg_mask_q <= reg_mask;
  end

  assign change = reg_mask_q != mask;

  // acceptances since the last switch
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (take_mask) begin
      count <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        count[k] <= count[k] + COUNT_W'(accepted[k]);
      end
    end
  end

  // tiles of the mask in use behind another one
  always_comb begin
    logic [COUNT_W-1:0] difference;

    lag = '0;
    for (int j = 0; j < TILES; j++) begin
      for (int k = j + 1; k < TILES; k++) begin
        difference = count[j] - count[k];
        if (mask[j] && mask[k] && difference != '0) begin
          if (difference[COUNT_W-1]) begin
            lag[j] = 1'b1;
          end else begin
            lag[k] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      behind <= '0;
    end else begin
      behind <= lag;
    end
  end

  // Quiet cycles in a row. With the tiles idle and no token on its way for
  // SETTLE cycles, a group table that is still not empty holds only releases
  // that some tiles of the mask have not taken.
  always_ff @(posedge clk) begin
    if (rst || !quiet) begin
      still <= '0;
    end else if (still != 4'(SETTLE)) begin
      still <= still + 1'b1;
    end
  end

  // One decision per opening. The tiles behind another are opened. With
  // equal counts, a release still waiting means that every tile of the mask
  // lacks one that another has taken, so all of them are opened.
  assign step = change && waiting && settle == 4'(SETTLE) && pause == '0;

  always_comb begin
    openings = '0;
    if (behind != '0) begin
      openings = behind;
    end else if (!drained && still == 4'(SETTLE)) begin
      openings = mask;
    end
  end

  assign take_mask = step && openings == '0 && drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= reg_mask;
      waiting <= 1'b0;
      hold <= '0;
      settle <= '0;
      pause <= '0;
    end else begin
      waiting <= change;
      hold <= {TILES{change}};
      if (!change || !waiting) begin
        settle <= '0;
      end else if (settle != 4'(SETTLE)) begin
        settle <= settle + 1'b1;
      end
      if (!change || !waiting) begin
        pause <= '0;
      end else if (pause != '0) begin
        pause <= pause - 1'b1;
      end

      if (step && openings != '0) begin
        hold <= ~openings;
        pause <= 3'(OPEN_WAIT);
      end
      if (take_mask) begin
        mask <= reg_mask_q;
        waiting <= 1'b0;
        hold <= '0;
        settle <= '0;
      end
    end
  end

endmodule
