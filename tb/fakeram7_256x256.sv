module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Power-up contents are random words in the two-state simulator and
  // unknown in the four-state one, so a design that skips its sweep fails.
`ifdef VERILATOR
  initial begin
    for (int address = 0; address < 256; address++)
      for (int part = 0; part < 8; part++)
        memory[address][32*part +: 32] = $urandom;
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
      for (int part = 0; part < 8; part++)
        rd_out[32*part +: 32] <= $urandom;
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
