// One node of the token merge tree. Equal tokens from both sides in one
// cycle leave as one with the union of their tile masks; otherwise one side
// passes, the sides taking turns when both wait.
module rel_merge_node
  import rel_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               a_valid,
  input  logic [TOKEN_W-1:0] a_token,
  input  logic [TILES-1:0]   a_mask,
  output logic               a_ready,
  input  logic               b_valid,
  input  logic [TOKEN_W-1:0] b_token,
  input  logic [TILES-1:0]   b_mask,
  output logic               b_ready,

  output logic               out_valid,
  output logic [TOKEN_W-1:0] out_token,
  output logic [TILES-1:0]   out_mask,
  input  logic               out_ready
);

  logic free;
  logic same;
  logic take_a;
  logic take_b;
  logic turn_b;

  assign free = ~out_valid | out_ready;
  assign same = a_valid & b_valid & (a_token == b_token);
  assign take_a = free & a_valid & (same | ~b_valid | ~turn_b);
  assign take_b = free & b_valid & (same | ~a_valid | turn_b);
  assign a_ready = take_a;
  assign b_ready = take_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      turn_b <= 1'b0;
    end else begin
      if (free) begin
        out_valid <= take_a | take_b;
      end
      if (a_valid & b_valid & ~same & free) begin
        turn_b <= ~turn_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      out_token <= take_a ? a_token : b_token;
      out_mask <= (take_a ? a_mask : '0) | (take_b ? b_mask : '0);
    end
  end

endmodule
