module occ_sram_rules #(
  parameter int WIDTH = 128,
  parameter bit RESET_WRITES = 0      // writes are an error during the core reset
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic             core_rst_n
);

  // CORE RESET AND SWEEP
  // The checker retimes the block's core_rst_n through two flops, as the
  // block's synchronizer does. The first cycle of the synchronized reset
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

  always @(posedge clk) begin
    in_reset = reset_samples >= 2 && reset_stage_2 === 1'b0;

    if (RESET_WRITES && in_reset && reset_before && ce_in === 1'b1 && we_in === 1'b1)
      $error("write to word %0d while the core is in reset", addr_in);

    if (in_reset)
      sweep_word = 0;
    else if (reset_samples >= 2 && sweep_word < 256) begin
      if (ce_in !== 1'b1 || we_in !== 1'b1 || addr_in !== 8'(sweep_word) || wd_in !== '0)
        $error("sweep cycle %0d is not a write of zeros to word %0d", sweep_word, sweep_word);
      sweep_word++;
    end

    reset_before  = in_reset;
    reset_stage_2 = reset_stage_1;
    reset_stage_1 = core_rst_n;
    if (reset_samples < 2)
      reset_samples++;
  end

endmodule

// The SRAM models stay plain, because the sign-off reads them alone as well.
bind fakeram_256x128 occ_sram_rules #(.WIDTH(128), .RESET_WRITES(1)) u_sram_rules (
  .clk        (clk),
  .ce_in      (ce_in),
  .we_in      (we_in),
  .addr_in    (addr_in),
  .wd_in      (wd_in),
  .core_rst_n (rhodolite_occ.core_rst_n)
);

bind fakeram_256x64 occ_sram_rules #(.WIDTH(64)) u_sram_rules (
  .clk        (clk),
  .ce_in      (ce_in),
  .we_in      (we_in),
  .addr_in    (addr_in),
  .wd_in      (wd_in),
  .core_rst_n (rhodolite_occ.core_rst_n)
);
