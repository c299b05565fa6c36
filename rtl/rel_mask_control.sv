// Participation mask in use. When the register's value differs from it,
// every tile closes its request port; once the tiles, the token path and
// the group table have been empty together, the new mask is taken and the
// ports reopen. A release therefore completes under the mask that was in
// force when it was accepted.
module rel_mask_control
  import rel_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [TILES-1:0] reg_mask,
  input  logic             drained,

  output logic [TILES-1:0] mask,
  output logic             hold
);

  // cycles for a closed port to reach the tiles and their status to return
  localparam int SETTLE = 8;

  logic [3:0] settle;
  logic       change;

  assign change = reg_mask != mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= reg_mask;
      hold <= 1'b0;
      settle <= '0;
    end else begin
      hold <= change;
      if (!change || !hold) begin
        settle <= '0;
      end else if (settle != 4'(SETTLE)) begin
        settle <= settle + 1'b1;
      end
      if (change && hold && settle == 4'(SETTLE) && drained) begin
        mask <= reg_mask;
        hold <= 1'b0;
        settle <= '0;
      end
    end
  end

endmodule
