// Scan shift in mid-frame on the RTL with its assertions on, then both resets and a checked frame.
module scan_assertions_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // BANK COUNT
`ifdef OCC_TB_BANKS
  localparam int BANKS = `OCC_TB_BANKS;
`else
  localparam int BANKS = 0;
`endif

  // CLOCK PERIODS
  // The core period comes from +core_period_ns and is rounded down to a
  // whole picosecond, as in the constraints (888 ps, or 833 ps for the speed
  // grade).
  localparam int HCLK_PERIOD_PS  = 4000;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int EDGE_MARGIN_PS  = 60;

  int core_period_ps = 888;
  int core_high_ps = 444;
  bit periods_set = 1'b0;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h100;
  localparam logic [31:0] ID_VALUE           = 32'h4F43_0001;
  localparam logic [3:0]  FRAME_IRQS         = 4'b0111;   // COMMIT_DONE, FRAME_IN, FRAME_OUT

  // SIZES
  localparam int WIDTH        = 1024;
  localparam int FIELDS       = 18;
  localparam int COUNTERS     = 9;
  localparam int MAX_FRAMES   = 16;
  localparam int MAX_PIXELS   = 256 * 1024;
  localparam int RESET_ROWS   = 1024;   // FRAME_ROWS after reset
  localparam int SWEEP        = 256;
  localparam int CHAINS       = 16;
  localparam int STALL_LIMIT  = 100000;

  localparam string COUNTER_NAMES [COUNTERS] = '{"FRAMES_IN", "FRAMES_OUT", "PIXELS_IN", "INVALID_PIXELS",
                                                 "RANGE_DROPS", "BAND_DROPS", "CLIPPED", "DEPTH_FRAMING",
                                                 "OVERLAY_FRAMING"};

  // CLOCKS
  // Each functional clock stops low when asked, after a whole cycle, so the
  // tester clock takes over both without a short pulse.
  logic    core_clk = 1'b0;
  logic    hclk = 1'b0;
  bit      functional = 1'b1;
  bit      core_stopped = 1'b0;
  bit      hclk_stopped = 1'b0;
  realtime last_core_edge = 0;
  realtime last_hclk_edge = 0;
  longint  core_cycle = 0;

  initial begin
    wait (periods_set);
    forever begin
      if (!functional) begin
        core_stopped = 1'b1;
        wait (functional);
        core_stopped = 1'b0;
      end
      #((core_period_ps - core_high_ps) * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase with the core clock.
  initial begin
    wait (periods_set);
    #1700ps;
    forever begin
      if (!functional) begin
        hclk_stopped = 1'b1;
        wait (functional);
        hclk_stopped = 1'b0;
      end
      #((HCLK_PERIOD_PS / 2) * 1ps);
      hclk = 1'b1;
      #((HCLK_PERIOD_PS / 2) * 1ps);
      hclk = 1'b0;
    end
  end

  always @(core_clk)
    last_core_edge = $realtime;

  always @(hclk)
    last_hclk_edge = $realtime;

  function automatic bit near_edge(realtime last, int period_ps);
    real since_ps;
    real half_ps;
    half_ps = period_ps / 2.0;
    since_ps = ($realtime - last) * 1000.0;
    while (since_ps >= half_ps)
      since_ps -= half_ps;
    return since_ps < EDGE_MARGIN_PS || half_ps - since_ps < EDGE_MARGIN_PS;
  endfunction

  // Keeps a reset edge 60 ps away from every clock edge, so the bench and
  // the synchronizers agree on the edge that first sees it.
  task automatic clear_of_edges();
    for (int step = 0; step < 40; step++) begin
      if (!near_edge(last_core_edge, core_period_ps) && !near_edge(last_hclk_edge, HCLK_PERIOD_PS))
        return;
      #(EDGE_MARGIN_PS * 1ps);
    end
  endtask

  // DUT
  logic              core_rst_n = 1'b0;
  logic              hresetn = 1'b0;
  logic              depth_valid = 1'b0;
  logic              depth_ready;
  logic [15:0]       depth_data = '0;
  logic              depth_sof = 1'b0;
  logic              depth_eol = 1'b0;
  logic              overlay_valid = 1'b0;
  logic              overlay_ready;
  logic [15:0]       overlay_data = '0;
  logic              overlay_sof = 1'b0;
  logic              alpha_valid;
  logic              alpha_ready = 1'b1;
  logic [7:0]        alpha_data;
  logic              alpha_sof;
  logic              alpha_eol;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic              irq;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
      $display("SCAN ASSERTIONS PASS");
    else
      $display("SCAN ASSERTIONS FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // CASE DATA
  // Bit 16 (bit 32, bit 8) marks a word that the file did not fill.
  string       case_root;
  string       case_name;
  int          case_frame;
  logic [32:0] frame_file [1 + FIELDS * MAX_FRAMES];
  logic [16:0] depth_file [MAX_PIXELS + 1];
  logic [16:0] overlay_file [MAX_PIXELS + 1];
  logic [8:0]  alpha_file [MAX_PIXELS + 1];
  logic [32:0] counter_file [COUNTERS * MAX_FRAMES + 1];
  logic [31:0] fields [FIELDS];
  int          case_rows;
  int          case_offset;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int clamp_rows(logic [31:0] value);
    if (value[10:0] < 16)
      return 16;
    if (value[10:0] > 1024)
      return 1024;
    return int'(value[10:0]);
  endfunction

  task automatic load_case();
    string folder;
    int    frames;
    int    pixels;
    folder = {case_root, "/", case_name, "/"};
    foreach (frame_file[i])
      frame_file[i] = {1'b1, 32'h0};
    foreach (depth_file[i]) begin
      depth_file[i] = 17'h10000;
      overlay_file[i] = 17'h10000;
      alpha_file[i] = 9'h100;
    end
    foreach (counter_file[i])
      counter_file[i] = {1'b1, 32'h0};

    if (!file_exists({folder, "frames.hex"}) || !file_exists({folder, "depth.hex"}) ||
        !file_exists({folder, "overlay.hex"}) || !file_exists({folder, "alpha.hex"}) ||
        !file_exists({folder, "frame_counters.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", case_name, folder));
      finish_run();
    end
    $readmemh({folder, "frames.hex"}, frame_file);
    $readmemh({folder, "depth.hex"}, depth_file);
    $readmemh({folder, "overlay.hex"}, overlay_file);
    $readmemh({folder, "alpha.hex"}, alpha_file);
    $readmemh({folder, "frame_counters.hex"}, counter_file);

    frames = int'(frame_file[0][31:0]);
    if (frame_file[0][32] || frames < 1 || frames > MAX_FRAMES || case_frame < 0 || case_frame >= frames) begin
      fail($sformatf("case %s: frame %0d is not among its %0d frames", case_name, case_frame, frames));
      finish_run();
    end

    // Rows of the frames before the chosen one give its place in the files.
    pixels = 0;
    for (int frame = 0; frame < frames; frame++) begin
      int rows;
      rows = clamp_rows(frame_file[1 + FIELDS * frame + 16][31:0]);
      if (frame == case_frame) begin
        case_offset = pixels;
        case_rows = rows;
        for (int field = 0; field < FIELDS; field++) begin
          if (frame_file[1 + FIELDS * frame + field][32])
            fail($sformatf("case %s: frames.hex lacks field %0d of frame %0d", case_name, field, frame));
          fields[field] = frame_file[1 + FIELDS * frame + field][31:0];
        end
      end
      pixels += rows * WIDTH;
    end
    if (pixels > MAX_PIXELS) begin
      fail($sformatf("case %s: %0d pixels exceed the bench's %0d", case_name, pixels, MAX_PIXELS));
      finish_run();
    end
    if (depth_file[pixels - 1][16] || overlay_file[pixels - 1][16] || alpha_file[pixels - 1][8])
      fail($sformatf("case %s: depth, overlay or alpha does not hold %0d pixels", case_name, pixels));
    for (int index = 0; index < COUNTERS; index++)
      if (counter_file[COUNTERS * case_frame + index][32])
        fail($sformatf("case %s: frame_counters.hex lacks the counters of frame %0d", case_name, case_frame));
    if (errors > 0)
      finish_run();
    $display("case %s frame %0d: %0d rows, gain %0d, band base %0d", case_name, case_frame, case_rows,
             fields[17], $signed(fields[14][11:0]));
  endtask

  // Before a shift the frame has the reset value of FRAME_ROWS. Its depth
  // repeats the case frame's rows with every odd pixel made invalid, so that
  // valid and invalid pixels alternate in the pipeline when the shift starts.
  function automatic int case_index(int pixel);
    return case_offset + ((pixel / WIDTH) % case_rows) * WIDTH + pixel % WIDTH;
  endfunction

  // STREAMS
  typedef enum {POWER_UP, STREAMING, SHIFT, CHECKING} stage_t;

  stage_t stage = POWER_UP;
  int     frame_pixels = 0;
  int     depth_made = 0;
  int     depth_sent = 0;
  int     pace = 0;
  bit     depth_taken = 1'b0;
  int     overlay_sent = 0;
  bit     overlay_taken = 1'b0;
  int     alpha_count = 0;
  int     alpha_errors = 0;
  longint last_transfer = 0;
  longint last_depth = 0;

  // Each stream starts the frame again, as the neighbours do when the core
  // is reset.
  function automatic void restart_streams(int pixels);
    frame_pixels = pixels;
    depth_made = 0;
    depth_sent = 0;
    pace = 0;
    depth_taken = 1'b1;
    overlay_sent = 0;
    overlay_taken = 1'b1;
    alpha_count = 0;
    alpha_errors = 0;
    last_transfer = core_cycle;
  endfunction

  // DRIVERS
  // Depth is made at one pixel every four cycles and waits with valid high,
  // overlay is always offered, and alpha is always ready.
  always @(negedge core_clk) begin
    if (stage == STREAMING || stage == CHECKING) begin
      if (pace == 0) begin
        if (depth_made < frame_pixels)
          depth_made++;
        pace = 3;
      end else begin
        pace--;
      end

      if (!depth_valid || depth_taken) begin
        depth_taken = 1'b0;
        if (depth_sent < depth_made) begin
          depth_valid <= 1'b1;
          depth_data <= stage == STREAMING && depth_sent % 2 == 1 ? 16'h0 : depth_file[case_index(depth_sent)][15:0];
          depth_sof <= depth_sent == 0;
          depth_eol <= depth_sent % WIDTH == WIDTH - 1;
        end else begin
          depth_valid <= 1'b0;
          depth_sof <= 1'b0;
          depth_eol <= 1'b0;
        end
      end

      if (!overlay_valid || overlay_taken) begin
        overlay_taken = 1'b0;
        if (overlay_sent < frame_pixels) begin
          overlay_valid <= 1'b1;
          overlay_data <= overlay_file[case_index(overlay_sent)][15:0];
          overlay_sof <= overlay_sent == 0;
        end else begin
          overlay_valid <= 1'b0;
          overlay_sof <= 1'b0;
        end
      end
    end
  end

  // MONITORS
  int     reset_edges = 0;
  longint release_cycle = 0;
  longint ready_cycle = -1;      // depth_ready first high after the last resets
  bit     ready_watch = 1'b0;
  bit     irq_watch = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst_n) begin
      reset_edges++;
    end else begin
      if (reset_edges > 0)
        release_cycle = core_cycle;
      reset_edges = 0;
    end

    // No handshake from the third edge of the core reset until the sweep
    // has ended
    if (ready_watch) begin
      if (!core_rst_n && reset_edges >= 3 &&
          (depth_ready !== 1'b0 || overlay_ready !== 1'b0 || alpha_valid !== 1'b0))
        fail($sformatf("core reset edge %0d: depth_ready %b, overlay_ready %b, alpha_valid %b", reset_edges,
                       depth_ready, overlay_ready, alpha_valid));
      if (core_rst_n && ready_cycle < 0 && depth_ready !== 1'b0) begin
        ready_cycle = core_cycle;
        if (depth_ready !== 1'b1 || core_cycle - release_cycle < SWEEP)
          fail($sformatf("depth_ready is %b %0d cycles after the resets, before the %0d-cycle sweep", depth_ready,
                         core_cycle - release_cycle, SWEEP));
      end
    end

    if (stage == STREAMING || stage == CHECKING) begin
      if (depth_valid && depth_ready === 1'b1) begin
        depth_sent++;
        depth_taken = 1'b1;
        last_transfer = core_cycle;
        last_depth = core_cycle;
      end
      if (overlay_valid && overlay_ready === 1'b1) begin
        overlay_sent++;
        overlay_taken = 1'b1;
        last_transfer = core_cycle;
      end
      if (alpha_valid === 1'b1) begin
        last_transfer = core_cycle;
        check_alpha();
      end else if (alpha_valid !== 1'b0 && core_rst_n) begin
        fail($sformatf("alpha_valid is %b", alpha_valid));
      end
      if (core_cycle - last_transfer > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d core cycles (depth %0d, overlay %0d, alpha %0d of %0d)",
                       STALL_LIMIT, depth_sent, overlay_sent, alpha_count, frame_pixels));
        finish_run();
      end
    end
  end

  // Before a shift only the marks are checked, since no case holds a frame
  // of the reset configuration. After the resets every alpha pixel is
  // compared with the case.
  function automatic void check_alpha();
    int         row;
    int         column;
    logic [7:0] expected;
    row = alpha_count / WIDTH;
    column = alpha_count % WIDTH;
    if (alpha_count >= frame_pixels) begin
      fail($sformatf("alpha 0x%02h beyond the frame's %0d pixels", alpha_data, frame_pixels));
      return;
    end
    expected = stage == CHECKING ? alpha_file[case_offset + alpha_count][7:0] : alpha_data;
    if (alpha_data !== expected || alpha_sof !== (alpha_count == 0) || alpha_eol !== (column == WIDTH - 1)) begin
      alpha_errors++;
      fail($sformatf("alpha at row %0d column %0d: 0x%02h sof %b eol %b, expected 0x%02h sof %b eol %b", row,
                     column, alpha_data, alpha_sof, alpha_eol, expected, alpha_count == 0, column == WIDTH - 1));
    end
    alpha_count++;
  endfunction

  always @(negedge hclk) begin
    if (irq_watch && irq !== 1'b0)
      fail($sformatf("irq is %b with IRQ_ENABLE at its reset value", irq));
    if (hresetn && stage != POWER_UP && stage != SHIFT && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // AHB-LITE MASTER
  // Address and write data change at the falling edge of hclk, and read data
  // is taken at the falling edge inside the data phase. Transfers run back to
  // back.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   transfers[$];
  logic [31:0] read_data[$];
  bit          release_resets = 1'b0;   // both resets rise with the first address phase
  realtime     released = 0;

  task automatic bus_run();
    read_data = {};
    for (int slot = 0; slot <= transfers.size(); slot++) begin
      @(negedge hclk);
      if (slot == 0 && release_resets) begin
        clear_of_edges();
        hresetn = 1'b1;
        core_rst_n = 1'b1;
        release_resets = 1'b0;
        released = $realtime;
      end
      if (slot > 0) begin
        read_data.push_back(ahb_hrdata);
        ahb_hwdata = transfers[slot - 1].write ? transfers[slot - 1].data : 32'h0;
      end
      if (slot < transfers.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = transfers[slot].write;
        ahb_haddr = transfers[slot].address;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'h0;
      end
    end
    @(negedge hclk);
    ahb_hwdata = 32'h0;
  endtask

  function automatic transfer_t write_transfer(logic [11:0] address, logic [31:0] data);
    return '{write: 1'b1, address: address, data: data};
  endfunction

  function automatic transfer_t read_transfer(logic [11:0] address);
    return '{write: 1'b0, address: address, data: 32'h0};
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    transfers = {read_transfer(address)};
    bus_run();
    data = read_data[0];
  endtask

  function automatic logic [11:0] field_address(int field);
    if (field < 12)
      return 12'h040 + 12'(16 * (field / 4) + 4 * (field % 4));
    return 12'h080 + 12'(4 * (field - 12));
  endfunction

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // RESETS
  // Both resets fall together, clear of the clock edges, and stay low for 8
  // core and 3 fabric cycles. The streams drop their place once the core can
  // take no more transfers. The caller releases both with its first transfer.
  realtime fell = 0;

  task automatic both_resets_low(stage_t next);
    clear_of_edges();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    fell = $realtime;
    ready_cycle = -1;
    irq_watch = 1'b0;
    fork
      repeat (8) @(posedge core_clk);
      repeat (3) @(posedge hclk);
      #((8 * core_period_ps > 3 * HCLK_PERIOD_PS ? 8 * core_period_ps : 3 * HCLK_PERIOD_PS) * 1ps);
      begin
        wait (reset_edges >= 3);
        @(negedge core_clk);
        stage = next;
        restart_streams(next == CHECKING ? case_rows * WIDTH : 0);
      end
    join
    release_resets = 1'b1;
  endtask

  // SEQUENCE STEPS
  // Both resets as at power-up, and the core loads the reset configuration
  // by itself. The first time they are low from time zero.
  task automatic power_up(bit first);
    logic [31:0] value;
    if (first)
      hclk_wait(6);
    else
      both_resets_low(POWER_UP);
    release_resets = 1'b1;
    transfers = {read_transfer(ID_ADDRESS)};
    bus_run();
    ready_watch = 1'b1;
    irq_watch = 1'b1;
    if (read_data[0] !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h after the resets", read_data[0]));
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS_ADDRESS, value);
      if (value[0] === 1'b1) begin
        $display("core ready at %0.3f ns, %0d cycles after the resets", $realtime, core_cycle - release_cycle);
        return;
      end
    end
    fail("STATUS.CORE_READY still reads 0 after 200 polls");
    finish_run();
  endtask

  // Both functional clocks stop low, the tester clock drives both at 10 ns
  // with scan_en and test_mode high and random scan_in, and the functional
  // clocks start again with scan_en low. The resets stay high, and the
  // stream inputs are held at zero until the streams restart in the reset.
  task automatic scan_shift(int number, int cycles);
    if (core_cycle - last_depth > 8 || alpha_count == 0)
      fail($sformatf("the shift does not start in a streaming frame (last depth transfer %0d cycles ago, %0d alpha)",
                     core_cycle - last_depth, alpha_count));
    stage = SHIFT;
    irq_watch = 1'b0;
    functional = 1'b0;
    wait (core_stopped && hclk_stopped);
    $display("shift %0d of %0d cycles at %0.3f ns after depth pixel %0d (row %0d, column %0d), with %0d alpha pixels out",
             number, cycles, $realtime, depth_sent - 1, (depth_sent - 1) / WIDTH, (depth_sent - 1) % WIDTH, alpha_count);
    depth_valid = 1'b0;
    depth_data = '0;
    depth_sof = 1'b0;
    depth_eol = 1'b0;
    overlay_valid = 1'b0;
    overlay_data = '0;
    overlay_sof = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      #((SHIFT_PERIOD_PS / 2) * 1ps);
      core_clk = 1'b1;
      hclk = 1'b1;
      #((SHIFT_PERIOD_PS / 2) * 1ps);
      core_clk = 1'b0;
      hclk = 1'b0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("shift %0d ends at %0d ps", number, longint'($realtime * 1000.0));
    #((SHIFT_PERIOD_PS / 2) * 1ps);
    functional = 1'b1;
  endtask

  // Four core cycles after the shift both resets fall, and they rise with
  // the first write of the case frame's configuration. The commit must reach
  // the core before the sweep ends, so that the first frame is armed with it.
  task automatic resets_after_shift();
    logic [31:0] value;
    repeat (4) @(posedge core_clk);
    #((core_period_ps / 4) * 1ps);
    both_resets_low(CHECKING);

    // Printed once the core reset has acted, so in the log this line follows
    // every assertion of the cycles between the shift and that reset.
    $display("resets fell at %0d ps", longint'(fell * 1000.0));

    transfers = {};
    for (int field = 0; field < FIELDS; field++)
      transfers.push_back(write_transfer(field_address(field), fields[field]));
    transfers.push_back(write_transfer(CONTROL_ADDRESS, 32'h1));
    bus_run();
    irq_watch = 1'b1;
    $display("both resets low for %0.3f ns, the case frame's configuration written %0.3f ns after", released - fell,
             $realtime - released);

    for (int poll = 0; poll < 100; poll++) begin
      reg_read(CONTROL_ADDRESS, value);
      if (value[0] === 1'b0)
        break;
    end
    if (value[0] !== 1'b0) begin
      fail("CONTROL.COMMIT still reads 1 after 100 polls");
      finish_run();
    end
    if (ready_cycle >= 0) begin
      fail($sformatf("the commit ended after depth_ready rose %0d cycles after the resets, so the frame was armed without it",
                     ready_cycle - release_cycle));
      finish_run();
    end
    $display("commit done %0d core cycles after the resets", core_cycle - release_cycle);
  endtask

  // The case frame's counters from a fresh snapshot, and the interrupts that
  // the commit and the frame set
  task automatic check_registers();
    logic [31:0] expected;
    hclk_wait(60);
    transfers = {};
    for (int index = 0; index < COUNTERS; index++)
      transfers.push_back(read_transfer(COUNTER_ADDRESS + 12'(4 * index)));
    transfers.push_back(read_transfer(IRQ_STATUS_ADDRESS));
    bus_run();
    for (int index = 0; index < COUNTERS; index++) begin
      expected = counter_file[COUNTERS * case_frame + index][31:0];
      if (read_data[index] !== expected)
        fail($sformatf("%s reads %0d after the frame, the model gives %0d", COUNTER_NAMES[index], read_data[index],
                       expected));
    end
    if (read_data[COUNTERS] !== 32'(FRAME_IRQS))
      fail($sformatf("IRQ_STATUS reads 0x%01h after the frame, expected 0x%01h", read_data[COUNTERS], FRAME_IRQS));
  endtask

  // RUN
  // The shifts start once depth pixels 299, 300 and 311 of row 10 are in.
  // The first two are a pixel apart, so one finds a valid pixel's footprint
  // in the splat with an invalid pixel behind it and the other the reverse.
  // The third comes just before a footprint that crosses a 16-pixel word,
  // which takes a six-cycle round at four banks.
  // The last two shifts repeat the first two with 7 cycles in place of 1,500.
  // They end while a valid pixel whose depth the shift replaced with zero is
  // still on its way to the banks, so its request reaches a bank in the
  // functional cycles after scan_en falls, before the core reset acts. This
  // holds for 4 to 10 shift cycles at eight banks, 6 to 10 at four banks and
  // 5 to 11 for the speed grade.
  localparam int SHIFT_ROW = 10;
  localparam int SHIFTS = 5;
  localparam int SHIFT_COLUMNS [SHIFTS] = '{299, 300, 311, 299, 300};
  localparam int SHIFT_LENGTHS [SHIFTS] = '{1500, 1500, 1500, 7, 7};

  int seed;

  initial begin
    real period_ns;
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_period_ps = int'($floor(period_ns * 1000.0 + 0.001));
      core_high_ps = core_period_ps / 2;
    end
    periods_set = 1'b1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "reset";
    if (!$value$plusargs("frame=%d", case_frame))
      case_frame = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("%0d banks, bench define OCC_TB_BANKS %0d, core clock %0d ps", dut.BANKS, BANKS, core_period_ps);
    if (dut.BANKS != BANKS) begin
      fail($sformatf("the RTL has %0d banks and the bench define OCC_TB_BANKS is %0d", dut.BANKS, BANKS));
      finish_run();
    end
    load_case();

    for (int shift = 0; shift < SHIFTS; shift++) begin
      power_up(shift == 0);
      restart_streams(RESET_ROWS * WIDTH);
      stage = STREAMING;
      while (depth_sent <= SHIFT_ROW * WIDTH + SHIFT_COLUMNS[shift])
        @(negedge core_clk);

      scan_shift(shift + 1, SHIFT_LENGTHS[shift]);
      resets_after_shift();

      // The case frame, then a quiet spell in which no more alpha may come.
      // Alpha can end before the last source rows are in.
      wait (alpha_count >= frame_pixels && depth_sent >= frame_pixels && overlay_sent >= frame_pixels);
      $display("frame out at %0.3f ns: %0d pixels, %0d alpha errors", $realtime, alpha_count, alpha_errors);
      core_wait(2000);
      check_registers();
    end
    finish_run();
  end

  initial begin
    #2ms;
    fail("watchdog: the run passed 2 ms of simulated time");
    finish_run();
  end

endmodule
