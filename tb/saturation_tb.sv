// Saturating error counters, at the counters and through the registers.
module saturation_tb;

  // BANK COUNT
  // The block's bank count comes in as a define, and a run on RTL built
  // with another count fails at its start.
`ifdef OCC_TB_BANKS
  localparam int BANKS = `OCC_TB_BANKS;
`else
  localparam int BANKS = 0;
`endif

  // REGISTER MAP
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h100;
  localparam logic [3:0]  FRAMING_IRQ        = 4'b1000;

  // COUNTERS
  localparam int COUNTERS        = 10;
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
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // Cycles from an event to the counter that takes it: the event register,
  // then the adder.
  localparam int EVENT_LATENCY = 2;

  // Fabric cycles within which the snapshot shows a count, twice the refresh
  // time that the registers are specified to.
  localparam int SNAPSHOT_WAIT = 40;

  // CLOCKS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.444 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #2.0 hclk = ~hclk;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  rhodolite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      ()
  );

  // RESULTS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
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

  // EVENTS
  // With no traffic on the streams every event input of the counters is
  // low, so the bench drives them in place of the units.
  logic [COUNTERS-1:0] events = '0;
  logic [4:0]          clipped_amount = 5'd1;

  initial begin
    force dut.u_status.count_frame_in        = events[FRAMES_IN];
    force dut.u_status.count_frame_out       = events[FRAMES_OUT];
    force dut.u_status.count_pixel           = events[PIXELS_IN];
    force dut.u_status.count_invalid         = events[INVALID_PIXELS];
    force dut.u_status.count_range_drop      = events[RANGE_DROPS];
    force dut.u_status.count_band_drop       = events[BAND_DROPS];
    force dut.u_status.count_clipped         = events[CLIPPED] ? clipped_amount : 5'd0;
    force dut.u_status.count_depth_framing   = events[DEPTH_FRAMING];
    force dut.u_status.count_overlay_framing = events[OVERLAY_FRAMING];
    force dut.u_status.count_stall           = events[STALL_CYCLES];
  end

  // Events on `count` consecutive cycles, then enough idle cycles for the
  // last to reach the counter.
  task automatic pulse(int index, int count);
    @(negedge core_clk);
    events[index] = 1'b1;
    repeat (count) @(negedge core_clk);
    events[index] = 1'b0;
    repeat (EVENT_LATENCY) @(negedge core_clk);
  endtask

  // RULE
  // Expected counts, kept cycle by cycle from the bench's own events.
  logic [COUNTERS-1:0][31:0] expected = '0;
  logic [COUNTERS-1:0][4:0]  pending = '0;
  logic [COUNTERS-1:0]       wrap_once = '0;    // scan-only state deposited
  bit                        following = 1'b0;

  function automatic logic [31:0] accumulate(int index, logic [31:0] count, logic [4:0] amount);
    logic [32:0] sum;
    sum = 33'(count) + 33'(amount);
    if (SATURATING[index] && !wrap_once[index] && sum[32])
      return FULL;
    return sum[31:0];
  endfunction

  always @(posedge core_clk) begin
    if (following) begin
      for (int index = 0; index < COUNTERS; index++)
        expected[index] <= accumulate(index, expected[index], pending[index]);
      wrap_once <= '0;
      for (int index = 0; index < COUNTERS; index++)
        pending[index] <= events[index] ? (index == CLIPPED ? clipped_amount : 5'd1) : 5'd0;
    end
  end

  // A mismatch is reported once, and the rule then goes on from the count
  // that the counter holds.
  always @(negedge core_clk) begin
    if (following)
      for (int index = 0; index < COUNTERS; index++)
        if (dut.u_status.counters[index] !== expected[index]) begin
          fail($sformatf("%s is 0x%08h, expected 0x%08h", NAMES[index], dut.u_status.counters[index],
                         expected[index]));
          expected[index] = dut.u_status.counters[index];
        end
  end

  // Loads one counter between clock edges. An event still in the increment
  // register would make a state that only scan can reach at all ones, so the
  // load is refused then.
  task automatic load(int index, logic [31:0] value);
    @(negedge core_clk);
    if (dut.u_status.increment[index] !== 5'd0 || pending[index] !== 5'd0)
      fail($sformatf("%s loaded with an event in flight", NAMES[index]));
    dut.u_status.counters[index] = value;
    expected[index] = value;
  endtask

  // Events in the cycles marked in `pattern`, the first at bit 0, then enough
  // idle cycles for the last to reach the counter.
  task automatic events_in(int index, logic [7:0] pattern, int cycles);
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      events[index] = pattern[cycle];
      @(negedge core_clk);
    end
    events[index] = 1'b0;
    repeat (EVENT_LATENCY) @(negedge core_clk);
  endtask

  task automatic expect_count(int index, logic [31:0] value, string what);
    @(negedge core_clk);
    if (dut.u_status.counters[index] !== value)
      fail($sformatf("%s: %s is 0x%08h, expected 0x%08h", what, NAMES[index], dut.u_status.counters[index],
                     value));
  endtask

  // AHB-LITE MASTER
  // One transfer, its address phase driven after a falling hclk edge.
  task automatic bus(logic write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0;
    read_data = ahb_hrdata;
    @(negedge hclk);
    ahb_hwdata = 32'h0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    bus(1'b0, address, 32'h0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic snapshot_wait();
    repeat (SNAPSHOT_WAIT) @(negedge hclk);
  endtask

  // SEQUENCES
  // Single events up to the maximum and past it, two events in a row from
  // one below it, and a burst while the count is held.
  task automatic saturating_counter(int index);
    load(index, 32'hFFFF_FFFD);
    pulse(index, 1);
    expect_count(index, 32'hFFFF_FFFE, "one event from 0xFFFFFFFD");
    pulse(index, 1);
    expect_count(index, FULL, "one event from 0xFFFFFFFE");
    pulse(index, 1);
    expect_count(index, FULL, "one event at the maximum");

    // The second event meets the first still in the increment register.
    load(index, 32'hFFFF_FFFE);
    pulse(index, 2);
    expect_count(index, FULL, "two events in a row from 0xFFFFFFFE");

    // The third event comes in the cycle in which the count reaches all ones.
    load(index, 32'hFFFF_FFFD);
    pulse(index, 3);
    expect_count(index, FULL, "three events in a row from 0xFFFFFFFD");
    load(index, 32'hFFFF_FFFE);
    events_in(index, 8'b0000_0101, 3);
    expect_count(index, FULL, "event, idle cycle, event from 0xFFFFFFFE");

    load(index, 32'hFFFF_FFFC);
    pulse(index, 3);
    expect_count(index, FULL, "three events in a row from 0xFFFFFFFC");
    pulse(index, 8);
    expect_count(index, FULL, "eight events in a row while held");

    // All ones but one bit must still count, so that the hold looks at
    // every bit of the count.
    for (int position = 0; position < 32; position++) begin
      load(index, ~(32'(1) << position));
      pulse(index, 1);
      expect_count(index, ~(32'(1) << position) + 32'(1), $sformatf("one event with bit %0d clear", position));
    end
    $display("%s, saturating, ends at 0x%08h", NAMES[index], dut.u_status.counters[index]);
  endtask

  // All ones with an event already in the increment register can only be
  // shifted in. The count then wraps once and holds from there, which is why
  // both resets follow a scan shift.
  task automatic scan_only_state(int index);
    @(negedge core_clk);
    dut.u_status.counters[index] = FULL;
    dut.u_status.increment[index] = 5'd1;
    expected[index] = FULL;
    pending[index] = 5'd1;
    wrap_once[index] = 1'b1;
    repeat (EVENT_LATENCY) @(negedge core_clk);
    expect_count(index, 32'h0, "all ones with an event in the increment register");
    pulse(index, 1);
    expect_count(index, 32'h1, "one event after the wrap");
  endtask

  task automatic wrapping_counter(int index);
    load(index, 32'hFFFF_FFFE);
    pulse(index, 1);
    expect_count(index, FULL, "one event from 0xFFFFFFFE");
    pulse(index, 1);
    expect_count(index, 32'h0, "one event at the maximum");
    load(index, 32'hFFFF_FFFE);
    pulse(index, 3);
    expect_count(index, 32'h1, "three events in a row from 0xFFFFFFFE");
    $display("%s, wrapping, ends at 0x%08h", NAMES[index], dut.u_status.counters[index]);
  endtask

  bit irq_watch = 1'b0;

  // The snapshot must show a framing counter that reaches the maximum once,
  // and no more while it is held there.
  task automatic framing_held(int index);
    int errors_before;
    errors_before = errors;
    load(index, 32'hFFFF_FFFE);
    snapshot_wait();
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0, FRAMING_IRQ, {NAMES[index], " at 0xFFFFFFFE, interrupt cleared"});

    pulse(index, 1);
    snapshot_wait();
    reg_expect(COUNTER_ADDRESS + 12'(4 * index), FULL, FULL, {NAMES[index], " reaching the maximum"});
    reg_expect(IRQ_STATUS_ADDRESS, FRAMING_IRQ, FRAMING_IRQ, {NAMES[index], " reaching the maximum"});
    if (irq !== 1'b1)
      fail($sformatf("%s reaching the maximum: irq is %b", NAMES[index], irq));
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);

    irq_watch = 1'b1;
    for (int burst = 1; burst <= 4; burst++) begin
      pulse(index, burst);
      snapshot_wait();
      reg_expect(COUNTER_ADDRESS + 12'(4 * index), FULL, FULL,
                 $sformatf("%s held, after a burst of %0d", NAMES[index], burst));
      reg_expect(IRQ_STATUS_ADDRESS, 32'h0, FRAMING_IRQ,
                 $sformatf("%s held, after a burst of %0d", NAMES[index], burst));
    end
    irq_watch = 1'b0;
    if (errors == errors_before)
      $display("%s raised the framing interrupt once, at the maximum", NAMES[index]);
    else
      $display("%s: %0d errors in the framing interrupt check", NAMES[index], errors - errors_before);
    load(index, 32'h0);
    snapshot_wait();
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
  endtask

  always @(negedge hclk)
    if (irq_watch && irq !== 1'b0)
      fail($sformatf("irq is %b while a framing counter is held", irq));

  // RUN
  initial begin
    $display("%0d banks, bench define OCC_TB_BANKS %0d", dut.BANKS, BANKS);
    if (dut.BANKS != BANKS) begin
      fail($sformatf("the RTL has %0d banks and the bench define OCC_TB_BANKS is %0d", dut.BANKS, BANKS));
      finish_run();
    end
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    #0.2;
    core_rst_n = 1'b1;
    repeat (2 * SNAPSHOT_WAIT) @(negedge hclk);
    following = 1'b1;

    // At the counters
    for (int index = 0; index < COUNTERS; index++) begin
      if (SATURATING[index])
        saturating_counter(index);
      else if (index != CLIPPED)
        wrapping_counter(index);
    end
    clipped_amount = 5'd31;
    load(CLIPPED, 32'hFFFF_FFF0);
    pulse(CLIPPED, 2);
    expect_count(CLIPPED, 32'h0000_002E, "two increments of 31 from 0xFFFFFFF0");
    $display("%s, wrapping, ends at 0x%08h", NAMES[CLIPPED], dut.u_status.counters[CLIPPED]);
    clipped_amount = 5'd1;

    // State only scan reaches
    for (int index = 0; index < COUNTERS; index++)
      if (SATURATING[index])
        scan_only_state(index);
    $display("the saturating counters wrap once from all ones with an event registered");

    // Through the registers
    snapshot_wait();
    for (int index = 0; index < COUNTERS; index++)
      reg_expect(COUNTER_ADDRESS + 12'(4 * index), expected[index], FULL, {NAMES[index], " after the snapshot"});

    reg_write(IRQ_ENABLE_ADDRESS, 32'(FRAMING_IRQ));
    framing_held(DEPTH_FRAMING);
    framing_held(OVERLAY_FRAMING);

    finish_run();
  end

  initial begin
    #100us;
    fail("watchdog: the run passed 100 us of simulated time");
    finish_run();
  end

endmodule
