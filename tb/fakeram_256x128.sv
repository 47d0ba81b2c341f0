module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Power-up contents are random words in the two-state simulator and
  // unknown in the four-state one, so a design that skips its sweep fails.
`ifdef VERILATOR
  initial begin
    for (int address = 0; address < 256; address++)
      memory[address] = {$urandom, $urandom, $urandom, $urandom};
  end
`endif

  // A write replaces the word, and the read data is the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int address = 0; address < 256; address++)
          memory[address] <= 'x;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

  // CORE RESET AND SWEEP
  // The model retimes core_rst_n of the block through two flops, as the
  // block's synchronizer does. The first cycle of the synchronized reset
  // still carries the port controls registered before it, so a write is an
  // error only from the second cycle on. After the release the n-th cycle
  // must write zeros to word n.
  logic reset_stage_1;
  logic reset_stage_2;
  logic reset_before = 1'b0;     // the core was in reset in the cycle before
  int   reset_samples = 0;
  int   sweep_word = 256;
  logic in_reset;

  always @(posedge clk) begin
    in_reset = reset_samples >= 2 && reset_stage_2 === 1'b0;

    if (in_reset && reset_before && ce_in === 1'b1 && we_in === 1'b1)
      $error("write to word %0d while the core is in reset", addr_in);

    if (in_reset)
      sweep_word = 0;
    else if (reset_samples >= 2 && sweep_word < 256) begin
      if (ce_in !== 1'b1 || we_in !== 1'b1 || addr_in !== 8'(sweep_word) || wd_in !== 128'd0)
        $error("sweep cycle %0d is not a write of zeros to word %0d", sweep_word, sweep_word);
      sweep_word++;
    end

    reset_before  = in_reset;
    reset_stage_2 = reset_stage_1;
    reset_stage_1 = rhodolite_occ.core_rst_n;
    if (reset_samples < 2)
      reset_samples++;
  end

endmodule
