// SRAM WRITES DURING THE SHIFT, FOUR-BANK BAND MACROS
bind fakeram7_256x256 scan_frame_writes u_shift_writes (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
