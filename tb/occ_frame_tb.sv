module occ_frame_tb;

  // REGISTER MAP
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h100;
  localparam logic [11:0] STALL_ADDRESS      = 12'h124;

  localparam int FIELDS       = 18;
  localparam int COUNTERS     = 9;
  localparam int WIDTH        = 1024;
  localparam int ROWS         = 1024;
  localparam int FRAMES       = 2;
  localparam int FRAME_PIXELS = ROWS * WIDTH;
  localparam int PIXELS       = FRAMES * FRAME_PIXELS;
  localparam int ROUND        = 4;
  localparam int WINDOW_ROWS  = 15;
  localparam int COMMIT_ROW   = 3;      // frame 1's configuration goes in at this row of frame 0
  localparam int ROW_START    = 3;      // row-start pixels that can wait on the admission rule

  // BANK COUNT
  // The rate rules follow the block's bank count, which the design
  // description gives the bench as a define. Without it the bench cannot
  // tell which rules apply, so the run fails at once.
`ifdef OCC_TB_BANKS
  localparam int BANKS = `OCC_TB_BANKS;
`else
  localparam int BANKS = 0;
`endif
  localparam int CROSSING_EXTRA = 2;    // cycles a six-cycle round adds at four banks

  // CLOCKS
  real    core_period = 0.888;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #2.0 hclk = ~hclk;
  end

  // Keeps a reset edge at least 60 ps away from every core clock edge, so
  // that the bench and the synchronizer agree on the edge that first sees it.
  realtime last_core_edge = 0;

  task automatic clear_of_core_edges();
    real since;
    since = $realtime - last_core_edge;
    while (since >= core_period / 2.0)
      since -= core_period / 2.0;
    if (since < 0.06 || core_period / 2.0 - since < 0.06)
      #0.1;
  endtask

  // DUT
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        depth_valid = 1'b0;
  logic        depth_ready;
  logic [15:0] depth_data = '0;
  logic        depth_sof = 1'b0;
  logic        depth_eol = 1'b0;
  logic        overlay_valid = 1'b0;
  logic        overlay_ready;
  logic [15:0] overlay_data = '0;
  logic        overlay_sof = 1'b0;
  logic        alpha_valid;
  logic        alpha_ready = 1'b0;
  logic [7:0]  alpha_data;
  logic        alpha_sof;
  logic        alpha_eol;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  rhodolite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (depth_data),
    .depth_sof     (depth_sof),
    .depth_eol     (depth_eol),
    .overlay_valid (overlay_valid),
    .overlay_ready (overlay_ready),
    .overlay_data  (overlay_data),
    .overlay_sof   (overlay_sof),
    .alpha_valid   (alpha_valid),
    .alpha_ready   (alpha_ready),
    .alpha_data    (alpha_data),
    .alpha_sof     (alpha_sof),
    .alpha_eol     (alpha_eol),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // RESULTS
  // A run ends at its first error by default, because the rest of a
  // full-size run takes minutes and adds nothing to the diagnosis.
  int errors = 0;
  int error_limit = 1;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE DATA
  // Bit 16 (bit 32, bit 8) marks a word that the file did not fill.
  string       case_root;
  logic [32:0] frame_file [1 + FIELDS * FRAMES + 1];
  logic [16:0] depth_file [PIXELS + 1];
  logic [16:0] overlay_file [PIXELS + 1];
  logic [8:0]  alpha_file [PIXELS + 1];
  logic [32:0] counter_file [COUNTERS + 1];
  logic [31:0] frame_fields [FRAMES][FIELDS];
  logic [WIDTH:0] crossing_file [FRAMES * ROWS + 1];  // bit u: pixel u takes a six-cycle round

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string names [5] = '{"frames.hex", "depth.hex", "overlay.hex", "alpha.hex", "counters.hex"};
    foreach (names[index])
      if (!file_exists({case_root, "/", names[index]}))
        fail($sformatf("case file %s/%s is missing", case_root, names[index]));
    foreach (frame_file[i])
      frame_file[i] = {1'b1, 32'h0};
    foreach (depth_file[i]) begin
      depth_file[i] = 17'h10000;
      overlay_file[i] = 17'h10000;
      alpha_file[i] = 9'h100;
    end
    foreach (counter_file[i])
      counter_file[i] = {1'b1, 32'h0};
    $readmemh({case_root, "/frames.hex"}, frame_file);
    $readmemh({case_root, "/depth.hex"}, depth_file);
    $readmemh({case_root, "/overlay.hex"}, overlay_file);
    $readmemh({case_root, "/alpha.hex"}, alpha_file);
    $readmemh({case_root, "/counters.hex"}, counter_file);

    if (frame_file[0] !== 33'(FRAMES))
      fail($sformatf("frames.hex holds %0d frames, the run needs %0d", frame_file[0][31:0], FRAMES));
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (frame_file[1 + FIELDS * frame + field][32])
          fail("frames.hex is short");
        frame_fields[frame][field] = frame_file[1 + FIELDS * frame + field][31:0];
      end
      if (frame_fields[frame][16] != 32'(ROWS))
        fail($sformatf("frame %0d has FRAME_ROWS %0d, the run needs %0d", frame,
                       frame_fields[frame][16], ROWS));
    end
    if (!frame_file[1 + FIELDS * FRAMES][32])
      fail("frames.hex holds more than the run's frames");
    if (depth_file[PIXELS - 1][16] || !depth_file[PIXELS][16])
      fail($sformatf("depth.hex does not hold %0d pixels", PIXELS));
    if (overlay_file[PIXELS - 1][16] || !overlay_file[PIXELS][16])
      fail($sformatf("overlay.hex does not hold %0d pixels", PIXELS));
    if (alpha_file[PIXELS - 1][8] || !alpha_file[PIXELS][8])
      fail($sformatf("alpha.hex does not hold %0d pixels", PIXELS));
    if (counter_file[COUNTERS - 1][32] || !counter_file[COUNTERS][32])
      fail($sformatf("counters.hex does not hold %0d counters", COUNTERS));
    if (BANKS == 4)
      load_crossings();
    $display("case %s: %0d frames, %0d pixels", case_root, FRAMES, PIXELS);
  endtask

  // Only the four-bank rate rule reads the rounds.
  task automatic load_crossings();
    if (!file_exists({case_root, "/crossings.hex"}))
      fail($sformatf("case file %s/crossings.hex is missing, and the four-bank rate rule reads it", case_root));
    foreach (crossing_file[i])
      crossing_file[i] = {1'b1, {WIDTH{1'b0}}};
    $readmemh({case_root, "/crossings.hex"}, crossing_file);
    if (crossing_file[FRAMES * ROWS - 1][WIDTH] || !crossing_file[FRAMES * ROWS][WIDTH])
      fail($sformatf("crossings.hex does not hold %0d rows", FRAMES * ROWS));
  endtask

  function automatic bit crossing(int index);
    return crossing_file[index / WIDTH][index % WIDTH];
  endfunction

  // AHB-LITE MASTER
  // Address and write data change at the falling edge of hclk, and read data
  // is taken at the falling edge inside the data phase.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t     ahb_ops[$];
  logic [31:0] ahb_reads[$];

  task automatic ahb_run();
    int count;
    count = ahb_ops.size();
    ahb_reads = {};
    for (int slot = 0; slot <= count + 1; slot++) begin
      @(negedge hclk);

      // data phase of the previous transfer
      if (slot > 0 && slot <= count) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: hreadyout %b hresp %b in the data phase at 0x%03h", ahb_hreadyout,
                         ahb_hresp, ahb_ops[slot - 1].address));
        ahb_reads.push_back(ahb_hrdata);
        ahb_hwdata = ahb_ops[slot - 1].write ? ahb_ops[slot - 1].data : 32'h0;
      end

      // address phase
      if (slot < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = ahb_ops[slot].write;
        ahb_haddr = ahb_ops[slot].address;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'h0;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_ops = {};
    ahb_ops.push_back('{write: 1'b1, address: address, data: data});
    ahb_run();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_ops = {};
    ahb_ops.push_back('{write: 1'b0, address: address, data: 32'h0});
    ahb_run();
    data = ahb_reads[0];
  endtask

  function automatic logic [11:0] field_address(int field);
    if (field < 12)
      return 12'h040 + 12'(16 * (field / 4) + 4 * (field % 4));
    return 12'h080 + 12'(4 * (field - 12));
  endfunction

  // Writes a frame's 18 fields back to back, reads them back and commits.
  task automatic commit_frame(int frame);
    ahb_ops = {};
    for (int field = 0; field < FIELDS; field++)
      ahb_ops.push_back('{write: 1'b1, address: field_address(field), data: frame_fields[frame][field]});
    for (int field = 0; field < FIELDS; field++)
      ahb_ops.push_back('{write: 1'b0, address: field_address(field), data: 32'h0});
    ahb_run();
    for (int field = 0; field < FIELDS; field++)
      if (ahb_reads[FIELDS + field] !== frame_fields[frame][field])
        fail($sformatf("frame %0d: register 0x%03h reads 0x%08h after writing 0x%08h", frame,
                       field_address(field), ahb_reads[FIELDS + field], frame_fields[frame][field]));
    reg_write(CONTROL_ADDRESS, 32'h1);
  endtask

  // The commit ends only once the core half of the crossing is out of reset.
  task automatic wait_commit(int frame);
    logic [31:0] value;
    for (int poll = 0; poll < 500; poll++) begin
      reg_read(CONTROL_ADDRESS, value);
      if (value[0] === 1'b0) begin
        $display("frame %0d: configuration committed at core cycle %0d", frame, core_cycle);
        return;
      end
    end
    fail($sformatf("frame %0d: CONTROL.COMMIT still reads 1 after 500 polls", frame));
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // STREAM STATE
  // Pixels are counted across both frames; the frame is index / FRAME_PIXELS.
  int     blanking = 493196;          // 4,687,500 cycles a frame at 240 Hz less the pixels
  bit     streaming = 0;
  bit     source_ready_seen = 0;
  int     made = 0;                   // pixels the source has produced
  int     made_limit = FRAME_PIXELS;  // the source stops at the end of the frame in flight
  longint next_make = 0;
  bit     last_allowed = 0;           // frame 0's last pixel waits for frame 1's commit
  int     depth_index = 0;
  bit     depth_taken = 0;
  int     overlay_index = 0;
  bit     overlay_taken = 0;
  int     alpha_index = 0;
  longint last_depth_cycle = -100;
  longint count_stall = 0;

  // figures
  longint first_cycle [FRAMES];
  longint settled_cycle [FRAMES];     // ninth pixel, behind the input's buffer
  longint window_cycle [FRAMES];      // last pixel of row 14
  longint last_cycle [FRAMES];
  longint alpha_done_cycle [FRAMES];

  // depth_ready inside a frame
  bit     in_frame = 0;
  longint ready_low_in_round = 0;
  longint ready_low_cycles = 0;
  longint ready_low_row_start = 0;
  longint ready_low_frame_end = 0;
  longint ready_low_crossing = 0;     // four banks: low cycles that six-cycle rounds explain
  longint frame_crossings = 0;        // six-cycle rounds taken in so far in the frame
  longint frame_ready_lost = 0;       // of them, in this frame

  // CORE-DOMAIN MONITORS
  always @(posedge core_clk) begin
    int frame;
    int pixel;
    core_cycle++;
    last_core_edge = $realtime;
    frame = depth_index / FRAME_PIXELS;
    pixel = depth_index % FRAME_PIXELS;

    // Inside a frame depth_ready may be low only in the three cycles after
    // a transfer, at a row start that waits for the admission rule, and at
    // the frame's last pixel while two frames are queued for the retire.
    if (in_frame && depth_ready !== 1'b1 && core_cycle - last_depth_cycle < ROUND)
      ready_low_in_round++;
    if (in_frame && depth_ready !== 1'b1 && core_cycle - last_depth_cycle >= ROUND) begin
      ready_low_cycles++;
      if (pixel % WIDTH < ROW_START)
        ready_low_row_start++;
      else if (pixel == FRAME_PIXELS - 1)
        ready_low_frame_end++;
      else if (BANKS == 4 && frame_ready_lost < CROSSING_EXTRA * frame_crossings) begin
        ready_low_crossing++;
        frame_ready_lost++;
      end else if (BANKS == 4)
        fail($sformatf("depth_ready is %b %0d cycles after the last transfer, at frame %0d row %0d column %0d, past the %0d cycles that the frame's %0d six-cycle rounds so far allow",
                       depth_ready, core_cycle - last_depth_cycle, frame, pixel / WIDTH,
                       pixel % WIDTH, CROSSING_EXTRA * frame_crossings, frame_crossings));
      else
        fail($sformatf("depth_ready is %b %0d cycles after the last transfer, at frame %0d row %0d column %0d",
                       depth_ready, core_cycle - last_depth_cycle, frame, pixel / WIDTH,
                       pixel % WIDTH));
    end

    // depth
    if (depth_ready === 1'b1)
      source_ready_seen = 1;
    if (depth_valid && depth_ready !== 1'b1)
      count_stall++;
    if (depth_valid && depth_ready === 1'b1) begin
      if (core_cycle - last_depth_cycle < ROUND)
        fail($sformatf("depth transfers %0d cycles apart", core_cycle - last_depth_cycle));
      last_depth_cycle = core_cycle;
      depth_taken = 1;
      if (pixel == 0) begin
        first_cycle[frame] = core_cycle;
        in_frame = 1;
        frame_crossings = 0;
        frame_ready_lost = 0;
      end
      if (BANKS == 4 && crossing(depth_index))
        frame_crossings++;
      if (pixel == 8)
        settled_cycle[frame] = core_cycle;
      if (pixel == WINDOW_ROWS * WIDTH - 1)
        window_cycle[frame] = core_cycle;
      if (pixel == FRAME_PIXELS - 1) begin
        last_cycle[frame] = core_cycle;
        in_frame = 0;

        // The blanking starts once the frame is in, and the source restarts
        // its schedule one round after it, so a stall inside the frame leaves
        // no backlog for the next.
        made = depth_index + 1;
        made_limit = made + FRAME_PIXELS;
        next_make = core_cycle + ROUND - 1 + blanking;
        $display("frame %0d: last depth pixel in at core cycle %0d", frame, core_cycle);
      end
      depth_index++;
    end

    // overlay
    if (overlay_valid && overlay_ready === 1'b1) begin
      overlay_taken = 1;
      overlay_index++;
    end

    // alpha
    if (streaming && alpha_valid === 1'b1 && alpha_ready)
      check_alpha();
    if (streaming && $isunknown({alpha_valid, depth_ready, overlay_ready}))
      fail($sformatf("alpha_valid %b depth_ready %b overlay_ready %b", alpha_valid, depth_ready,
                     overlay_ready));
  end

  function automatic void check_alpha();
    int frame;
    int pixel;
    int row;
    int column;
    logic [7:0] expected;
    if (alpha_index >= PIXELS) begin
      fail($sformatf("alpha 0x%02h beyond the %0d frames", alpha_data, FRAMES));
      return;
    end
    frame = alpha_index / FRAME_PIXELS;
    pixel = alpha_index % FRAME_PIXELS;
    row = pixel / WIDTH;
    column = pixel % WIDTH;
    expected = alpha_file[alpha_index][7:0];
    if (alpha_data !== expected || alpha_sof !== (pixel == 0) || alpha_eol !== (column == WIDTH - 1))
      fail($sformatf("alpha of frame %0d row %0d column %0d: 0x%02h sof %b eol %b, expected 0x%02h sof %b eol %b",
                     frame, row, column, alpha_data, alpha_sof, alpha_eol, expected, pixel == 0,
                     column == WIDTH - 1));
    if (column == WIDTH - 1 && row % 256 == 255)
      $display("frame %0d: alpha row %0d out at core cycle %0d", frame, row, core_cycle);
    if (pixel == FRAME_PIXELS - 1)
      alpha_done_cycle[frame] = core_cycle;
    alpha_index++;
  endfunction

  // CORE-DOMAIN DRIVERS
  always @(negedge core_clk) begin
    bit offer;
    int pixel;

    if (streaming && made > depth_index && core_cycle - last_depth_cycle > 300000) begin
      fail($sformatf("watchdog: no depth transfer for 300000 cycles at pixel %0d", depth_index));
      finish_run();
    end

    // paced source, one pixel a round once depth_ready has been seen
    if (streaming && source_ready_seen && core_cycle >= next_make && made < made_limit) begin
      made++;
      next_make = core_cycle + ROUND;
    end

    // depth
    if (!depth_valid || depth_taken) begin
      depth_taken = 0;
      pixel = depth_index % FRAME_PIXELS;
      offer = made > depth_index && depth_index < PIXELS;
      if (depth_index == FRAME_PIXELS - 1 && !last_allowed)
        offer = 0;
      if (offer) begin
        depth_valid <= 1'b1;
        depth_data <= depth_file[depth_index][15:0];
        depth_sof <= pixel == 0;
        depth_eol <= pixel % WIDTH == WIDTH - 1;
      end else begin
        depth_valid <= 1'b0;
        depth_sof <= 1'b0;
        depth_eol <= 1'b0;
      end
    end

    // overlay, always valid while pixels remain
    if (!overlay_valid || overlay_taken) begin
      overlay_taken = 0;
      if (streaming && overlay_index < PIXELS) begin
        overlay_valid <= 1'b1;
        overlay_data <= overlay_file[overlay_index][15:0];
        overlay_sof <= overlay_index % FRAME_PIXELS == 0;
      end else begin
        overlay_valid <= 1'b0;
        overlay_sof <= 1'b0;
      end
    end

    alpha_ready <= streaming;
  end

  // FIGURES
  task automatic print_figures();
    longint cycles;
    longint window;
    longint rate;
    longint worst_rate;
    longint gap;
    longint stall;
    worst_rate = 0;
    window = longint'(ROWS - WINDOW_ROWS) * WIDTH;
    for (int frame = 0; frame < FRAMES; frame++) begin
      cycles = last_cycle[frame] - window_cycle[frame];
      rate = (cycles * 1000 + window / 2) / window;
      $display("frame %0d: %0d cycles from row 15 to the last pixel, %0d per 1,000 pixels", frame,
               cycles, rate);
      if (rate > worst_rate)
        worst_rate = rate;
    end

    // The source sends frame 1's first pixel one round after the blanking,
    // so an input that never waits gives 0.
    gap = settled_cycle[1] - last_cycle[0];
    stall = gap - 9 * ROUND - blanking;
    $display("frame 1: ninth pixel in %0d cycles after frame 0's last, with %0d cycles of blanking",
             gap, blanking);
    $display("depth_ready: %0d cycles low inside frames in the round after a transfer, %0d outside it (%0d at a row start, %0d at a last pixel)",
             ready_low_in_round, ready_low_cycles, ready_low_row_start, ready_low_frame_end);
    if (BANKS == 4)
      $display("depth_ready: %0d of the cycles outside the round come from six-cycle rounds", ready_low_crossing);
    $display("FIGURE cycles_per_kpixel %0d", worst_rate);
    $display("FIGURE boundary_stall_cycles %0d", stall);
    $display("FIGURE frame_ready_low_cycles %0d", ready_low_cycles);
    if (BANKS == 4)
      frame_time(stall);
  endtask

  // FRAME TIME AT FOUR BANKS
  // A frame's pixels take four cycles each and two more for each six-cycle
  // round, and the frame with its boundary stall must fit a 240 Hz frame.
  task automatic frame_time(longint stall);
    longint budget;
    longint worst;
    longint window;
    budget = longint'(1.0e9 / 240.0 / core_period);
    worst = 0;
    window = longint'(ROWS - WINDOW_ROWS) * WIDTH;
    for (int frame = 0; frame < FRAMES; frame++) begin
      longint cycles;
      longint rounds;
      longint measured;
      longint expected;
      rounds = 0;
      for (int pixel = WINDOW_ROWS * WIDTH; pixel < FRAME_PIXELS; pixel++)
        rounds += crossing(frame * FRAME_PIXELS + pixel);
      expected = ((ROUND * window + CROSSING_EXTRA * rounds) * 1000 + window / 2) / window;
      measured = ((last_cycle[frame] - window_cycle[frame]) * 1000 + window / 2) / window;
      cycles = last_cycle[frame] - first_cycle[frame];
      $display("frame %0d: %0d cycles from the first pixel to the last; from row 15 on %0d six-cycle rounds give %0d per 1,000 pixels, measured %0d",
               frame, cycles, rounds, expected, measured);
      if (measured > expected + 2 || measured < expected - 2)
        fail($sformatf("frame %0d: %0d cycles per 1,000 pixels from row 15, the rounds give %0d", frame,
                       measured, expected));
      if (cycles > worst)
        worst = cycles;
    end
    if (stall < 0)
      stall = 0;
    $display("frame time: %0d cycles and a boundary stall of %0d against %0d cycles of a 240 Hz frame, %0.1f Hz",
             worst, stall, budget, 1.0e9 / (core_period * real'(worst + stall)));
    $display("FIGURE frame_cycles %0d", worst);
    if (worst + stall > budget)
      fail($sformatf("a frame takes %0d cycles and its boundary stall %0d, over the %0d cycles of a 240 Hz frame",
                     worst, stall, budget));
  endtask

  // COUNTERS AND INTERRUPTS
  task automatic check_counters();
    logic [31:0] value;
    hclk_wait(60);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(COUNTER_ADDRESS + 12'(4 * index), value);
      if (value !== counter_file[index][31:0])
        fail($sformatf("counter at 0x%03h reads %0d, expected %0d", COUNTER_ADDRESS + 12'(4 * index),
                       value, counter_file[index][31:0]));
    end
    reg_read(STALL_ADDRESS, value);
    if (value !== 32'(count_stall))
      fail($sformatf("STALL_CYCLES reads %0d, expected %0d", value, count_stall));
    $display("STALL_CYCLES reads %0d", value);
    reg_read(IRQ_STATUS_ADDRESS, value);
    if (value[3:1] !== 3'b011)
      fail($sformatf("IRQ_STATUS reads 0x%08h, expected FRAME_IN and FRAME_OUT without FRAMING", value));
    reg_read(STATUS_ADDRESS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads 0x%08h at the end, expected CORE_READY alone", value));
  endtask

  // RUN
  initial begin
    realtime start;
    start = $realtime;
    #0.001;
    if ($realtime == start) begin
      $display("BENCH FAIL: the time precision is coarser than 1 ps");
      $finish;
    end
  end

  initial begin
    longint wait_start;
    void'($value$plusargs("blanking=%d", blanking));
    void'($value$plusargs("errors=%d", error_limit));
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "build/tb_frame/case";
    $display("full-size frames, core clock %0.3f ns, %0d cycles of blanking", core_period, blanking);
    if (BANKS != 8 && BANKS != 4) begin
      fail($sformatf("the bench define OCC_TB_BANKS is %0d, not 4 or 8", BANKS));
      finish_run();
    end
    load_case();

    // Bus out of reset, frame 0's configuration committed, then the core
    hclk_wait(6);
    clear_of_core_edges();
    hresetn = 1'b1;
    commit_frame(0);
    @(negedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    streaming = 1;
    wait_commit(0);

    wait_start = core_cycle;
    while (depth_ready !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - wait_start > 20000) begin
        fail("depth_ready did not rise within 20000 cycles of the core reset");
        finish_run();
      end
    end

    // Frame 1's configuration, committed while frame 0 streams
    while (depth_index < COMMIT_ROW * WIDTH)
      @(negedge core_clk);
    commit_frame(1);
    wait_commit(1);
    last_allowed = 1;

    wait_start = core_cycle;
    while (alpha_index < PIXELS) begin
      @(negedge core_clk);
      if (core_cycle - wait_start > 3 * longint'(FRAMES) * ROUND * FRAME_PIXELS) begin
        fail($sformatf("alpha stopped at pixel %0d of %0d", alpha_index, PIXELS));
        finish_run();
      end
    end
    repeat (2000) @(negedge core_clk);
    if (depth_index != PIXELS || overlay_index != PIXELS)
      fail($sformatf("%0d depth and %0d overlay pixels taken, expected %0d", depth_index,
                     overlay_index, PIXELS));

    print_figures();
    check_counters();
    finish_run();
  end

  initial begin
    #12ms;
    fail("watchdog: the run passed 12 ms of simulated time");
    finish_run();
  end

endmodule
