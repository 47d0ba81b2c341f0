// Single-port 256x64 line buffer SRAM wrapper.
module occ_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock pin toggles only in cycles that access it: its view
  // charges the same energy on every clock edge, whether or not ce_in is
  // high. The gate's test enable forces the clock on during shift, like
  // every other gate's; the sweep after the core reset clears what shift
  // writes. The layout drives the macro pin from the gate through a clock
  // buffer.
  logic macro_clk;

  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
