// Single-port 256x256 band SRAM wrapper of the four-bank band.
module occ_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro clock is gated by ce_in, as for the 256x128 banks, because the
  // view charges the same energy on every clock edge. Shift forces the gate
  // open, and the sweep after the core reset clears what shift writes.
  logic macro_clk;

  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
