module occ_sram_rules #(
  parameter int WIDTH = 128,
  parameter bit RESET_WRITES = 0      // writes are an error during the core reset
) (
  input logic             core_clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic             core_rst_n
);

  // CORE RESET AND SWEEP
  // The checker runs on the block's core_clk, not on the macro's gated clock
  // pin, so that it sees every cycle of the reset and reads a cycle without
  // a clock edge as ce_in low. It retimes core_rst_n through two flops, as
  // the block's synchronizer does. The first cycle of the synchronized reset
  // still carries the port controls registered before it, so a write is an
  // error only from the second cycle on. The line buffers write word 0
  // throughout the reset, so they are checked only after it. After the
  // release the n-th cycle must write zeros to word n.
  logic reset_stage_1;
  logic reset_stage_2;
  logic reset_before = 1'b0;     // the core was in reset in the cycle before
  int   reset_samples = 0;
  int   sweep_word = 256;
  logic in_reset;

  // ACTIVITY
  logic   swept = 1'b0;          // the sweep after the last core reset has ended
  longint active_cycles = 0;
  longint counted_cycles = 0;

  always @(posedge core_clk) begin
    in_reset = reset_samples >= 2 && reset_stage_2 === 1'b0;

    if (RESET_WRITES && in_reset && reset_before && ce_in === 1'b1 && we_in === 1'b1)
      $error("write to word %0d while the core is in reset", addr_in);

    if (in_reset) begin
      sweep_word     = 0;
      swept          = 1'b0;
      active_cycles  = 0;
      counted_cycles = 0;
    end else if (reset_samples >= 2 && sweep_word < 256) begin
      if (ce_in !== 1'b1 || we_in !== 1'b1 || addr_in !== 8'(sweep_word) || wd_in !== '0)
        $error("sweep cycle %0d is not a write of zeros to word %0d", sweep_word, sweep_word);
      sweep_word++;
      swept = sweep_word == 256;
    end else if (swept) begin
      counted_cycles++;
      if (ce_in === 1'b1)
        active_cycles++;
    end

    reset_before  = in_reset;
    reset_stage_2 = reset_stage_1;
    reset_stage_1 = core_rst_n;
    if (reset_samples < 2)
      reset_samples++;
  end

  // The macro is named after its wrapper, and a band macro after its bank,
  // since every bank calls its wrapper u_sram.
  string path;
  string macro_name;

  initial begin
    string parts[$];
    int    start;
    path = $sformatf("%m");
    start = 0;
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        parts.push_back(path.substr(start, index - 1));
        start = index + 1;
      end
    end
    macro_name = parts.size() >= 4 && parts[parts.size() - 3] == "u_sram" ? parts[parts.size() - 4]
                                                                         : parts[parts.size() - 3];
  end

  // The power workload reports the share of cycles in which the macro's
  // clock gate opens.
  final begin
    if ($test$plusargs("test=workload")) begin
      if (counted_cycles == 0)
        $display("FIGURE sram_active %s none: no cycle after the sweep", macro_name);
      else
        $display("FIGURE sram_active %s %0.3f", macro_name, real'(active_cycles) / real'(counted_cycles));
    end
  end

endmodule

// The SRAM models stay plain, because the sign-off reads them alone as well.
bind fakeram_256x128 occ_sram_rules #(.WIDTH(128), .RESET_WRITES(1)) u_sram_rules (
  .core_clk   (rhodolite_occ.core_clk),
  .ce_in      (ce_in),
  .we_in      (we_in),
  .addr_in    (addr_in),
  .wd_in      (wd_in),
  .core_rst_n (rhodolite_occ.core_rst_n)
);

bind fakeram_256x64 occ_sram_rules #(.WIDTH(64)) u_sram_rules (
  .core_clk   (rhodolite_occ.core_clk),
  .ce_in      (ce_in),
  .we_in      (we_in),
  .addr_in    (addr_in),
  .wd_in      (wd_in),
  .core_rst_n (rhodolite_occ.core_rst_n)
);
