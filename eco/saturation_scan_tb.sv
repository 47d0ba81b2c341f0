// Saturating counters of a stitched netlist, loaded and read back through the scan chains.
module saturation_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;

  // COUNTERS
  localparam int COUNTERS        = 10;
  localparam int INCREMENT_WIDTH = 5;
  localparam int FRAMES_IN       = 0;
  localparam int FRAMES_OUT      = 1;
  localparam int PIXELS_IN       = 2;
  localparam int INVALID_PIXELS  = 3;
  localparam int RANGE_DROPS     = 4;
  localparam int BAND_DROPS      = 5;
  localparam int CLIPPED         = 6;
  localparam int DEPTH_FRAMING   = 7;
  localparam int OVERLAY_FRAMING = 8;
  localparam int STALL_CYCLES    = 9;

  localparam string NAMES [COUNTERS] = '{"FRAMES_IN", "FRAMES_OUT", "PIXELS_IN", "INVALID_PIXELS",
                                         "RANGE_DROPS", "BAND_DROPS", "CLIPPED", "DEPTH_FRAMING",
                                         "OVERLAY_FRAMING", "STALL_CYCLES"};
  localparam logic [COUNTERS-1:0] SATURATING = (10'(1) << RANGE_DROPS) | (10'(1) << BAND_DROPS)
                                             | (10'(1) << DEPTH_FRAMING) | (10'(1) << OVERLAY_FRAMING);

  // Counters that count in the functional cycles, where each starts, and
  // the increment loaded with it. No saturating counter starts at all ones
  // with an increment loaded, a state that only scan can reach.
  localparam logic [COUNTERS-1:0] COUNTING = SATURATING | (10'(1) << PIXELS_IN) | (10'(1) << STALL_CYCLES);
  localparam logic [COUNTERS-1:0][31:0] START = {
    32'hFFFF_FFFD,    // STALL_CYCLES
    32'hFFFF_FFFC,    // OVERLAY_FRAMING
    32'hFFFF_FFFF,    // DEPTH_FRAMING
    32'h0BAD_0006,    // CLIPPED
    32'hFFFF_FFFE,    // BAND_DROPS, two events in a row from 0xFFFFFFFE
    32'hFFFF_FFFD,    // RANGE_DROPS, an event as the count reaches all ones
    32'h0BAD_0003,    // INVALID_PIXELS
    32'hFFFF_FFFE,    // PIXELS_IN
    32'h0BAD_0001,    // FRAMES_OUT
    32'h0BAD_0000     // FRAMES_IN
  };
  localparam logic [COUNTERS-1:0] START_INCREMENT = COUNTING & ~((10'(1) << BAND_DROPS) | (10'(1) << DEPTH_FRAMING));

  // Functional cycles of each round.
  localparam int ROUNDS = 5;
  localparam int CYCLES [ROUNDS] = '{0, 1, 2, 3, 5};

  // CLOCK
  // Both clocks share the tester's 100 MHz waveform in shift and in the
  // functional cycles, since no chain crosses a domain.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rhodolite_occ dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .scan_en       (scan_en),
    .test_mode     (scan_en),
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

  // EVENT FORCES
  // The tracing script writes the tasks. Bit 5i + j of increment_drive is
  // bit j of wrapping counter i's increment register input, and bit i of
  // event_drive is the output of saturating counter i's event register.
  logic [COUNTERS*INCREMENT_WIDTH-1:0] increment_drive = '0;
  logic [COUNTERS-1:0]                 event_drive = '0;

  `include "saturation_scan_forces.svh"

  // RESULTS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
    if (errors == 1)
      first_error = message;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("SATURATION PASS");
    else
      $display("SATURATION FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // CHAIN MAP
  // One line a chain (its scan_out bit, length and end-to-end polarity), then
  // one a register: chain, place from scan_in, polarity at its SI, and whether
  // it holds a counter bit (1) or an increment bit (2), with the bit's index.
  int  longest;
  int  out_bit [CHAINS];
  int  length [CHAINS];
  bit  out_parity [CHAINS];
  bit  parity [CHAINS][MAX_LENGTH];
  byte kind [CHAINS][MAX_LENGTH];
  int  bit_index [CHAINS][MAX_LENGTH];

  task automatic read_map(string path);
    int file;
    int chains;
    int chain;
    int position;
    int value;
    int mark;
    int index;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("no chain map at %s", path));
      finish_run();
    end
    void'($fscanf(file, "%s %d %d", word, chains, longest));
    if (chains != CHAINS || longest > MAX_LENGTH) begin
      fail($sformatf("the map holds %0d chains, the longest of %0d registers", chains, longest));
      finish_run();
    end
    for (int line = 0; line < CHAINS; line++) begin
      void'($fscanf(file, "%s %d %d %d %d", word, chain, out_bit[line], length[line], value));
      out_parity[line] = value[0];
    end
    while ($fscanf(file, "%d %d %d %d %d", chain, position, value, mark, index) == 5) begin
      parity[chain][position] = value[0];
      kind[chain][position] = byte'(mark);
      bit_index[chain][position] = index;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge. A value x in
  // register p comes out of the chain as x ^ parity(p) ^ out_parity.
  logic [COUNTERS-1:0][31:0]                counters_loaded;
  logic [COUNTERS-1:0][INCREMENT_WIDTH-1:0] increments_loaded;
  logic [COUNTERS-1:0][31:0]                counters_read;
  logic [COUNTERS-1:0][INCREMENT_WIDTH-1:0] increments_read;
  logic                                     others_read [CHAINS][MAX_LENGTH];

  function automatic logic wanted(int chain, int position);
    case (kind[chain][position])
      1:       return counters_loaded[bit_index[chain][position] / 32][bit_index[chain][position] % 32];
      2:       return increments_loaded[bit_index[chain][position] / INCREMENT_WIDTH][bit_index[chain][position] % INCREMENT_WIDTH];
      default: return 1'b0;
    endcase
  endfunction

  // Shifts the loaded values in and the chains' contents out at once, so a
  // second shift reads back what the first loaded and leaves it in place.
  task automatic shift();
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic value;
        position = longest - 1 - cycle;
        scan_in[chain] = (position < length[chain]) ? wanted(chain, position) ^ parity[chain][position] : 1'b0;
        position = length[chain] - 1 - cycle;
        if (position < 0)
          continue;
        value = scan_out[out_bit[chain]] ^ parity[chain][position] ^ out_parity[chain];
        case (kind[chain][position])
          1:       counters_read[bit_index[chain][position] / 32][bit_index[chain][position] % 32] = value;
          2:       increments_read[bit_index[chain][position] / INCREMENT_WIDTH][bit_index[chain][position] % INCREMENT_WIDTH] = value;
          default: others_read[chain][position] = value;
        endcase
      end
      @(posedge clk);
      @(negedge clk);
    end
    scan_in = '0;
  endtask

  // Every register must read back as loaded.
  task automatic check_loaded(string what);
    for (int index = 0; index < COUNTERS; index++) begin
      if (counters_read[index] !== counters_loaded[index])
        fail($sformatf("%s: %s reads 0x%08h as loaded, expected 0x%08h", what, NAMES[index],
                       counters_read[index], counters_loaded[index]));
      if (increments_read[index] !== increments_loaded[index])
        fail($sformatf("%s: the increment of %s reads %0d as loaded, expected %0d", what, NAMES[index],
                       increments_read[index], increments_loaded[index]));
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++)
        if (kind[chain][position] == 0 && others_read[chain][position] !== 1'b0)
          fail($sformatf("%s: chain %0d register %0d reads %b after a load of 0", what, chain, position,
                         others_read[chain][position]));
  endtask

  // RULE
  function automatic logic [31:0] accumulate(int index, logic [31:0] count, logic [4:0] amount);
    logic [32:0] sum;
    sum = 33'(count) + 33'(amount);
    if (SATURATING[index] && sum[32])
      return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  // ROUNDS
  // The counters are read back through the chains rather than the bus. That
  // reads the counter registers themselves and needs no reset after the
  // load, whereas the bus path would first need a bus reset to clear the
  // fabric as shifted. The RTL bench covers the snapshot and the registers.
  task automatic round(int cycles, logic [COUNTERS-1:0][31:0] start, string label, bit quiet = 1'b0);
    logic [COUNTERS-1:0][31:0]                expected;
    logic [COUNTERS-1:0][INCREMENT_WIDTH-1:0] expected_increment;
    string what;
    what = $sformatf("%safter %0d functional cycle%s", label, cycles, cycles == 1 ? "" : "s");

    counters_loaded = start;
    increments_loaded = '0;
    for (int index = 0; index < COUNTERS; index++)
      increments_loaded[index] = 5'(START_INCREMENT[index]);
    increment_drive = '0;
    event_drive = '0;
    for (int index = 0; index < COUNTERS; index++)
      if (SATURATING[index])
        event_drive[index] = COUNTING[index];
      else
        increment_drive[index * INCREMENT_WIDTH +: INCREMENT_WIDTH] = increments_loaded[index];
    shift();
    shift();
    check_loaded({what, ", before them"});

    scan_en = 1'b0;
    if (cycles > 0)
      drive_events();
    repeat (cycles) begin
      @(posedge clk);
      @(negedge clk);
    end
    free_events();
    scan_en = 1'b1;
    shift();

    // A wrapping counter adds its forced increment in every cycle. A
    // saturating counter adds the loaded increment and then one event a cycle
    // from its event register, the last still in the increment register, and
    // that register is cleared once the count is all ones.
    expected = start;
    expected_increment = increments_loaded;
    for (int index = 0; index < COUNTERS; index++) begin
      if (SATURATING[index]) begin
        if (cycles == 0)
          continue;
        expected[index] = accumulate(index, expected[index], increments_loaded[index]);
        for (int cycle = 1; cycle < cycles; cycle++)
          expected[index] = accumulate(index, expected[index], 5'(event_drive[index]));
        expected_increment[index] = (expected[index] == 32'hFFFF_FFFF) ? 5'd0 : 5'(event_drive[index]);
      end else begin
        for (int cycle = 0; cycle < cycles; cycle++)
          expected[index] = accumulate(index, expected[index], increments_loaded[index]);
      end
    end

    for (int index = 0; index < COUNTERS; index++) begin
      if (counters_read[index] !== expected[index])
        fail($sformatf("%s: %s reads 0x%08h from 0x%08h, expected 0x%08h", what, NAMES[index],
                       counters_read[index], start[index], expected[index]));
      if (increments_read[index] !== expected_increment[index])
        fail($sformatf("%s: the increment of %s reads %0d, expected %0d", what, NAMES[index],
                       increments_read[index], expected_increment[index]));
    end

    if (!quiet)
      $display("%s: RANGE_DROPS 0x%08h, BAND_DROPS 0x%08h, DEPTH_FRAMING 0x%08h, OVERLAY_FRAMING 0x%08h, PIXELS_IN 0x%08h, STALL_CYCLES 0x%08h",
             what, counters_read[RANGE_DROPS], counters_read[BAND_DROPS], counters_read[DEPTH_FRAMING],
             counters_read[OVERLAY_FRAMING], counters_read[PIXELS_IN], counters_read[STALL_CYCLES]);
  endtask

  // RUN
  initial begin
    string path;
    if (!$value$plusargs("map=%s", path))
      path = "scan_map.txt";
    read_map(path);
    drive_increments();
    @(negedge clk);

    // The reset synchronizers are off the chains. They take the released
    // resets in these cycles, before anything is loaded.
    repeat (4) @(negedge clk);

    for (int index = 0; index < ROUNDS; index++)
      round(CYCLES[index], START, "");

    // All ones but one bit must still count in each saturating counter, so
    // that the look-ahead test is seen to use every bit of the count.
    begin
      int errors_before;
      logic [COUNTERS-1:0][31:0] start;
      errors_before = errors;
      for (int position = 0; position < 32; position++) begin
        start = START;
        for (int index = 0; index < COUNTERS; index++)
          if (SATURATING[index])
            start[index] = ~(32'(1) << position);
        round(2, start, $sformatf("bit %0d clear, ", position), 1'b1);
      end
      $display("events from all ones but one bit, in 32 rounds: %0d errors", errors - errors_before);
    end
    free_increments();
    finish_run();
  end

  initial begin
    #1ms;
    fail("watchdog: the run passed 1 ms of simulated time");
    finish_run();
  end

endmodule
