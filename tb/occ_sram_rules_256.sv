// FOUR-BANK BAND MACROS
bind fakeram7_256x256 occ_sram_rules #(.WIDTH(256), .RESET_WRITES(1)) u_sram_rules (
  .core_clk   (rhodolite_occ.core_clk),
  .ce_in      (ce_in),
  .we_in      (we_in),
  .addr_in    (addr_in),
  .wd_in      (wd_in),
  .core_rst_n (rhodolite_occ.core_rst_n)
);
