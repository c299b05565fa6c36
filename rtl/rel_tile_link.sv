// Channel registers between one tile and the band, one stage each way
module rel_tile_link
  import rel_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_core_n,

  // tile side
  input  logic               tile_tok_valid,
  input  logic [TOKEN_W-1:0] tile_tok_data,
  output logic               tile_tok_credit,
  output logic               tile_rst_n,
  output logic               tile_hold,
  input  logic [5:0]         tile_live,
  input  logic               tile_idle,
  input  logic [1:0]         tile_err,
  input  logic               tile_req_valid,
  input  logic               tile_req_ready,

  // band side
  output logic               tok_valid,
  output logic [TOKEN_W-1:0] tok_data,
  input  logic               tok_credit,
  input  logic               hold,
  output logic [5:0]         live,
  output logic               idle,
  output logic [1:0]         err,
  output logic               accepted
);

  // the tile's reset and a local copy of the block's, both one register
  // from the block's reset register, so that the channel and the band leave
  // reset in the same cycle
  logic rst_q;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_core_n;
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tok_valid <= 1'b0;
      tile_tok_credit <= 1'b0;
      tile_hold <= 1'b1;
      live <= '0;
      idle <= 1'b0;
      err <= '0;
      accepted <= 1'b0;
    end else begin
      tok_valid <= tile_tok_valid;
      tile_tok_credit <= tok_credit;
      tile_hold <= hold;
      live <= tile_live;
      idle <= tile_idle;
      err <= tile_err;
      accepted <= tile_req_valid & tile_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    tok_data <= tile_tok_data;
  end

endmodule
