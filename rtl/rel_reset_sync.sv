// Three-flop synchronizer for a reset pin that is asserted at any time
module rel_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_pin_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign rst_sync_n = stage[2];

endmodule
