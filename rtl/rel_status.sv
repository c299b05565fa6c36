// Core-domain status for the register block: sticky error flags, which the
// register block clears by writing ones, and event counters
module rel_status
  import rel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [2:0]           top_err,
  input  logic [2*TILES-1:0]   tile_err,
  input  logic                 flush_sent,
  input  logic                 probe_sent,
  input  logic [3:0]           tokens_in,

  input  logic [2:0]           top_clear,
  input  logic [2*TILES-1:0]   tile_clear,

  output logic [2:0]           top_flags,
  output logic [2*TILES-1:0]   tile_flags,
  output logic [31:0]          flush_count,
  output logic [31:0]          probe_count,
  output logic [31:0]          token_count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      top_flags <= '0;
      tile_flags <= '0;
      flush_count <= '0;
      probe_count <= '0;
      token_count <= '0;
    end else begin
      top_flags <= (top_flags & ~top_clear) | top_err;
      tile_flags <= (tile_flags & ~tile_clear) | tile_err;
      flush_count <= flush_count + 32'(flush_sent);
      probe_count <= probe_count + 32'(probe_sent);
      token_count <= token_count + 32'(tokens_in);
    end
  end

endmodule
