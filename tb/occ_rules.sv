module occ_rules (
  input logic        core_clk,
  input logic        core_reset,

  // SPLAT
  input logic        eye_valid,
  input logic        tag_row_start,
  input logic [10:0] event_base,

  // DILATION
  input logic        first_row,

  // DEPTH INPUT
  input logic        arm_step_2,
  input logic [15:0] lead_rows
);

  // $past has no history at the first edge.
  logic started = 1'b0;

  always @(posedge core_clk)
    started <= 1'b1;

  // SPLAT ROW BOUND
  // The bound that final_rows takes is the clamped b(s) of the row start.
  event_base_row_start : assert property (@(posedge core_clk) disable iff (!started)
    !$past(eye_valid && tag_row_start) |-> event_base === $past(event_base))
    else $error("event_base_row_start: event_base changed from %0d to %0d without a row start",
                $past(event_base), event_base);

  // DILATION ROW STATE
  first_row_reset : assert property (@(posedge core_clk) disable iff (!started)
    core_reset |=> first_row === 1'b0)
    else $error("first_row_reset: first_row is %b after a cycle of core reset", first_row);

  // LEAD BOUND
  // L is computed at the third step of arming and held until the promotion.
  lead_rows_arming : assert property (@(posedge core_clk) disable iff (!started)
    !$past(arm_step_2) |-> lead_rows === $past(lead_rows))
    else $error("lead_rows_arming: lead_rows changed from %0d to %0d outside the third step of arming",
                $past(lead_rows), lead_rows);

endmodule

bind rhodolite_occ occ_rules u_rules (
  .core_clk      (core_clk),
  .core_reset    (core_reset),
  .eye_valid     (u_splat.eye_valid),
  .tag_row_start (u_splat.tag_row_start),
  .event_base    (u_splat.event_base),
  .first_row     (u_dilate.first_row),
  .arm_step_2    (u_depth_in.arm_step_2),
  .lead_rows     (u_depth_in.lead_rows)
);
