module occ_rounds_tb;

  // REGISTER MAP
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h100;
  localparam logic [11:0] STALL_ADDRESS   = 12'h124;

  localparam int FIELDS         = 18;
  localparam int COUNTERS       = 9;
  localparam int WIDTH          = 1024;
  localparam int MAX_FRAMES     = 8;
  localparam int MAX_ROWS       = 128;
  localparam int MAX_PIXELS     = MAX_ROWS * WIDTH;
  localparam int ROUND          = 4;
  localparam int CROSSING_EXTRA = 2;     // cycles a six-cycle round adds at four banks
  localparam int WINDOW_ROWS    = 15;
  localparam int ROW_TOLERANCE  = 3;     // cycles a row's time may miss its rounds by
  localparam int SETTLE_PIXELS  = 16;    // pixels whose rounds decide a transfer's spacing
  localparam longint SWEEP      = 256;

`ifdef OCC_TB_BANKS
  localparam int BANKS = `OCC_TB_BANKS;
`else
  localparam int BANKS = 0;
`endif

  // CLOCKS
  real    core_period = 0.888;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  longint core_cycle = 0;
  realtime last_core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #2.0 hclk = ~hclk;
  end

  // Keeps a reset edge at least 60 ps away from every core clock edge.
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
  logic [31:0] ahb_hwdata = '0;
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
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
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
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CASE DATA
  // Bit 16 (bit 32, bit 8, bit 1024) marks a word that the file did not fill.
  string          case_root;
  string          case_name;
  logic [32:0]    frame_file [1 + FIELDS * MAX_FRAMES + 1];
  logic [16:0]    depth_file [MAX_PIXELS + 1];
  logic [16:0]    overlay_file [MAX_PIXELS + 1];
  logic [8:0]     alpha_file [MAX_PIXELS + 1];
  logic [32:0]    counter_file [COUNTERS + 1];
  logic [32:0]    frame_counter_file [COUNTERS * MAX_FRAMES + 1];
  logic [WIDTH:0] crossing_file [MAX_ROWS + 1];
  int             case_frames = 0;
  int             frame_rows [MAX_FRAMES];
  int             frame_row_offset [MAX_FRAMES];
  logic [31:0]    frame_fields [MAX_FRAMES][FIELDS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string names [7] = '{"frames.hex", "depth.hex", "overlay.hex", "alpha.hex", "counters.hex",
                         "frame_counters.hex", "crossings.hex"};
    int    rows;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    foreach (names[index])
      if (!file_exists({folder, names[index]})) begin
        fail($sformatf("case %s: %s is missing", name, names[index]));
        finish_run();
      end
    foreach (frame_file[i])
      frame_file[i] = {1'b1, 32'h0};
    foreach (depth_file[i]) begin
      depth_file[i] = 17'h10000;
      overlay_file[i] = 17'h10000;
      alpha_file[i] = 9'h100;
    end
    foreach (counter_file[i])
      counter_file[i] = {1'b1, 32'h0};
    foreach (frame_counter_file[i])
      frame_counter_file[i] = {1'b1, 32'h0};
    foreach (crossing_file[i])
      crossing_file[i] = {1'b1, {WIDTH{1'b0}}};
    $readmemh({folder, "frames.hex"}, frame_file);
    $readmemh({folder, "depth.hex"}, depth_file);
    $readmemh({folder, "overlay.hex"}, overlay_file);
    $readmemh({folder, "alpha.hex"}, alpha_file);
    $readmemh({folder, "counters.hex"}, counter_file);
    $readmemh({folder, "frame_counters.hex"}, frame_counter_file);
    $readmemh({folder, "crossings.hex"}, crossing_file);

    case_frames = int'(frame_file[0][31:0]);
    if (frame_file[0][32] || case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: frame count %0d is not 1 to %0d", name, case_frames, MAX_FRAMES));
      finish_run();
    end
    rows = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      for (int field = 0; field < FIELDS; field++)
        frame_fields[frame][field] = frame_file[1 + FIELDS * frame + field][31:0];
      frame_rows[frame] = int'(frame_fields[frame][16][10:0]);
      frame_row_offset[frame] = rows;
      rows += frame_rows[frame];
    end
    if (rows > MAX_ROWS || depth_file[rows * WIDTH - 1][16] || !depth_file[rows * WIDTH][16] ||
        alpha_file[rows * WIDTH - 1][8] || crossing_file[rows - 1][WIDTH] || !crossing_file[rows][WIDTH]) begin
      fail($sformatf("case %s: the files do not hold %0d rows", name, rows));
      finish_run();
    end
    $display("case %s: %0d frames, %0d rows", name, case_frames, rows);
  endtask

  function automatic int pixel_index(int frame, int pixel);
    return frame_row_offset[frame] * WIDTH + pixel;
  endfunction

  // Cycles of a source row's rounds at the bench's bank count
  function automatic longint row_rounds(int frame, int row);
    longint six;
    six = BANKS == 4 ? longint'($countones(crossing_file[frame_row_offset[frame] + row][WIDTH-1:0])) : 0;
    return longint'(ROUND * WIDTH) + CROSSING_EXTRA * six;
  endfunction

  function automatic bit six_cycle(int frame, int pixel);
    return BANKS == 4 && crossing_file[frame_row_offset[frame] + pixel / WIDTH][pixel % WIDTH] === 1'b1;
  endfunction

  function automatic bit same_rounds(int frame, int row);
    return crossing_file[frame_row_offset[frame] + row] === crossing_file[frame_row_offset[frame] + row - 1];
  endfunction

  // AHB-LITE MASTER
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
      if (slot > 0 && slot <= count) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: hreadyout %b hresp %b at 0x%03h", ahb_hreadyout, ahb_hresp,
                         ahb_ops[slot - 1].address));
        ahb_reads.push_back(ahb_hrdata);
        ahb_hwdata = ahb_ops[slot - 1].write ? ahb_ops[slot - 1].data : 32'h0;
      end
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

  task automatic commit_frame(int frame, bit wait_done = 1);
    ahb_ops = {};
    for (int field = 0; field < FIELDS; field++)
      ahb_ops.push_back('{write: 1'b1, address: field_address(field), data: frame_fields[frame][field]});
    ahb_ops.push_back('{write: 1'b1, address: CONTROL_ADDRESS, data: 32'h1});
    ahb_run();
    if (wait_done)
      wait_commit(frame);
  endtask

  // A commit ends only once the core half of the crossing is out of reset.
  task automatic wait_commit(int frame);
    logic [31:0] value;
    for (int poll = 0; poll < 500; poll++) begin
      reg_read(CONTROL_ADDRESS, value);
      if (value[0] === 1'b0)
        return;
    end
    fail($sformatf("the commit of frame %0d did not end", frame));
  endtask

  // STREAMS
  // Depth is offered whenever a pixel is left, so the block sets the pace.
  // A frame's last pixel waits until the next frame's configuration is in.
  int     stream_frames[$];
  int     armed = 0;                   // positions below this may send their last pixel
  bit     streaming = 0;
  int     depth_position = 0;
  int     depth_pixel = 0;
  bit     depth_taken = 0;
  int     overlay_position = 0;
  int     overlay_pixel = 0;
  bit     overlay_taken = 0;
  int     alpha_position = 0;
  int     alpha_pixel = 0;
  int     alpha_frame_errors = 0;
  longint last_depth_cycle = -100;
  longint last_progress = 0;
  longint count_stall = 0;
  longint row_end [longint];           // position * MAX_ROWS + row: cycle of the row's last transfer
  int     interval_history [$];        // spacing of the latest depth transfers
  bit     spacing_checks = 0;
  longint last_interval = 0;
  int     steady_transfers = 0;
  int     crossing_transfers = 0;

  // reset watch
  int     reset_edges = 0;
  longint release_cycle = 0;
  bit     depth_blocked = 0;
  bit     overlay_blocked = 0;
  bit     alpha_blocked = 0;

  function automatic void flush_streams();
    stream_frames = {};
    armed = 0;
    depth_position = 0;
    depth_pixel = 0;
    depth_taken = 1;
    overlay_position = 0;
    overlay_pixel = 0;
    overlay_taken = 1;
    alpha_position = 0;
    alpha_pixel = 0;
    alpha_frame_errors = 0;
    count_stall = 0;
    row_end.delete();
  endfunction

  // MONITORS
  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge = $realtime;

    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 3) begin
        depth_blocked = 1;
        overlay_blocked = 1;
        alpha_blocked = 1;
      end
    end else begin
      if (reset_edges > 0)
        release_cycle = core_cycle;
      reset_edges = 0;
      if (depth_blocked && depth_ready === 1'b1) begin
        depth_blocked = 0;
        if (core_cycle - release_cycle < SWEEP)
          fail($sformatf("depth_ready rose %0d cycles after the reset, before the sweep",
                         core_cycle - release_cycle));
      end
      if (overlay_blocked && overlay_ready === 1'b1)
        overlay_blocked = 0;
      if (alpha_blocked && alpha_valid === 1'b1)
        alpha_blocked = 0;
    end

    // depth
    if (depth_valid && depth_ready !== 1'b1)
      count_stall++;
    if (depth_valid && depth_ready === 1'b1) begin
      last_progress = core_cycle;
      if (depth_blocked)
        fail($sformatf("depth transfer completed %0d core edges after core_rst_n fell", reset_edges));
      if (core_cycle - last_depth_cycle < ROUND)
        fail($sformatf("depth transfers %0d cycles apart, more than one per round",
                       core_cycle - last_depth_cycle));
      if (spacing_checks && depth_position < stream_frames.size())
        check_spacing(stream_frames[depth_position], depth_pixel, core_cycle - last_depth_cycle);
      interval_history.push_back(int'(core_cycle - last_depth_cycle));
      if (interval_history.size() > 12)
        void'(interval_history.pop_front());
      last_depth_cycle = core_cycle;
      depth_taken = 1;
      if (depth_position < stream_frames.size()) begin
        if (depth_pixel % WIDTH == WIDTH - 1)
          row_end[longint'(depth_position) * MAX_ROWS + depth_pixel / WIDTH] = core_cycle;
        if (depth_pixel == frame_rows[stream_frames[depth_position]] * WIDTH - 1) begin
          depth_position++;
          depth_pixel = 0;
        end else begin
          depth_pixel++;
        end
      end
    end

    // overlay
    if (overlay_valid && overlay_ready === 1'b1) begin
      last_progress = core_cycle;
      if (overlay_blocked)
        fail("overlay transfer completed during the core reset");
      overlay_taken = 1;
      if (overlay_position < stream_frames.size()) begin
        if (overlay_pixel == frame_rows[stream_frames[overlay_position]] * WIDTH - 1) begin
          overlay_position++;
          overlay_pixel = 0;
        end else begin
          overlay_pixel++;
        end
      end
    end

    // alpha
    if (streaming && alpha_valid === 1'b1 && alpha_ready) begin
      last_progress = core_cycle;
      if (alpha_blocked)
        fail("alpha transfer completed during the core reset");
      check_alpha();
    end
  end

  // TRANSFER SPACING
  // Once 16 pixels in a row have taken four-cycle rounds, the input takes a
  // pixel exactly one round after the last. Once 16 in a row of one source
  // row have taken six-cycle rounds, the FIFO is full and the input takes
  // two pixels in three rounds, 4 and 8 cycles apart in turn. A row's first
  // three pixels may wait for the admission rule, and a frame's last pixel
  // waits for the bench's commit.
  function automatic void check_spacing(int frame, int pixel, longint interval);
    int  six;
    bit  crossing_run;
    crossing_run = 0;
    if (pixel % WIDTH >= 3 && pixel >= SETTLE_PIXELS && pixel != frame_rows[frame] * WIDTH - 1) begin
      six = 0;
      for (int back = 1; back <= SETTLE_PIXELS; back++)
        six += six_cycle(frame, pixel - back);
      if (six == 0) begin
        steady_transfers++;
        if (interval != ROUND)
          fail($sformatf("transfer spacing: %s frame %0d row %0d column %0d went in %0d cycles after the pixel before, after %0d four-cycle rounds",
                         case_name, frame, pixel / WIDTH, pixel % WIDTH, interval, SETTLE_PIXELS));
      end else if (six == SETTLE_PIXELS && pixel % WIDTH >= SETTLE_PIXELS) begin
        crossing_run = 1;
        crossing_transfers++;
        if ((interval != ROUND && interval != 2 * ROUND) || interval == last_interval)
          fail($sformatf("transfer spacing: %s frame %0d row %0d column %0d went in %0d cycles after the pixel before (%0d before that), after %0d six-cycle rounds",
                         case_name, frame, pixel / WIDTH, pixel % WIDTH, interval, last_interval, SETTLE_PIXELS));
      end
    end
    last_interval = crossing_run ? interval : 0;
  endfunction

  function automatic void check_alpha();
    int frame;
    int column;
    logic [7:0] expected;
    if (alpha_position >= stream_frames.size()) begin
      fail($sformatf("alpha 0x%02h beyond the %0d frames sent", alpha_data, stream_frames.size()));
      return;
    end
    frame = stream_frames[alpha_position];
    column = alpha_pixel % WIDTH;
    expected = alpha_file[pixel_index(frame, alpha_pixel)][7:0];
    if (alpha_data !== expected || alpha_sof !== (alpha_pixel == 0) || alpha_eol !== (column == WIDTH - 1)) begin
      alpha_frame_errors++;
      fail($sformatf("alpha of %s frame %0d (list %0d) row %0d column %0d: 0x%02h sof %b eol %b, expected 0x%02h",
                     case_name, frame, alpha_position, alpha_pixel / WIDTH, column, alpha_data, alpha_sof,
                     alpha_eol, expected));
    end
    if (alpha_pixel == frame_rows[frame] * WIDTH - 1) begin
      $display("frame %0d of %s (list %0d) out at cycle %0d: %0d alpha errors", frame, case_name,
               alpha_position, core_cycle, alpha_frame_errors);
      alpha_frame_errors = 0;
      alpha_position++;
      alpha_pixel = 0;
    end else begin
      alpha_pixel++;
    end
  endfunction

  // DRIVERS
  always @(negedge core_clk) begin
    bit offer;
    int frame;

    if (streaming && last_progress > 0 && core_cycle - last_progress > 300000) begin
      fail($sformatf("watchdog: no transfer for 300000 core cycles (depth list %0d pixel %0d, alpha list %0d pixel %0d)",
                     depth_position, depth_pixel, alpha_position, alpha_pixel));
      finish_run();
    end

    if (!depth_valid || depth_taken) begin
      depth_taken = 0;
      offer = streaming && depth_position < stream_frames.size();
      if (offer) begin
        frame = stream_frames[depth_position];
        if (depth_pixel == frame_rows[frame] * WIDTH - 1 && armed <= depth_position)
          offer = 0;
      end
      if (offer) begin
        depth_valid <= 1'b1;
        depth_data <= depth_file[pixel_index(frame, depth_pixel)][15:0];
        depth_sof <= depth_pixel == 0;
        depth_eol <= depth_pixel % WIDTH == WIDTH - 1;
      end else begin
        depth_valid <= 1'b0;
        depth_sof <= 1'b0;
        depth_eol <= 1'b0;
      end
    end

    if (!overlay_valid || overlay_taken) begin
      overlay_taken = 0;
      if (streaming && overlay_position < stream_frames.size()) begin
        frame = stream_frames[overlay_position];
        overlay_valid <= 1'b1;
        overlay_data <= overlay_file[pixel_index(frame, overlay_pixel)][15:0];
        overlay_sof <= overlay_pixel == 0;
      end else begin
        overlay_valid <= 1'b0;
        overlay_sof <= 1'b0;
      end
    end

    alpha_ready <= streaming;
  end

  function automatic string spacing();
    string text;
    text = "";
    foreach (interval_history[index])
      text = {text, index == 0 ? "" : " ", $sformatf("%0d", interval_history[index])};
    return text;
  endfunction

  // SEQUENCES
  task automatic power_up();
    flush_streams();
    repeat (6) @(negedge hclk);
    clear_of_core_edges();
    hresetn = 1'b1;
    commit_frame(0, 0);
    @(negedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    streaming = 1;
    wait_commit(0);
    wait_core_ready("power-up");
  endtask

  task automatic wait_core_ready(string what);
    longint start;
    start = core_cycle;
    while (depth_ready !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: depth_ready did not rise within 20000 cycles", what));
        finish_run();
      end
    end
    last_progress = core_cycle;
  endtask

  task automatic wait_depth(int position, int pixel);
    while (depth_position < position || (depth_position == position && depth_pixel <= pixel))
      @(negedge core_clk);
  endtask

  task automatic wait_alpha(int position);
    while (alpha_position < position)
      @(negedge core_clk);
  endtask

  // Streams the case's frames in order, committing each next configuration
  // at row 3 of the frame before it.
  task automatic run_frames();
    for (int frame = 0; frame < case_frames; frame++)
      stream_frames.push_back(frame);
    for (int frame = 0; frame < case_frames; frame++) begin
      wait_depth(frame, 3 * WIDTH);
      if (frame + 1 < case_frames)
        commit_frame(frame + 1);
      armed = frame + 1;
    end
    wait_alpha(case_frames);
  endtask

  // ROUND LENGTHS AT THE PORT
  // Once the eye-pixel FIFO is full, the input takes a pixel each time the
  // splat starts one, so a source row's time is the sum of the rounds of the
  // pixels that the FIFO holds back. Where a row's rounds equal the row's
  // before it, that sum is the row's own.
  task automatic check_rounds(int position);
    int     frame;
    int     rows;
    int     checked;
    longint measured_total;
    longint expected_total;
    frame = stream_frames[position];
    rows = frame_rows[frame];
    checked = 0;
    measured_total = 0;
    expected_total = 0;
    for (int row = 2; row < rows; row++) begin
      longint measured;
      longint expected;
      if (!same_rounds(frame, row))
        continue;
      if (!row_end.exists(longint'(position) * MAX_ROWS + row) ||
          !row_end.exists(longint'(position) * MAX_ROWS + row - 1)) begin
        fail($sformatf("round lengths: list %0d row %0d has no end time", position, row));
        return;
      end
      measured = row_end[longint'(position) * MAX_ROWS + row] - row_end[longint'(position) * MAX_ROWS + row - 1];
      expected = row_rounds(frame, row);
      if (measured > expected + ROW_TOLERANCE || measured < expected - ROW_TOLERANCE)
        fail($sformatf("round lengths: %s frame %0d (list %0d) row %0d took %0d cycles, its rounds give %0d",
                       case_name, frame, position, row, measured, expected));
      measured_total += measured;
      expected_total += expected;
      checked++;
    end
    $display("round lengths: %s frame %0d (list %0d): %0d rows in %0d cycles, their rounds give %0d",
             case_name, frame, position, checked, measured_total, expected_total);
    if (measured_total > expected_total + ROW_TOLERANCE || measured_total < expected_total - ROW_TOLERANCE)
      fail($sformatf("round lengths: %s frame %0d (list %0d) took %0d cycles over %0d rows, the rounds give %0d",
                     case_name, frame, position, measured_total, checked, expected_total));
  endtask

  // Cycles per 1,000 pixels from the last pixel of row 14 to the frame's
  // last, as the workload figure, against the same window's rounds.
  task automatic print_figure();
    longint worst;
    longint worst_expected;
    worst = 0;
    worst_expected = 0;
    foreach (stream_frames[position]) begin
      int     frame;
      longint window;
      longint expected;
      longint measured;
      frame = stream_frames[position];
      if (frame_rows[frame] <= WINDOW_ROWS)
        continue;
      window = longint'(frame_rows[frame] - WINDOW_ROWS) * WIDTH;
      expected = 0;
      for (int row = WINDOW_ROWS; row < frame_rows[frame]; row++)
        expected += row_rounds(frame, row);
      expected = (expected * 1000 + window / 2) / window;
      measured = row_end[longint'(position) * MAX_ROWS + frame_rows[frame] - 1] -
                 row_end[longint'(position) * MAX_ROWS + WINDOW_ROWS - 1];
      measured = (measured * 1000 + window / 2) / window;
      $display("%s frame %0d (list %0d): %0d cycles per 1,000 pixels from row 15, the rounds give %0d",
               case_name, frame, position, measured, expected);
      if (measured > worst) begin
        worst = measured;
        worst_expected = expected;
      end
    end
    $display("FIGURE cycles_per_kpixel %0d", worst);
    $display("expected cycles_per_kpixel %0d", worst_expected);
  endtask

  // STALL_CYCLES across a reset edge depends on the synchronizer, so the
  // reset run leaves it out.
  task automatic check_counters(string what, bit check_stall = 1);
    logic [31:0] expected [COUNTERS];
    logic [31:0] value;
    repeat (60) @(negedge hclk);
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = 0;
      foreach (stream_frames[position])
        expected[index] += frame_counter_file[COUNTERS * stream_frames[position] + index][31:0];
      reg_read(COUNTER_ADDRESS + 12'(4 * index), value);
      if (value !== expected[index])
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", what, COUNTER_ADDRESS + 12'(4 * index),
                       value, expected[index]));
    end
    reg_read(STALL_ADDRESS, value);
    if (check_stall && value !== 32'(count_stall))
      fail($sformatf("%s: STALL_CYCLES reads %0d, expected %0d", what, value, count_stall));
  endtask

  // TESTS
  // Whole frames from a source that never waits: every alpha, the counters,
  // each row's time against its rounds, and the figure.
  task automatic test_frames(string name);
    load_case(name);
    spacing_checks = 1;
    power_up();
    run_frames();
    repeat (1000) @(negedge core_clk);
    foreach (stream_frames[position])
      check_rounds(position);
    $display("transfer spacing: %0d transfers one round apart, %0d in the pattern of six-cycle rounds",
             steady_transfers, crossing_transfers);
    print_figure();
    check_counters(name);
  endtask

  // The core reset alone while every footprint crosses a word boundary, at
  // each of the twelve cycles after a depth transfer, which spans the
  // six-cycle round whatever its phase against the transfers. The frame
  // after each reset is checked whole.
  task automatic test_core_reset();
    load_case("rounds_cross");
    power_up();
    stream_frames.push_back(0);
    armed = 1000;
    for (int target = 0; target < 12; target++) begin
      longint  seen;
      realtime fell;
      int      frame;
      frame = target % 2;
      wait_depth(stream_frames.size() - 1, 2 * WIDTH + 37 * target);
      seen = last_depth_cycle;
      while (last_depth_cycle == seen)
        @(negedge core_clk);
      repeat (target) @(negedge core_clk);
      $display("core reset %0d cycles after a depth transfer; the transfers before it were %s cycles apart",
               target, spacing());
      #(core_period / 5.0);
      core_rst_n = 1'b0;
      fell = $realtime;
      while (reset_edges < 3)
        @(negedge core_clk);
      flush_streams();
      stream_frames.push_back(frame);
      if (target < 11)
        stream_frames.push_back(1 - frame);
      armed = 1000;
      #(fell + 20.0 - $realtime);
      clear_of_core_edges();
      core_rst_n = 1'b1;
      wait_alpha(1);
    end
    wait_alpha(stream_frames.size());
    repeat (1000) @(negedge core_clk);
    check_counters("core_reset", 0);
  endtask

  // RUN
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "worst";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    $display("test %s, core clock %0.3f ns, %0d banks", test_name, core_period, BANKS);
    if (BANKS != 8 && BANKS != 4) begin
      fail($sformatf("the bench define OCC_TB_BANKS is %0d, not 4 or 8", BANKS));
      finish_run();
    end
    case (test_name)
      "worst":      test_frames("rounds_cross");
      "aligned":    test_frames("rounds_aligned");
      "orders":     test_frames("rounds_orders");
      "edges":      test_frames("rounds_edges");
      "bypass":     test_frames("rounds_bypass");
      "single":     test_frames("rounds_single");
      "groups":     test_frames("rounds_groups");
      "stale":      test_frames("rounds_stale");
      "boundary":   test_frames("rounds_boundary");
      "reuse":      test_frames("rounds_reuse");
      "recover":    test_frames("rounds_recover");
      "core_reset": test_core_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #4ms;
    fail("watchdog: the run passed 4 ms of simulated time");
    finish_run();
  end

endmodule
