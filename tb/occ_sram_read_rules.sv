module occ_sram_read_rules #(
  parameter int MACROS = 1,          // macros whose read data the registers take
  parameter int LOADS = 1            // registers, or groups loaded together
) (
  input logic              core_clk,
  input logic              core_reset,
  input logic [MACROS-1:0] enable,   // ce_in of each macro
  input logic [MACROS-1:0] write,    // we_in of each macro
  input logic [LOADS-1:0]  load      // the register takes read data at this edge
);

  // READ DATA USE
  // A register may take a macro's read data only in the cycle after a read
  // of that macro. The gated macro clock leaves the model's last word on
  // rd_out after an idle cycle, so a capture one cycle late would still see
  // plausible data and pass the bench.
  for (genvar index = 0; index < LOADS; index++) begin : g_load
    load_after_read : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
      load[index] |-> $past(&(enable & ~write)))
      else $error("%m: load %0d takes read data in a cycle that does not follow a read", index);
  end

endmodule

// BANK MERGE AND RETIRE
// The merge takes the SRAM word on every lane unless the bypass selects the
// pending word.
bind occ_bank occ_sram_read_rules u_merge_read (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .enable     (u_sram.enable),
  .write      (u_sram.write),
  .load       (u_gate_pending.enable && merge_bypass != 8'hFF)
);

bind occ_bank occ_sram_read_rules u_retire_read (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .enable     (u_sram.enable),
  .write      (u_sram.write),
  .load       (u_gate_retire.enable)
);

// DILATION WORD QUEUE
// Each queue entry takes both line buffers' words at once.
bind occ_dilate occ_sram_read_rules #(.MACROS(2), .LOADS(2)) u_queue_read (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .enable     ({u_line_1.enable, u_line_0.enable}),
  .write      ({u_line_1.write, u_line_0.write}),
  .load       ({g_queue[1].u_gate_entry.enable, g_queue[0].u_gate_entry.enable})
);
