// Reset synchronizer that retimes both edges of an active-low reset.
module occ_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  // Both edges are synchronized so that the reset reaches the logic and the
  // handshake outputs on a clock edge, as a timed path.
  always_ff @(posedge clk) begin
    stage_1 <= reset_in_n;
    stage_2 <= stage_1;
  end

  assign reset_out_n = stage_2;

endmodule
