// FOUR-BANK MERGE AND RETIRE
// The four-bank engine keeps the eight-bank register names on 16 lanes. Its
// bypass select is one compare copied to every lane, so a merge either takes
// the SRAM word on every lane or on none.
bind occ4_bank occ_sram_read_rules u_merge_read (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .enable     (u_sram.enable),
  .write      (u_sram.write),
  .load       (u_gate_pending.enable && merge_bypass != 16'hFFFF)
);

bind occ4_bank occ_sram_read_rules u_retire_read (
  .core_clk   (core_clk),
  .core_reset (core_reset),
  .enable     (u_sram.enable),
  .write      (u_sram.write),
  .load       (u_gate_retire.enable)
);
