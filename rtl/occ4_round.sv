// Round counter of the four-bank splat, banks and retire.
module occ4_round (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       next_long,      // the next round carries a crossing footprint
  output logic [2:0] round_slot,
  output logic       round_long,
  output logic [2:0] next_slot
);

  // A round has four slots, or six when its footprint rows cross a word
  // boundary. The length of the next round is taken at the last slot, from
  // the plan that the splat wrote in slot 2.
  logic round_end;

  assign round_end = round_slot == (round_long ? 3'd5 : 3'd3);
  assign next_slot = round_end ? 3'd0 : round_slot + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      round_slot <= '0;
      round_long <= 1'b0;
    end else begin
      round_slot <= next_slot;
      if (round_end)
        round_long <= next_long;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  slot_range : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    round_slot <= (round_long ? 3'd5 : 3'd3))
    else $error("round slot %0d beyond the round", round_slot);
`endif

endmodule
