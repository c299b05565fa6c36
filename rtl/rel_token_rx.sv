// Token input of one tile: a two-entry FIFO that the tile fills on its
// credits. A token from a tile outside the participation mask in use is
// dropped with an error, and its credit is returned like any other.
module rel_token_rx
  import rel_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [TOKEN_W-1:0] in_data,
  output logic               credit,

  input  logic               member,
  output logic               out_valid,
  output logic [TOKEN_W-1:0] out_data,
  input  logic               out_ready,

  output logic               err_outside,
  output logic               empty
);

  logic [1:0][TOKEN_W-1:0] store;
  logic                    in_valid_q;
  logic [TOKEN_W-1:0]      in_data_q;
  logic [1:0]              used;
  logic                    rd;
  logic                    wr;
  logic                    pop;
  logic                    drop;

  assign out_valid = used[0] & member;
  assign out_data = store[rd];
  assign drop = used[0] & ~member;
  assign pop = (out_valid & out_ready) | drop;
  assign empty = ~used[0] & ~in_valid & ~in_valid_q;

  // tokens come from the channel registers, up to four tiles away, and are
  // registered here before the buffer's write enable
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      rd <= 1'b0;
      wr <= 1'b0;
      credit <= 1'b0;
      err_outside <= 1'b0;
    end else begin
      case ({in_valid_q, pop})
        2'b10: used <= {used[0], 1'b1};
        2'b01: used <= {1'b0, used[1]};
        default: used <= used;
      endcase
      if (in_valid_q) begin
        wr <= ~wr;
      end
      if (pop) begin
        rd <= ~rd;
      end
      credit <= pop;
      err_outside <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      store[wr] <= in_data_q;
    end
  end

endmodule
