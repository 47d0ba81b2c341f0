// Scan shift through every chain of the stitched netlist, with a length and polarity check.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;         // longest chain looked for
  localparam int PATTERN_LENGTH = 256;      // checked bits per chain after its length
  localparam int CORE_FIRST = 0;            // chains 0 to 12 hold core registers
  localparam int CORE_LAST = 12;
  localparam int FABRIC_FIRST = 13;         // chains 13 to 15 hold fabric registers
  localparam int FABRIC_LAST = 15;
  localparam int BALANCE = 1;               // most that two chains of one domain may differ

  // SHIFT CLOCK
  // The tester runs both clocks at 100 MHz in shift. They share one waveform,
  // since no chain crosses a domain.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rhodolite_occ dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .depth_valid   (1'b0),
    .depth_ready   (),
    .depth_data    (16'h0),
    .depth_sof     (1'b0),
    .depth_eol     (1'b0),
    .overlay_valid (1'b0),
    .overlay_ready (),
    .overlay_data  (16'h0),
    .overlay_sof   (1'b0),
    .alpha_valid   (),
    .alpha_ready   (1'b1),
    .alpha_data    (),
    .alpha_sof     (),
    .alpha_eol     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           ()
  );

  // SHIFT STEP
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    scan_in = value;
    @(posedge clk);
    @(negedge clk);
    sampled = scan_out;
  endtask

  int length [CHAINS];
  logic inverted [CHAINS];
  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] history [$];
  int failures = 0;

  initial begin
    @(negedge clk);

    // FLUSH
    // A chain of N registers with its QN-to-SI links inverts N times, so the
    // value that a run of zeros settles to gives the chain's polarity.
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) shift('0, sampled);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = sampled[chain];
      if ($isunknown(sampled[chain])) begin
        $display("FAIL  chain %0d: scan_out is %b after %0d zeros", chain, sampled[chain], MAX_LENGTH);
        failures++;
      end
    end

    // MARKER
    // A single one, then zeros. The cycle in which it reaches scan_out is the
    // chain's length in registers.
    shift('1, sampled);
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && sampled[chain] !== inverted[chain] && !$isunknown(inverted[chain])) length[chain] = cycle;
      end
      shift('0, sampled);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 && !$isunknown(inverted[chain])) begin
        $display("FAIL  chain %0d: the marker never reached scan_out in %0d cycles", chain, MAX_LENGTH);
        failures++;
      end
    end

    // PATTERN
    // Each chain gets its own pseudo-random stream, which must come out after
    // the chain's length, with the chain's polarity.
    begin
      logic [31:0] lfsr [CHAINS];
      logic [CHAINS-1:0] stream;
      int errors [CHAINS];
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        errors[chain] = 0;
      end
      for (int cycle = 0; cycle < MAX_LENGTH + PATTERN_LENGTH; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          stream[chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        end
        history.push_back(stream);
        shift(stream, sampled);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent;
          if (length[chain] == 0) continue;
          sent = cycle + 1 - length[chain];
          if (sent < 0 || sent >= PATTERN_LENGTH + length[chain]) continue;
          if (sampled[chain] !== (history[sent][chain] ^ inverted[chain])) begin
            if (errors[chain] < 4) $display("FAIL  chain %0d: bit %0d came out %b", chain, sent, sampled[chain]);
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] > 0) begin
          $display("FAIL  chain %0d: %0d pattern bits wrong", chain, errors[chain]);
          failures++;
        end
      end
    end

    // BALANCE
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d registers  %s", chain, length[chain], inverted[chain] ? "inverting" : "non-inverting");
    end
    failures += unbalanced("core", CORE_FIRST, CORE_LAST);
    failures += unbalanced("fabric", FABRIC_FIRST, FABRIC_LAST);

    if (failures == 0) $display("SCAN PASS: %0d chains shift", CHAINS);
    else $error("SCAN FAIL: %0d faults", failures);
    $finish;
  end

  function automatic int unbalanced(input string domain, input int first, input int last);
    int shortest = length[first];
    int longest = length[first];
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] < shortest) shortest = length[chain];
      if (length[chain] > longest) longest = length[chain];
    end
    $display("%s chains: %0d to %0d registers", domain, shortest, longest);
    if (longest - shortest > BALANCE) begin
      $display("FAIL  %s chains differ by %0d registers", domain, longest - shortest);
      return 1;
    end
    return 0;
  endfunction

endmodule
