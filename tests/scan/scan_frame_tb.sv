// Random scan shift on a netlist, then both resets and a case frame checked by the top-level testbench.
module scan_frame_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT_CYCLES = 2048;       // over three times the longest chain

  occ_tb bench ();

  // SHIFT
  // The bench's clocks are held low until the shift ends, so its power-up,
  // which holds both resets from time zero, waits behind it. Both domains
  // shift on one 100 MHz tester clock meanwhile, as in the scan shift test.
  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] shift_data = '0;
  bit                shifting = 1'b1;
  logic [CHAINS-1:0] last_out;
  logic [CHAINS-1:0] changed = '0;

  initial begin
    force bench.core_clk = 1'b0;
    force bench.hclk = 1'b0;
    force bench.dut.core_clk = shift_clk;
    force bench.dut.hclk = shift_clk;
    force bench.dut.scan_en = 1'b1;
    force bench.dut.test_mode = 1'b1;
    force bench.dut.scan_in = shift_data;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      shift_data = CHAINS'($urandom);
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      if (cycle >= SHIFT_CYCLES - 256)
        changed |= bench.dut.scan_out ^ last_out;
      last_out = bench.dut.scan_out;
    end

    // Every chain must carry the random data through to its output.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(last_out[chain]) || !changed[chain])
        $error("scan shift: chain %0d output is %b and did not change in the last 256 cycles", chain, last_out[chain]);
    end

    // FUNCTIONAL MODE
    release bench.dut.scan_in;
    release bench.dut.test_mode;
    release bench.dut.scan_en;
    #5;
    shifting = 1'b0;
    release bench.dut.core_clk;
    release bench.dut.hclk;
    release bench.core_clk;
    release bench.hclk;
    $display("scan shift: %0d cycles of random data with scan_en high, ended at %0.1f ns", SHIFT_CYCLES, $realtime);
  end

endmodule

// SRAM WRITES DURING THE SHIFT
// The frame proves the sweep only if the shift left words of its own in
// every macro, so a macro that the shift never wrote fails the run.
module scan_frame_writes (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int writes = 0;

  always @(posedge clk) begin
    if (scan_frame_tb.shifting && ce_in === 1'b1 && we_in === 1'b1)
      writes++;
  end

  initial begin
    wait (!scan_frame_tb.shifting);
    if (writes == 0)
      $error("%m: no write reached the macro during the shift");
    else
      $display("scan shift: %0d writes into %m", writes);
  end

endmodule

bind fakeram_256x128 scan_frame_writes u_shift_writes (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram_256x64 scan_frame_writes u_shift_writes (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
