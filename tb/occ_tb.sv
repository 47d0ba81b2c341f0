module occ_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] GAIN_ADDRESS       = 12'h094;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h100;
  localparam logic [11:0] STALL_ADDRESS      = 12'h124;
  localparam logic [31:0] ID_VALUE           = 32'h4F43_0001;

  localparam int FIELDS      = 18;
  localparam int COUNTERS    = 9;
  localparam int WIDTH       = 1024;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_PIXELS  = 256 * 1024;
  localparam longint SWEEP   = 256;
  localparam int HCLK_PERIOD = 4;

  // BANK COUNT
  // The rate rules follow the block's bank count, which the design
  // description gives the bench as a define. Without it the bench cannot
  // tell which rules apply, so every run fails at once.
`ifdef OCC_TB_BANKS
  localparam int BANKS = `OCC_TB_BANKS;
`else
  localparam int BANKS = 0;
`endif
  localparam int CROSSING_EXTRA = 2;  // cycles a six-cycle round adds at four banks

  // Counter order in counters.hex and in the register map
  localparam int FRAMES_IN       = 0;
  localparam int FRAMES_OUT      = 1;
  localparam int PIXELS_IN       = 2;
  localparam int INVALID_PIXELS  = 3;
  localparam int DEPTH_FRAMING   = 7;
  localparam int OVERLAY_FRAMING = 8;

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

  // The fabric clock starts out of phase with the core clock.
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
  int    errors = 0;
  string first_errors[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (first_errors.size() < 4)
      first_errors.push_back(message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (first_errors[i])
        $display("first mismatch %0d: %s", i + 1, first_errors[i]);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // CASE DATA
  // Bit 16 (bit 32, bit 8) marks a word that the file did not fill.
  string       case_root;
  string       case_name;
  logic [32:0] frame_file [1 + FIELDS * MAX_FRAMES];
  logic [16:0] depth_file [MAX_PIXELS + 1];
  logic [16:0] overlay_file [MAX_PIXELS + 1];
  logic [8:0]  alpha_file [MAX_PIXELS + 1];
  logic [32:0] counter_file [COUNTERS + 1];
  logic [32:0] frame_counter_file [COUNTERS * MAX_FRAMES + 1];
  int          case_frames = 0;
  int          frame_rows [MAX_FRAMES];
  int          frame_offset [MAX_FRAMES];
  logic [31:0] frame_fields [MAX_FRAMES][FIELDS];
  logic [WIDTH:0] crossing_file [MAX_PIXELS / WIDTH + 1];  // bit u: pixel u takes a six-cycle round
  bit          crossings_loaded = 0;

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

  task automatic load_case(string name);
    string folder;
    int    pixels;
    bit    missing;
    case_name = name;
    folder = {case_root, "/", name, "/"};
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

    missing = 0;
    if (!file_exists({folder, "frames.hex"}) || !file_exists({folder, "depth.hex"}) ||
        !file_exists({folder, "overlay.hex"}) || !file_exists({folder, "alpha.hex"}) ||
        !file_exists({folder, "counters.hex"}) || !file_exists({folder, "frame_counters.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "frames.hex"}, frame_file);
    $readmemh({folder, "depth.hex"}, depth_file);
    $readmemh({folder, "overlay.hex"}, overlay_file);
    $readmemh({folder, "alpha.hex"}, alpha_file);
    $readmemh({folder, "counters.hex"}, counter_file);
    $readmemh({folder, "frame_counters.hex"}, frame_counter_file);

    case_frames = int'(frame_file[0][31:0]);
    if (frame_file[0][32] || case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: frame count %0d is not 1 to %0d", name, case_frames, MAX_FRAMES));
      finish_run();
    end
    pixels = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (frame_file[1 + FIELDS * frame + field][32])
          missing = 1;
        frame_fields[frame][field] = frame_file[1 + FIELDS * frame + field][31:0];
      end
      frame_rows[frame] = clamp_rows(frame_fields[frame][16]);
      frame_offset[frame] = pixels;
      pixels += frame_rows[frame] * WIDTH;
    end
    if (!frame_file[1 + FIELDS * case_frames][32] || missing)
      fail($sformatf("case %s: frames.hex does not hold %0d frames", name, case_frames));
    if (pixels > MAX_PIXELS) begin
      fail($sformatf("case %s: %0d pixels exceed the bench's %0d", name, pixels, MAX_PIXELS));
      finish_run();
    end
    if (depth_file[pixels - 1][16] || !depth_file[pixels][16])
      fail($sformatf("case %s: depth.hex does not hold %0d pixels", name, pixels));
    if (overlay_file[pixels - 1][16] || !overlay_file[pixels][16])
      fail($sformatf("case %s: overlay.hex does not hold %0d pixels", name, pixels));
    if (alpha_file[pixels - 1][8] || !alpha_file[pixels][8])
      fail($sformatf("case %s: alpha.hex does not hold %0d pixels", name, pixels));
    if (counter_file[COUNTERS - 1][32] || !counter_file[COUNTERS][32])
      fail($sformatf("case %s: counters.hex does not hold %0d counters", name, COUNTERS));
    if (frame_counter_file[COUNTERS * case_frames - 1][32] ||
        !frame_counter_file[COUNTERS * case_frames][32])
      fail($sformatf("case %s: frame_counters.hex does not hold %0d counters for each of %0d frames",
                     name, COUNTERS, case_frames));

    // The frames' own counts add up to the case totals.
    for (int index = 0; index < COUNTERS; index++) begin
      logic [31:0] total;
      total = 0;
      for (int frame = 0; frame < case_frames; frame++)
        total += frame_counter_file[COUNTERS * frame + index][31:0];
      if (total !== counter_file[index][31:0])
        fail($sformatf("case %s: counter %0d of the frames adds up to %0d, counters.hex gives %0d",
                       name, index, total, counter_file[index][31:0]));
    end
    if (errors > 0)
      finish_run();
    if (BANKS == 4)
      load_crossings(folder, pixels / WIDTH);
    $display("case %s: %0d frames, %0d pixels", name, case_frames, pixels);
  endtask

  // Only the four-bank rate rules read the rounds.
  task automatic load_crossings(string folder, int rows);
    crossings_loaded = 0;
    if (!file_exists({folder, "crossings.hex"}))
      return;
    foreach (crossing_file[i])
      crossing_file[i] = {1'b1, {WIDTH{1'b0}}};
    $readmemh({folder, "crossings.hex"}, crossing_file);
    if (crossing_file[rows - 1][WIDTH] || !crossing_file[rows][WIDTH]) begin
      fail($sformatf("case %s: crossings.hex does not hold %0d rows", case_name, rows));
      finish_run();
    end
    crossings_loaded = 1;
  endtask

  function automatic bit crossing(int frame, int pixel);
    return crossing_file[frame_offset[frame] / WIDTH + pixel / WIDTH][pixel % WIDTH];
  endfunction

  function automatic int frame_pixels(int frame);
    return frame_rows[frame] * WIDTH;
  endfunction

  // AHB-LITE MASTER
  // Address and write data change at the falling edge of hclk, and read data
  // is taken at the falling edge inside the data phase, so nothing races the
  // slave's rising edge.
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        ready;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t     ahb_ops[$];
  logic [31:0] ahb_reads[$];
  bit          ahb_release_reset = 0;  // raise hresetn with the first address phase
  bit          ahb_release_core = 0;   // and core_rst_n with it
  realtime     ahb_start = 0;          // falling hclk edge of the first address phase

  function automatic ahb_op_t write_op(logic [11:0] address, logic [31:0] data);
    return '{select: 1'b1, trans: 2'b10, ready: 1'b1, write: 1'b1, size: 3'b010,
             address: address, data: data};
  endfunction

  function automatic ahb_op_t read_op(logic [11:0] address);
    return '{select: 1'b1, trans: 2'b10, ready: 1'b1, write: 1'b0, size: 3'b010,
             address: address, data: 32'h0};
  endfunction

  task automatic ahb_run();
    int count;
    count = ahb_ops.size();
    ahb_reads = {};
    for (int slot = 0; slot <= count + 1; slot++) begin
      @(negedge hclk);
      if (slot == 0)
        ahb_start = $realtime;
      if (slot == 0 && (ahb_release_reset || ahb_release_core))
        clear_of_core_edges();
      if (slot == 0 && ahb_release_reset) begin
        hresetn = 1'b1;
        ahb_release_reset = 0;
      end
      if (slot == 0 && ahb_release_core) begin
        core_rst_n = 1'b1;
        ahb_release_core = 0;
      end

      // data phase of the previous transfer
      if (slot > 0 && slot <= count) begin
        if (hresetn && ahb_ops[slot - 1].select && ahb_ops[slot - 1].trans[1] &&
            ahb_ops[slot - 1].ready) begin
          if (ahb_hreadyout !== 1'b1)
            fail($sformatf("AHB: hreadyout is %b in the data phase at 0x%03h", ahb_hreadyout,
                           ahb_ops[slot - 1].address));
          if (ahb_hresp !== 1'b0)
            fail($sformatf("AHB: hresp is %b at 0x%03h", ahb_hresp, ahb_ops[slot - 1].address));
        end
        ahb_reads.push_back(ahb_hrdata);
        ahb_hwdata = ahb_ops[slot - 1].write ? ahb_ops[slot - 1].data : 32'h0;
      end

      // address phase
      if (slot < count) begin
        ahb_hsel = ahb_ops[slot].select;
        ahb_htrans = ahb_ops[slot].trans;
        ahb_hready = ahb_ops[slot].ready;
        ahb_hwrite = ahb_ops[slot].write;
        ahb_hsize = ahb_ops[slot].size;
        ahb_haddr = ahb_ops[slot].address;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hready = 1'b1;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'h0;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_ops = {write_op(address, data)};
    ahb_run();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_ops = {read_op(address)};
    ahb_run();
    data = ahb_reads[0];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what,
                     address, value, expected, mask));
  endtask

  function automatic logic [11:0] field_address(int field);
    if (field < 12)
      return 12'h040 + 12'(16 * (field / 4) + 4 * (field % 4));
    return 12'h080 + 12'(4 * (field - 12));
  endfunction

  // The first `count` fields of a case frame's configuration, back to back
  task automatic write_config(int frame, int count = FIELDS);
    ahb_ops = {};
    for (int field = 0; field < count; field++)
      ahb_ops.push_back(write_op(field_address(field), frame_fields[frame][field]));
    ahb_run();
  endtask

  task automatic wait_commit_done(string what);
    logic [31:0] value;
    for (int poll = 0; poll < 500; poll++) begin
      reg_read(CONTROL_ADDRESS, value);
      if (value[0] === 1'b0)
        return;
    end
    fail($sformatf("%s: CONTROL.COMMIT still reads 1 after 500 polls", what));
  endtask

  task automatic commit(string what);
    reg_write(CONTROL_ADDRESS, 32'h1);
    wait_commit_done(what);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // STREAM SCHEDULE
  // Each stream walks the same list of case frames. A frame's last depth pixel
  // goes out only when arm_limit is above its list position plus one, so the
  // next frame's configuration is committed before its arming point.
  int     stream_frames[$];
  int     stream_alternatives[$];    // a second case frame that the position may match, or -1
  longint stream_pixels = 0;
  int     arm_limit = 0;
  longint last_progress = 0;
  int     progress_limit = 300000;

  // depth source
  bit     depth_enable = 0;
  int     depth_gap = 0;             // percent of cycles left idle before a pixel
  bit     depth_paced = 0;           // one new pixel every four cycles
  int     depth_blanking = 0;        // paced cycles without new pixels after a frame
  int     blank_position = 0;        // the one list position followed by blanking
  bit     depth_wait_ready = 0;      // offer nothing before depth_ready is first seen
  int     depth_position = 0;
  int     depth_pixel = 0;
  bit     depth_taken = 0;
  bit     depth_seen_ready = 0;
  longint depth_made = 0;
  int     made_position = 0;
  int     made_pixel = 0;
  int     pace_count = 0;
  int     blank_left = 0;
  longint made_cycle[$];
  longint last_depth_cycle = 0;
  bit [1:0] depth_corrupt [longint]; // bit 0 flips sof, bit 1 flips eol

  // overlay source
  bit     overlay_enable = 0;
  int     overlay_gap = 0;
  int     overlay_position = 0;
  int     overlay_pixel = 0;
  bit     overlay_taken = 0;
  bit     overlay_corrupt [longint];

  // alpha sink
  int     alpha_gap = 0;             // percent of cycles with alpha_ready low
  int     alpha_end_pause = 0;       // cycles of alpha_ready low at each frame's last row
  longint alpha_pause_until = 0;
  int     pause_position = -1;       // one long pause, at this list position
  int     pause_pixel = 0;           // and pixel
  int     pause_cycles = 0;
  longint longest_depth_wait = 0;    // longest gap between depth transfers since the long pause
  int     alpha_position = 0;
  int     alpha_pixel = 0;
  int     alpha_frame_errors = 0;
  int     either_misses [2] = '{0, 0};  // pixels unlike each choice of an either position
  string  either_first [2];
  int     either_choice [int];       // list position to the case frame it matched
  longint long_pause_end = 0;
  bit     alpha_waiting = 0;
  logic [9:0] alpha_held = 0;

  // counts since the last core reset
  longint count_frames_in = 0;
  longint count_frames_out = 0;
  longint count_pixels_in = 0;
  longint count_invalid = 0;
  longint count_stall = 0;
  longint count_depth_framing = 0;
  longint count_overlay_framing = 0;
  longint depth_handshakes = 0;
  longint overlay_handshakes = 0;
  longint alpha_handshakes = 0;

  // paced-source figures
  int     late_position = -1;
  int     late_pixels = 0;
  int     late_crossings = 0;        // six-cycle rounds taken in so far at that position
  int     pause_crossings = 0;       // six-cycle rounds from the long pause to the next frame's end
  int     first_late_pixel = -1;
  int     plant_late = -1;           // pixel of that position that the source holds back
  longint frame_first_cycle [int];
  longint frame_last_cycle [int];
  longint frame_window_cycle [int];
  longint frame_settled_cycle [int]; // ninth pixel, behind the input's buffer

  // At four banks a six-cycle round delays every later pixel of a source
  // that keeps one pixel a round by two more cycles, since the splat never
  // catches up with it.
  function automatic int late_allowance();
    return BANKS == 4 ? 4 + CROSSING_EXTRA * late_crossings : 4;
  endfunction

  // The planted late pixel (+plant_late=N) is offered one cycle after the
  // rule allows, so the rule must count it.
  function automatic bit held_back();
    if (plant_late < 0 || depth_position != late_position || depth_pixel != plant_late ||
        made_cycle.size() == 0)
      return 0;
    return core_cycle < made_cycle[0] + longint'(late_allowance());
  endfunction

  function automatic longint corrupt_key(int position, int pixel);
    return longint'(position) * 64'd4194304 + longint'(pixel);
  endfunction

  function automatic void push_frame(int frame);
    stream_frames.push_back(frame);
    stream_alternatives.push_back(-1);
    stream_pixels += longint'(frame_pixels(frame));
  endfunction

  // A position whose configuration is either of two case frames with the
  // same depth and overlay, after a commit that hresetn may have cut
  function automatic void push_either(int frame, int alternative);
    push_frame(frame);
    stream_alternatives[stream_alternatives.size() - 1] = alternative;
  endfunction

  // Drops every stream's place, as the neighbours do when the core is reset.
  function automatic void flush_streams();
    stream_frames = {};
    stream_alternatives = {};
    stream_pixels = 0;
    arm_limit = 0;
    depth_position = 0;
    depth_pixel = 0;
    depth_taken = 1;
    depth_seen_ready = 0;
    depth_made = 0;
    made_position = 0;
    made_pixel = 0;
    pace_count = 0;
    blank_left = 0;
    made_cycle = {};
    last_depth_cycle = -100;
    pause_position = -1;
    depth_corrupt.delete();
    overlay_position = 0;
    overlay_pixel = 0;
    overlay_taken = 1;
    overlay_corrupt.delete();
    alpha_position = 0;
    alpha_pixel = 0;
    alpha_frame_errors = 0;
    either_misses = '{0, 0};
    count_frames_in = 0;
    count_frames_out = 0;
    count_pixels_in = 0;
    count_invalid = 0;
    count_stall = 0;
    count_depth_framing = 0;
    count_overlay_framing = 0;
    late_position = -1;
    late_pixels = 0;
    late_crossings = 0;
    pause_crossings = 0;
    first_late_pixel = -1;
    frame_first_cycle.delete();
    frame_last_cycle.delete();
    frame_window_cycle.delete();
    frame_settled_cycle.delete();
  endfunction

  // RESET WATCH
  // From the third core edge after core_rst_n falls no handshake may complete
  // until the ready or valid of that stream rises again after the reset
  // (review finding R6).
  int     reset_edges = 0;
  longint release_cycle = 0;
  bit     depth_blocked = 0;
  bit     overlay_blocked = 0;
  bit     alpha_blocked = 0;
  bit     edge_check = 0;
  bit     monitors_on = 0;           // the first core reset has acted
  int     ready_rises = 0;           // depth_ready rising after a core reset
  int     first_cycle_transfers = 0; // of them, with depth and overlay valid waiting

  // CORE-DOMAIN MONITORS
  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge = $realtime;

    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 3) begin
        monitors_on = 1;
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
        ready_rises++;
        if (depth_valid && overlay_valid)
          first_cycle_transfers++;
        if (core_cycle - release_cycle < SWEEP)
          fail($sformatf("depth_ready rose %0d cycles after the reset, before the %0d-cycle sweep",
                         core_cycle - release_cycle, SWEEP));
      end
      if (overlay_blocked && overlay_ready === 1'b1) begin
        overlay_blocked = 0;
        if (core_cycle - release_cycle < SWEEP)
          fail($sformatf("overlay_ready rose %0d cycles after the reset, before the sweep",
                         core_cycle - release_cycle));
      end
      if (alpha_blocked && alpha_valid === 1'b1)
        alpha_blocked = 0;
    end

    // depth
    if (depth_ready === 1'b1)
      depth_seen_ready = 1;
    if (depth_valid && !depth_ready)
      count_stall++;
    if (depth_valid && depth_ready === 1'b1) begin
      int frame;
      last_progress = core_cycle;
      depth_handshakes++;
      if (depth_blocked)
        fail($sformatf("depth transfer completed %0d core edges after core_rst_n fell",
                       reset_edges));
      if (core_cycle - last_depth_cycle < 4)
        fail($sformatf("depth transfers %0d cycles apart, more than one per round",
                       core_cycle - last_depth_cycle));
      if (last_depth_cycle >= 0 && core_cycle - last_depth_cycle > longest_depth_wait)
        longest_depth_wait = core_cycle - last_depth_cycle;
      last_depth_cycle = core_cycle;
      depth_taken = 1;
      if (made_cycle.size() > 0) begin
        longint made;
        made = made_cycle.pop_front();
        if (depth_position == late_position && core_cycle - made > late_allowance()) begin
          if (late_pixels == 0)
            first_late_pixel = depth_pixel;
          late_pixels++;
        end
      end
      if (BANKS == 4 && depth_position == late_position && crossings_loaded &&
          depth_position < stream_frames.size() && crossing(stream_frames[depth_position], depth_pixel))
        late_crossings++;
      if (BANKS == 4 && long_pause_end > 0 && depth_position <= pause_position + 1 && crossings_loaded &&
          depth_position < stream_frames.size() && crossing(stream_frames[depth_position], depth_pixel))
        pause_crossings++;
      if (depth_position < stream_frames.size()) begin
        frame = stream_frames[depth_position];
        count_pixels_in++;
        if (depth_data == 16'h0)
          count_invalid++;
        if (depth_pixel == 0)
          frame_first_cycle[depth_position] = core_cycle;
        if (depth_pixel == 8)
          frame_settled_cycle[depth_position] = core_cycle;
        if (depth_pixel == 15 * WIDTH - 1)
          frame_window_cycle[depth_position] = core_cycle;
        if (depth_pixel == frame_pixels(frame) - 1) begin
          frame_last_cycle[depth_position] = core_cycle;
          count_frames_in++;

          // The blanking starts once the frame is in, and the paced source
          // restarts its schedule after it, so a stall before it leaves no
          // backlog of pixels behind it.
          if (depth_paced && depth_position == blank_position) begin
            made_cycle = {};
            depth_made = count_pixels_in;
            made_position = depth_position + 1;
            made_pixel = 0;
            pace_count = 0;
            blank_left = depth_blanking;
          end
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
      overlay_handshakes++;
      if (overlay_blocked)
        fail($sformatf("overlay transfer completed %0d core edges after core_rst_n fell",
                       reset_edges));
      overlay_taken = 1;
      if (overlay_position < stream_frames.size()) begin
        if (overlay_pixel == frame_pixels(stream_frames[overlay_position]) - 1) begin
          overlay_position++;
          overlay_pixel = 0;
        end else begin
          overlay_pixel++;
        end
      end
    end

    // alpha
    if (monitors_on && alpha_waiting && reset_edges == 0 && !alpha_blocked) begin
      if (alpha_valid !== 1'b1)
        fail("alpha_valid fell before its transfer completed");
      else if ({alpha_data, alpha_sof, alpha_eol} !== alpha_held)
        fail("alpha data changed before its transfer completed");
    end
    alpha_waiting = alpha_valid === 1'b1 && !alpha_ready;
    alpha_held = {alpha_data, alpha_sof, alpha_eol};
    if (monitors_on && alpha_valid === 1'b1 && alpha_ready) begin
      last_progress = core_cycle;
      alpha_handshakes++;
      if (alpha_blocked)
        fail($sformatf("alpha transfer completed %0d core edges after core_rst_n fell",
                       reset_edges));
      check_alpha();
    end
  end

  function automatic void check_alpha();
    int   frame;
    int   row;
    int   column;
    logic [7:0] expected;
    if (alpha_position >= stream_frames.size()) begin
      fail($sformatf("alpha 0x%02h beyond the %0d frames sent", alpha_data, stream_frames.size()));
      return;
    end
    frame = stream_frames[alpha_position];
    row = alpha_pixel / WIDTH;
    column = alpha_pixel % WIDTH;
    expected = alpha_file[frame_offset[frame] + alpha_pixel][7:0];
    if (stream_alternatives[alpha_position] >= 0) begin
      int choices [2];
      choices = '{frame, stream_alternatives[alpha_position]};
      foreach (choices[index]) begin
        expected = alpha_file[frame_offset[choices[index]] + alpha_pixel][7:0];
        if (alpha_data !== expected) begin
          if (either_misses[index] == 0)
            either_first[index] = $sformatf("row %0d column %0d: 0x%02h, expected 0x%02h", row,
                                            column, alpha_data, expected);
          either_misses[index]++;
        end
      end
      expected = alpha_data;
    end
    if (alpha_data !== expected || alpha_sof !== (alpha_pixel == 0) ||
        alpha_eol !== (column == WIDTH - 1)) begin
      alpha_frame_errors++;
      fail($sformatf("alpha of %s frame %0d (list %0d) row %0d column %0d: 0x%02h sof %b eol %b, expected 0x%02h sof %b eol %b",
                     case_name, frame, alpha_position, row, column, alpha_data, alpha_sof,
                     alpha_eol, expected, alpha_pixel == 0, column == WIDTH - 1));
    end
    if (alpha_end_pause > 0 && alpha_pixel == frame_pixels(frame) - WIDTH)
      alpha_pause_until = core_cycle + longint'(alpha_end_pause);
    if (alpha_position == pause_position && alpha_pixel == pause_pixel) begin
      alpha_pause_until = core_cycle + longint'(pause_cycles);
      long_pause_end = alpha_pause_until;
      longest_depth_wait = 0;
    end
    if (alpha_pixel == frame_pixels(frame) - 1) begin
      if (stream_alternatives[alpha_position] >= 0) begin
        if (either_misses[0] == 0)
          either_choice[alpha_position] = frame;
        else if (either_misses[1] == 0)
          either_choice[alpha_position] = stream_alternatives[alpha_position];
        else
          fail($sformatf("alpha of %s list %0d matches neither frame %0d (%0d pixels differ, first at %s) nor frame %0d (%0d pixels, first at %s)",
                         case_name, alpha_position, frame, either_misses[0], either_first[0],
                         stream_alternatives[alpha_position], either_misses[1], either_first[1]));
        if (either_choice.exists(alpha_position))
          $display("list %0d of %s used the configuration of frame %0d", alpha_position, case_name,
                   either_choice[alpha_position]);
        either_misses = '{0, 0};
      end
      $display("frame %0d of %s (list %0d) out at cycle %0d: %0d alpha errors", frame, case_name,
               alpha_position, core_cycle, alpha_frame_errors);
      alpha_frame_errors = 0;
      count_frames_out++;
      alpha_position++;
      alpha_pixel = 0;
    end else begin
      alpha_pixel++;
    end
  endfunction

  // Handshake outputs change only at a core clock edge, never when
  // core_rst_n moves (review case C3).
  always @(depth_ready, overlay_ready, alpha_valid) begin
    if (edge_check && $realtime != last_core_edge)
      fail($sformatf("a handshake output changed %0.3f ns after the last core clock edge",
                     $realtime - last_core_edge));
  end

  // CORE-DOMAIN DRIVERS
  always @(negedge core_clk) begin
    int  frame;
    bit  offer;
    bit [1:0] flip;

    if (core_cycle - last_progress > longint'(progress_limit) && last_progress > 0) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles (depth list %0d pixel %0d, alpha list %0d pixel %0d)",
                     progress_limit, depth_position, depth_pixel, alpha_position, alpha_pixel));
      finish_run();
    end

    // paced source
    if (depth_enable && depth_paced && (!depth_wait_ready || depth_seen_ready)) begin
      if (blank_left > 0) begin
        blank_left--;
      end else if (pace_count > 0) begin
        pace_count--;
      end else if (depth_made < stream_pixels) begin
        made_cycle.push_back(core_cycle);
        depth_made++;
        pace_count = 3;
        if (made_pixel == frame_pixels(stream_frames[made_position]) - 1) begin
          made_position++;
          made_pixel = 0;
        end else begin
          made_pixel++;
        end
      end
    end

    // depth
    if (!depth_valid || depth_taken) begin
      depth_taken = 0;
      offer = depth_enable && depth_position < stream_frames.size() &&
              (!depth_wait_ready || depth_seen_ready);
      if (offer) begin
        frame = stream_frames[depth_position];
        if (depth_pixel == frame_pixels(frame) - 1 && arm_limit <= depth_position + 1)
          offer = 0;
        if (depth_paced)
          offer &= made_cycle.size() > 0 && !held_back();
        else if (depth_gap > 0 && $urandom_range(99) < depth_gap)
          offer = 0;
      end
      if (offer) begin
        flip = depth_corrupt.exists(corrupt_key(depth_position, depth_pixel)) ?
               depth_corrupt[corrupt_key(depth_position, depth_pixel)] : 2'b00;
        depth_valid <= 1'b1;
        depth_data <= depth_file[frame_offset[frame] + depth_pixel][15:0];
        depth_sof <= (depth_pixel == 0) ^ flip[0];
        depth_eol <= (depth_pixel % WIDTH == WIDTH - 1) ^ flip[1];
      end else begin
        depth_valid <= 1'b0;
        depth_sof <= 1'b0;
        depth_eol <= 1'b0;
      end
    end

    // overlay
    if (!overlay_valid || overlay_taken) begin
      overlay_taken = 0;
      offer = overlay_enable && overlay_position < stream_frames.size();
      if (offer && overlay_gap > 0 && $urandom_range(99) < overlay_gap)
        offer = 0;
      if (offer) begin
        frame = stream_frames[overlay_position];
        overlay_valid <= 1'b1;
        overlay_data <= overlay_file[frame_offset[frame] + overlay_pixel][15:0];
        overlay_sof <= (overlay_pixel == 0) ^
                       overlay_corrupt.exists(corrupt_key(overlay_position, overlay_pixel));
      end else begin
        overlay_valid <= 1'b0;
        overlay_sof <= 1'b0;
      end
    end

    // alpha
    if (!monitors_on || core_cycle < alpha_pause_until)
      alpha_ready <= 1'b0;
    else
      alpha_ready <= alpha_gap == 0 || $urandom_range(99) >= alpha_gap;
  end

  // FABRIC-DOMAIN MONITOR
  // The slave has no wait states and never answers ERROR.
  bit bus_check = 0;
  int irq_high_cycles = 0;

  always @(negedge hclk) begin
    if (bus_check && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB: hreadyout %b hresp %b outside a transfer", ahb_hreadyout, ahb_hresp));
    if (bus_check && $isunknown(irq))
      fail("irq is unknown");
    if (irq === 1'b1)
      irq_high_cycles++;
  end

  // RESETS
  // The core reset falls at a time unrelated to either clock edge.
  // A minimum-length core reset scheduled from the test, to fall inside a run
  // of bus transfers
  event    schedule_pulse;
  realtime pulse_at = 0;
  int      pulse_frame = 0;

  always @(schedule_pulse) begin
    #(pulse_at - $realtime);
    sweep_core_reset(pulse_frame);
  end

  task automatic core_reset_fall();
    @(negedge core_clk);
    #(core_period / 5.0);
    core_rst_n = 1'b0;
  endtask

  // Waits until the core takes no more transfers, then restarts every stream
  // with an empty list.
  task automatic core_reset_flush();
    while (reset_edges < 3)
      @(negedge core_clk);
    flush_streams();
  endtask

  task automatic core_reset_release(real low_ns, realtime fell);
    realtime now;
    now = $realtime;
    if (fell + low_ns > now)
      #(fell + low_ns - now);
    clear_of_core_edges();
    core_rst_n = 1'b1;
  endtask

  function automatic real minimum_core_reset_ns();
    return (8.0 * core_period > 3.0 * HCLK_PERIOD) ? 8.0 * core_period : 3.0 * HCLK_PERIOD;
  endfunction

  // SEQUENCES
  // Power-up: both resets low, the bus released first, the first frame's
  // configuration committed while the core is still in reset.
  task automatic power_up(int first_frame);
    flush_streams();
    hclk_wait(6);
    ahb_release_reset = 1;
    write_config(first_frame);
    bus_check = 1;
    reg_write(CONTROL_ADDRESS, 32'h1);
    core_wait(3);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    edge_check = 1;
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

  // Waits until pixel `pixel` of list position `position` has been accepted.
  task automatic wait_depth(int position, int pixel);
    while (depth_position < position || (depth_position == position && depth_pixel <= pixel))
      @(negedge core_clk);
  endtask

  task automatic wait_alpha(int position);
    while (alpha_position < position)
      @(negedge core_clk);
  endtask

  // Waits until frames before list position `position` are in and out on
  // every stream. A frame whose window lies below it can finish its alpha
  // before its last depth pixel arrives.
  task automatic wait_frames(int position);
    while (alpha_position < position || depth_position < position || overlay_position < position)
      @(negedge core_clk);
  endtask

  // Streams case frames in order. The configuration of each next frame, and
  // after the last one that of `next_frame`, is written and committed while
  // the frame before it streams, once `commit_at` of its pixels are in
  // (negative: at a random pixel).
  task automatic run_frames(int frames[$], int commit_at, int next_frame = -1);
    int base;
    int at;
    int next;
    base = stream_frames.size();
    foreach (frames[k])
      push_frame(frames[k]);
    for (int k = 0; k < frames.size(); k++) begin
      at = commit_at >= 0 ? commit_at : $urandom_range(frame_pixels(frames[k]) - 2);
      wait_depth(base + k, at);
      next = k + 1 < frames.size() ? frames[k + 1] : next_frame;
      if (next >= 0) begin
        write_config(next);
        commit($sformatf("commit of %s frame %0d", case_name, next));
      end
      arm_limit = base + k + 2;
    end
    wait_frames(base + frames.size());
  endtask

  function automatic void stream_defaults();
    depth_enable = 1;
    depth_gap = 0;
    depth_paced = 0;
    depth_blanking = 0;
    blank_position = -1;
    depth_wait_ready = 0;
    overlay_enable = 1;
    overlay_gap = 0;
    alpha_gap = 0;
    alpha_end_pause = 0;
    alpha_pause_until = 0;
  endfunction

  // Reads every counter once the snapshot has settled and compares it with
  // the model's counts of the frames listed since the last core reset (or,
  // when `model_counts` is clear, with the bench's own counts), plus the
  // framing errors that the bench injected.
  task automatic check_counters(string what, bit model_counts, bit check_stall);
    logic [31:0] expected [COUNTERS];
    logic [31:0] value;
    hclk_wait(60);
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = 0;
      foreach (stream_frames[position])
        expected[index] += frame_counter_file[COUNTERS * stream_frames[position] + index][31:0];
    end
    expected[DEPTH_FRAMING] += 32'(count_depth_framing);
    expected[OVERLAY_FRAMING] += 32'(count_overlay_framing);
    if (!model_counts) begin
      expected[FRAMES_IN] = 32'(count_frames_in);
      expected[FRAMES_OUT] = 32'(count_frames_out);
      expected[PIXELS_IN] = 32'(count_pixels_in);
      expected[INVALID_PIXELS] = 32'(count_invalid);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (!model_counts && index > INVALID_PIXELS && index < DEPTH_FRAMING)
        continue;
      reg_read(COUNTER_ADDRESS + 12'(4 * index), value);
      if (value !== expected[index])
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", what,
                       COUNTER_ADDRESS + 12'(4 * index), value, expected[index]));
    end
    if (check_stall) begin
      reg_read(STALL_ADDRESS, value);
      if (value !== 32'(count_stall))
        fail($sformatf("%s: STALL_CYCLES reads %0d, expected %0d", what, value, count_stall));
    end
  endtask

  // A clean run sets FRAME_IN and FRAME_OUT and never FRAMING.
  task automatic check_clean_irq(string what);
    logic [31:0] value;
    reg_read(IRQ_STATUS_ADDRESS, value);
    if (value[3:1] !== 3'b011)
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected FRAME_IN and FRAME_OUT without FRAMING",
                     what, value));
  endtask

  // Confirms that no alpha arrives after the last expected frame.
  task automatic drain(int cycles);
    wait_frames(stream_frames.size());
    core_wait(cycles);
  endtask

  // COMMON STEPS
  function automatic void start_paced();
    depth_made = count_pixels_in;
    made_position = depth_position;
    made_pixel = depth_pixel;
    made_cycle = {};
    pace_count = 0;
    blank_left = 0;
    depth_paced = 1;
  endfunction

  function automatic longint handshakes(int stream);
    case (stream)
      0:       return depth_handshakes;
      1:       return overlay_handshakes;
      default: return alpha_handshakes;
    endcase
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      0:       return "depth";
      1:       return "overlay";
      default: return "alpha";
    endcase
  endfunction

  // Drops core_rst_n inside the cycle `offset` cycles after a transfer of
  // `stream` completes, flushes the streams at the third edge, queues
  // `frames`, and releases the reset after `low_ns`.
  task automatic core_reset_at_transfer(int stream, int offset, real low_ns, int frames[$]);
    longint  seen;
    realtime fell;
    seen = handshakes(stream);
    while (handshakes(stream) == seen)
      @(negedge core_clk);
    repeat (offset) @(negedge core_clk);
    #(core_period / 5.0);
    core_rst_n = 1'b0;
    fell = $realtime;
    core_reset_flush();
    foreach (frames[k])
      push_frame(frames[k]);
    core_reset_release(low_ns, fell);
  endtask

  task automatic core_reset_now(real low_ns, int frames[$]);
    realtime fell;
    core_reset_fall();
    fell = $realtime;
    core_reset_flush();
    foreach (frames[k])
      push_frame(frames[k]);
    core_reset_release(low_ns, fell);
  endtask

  // Reset values of every register of the fabric that software can write
  task automatic expect_reset_values(string what);
    logic [31:0] reset_value [FIELDS];
    for (int field = 0; field < 12; field++)
      reset_value[field] = (field == 0 || field == 5 || field == 10) ? 32'h0001_0000 : 32'h0;
    reset_value[12] = 32'd2000;
    reset_value[13] = 32'd4000;
    reset_value[14] = 32'h0000_0FF9;
    reset_value[15] = 32'h0001_0000;
    reset_value[16] = 32'd1024;
    reset_value[17] = 32'd16;
    ahb_ops = {};
    for (int field = 0; field < FIELDS; field++)
      ahb_ops.push_back(read_op(field_address(field)));
    ahb_ops.push_back(read_op(ID_ADDRESS));
    ahb_ops.push_back(read_op(CONTROL_ADDRESS));
    ahb_ops.push_back(read_op(IRQ_ENABLE_ADDRESS));
    ahb_run();
    for (int field = 0; field < FIELDS; field++)
      if (ahb_reads[field] !== reset_value[field])
        fail($sformatf("%s: register 0x%03h reads 0x%08h after reset, expected 0x%08h", what,
                       field_address(field), ahb_reads[field], reset_value[field]));
    if (ahb_reads[FIELDS] !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h", what, ahb_reads[FIELDS]));
    if (ahb_reads[FIELDS + 1] !== 32'h0)
      fail($sformatf("%s: CONTROL reads 0x%08h after reset", what, ahb_reads[FIELDS + 1]));
    if (ahb_reads[FIELDS + 2] !== 32'h0)
      fail($sformatf("%s: IRQ_ENABLE reads 0x%08h after reset", what, ahb_reads[FIELDS + 2]));
  endtask

  // Cycles that the input lost between two frames. The first pixels of a
  // frame enter the input's buffer before the band admits its first row, so
  // the gap is taken to the ninth pixel, less nine rounds.
  function automatic longint boundary_stall(int position);
    if (!frame_settled_cycle.exists(position) || !frame_last_cycle.exists(position - 1)) begin
      fail($sformatf("list position %0d has no time for its ninth pixel or the last pixel before it",
                     position));
      return 0;
    end
    return frame_settled_cycle[position] - frame_last_cycle[position - 1] - 36;
  endfunction

  task automatic print_figures();
    longint cycles;
    longint window;
    longint stall;
    longint worst_rate;
    longint worst_stall;
    worst_rate = 0;
    worst_stall = 0;
    foreach (stream_frames[position]) begin
      longint rows;
      rows = longint'(frame_rows[stream_frames[position]]);
      if (!frame_window_cycle.exists(position) || !frame_last_cycle.exists(position)) begin
        fail($sformatf("workload: list position %0d has no row 15 or last pixel time", position));
        continue;
      end
      cycles = frame_last_cycle[position] - frame_window_cycle[position];
      window = (rows - 15) * 1024;
      if ((cycles * 1000 + window / 2) / window > worst_rate)
        worst_rate = (cycles * 1000 + window / 2) / window;
      if (position > 0) begin
        stall = boundary_stall(position);
        if (stall > worst_stall)
          worst_stall = stall;
      end
    end
    $display("FIGURE cycles_per_kpixel %0d", worst_rate);
    $display("FIGURE boundary_stall_cycles %0d", worst_stall);
  endtask

  // TESTS
  // Sustained worst case: every footprint 4x4, depth made at one pixel per
  // four cycles with no blanking, overlay always valid, alpha always ready.
  // The band must roll across the frame boundary (review finding R4).
  task automatic test_workload();
    int frames[$];
    load_case("workload");
    for (int frame = 0; frame < case_frames; frame++)
      frames.push_back(frame);
    depth_wait_ready = 1;
    start_paced();
    power_up(0);
    wait_core_ready("power-up");
    run_frames(frames, 3 * WIDTH);
    drain(2000);
    print_figures();
    check_counters("workload", 1, 1);
    check_clean_irq("workload");
  endtask

  // Random valid gaps on depth and overlay, back-pressure on alpha, and each
  // next configuration committed at a random point of the frame before it
  // (review finding R8).
  task automatic test_random();
    int frames[$];
    load_case("random");
    for (int frame = 0; frame < case_frames; frame++)
      frames.push_back(frame);
    depth_wait_ready = 1;
    depth_gap = 40;
    overlay_gap = 30;
    alpha_gap = 30;
    power_up(0);
    wait_core_ready("power-up");

    // Alpha stops for 25,000 cycles from frame 1's first alpha pixel, so the
    // band fills and the admission rule must hold the depth input of frame 2
    // until rows are retired. Only waits that end after the pause began
    // count, because frame 0's window below the frame also holds the input.
    pause_position = 1;
    pause_pixel = 0;
    pause_cycles = 25000;
    run_frames(frames, -1);
    drain(2000);
    $display("random: the longest wait between depth transfers since the pause began was %0d cycles",
             longest_depth_wait);
    if (longest_depth_wait < 10000)
      fail($sformatf("random: the alpha pause held the depth input for only %0d cycles", longest_depth_wait));
    check_counters("random", 1, 1);
    check_clean_irq("random");
  endtask

  // A model case run once, with light back-pressure: helmet for a real
  // camera-to-eye offset and a sloped band (review findings R2 and R3),
  // edges for full-scale entries and clipped footprints (R2 and R5).
  task automatic test_case_frames(string name);
    int frames[$];
    load_case(name);
    for (int frame = 0; frame < case_frames; frame++)
      frames.push_back(frame);
    depth_wait_ready = 1;
    alpha_gap = 10;
    overlay_gap = 10;
    power_up(0);
    wait_core_ready("power-up");
    run_frames(frames, 3 * WIDTH);
    drain(2000);
    check_counters(name, 1, 1);
    check_clean_irq(name);
  endtask

  // Six frames of 18, 19, 17, 16, 24 and 16 rows from a source at one pixel
  // per four cycles, so that Q is not a multiple of 4 (review case C2),
  // with a new gain in every frame committed at source row 3 of the frame
  // before (case C1), and alpha held back over each frame's last row,
  // so that the retire starts the next frame while that row is still in the
  // dilation and compare (case 5).
  // * Alpha stops for 80,000 cycles from frame 0's row 9, with rows 11 to 17
  //   still in the band, while frame 1, whose window stays at -7
  //   (BAND_SLOPE 0), streams in whole. Only frame 1's fields are queued
  //   when its last pixel arrives, so neither rule holds it, and the retire
  //   falls a frame behind the input.
  // * Frame 3 has BAND_BASE 0 after a frame that ends with 15 rows in the
  //   band, the worst boundary stall, and splats on row b(s) from the last
  //   pixel of every source row.
  // * Frame 4 has 20 leading empty rows, more than the band holds, and
  //   follows without blanking.
  // * Frame 5 has 14 leading rows, which must go out during the 16,000
  //   cycles of blanking before it, so that none of its pixels waits past
  //   its round (case 4).
  task automatic test_rows();
    int frames[$];
    longint stall;
    longint lead_wait;
    int     leading;
    load_case("rows");
    if (case_frames != 6) begin
      fail($sformatf("rows: the case has %0d frames, the run expects 6", case_frames));
      finish_run();
    end
    if (BANKS == 4 && !crossings_loaded) begin
      fail("rows: the case has no crossings.hex, which the four-bank rate rule reads");
      finish_run();
    end
    for (int frame = 0; frame < case_frames; frame++)
      frames.push_back(frame);
    depth_wait_ready = 1;
    depth_paced = 1;
    depth_blanking = 16000;
    blank_position = 4;
    alpha_end_pause = 600;
    power_up(0);
    pause_position = 0;
    pause_pixel = 9 * WIDTH;
    pause_cycles = 80000;
    late_position = 5;
    wait_core_ready("power-up");
    run_frames(frames, 3 * WIDTH);
    drain(500);

    // Frame 1 in whole while frame 0 is held in the band. At four banks each
    // six-cycle round since the pause began sets the paced source two cycles
    // further back, and an input that waited for frame 0's rows would still
    // lose some 9,000 cycles beyond that.
    $display("rows: frame 1's last pixel went in %0d cycles before alpha resumed",
             long_pause_end - frame_last_cycle[1]);
    if (BANKS == 4)
      $display("rows: %0d pixels from the pause to frame 1's last took six-cycle rounds", pause_crossings);
    if (frame_last_cycle[1] >= long_pause_end + longint'(CROSSING_EXTRA * pause_crossings))
      fail("rows: frame 1's input waited for alpha, though its window needs no row of frame 0");

    // Worst boundary stall. Frame 3's first row needs every row of frame 2
    // but its last, and 14 of them are left when frame 2's input ends. The
    // retire sends one row in 1,024 cycles.
    stall = boundary_stall(3);
    $display("FIGURE worst_boundary_stall_cycles %0d", stall);
    if (stall > 14 * 1024 + 100)
      fail($sformatf("rows: the stall before BAND_BASE 0 is %0d cycles, above 14 rows of 1,024 and 100 of pipeline",
                     stall));
    if (stall < 13 * 1024)
      fail($sformatf("rows: the stall before BAND_BASE 0 is only %0d cycles, so the frame did not wait for the 14 rows",
                     stall));

    // Leading rows without blanking: the first pixel waits for them (frame
    // 4's BAND_BASE) and for the last row of frame 3, each at 1,024 cycles,
    // plus the hold of alpha at frame 3's last row.
    leading = int'(signed'(frame_fields[4][14][11:0]));
    lead_wait = boundary_stall(4);
    $display("rows: the frame with %0d leading rows waited %0d cycles without blanking", leading,
             lead_wait);
    if (lead_wait > longint'(leading + 1) * 1024 + 600 + 100)
      fail($sformatf("rows: the frame with %0d leading rows waited %0d cycles", leading, lead_wait));

    $display("rows: %0d pixels of the last frame waited past their round", late_pixels);
    if (BANKS == 4)
      $display("rows: %0d pixels of the last frame took six-cycle rounds", late_crossings);
    if (late_pixels > 0)
      $display("rows: the first late pixel is %0d", first_late_pixel);
    if (late_pixels > 0)
      fail($sformatf("rows: %0d pixels of the frame with 14 leading rows waited past their round after the blanking",
                     late_pixels));
    check_counters("rows", 1, 1);
    check_clean_irq("rows");
  endtask

  // Core reset alone in mid-traffic: in each cycle of a depth transfer, in
  // cycles of overlay and alpha transfers, once inside the sweep of the
  // reset before, and once in the blanking. Valid and ready stay high
  // through each reset, so the first cycle of depth_ready and overlay_ready
  // takes a transfer. Every reset but the first cuts the frame that follows
  // one checked whole after the reset before (review finding R1).
  // The case's frames have BAND_BASE 2, so a frame's alpha is out before its
  // last source rows, and the next frame's two leading rows go out from its
  // start. Each reset therefore falls in the first two source rows of the
  // cut frame, with its first pixels in the band and its leading rows going
  // out.
  task automatic test_core_reset();
    int stream [7] = '{0, 0, 0, 0, 1, 2, 2};
    int offset [7] = '{0, 1, 2, 3, 1, 1, 2};
    int frame;
    load_case("reset");
    alpha_gap = 40;
    power_up(0);
    wait_core_ready("power-up");
    core_wait(2);
    ready_rises = 0;
    first_cycle_transfers = 0;
    arm_limit = 1000;
    push_frame(0);

    for (int target = 0; target < 7; target++) begin
      frame = target % 2;
      wait_depth(stream_frames.size() - 1, WIDTH / 4 + 100 * target);
      $display("core reset in cycle %0d after a %s transfer", offset[target],
               stream_name(stream[target]));
      if (target < 6)
        core_reset_at_transfer(stream[target], offset[target], 20.0, {frame, 1 - frame});
      else
        core_reset_at_transfer(stream[target], offset[target], 20.0, {frame});
      if (target == 3) begin
        $display("core reset 100 cycles into the sweep");
        core_wait(100);
        core_reset_now(20.0, {frame, 1 - frame});
      end
      arm_limit = 1000;
      wait_frames(1);
    end

    // a reset in the blanking, then one frame for the counters
    $display("core reset in the blanking");
    core_wait(500);
    core_reset_now(20.0, {0});
    arm_limit = 1000;
    drain(1000);
    $display("core_reset: %0d of %0d starts after a reset took depth and overlay in their first cycle",
             first_cycle_transfers, ready_rises);
    if (first_cycle_transfers != ready_rises)
      fail($sformatf("core_reset: depth and overlay waited with valid high at only %0d of %0d starts after a reset",
                     first_cycle_transfers, ready_rises));
    check_counters("core_reset", 1, 0);
    check_clean_irq("core_reset");
    reg_expect(STATUS_ADDRESS, 32'h1, 32'h3, "core_reset: STATUS after the frames");
  endtask

  // Adds a framing error on a depth pixel a few rounds ahead and waits
  // until it has been taken in.
  task automatic framing_error_ahead();
    int position;
    int pixel;
    position = depth_position;
    pixel = depth_pixel + 3;
    depth_corrupt[corrupt_key(position, pixel)] = 2'b01;
    count_depth_framing++;
    wait_depth(position, pixel);
    core_wait(8);
  endtask

  task automatic bus_reset_fall();
    @(negedge hclk);
    clear_of_core_edges();
    hresetn = 1'b0;
  endtask

  task automatic bus_reset_rise();
    @(negedge hclk);
    clear_of_core_edges();
    hresetn = 1'b1;
  endtask

  // Bus reset alone, at several lengths, with a framing error counted while
  // it is low; a commit cut by hresetn at several points; hresetn while the
  // core waits for its reload; the core reset alone at its minimum length;
  // both together at their minimum lengths. AHB accesses start in the first
  // cycle after hresetn rises (review finding R7). The case holds two depth
  // frames, each under configurations A and B.
  task automatic test_bus_reset();
    logic [31:0] value;
    realtime     fell;
    realtime     rose;
    int          offset [2] = '{12, 30};
    load_case("bus");
    power_up(0);
    wait_core_ready("power-up");
    push_frame(0);
    arm_limit = 1;

    // The first snapshot after hresetn has nothing to compare with and
    // raises no event, even for a count that changed while hresetn was low.
    // A later change raises one.
    wait_depth(0, WIDTH);
    for (int length = 3; length < 11; length++) begin
      bus_reset_fall();
      framing_error_ahead();
      hclk_wait(length);
      bus_reset_rise();
      hclk_wait(40);
      reg_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hF,
                 $sformatf("bus_reset: IRQ_STATUS after a %0d-cycle hresetn with a framing error under it",
                           length));
      framing_error_ahead();
      hclk_wait(40);
      reg_expect(IRQ_STATUS_ADDRESS, 32'h8, 32'hF,
                 "bus_reset: IRQ_STATUS after a framing error once hresetn has risen");
      reg_write(IRQ_STATUS_ADDRESS, 32'h8);
    end

    // hresetn alone for 3 hclk cycles right after a commit of B, with a write
    // while it is low. The core keeps the configuration it has, so frame 1
    // runs with B if the core took the transfer and with A if not, and no
    // commit is made again.
    wait_depth(0, 5 * WIDTH);
    write_config(1);
    reg_write(CONTROL_ADDRESS, 32'h1);
    $display("bus reset alone at 3 hclk cycles, with a commit in flight");
    @(negedge hclk);
    clear_of_core_edges();
    hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = GAIN_ADDRESS;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0055;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_release_reset = 1;
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'h0000_0006), read_op(IRQ_ENABLE_ADDRESS),
               read_op(GAIN_ADDRESS), read_op(CONTROL_ADDRESS), read_op(IRQ_STATUS_ADDRESS),
               read_op(ID_ADDRESS)};
    ahb_run();
    if (ahb_reads[1] !== 32'h6)
      fail($sformatf("bus_reset: IRQ_ENABLE written in the first cycle after hresetn reads 0x%08h",
                     ahb_reads[1]));
    if (ahb_reads[2] !== 32'd16)
      fail($sformatf("bus_reset: GAIN reads 0x%08h, so a write during hresetn took effect",
                     ahb_reads[2]));
    if (ahb_reads[3] !== 32'h0)
      fail($sformatf("bus_reset: CONTROL reads 0x%08h right after hresetn", ahb_reads[3]));
    if (ahb_reads[4] !== 32'h0)
      fail($sformatf("bus_reset: IRQ_STATUS reads 0x%08h right after hresetn", ahb_reads[4]));
    if (ahb_reads[5] !== ID_VALUE)
      fail($sformatf("bus_reset: ID reads 0x%08h right after hresetn", ahb_reads[5]));
    if (irq !== 1'b0)
      fail("bus_reset: irq is high right after hresetn");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    expect_reset_values("bus_reset");
    push_either(1, 0);
    arm_limit = 2;

    // hresetn after a commit, later in the handshake. A whole commit of B
    // comes first, so frame 2 runs with A (the cut commit) or with B, never
    // with a mix of the two. Frame 3 likewise, with A first and B cut.
    for (int index = 0; index < 2; index++) begin
      wait_depth(index + 1, 5 * WIDTH);
      write_config(index == 0 ? 3 : 2);
      commit("bus_reset: whole commit before a cut one");
      write_config(index == 0 ? 2 : 3);
      reg_write(CONTROL_ADDRESS, 32'h1);
      core_wait(offset[index]);
      $display("bus reset alone %0d core cycles after a commit", offset[index]);
      bus_reset_fall();
      hclk_wait(3);
      bus_reset_rise();
      reg_expect(STATUS_ADDRESS, 32'h0, 32'h2, "bus_reset: COMMIT_BUSY right after hresetn cut a commit");
      if (index == 0)
        push_either(2, 3);
      else
        push_either(3, 2);
      arm_limit = index + 3;
    end
    arm_limit = 1000;

    // The counters live in the core, so they keep counting through hresetn.
    wait_frames(4);
    check_counters("bus_reset: counters through hresetn", 0, 0);

    // hresetn while the core waits for its reload. Frame 0's configuration
    // with m[2][3] at full scale, which would drop every pixel as out of
    // range, is committed, then both resets fall and the core is released
    // alone. The core must load the reset values once hresetn rises.
    write_config(0);
    reg_write(field_address(11), 32'h007F_FFFF);
    commit("bus_reset: commit before the reload");
    $display("bus reset while the core waits for its reload");
    bus_reset_fall();
    core_rst_n = 1'b0;
    fell = $realtime;
    core_reset_flush();
    core_reset_release(minimum_core_reset_ns(), fell);
    core_wait(400);
    if (depth_ready !== 1'b0)
      fail("bus_reset: depth_ready rose before hresetn, with no configuration to load");
    // The core copy of hresetn clears the reload level. Once hresetn rises,
    // that copy must be released through its synchronizer, the level must
    // cross into the fabric through two hclk flops, and the request must come
    // back through two core flops, before the core can be ready.
    bus_reset_rise();
    rose = $realtime;
    wait_core_ready("bus_reset: reload after hresetn");
    $display("bus_reset: depth_ready rose %0.3f ns after hresetn", $realtime - rose);
    if ($realtime - rose < 3 * HCLK_PERIOD + 6 * core_period)
      fail($sformatf("bus_reset: depth_ready rose %0.3f ns after hresetn, sooner than the reload level can cross again",
                     $realtime - rose));
    push_frame(0);
    wait_depth(0, WIDTH / 4);
    depth_enable = 0;
    hclk_wait(60);
    reg_expect(COUNTER_ADDRESS + 12'h10, 32'h0, 32'hFFFF_FFFF,
               "bus_reset: RANGE_DROPS after the reload (the core kept the commit from before hresetn)");
    reg_expect(COUNTER_ADDRESS + 12'h08, 32'(count_pixels_in), 32'hFFFF_FFFF,
               "bus_reset: PIXELS_IN after the reload");
    reg_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "bus_reset: CONTROL after the reload");
    depth_enable = 1;

    // The core reset alone at its minimum length cuts that frame. The fabric
    // holds the reset values now, so A is committed again before the sweep
    // ends.
    $display("core reset alone at %0.3f ns", minimum_core_reset_ns());
    core_reset_fall();
    fell = $realtime;
    core_reset_flush();
    core_reset_release(minimum_core_reset_ns(), fell);
    write_config(0);
    commit("bus_reset: commit after the core reset");
    push_frame(0);
    push_frame(2);
    arm_limit = 1000;

    // both at their minimum lengths, released together in the second frame;
    // A is committed right after, before the sweep ends
    wait_frames(1);
    wait_depth(1, 2 * WIDTH);
    $display("core and bus resets together at their minimum lengths");
    @(negedge hclk);
    clear_of_core_edges();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    core_reset_flush();
    push_frame(0);
    arm_limit = 0;
    repeat (2) @(negedge hclk);
    ahb_release_reset = 1;
    ahb_release_core = 1;
    write_config(0);
    reg_write(CONTROL_ADDRESS, 32'h1);
    wait_commit_done("bus_reset: commit after both resets");
    if (depth_seen_ready)
      fail("bus_reset: the sweep ended before the commit after both resets finished");
    arm_limit = 1000;
    drain(1000);
    check_counters("bus_reset", 0, 0);
    check_clean_irq("bus_reset");
  endtask

  // Commit outcomes, on the three frames of the random case, each with its
  // own configuration.
  task automatic test_commits();
    realtime fell;
    load_case("random");
    power_up(2);
    wait_core_ready("power-up");

    // A write to a configuration register while a commit is in flight
    // changes the register only: frame 1 runs with its own gain and matrix.
    $display("commits: register writes while a commit is in flight");
    push_frame(2);
    wait_depth(0, 2 * WIDTH);
    write_config(1);
    ahb_ops = {write_op(CONTROL_ADDRESS, 32'h1), write_op(GAIN_ADDRESS, frame_fields[2][17]),
               write_op(field_address(0), frame_fields[2][0])};
    ahb_run();
    wait_commit_done("commits: commit with writes in flight");
    reg_expect(GAIN_ADDRESS, frame_fields[2][17], 32'hFFFF_FFFF, "commits: GAIN written in flight");
    push_frame(1);
    arm_limit = 2;

    // A second commit while one is in flight is held and copies the
    // registers as they are when it starts: frame 2 gets its own gain.
    $display("commits: a held second commit");
    wait_depth(1, 2 * WIDTH);
    ahb_ops = {};
    for (int field = 0; field < FIELDS - 1; field++)
      ahb_ops.push_back(write_op(field_address(field), frame_fields[2][field]));
    ahb_ops.push_back(write_op(GAIN_ADDRESS, frame_fields[1][17]));
    ahb_ops.push_back(write_op(CONTROL_ADDRESS, 32'h1));
    ahb_ops.push_back(write_op(GAIN_ADDRESS, frame_fields[2][17]));
    ahb_ops.push_back(write_op(CONTROL_ADDRESS, 32'h1));
    ahb_ops.push_back(read_op(CONTROL_ADDRESS));
    ahb_run();
    if (ahb_reads[FIELDS + 3] !== 32'h1)
      fail($sformatf("commits: CONTROL reads 0x%08h with a second commit held",
                     ahb_reads[FIELDS + 3]));
    wait_commit_done("commits: held second commit");
    push_frame(2);
    arm_limit = 3;

    // From here on frame 0 checks which configuration the core took. Its
    // window lies below the frame, so its alpha is out once the rows before
    // it and its own 16 empty rows are retired, long before its depth ends,
    // and the next core reset cuts the depth there. Under frame 1's
    // configuration, or under frame 1's matrix, thresholds and band fields,
    // the same depth leaves some 8,000 alpha pixels different.

    // A commit that reaches the core just after a frame's arming point goes
    // to the frame after it: frame 0 keeps its configuration.
    $display("commits: a commit just after the arming point");
    wait_depth(2, 2 * WIDTH);
    write_config(0);
    commit("commits: commit before the arming point");
    push_frame(0);
    arm_limit = 4;
    wait_depth(2, frame_pixels(2) - 1);
    write_config(1);
    commit("commits: commit after the arming point");
    wait_alpha(4);

    // A core reset between register writes and their commit: the first
    // frame after it uses the last commit, frame 0's, and not the 16 fields
    // of frame 1 written since (review case C6).
    $display("commits: a core reset between register writes and their commit");
    write_config(0);
    commit("commits: commit before the register writes");
    write_config(1, 16);
    core_reset_now(20.0, {0});
    arm_limit = 1000;
    wait_alpha(1);

    // A commit made while the core is in reset: the first frame after the
    // reset uses it.
    $display("commits: a commit during a core reset");
    write_config(1);
    commit("commits: commit before the reset");
    core_reset_fall();
    fell = $realtime;
    core_reset_flush();
    write_config(0);
    reg_write(CONTROL_ADDRESS, 32'h1);
    push_frame(0);
    arm_limit = 1000;
    core_reset_release(0.0, fell);
    wait_commit_done("commits: commit during a core reset");
    wait_alpha(1);

    // Frame 0's window lies below it, so its depth has no check left once
    // its alpha is out, and the source stops there.
    depth_enable = 0;
    core_wait(1000);
    check_counters("commits", 0, 0);
    check_clean_irq("commits");
  endtask

  // RESET SWEEPS
  // Each configuration of the sweep case is recognized by what its probe
  // pixels, the first of row 0, add to RANGE_DROPS, BAND_DROPS and CLIPPED.
  // The frames hold zeros behind the probe, so these counts stay as they are
  // while the source runs on. The source never leaves row 0, so no row is
  // retired and no alpha leaves the block.
  localparam logic [11:0] PIXELS_ADDRESS = COUNTER_ADDRESS + 12'h008;
  localparam logic [11:0] ROWS_ADDRESS   = 12'h090;
  localparam int          RANGE_DROPS    = 4;

  logic [32:0] probe_file [2 + 3 * (MAX_FRAMES + 1)];
  logic [31:0] probe_counts [MAX_FRAMES + 1][3];
  int          probe_length = 0;
  int          reset_choice = 0;       // probe_counts entry of the reset values

  task automatic load_probe();
    string path;
    path = {case_root, "/", case_name, "/probe.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: %s is missing", case_name, path));
      finish_run();
    end
    foreach (probe_file[i])
      probe_file[i] = {1'b1, 32'h0};
    $readmemh(path, probe_file);
    probe_length = int'(probe_file[0][31:0]);
    reset_choice = case_frames;
    for (int entry = 0; entry <= case_frames; entry++)
      for (int counter = 0; counter < 3; counter++) begin
        if (probe_file[1 + 3 * entry + counter][32])
          fail($sformatf("case %s: probe.hex has no counts for entry %0d", case_name, entry));
        probe_counts[entry][counter] = probe_file[1 + 3 * entry + counter][31:0];
      end
    if (probe_file[0][32] || probe_length < 1 || probe_length > 64 ||
        !probe_file[1 + 3 * (case_frames + 1)][32])
      fail($sformatf("case %s: probe.hex does not hold a probe length and %0d entries",
                     case_name, case_frames + 1));
    if (errors > 0)
      finish_run();
  endtask

  function automatic string choice_name(int choice);
    return choice == reset_choice ? "the reset values" : $sformatf("frame %0d", choice);
  endfunction

  function automatic int other_choice(int choice);
    int pick;
    pick = $urandom_range(case_frames - 2);
    return pick >= choice ? pick + 1 : pick;
  endfunction

  // Depth stays idle from the flush until 16 cycles after the release, so
  // that the bench and the core count STALL_CYCLES from the same edge.
  task automatic depth_after_release();
    depth_enable = 0;
    fork
      begin
        wait (core_rst_n === 1'b1);
        core_wait(16);
        count_stall = 0;
        depth_enable = 1;
      end
    join_none
  endtask

  // The core reset alone at its minimum length, falling now
  task automatic sweep_core_reset(int frame);
    realtime fell;
    clear_of_core_edges();
    core_rst_n = 1'b0;
    fell = $realtime;
    core_reset_flush();
    depth_after_release();
    push_frame(frame);
    arm_limit = 1000;
    core_reset_release(minimum_core_reset_ns(), fell);
  endtask

  // Both resets fall now. The caller releases them together three hclk
  // cycles later with its first transfer.
  task automatic sweep_both_fall(int frame);
    clear_of_core_edges();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    core_reset_flush();
    depth_after_release();
    push_frame(frame);
    arm_limit = 1000;
    hclk_wait(2);
    ahb_release_reset = 1;
    ahb_release_core = 1;
  endtask

  // hresetn alone falls now, for three hclk cycles
  task automatic sweep_bus_fall();
    clear_of_core_edges();
    hresetn = 1'b0;
    hclk_wait(2);
    ahb_release_reset = 1;
  endtask

  // Sends the probe and up to 31 zeros behind it once the core is ready, and
  // waits until the last of them is in a fresh snapshot. A pixel reaches the
  // counters about 45 core cycles after its transfer, and the snapshot is at
  // most 8 hclk cycles old, so 24 hclk cycles leave a third to spare.
  task automatic run_probe(string what);
    wait_core_ready(what);
    wait_depth(0, probe_length - 1 + $urandom_range(31));
    depth_enable = 0;
    hclk_wait(24);
  endtask

  // Reads the ten counters. All but the probe counts must equal the bench's
  // own, and the probe counts must be those of configuration `first` or
  // `second`, which `matched` returns (-1 for neither).
  task automatic check_sweep_counters(string what, int first, int second, output int matched);
    logic [31:0] expected [COUNTERS + 1];
    ahb_ops = {};
    for (int index = 0; index <= COUNTERS; index++)
      ahb_ops.push_back(read_op(COUNTER_ADDRESS + 12'(4 * index)));
    ahb_run();
    if (depth_position != 0 || depth_pixel >= WIDTH)
      fail($sformatf("%s: the source reached pixel %0d of list position %0d, beyond row 0", what,
                     depth_pixel, depth_position));
    expected[FRAMES_IN] = 32'(count_frames_in);
    expected[FRAMES_OUT] = 32'(count_frames_out);
    expected[PIXELS_IN] = 32'(count_pixels_in);
    expected[INVALID_PIXELS] = 32'(count_invalid);
    expected[DEPTH_FRAMING] = 32'(count_depth_framing);
    expected[OVERLAY_FRAMING] = 32'(count_overlay_framing);
    expected[COUNTERS] = 32'(count_stall);
    for (int index = 0; index <= COUNTERS; index++) begin
      if (index >= RANGE_DROPS && index < RANGE_DROPS + 3)
        continue;
      if (ahb_reads[index] !== expected[index])
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d", what,
                       COUNTER_ADDRESS + 12'(4 * index), ahb_reads[index], expected[index]));
    end
    matched = -1;
    foreach (probe_counts[choice])
      if ((choice == first || choice == second) && ahb_reads[RANGE_DROPS] === probe_counts[choice][0] &&
          ahb_reads[RANGE_DROPS + 1] === probe_counts[choice][1] &&
          ahb_reads[RANGE_DROPS + 2] === probe_counts[choice][2])
        matched = choice;
    if (matched < 0 && first == second)
      fail($sformatf("%s: the probe added RANGE_DROPS %0d BAND_DROPS %0d CLIPPED %0d, not %0d %0d %0d as under %s",
                     what, ahb_reads[RANGE_DROPS], ahb_reads[RANGE_DROPS + 1], ahb_reads[RANGE_DROPS + 2],
                     probe_counts[first][0], probe_counts[first][1], probe_counts[first][2],
                     choice_name(first)));
    else if (matched < 0)
      fail($sformatf("%s: the probe added RANGE_DROPS %0d BAND_DROPS %0d CLIPPED %0d, which is neither %s (%0d %0d %0d) nor %s (%0d %0d %0d)",
                     what, ahb_reads[RANGE_DROPS], ahb_reads[RANGE_DROPS + 1], ahb_reads[RANGE_DROPS + 2],
                     choice_name(first), probe_counts[first][0], probe_counts[first][1],
                     probe_counts[first][2], choice_name(second), probe_counts[second][0],
                     probe_counts[second][1], probe_counts[second][2]));
  endtask

  // IRQ_STATUS and the irq pin since `irq_high_cycles` was last cleared
  task automatic check_sweep_irq(string what, logic [31:0] expected);
    reg_expect(IRQ_STATUS_ADDRESS, expected, 32'hF, what);
    if (irq_high_cycles > 0)
      fail($sformatf("%s: irq was high for %0d hclk cycles", what, irq_high_cycles));
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    irq_high_cycles = 0;
  endtask

  // Checks the first transfers after hresetn rose: IRQ_ENABLE written in the
  // first cycle reads back, and CONTROL, COMMIT_BUSY and IRQ_STATUS are 0.
  function automatic void check_first_transfers(string what, logic [31:0] enable);
    if (ahb_reads[1] !== enable)
      fail($sformatf("%s: IRQ_ENABLE written in the first cycle after hresetn reads 0x%08h",
                     what, ahb_reads[1]));
    if (ahb_reads[2] !== 32'h0)
      fail($sformatf("%s: CONTROL reads 0x%08h right after hresetn", what, ahb_reads[2]));
    if (ahb_reads[3][1] !== 1'b0)
      fail($sformatf("%s: STATUS reads 0x%08h right after hresetn, with COMMIT_BUSY set", what,
                     ahb_reads[3]));
    if (ahb_reads[4] !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h right after hresetn", what, ahb_reads[4]));
  endfunction

  // hclk cycles from the end of a commit write to the first read of CONTROL
  // that gives 0
  task automatic measure_commit(output int cycles);
    ahb_ops = {write_op(CONTROL_ADDRESS, 32'h1)};
    repeat (30)
      ahb_ops.push_back(read_op(CONTROL_ADDRESS));
    ahb_run();
    cycles = -1;
    for (int index = 30; index > 0; index--)
      if (ahb_reads[index] === 32'h0)
        cycles = index - 1;
    if (cycles < 1) begin
      fail($sformatf("reset_sweep: a commit did not end within 30 hclk cycles (%0d)", cycles));
      finish_run();
    end
  endtask

  // Back-to-back reads of PIXELS_IN with the source running show the
  // snapshot updates. Returns the rising hclk edge of the last update seen
  // and the period in hclk cycles, which must not vary.
  task automatic find_snapshot(string what, output realtime update, output int period);
    int changes[$];
    ahb_ops = {};
    repeat (16)
      ahb_ops.push_back(read_op(PIXELS_ADDRESS));
    ahb_run();
    for (int index = 1; index < 16; index++)
      if (ahb_reads[index] !== ahb_reads[index - 1])
        changes.push_back(index);
    if (changes.size() < 2) begin
      fail($sformatf("%s: 16 reads of PIXELS_IN saw %0d snapshot updates", what, changes.size()));
      finish_run();
    end
    period = changes[1] - changes[0];
    for (int index = 2; index < changes.size(); index++)
      if (changes[index] - changes[index - 1] != period)
        fail($sformatf("%s: snapshot updates %0d and %0d hclk cycles apart", what, period,
                       changes[index] - changes[index - 1]));
    update = ahb_start + HCLK_PERIOD * (changes[changes.size() - 1] + 1) - HCLK_PERIOD / 2.0;
  endtask

  // Waits for the falling hclk edge `offset` cycles after a snapshot update
  task automatic wait_after_update(realtime update, int period, int offset);
    realtime target;
    target = update + HCLK_PERIOD / 2.0 + offset * HCLK_PERIOD;
    while (target < $realtime + 1.0)
      target += period * HCLK_PERIOD;
    hclk_wait(int'((target - $realtime) / HCLK_PERIOD + 0.5));
  endtask

  // Reads of PIXELS_IN from `first` to `last`, after `earlier`. Counts never
  // fall. With `clears` set (a core reset) counts come before cleared copies,
  // otherwise (hresetn) after them. Returns the index of the first cleared
  // copy, or -1.
  function automatic int check_snapshot_reads(string what, int first, int last,
                                              logic [31:0] earlier, bit clears);
    logic [31:0] previous;
    int          cleared;
    bit          counted;
    previous = earlier;
    cleared = -1;
    counted = 0;
    for (int index = first; index <= last; index++) begin
      if (ahb_reads[index] === 32'h0) begin
        if (cleared < 0)
          cleared = index;
        if (!clears && counted)
          fail($sformatf("%s: PIXELS_IN read %0d gives a cleared copy after %0d", what,
                         index - first, previous));
      end else if (clears && cleared >= 0) begin
        fail($sformatf("%s: PIXELS_IN read %0d gives %0d after a cleared copy", what,
                       index - first, ahb_reads[index]));
      end else if ($isunknown(ahb_reads[index]) || ahb_reads[index] < previous) begin
        fail($sformatf("%s: PIXELS_IN read %0d gives %0d after %0d", what, index - first,
                       ahb_reads[index], previous));
      end else begin
        previous = ahb_reads[index];
        counted = 1;
      end
    end
    return cleared;
  endfunction

  // COMMIT HANDSHAKE
  // The core reset alone, `offset` core cycles after the end of a commit
  // write. The fabric keeps the commit, so the core loads it after the reset,
  // and the commit ends and sets COMMIT_DONE.
  task automatic sweep_commit_core(int offset, inout int current);
    int    upcoming;
    int    matched;
    string what;
    what = $sformatf("reset_sweep: core reset %0d core cycles into a commit", offset);
    upcoming = other_choice(current);
    write_config(upcoming);
    reg_write(CONTROL_ADDRESS, 32'h1);
    #(offset * core_period + $urandom_range(800) / 1000.0 * core_period);
    sweep_core_reset(upcoming);
    wait_commit_done(what);
    run_probe(what);
    check_sweep_counters(what, upcoming, upcoming, matched);
    check_sweep_irq(what, 32'h1);
    current = upcoming;
    depth_enable = 1;
  endtask

  // hresetn alone, `offset` hclk cycles after the end of a commit write. A
  // core reset first makes the core load `current`, and the commit of another
  // configuration is cut before the sweep after that reset ends, so the
  // core's first frame shows what the cut left: one configuration or the
  // other, whole.
  task automatic sweep_commit_bus(int offset, inout int current);
    int      upcoming;
    int      matched;
    realtime released;
    string   what;
    what = $sformatf("reset_sweep: hresetn %0d hclk cycles into a commit", offset);
    upcoming = other_choice(current);
    write_config(current);
    commit(what);
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    #($urandom_range(800) / 1000.0 * core_period);
    sweep_core_reset(current);
    released = $realtime;
    write_config(upcoming);
    while ($realtime < released + 30 * HCLK_PERIOD)
      @(negedge hclk);
    irq_high_cycles = 0;
    reg_write(CONTROL_ADDRESS, 32'h1);
    hclk_wait(offset);
    sweep_bus_fall();
    if (depth_seen_ready)
      fail($sformatf("%s: the sweep ended before hresetn, so the frame shows nothing", what));
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'hE), read_op(IRQ_ENABLE_ADDRESS),
               read_op(CONTROL_ADDRESS), read_op(STATUS_ADDRESS), read_op(IRQ_STATUS_ADDRESS)};
    ahb_run();
    check_first_transfers(what, 32'hE);
    run_probe(what);
    check_sweep_counters(what, current, upcoming, matched);
    if (matched == upcoming)
      $display("%s: the cut commit reached the core", what);
    else
      $display("%s: the core kept its configuration", what);
    check_sweep_irq(what, 32'h0);
    if (matched >= 0)
      current = matched;
    depth_enable = 1;
  endtask

  // Both resets, `offset` hclk cycles after the end of a commit write. The
  // fabric loses the commit, so the core loads the reset values.
  task automatic sweep_commit_both(int offset, inout int current);
    int    upcoming;
    int    matched;
    string what;
    what = $sformatf("reset_sweep: both resets %0d hclk cycles into a commit", offset);
    upcoming = other_choice(current);
    write_config(upcoming);
    irq_high_cycles = 0;
    reg_write(CONTROL_ADDRESS, 32'h1);
    hclk_wait(offset);
    sweep_both_fall(upcoming);
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'hE), read_op(IRQ_ENABLE_ADDRESS),
               read_op(CONTROL_ADDRESS), read_op(STATUS_ADDRESS), read_op(IRQ_STATUS_ADDRESS),
               read_op(GAIN_ADDRESS), read_op(ROWS_ADDRESS)};
    ahb_run();
    check_first_transfers(what, 32'hE);
    if (ahb_reads[5] !== 32'd16 || ahb_reads[6] !== 32'd1024)
      fail($sformatf("%s: GAIN and FRAME_ROWS read %0d and %0d after the resets", what,
                     ahb_reads[5], ahb_reads[6]));
    run_probe(what);
    check_sweep_counters(what, reset_choice, reset_choice, matched);
    check_sweep_irq(what, 32'h0);
    current = upcoming;
    depth_enable = 1;
  endtask

  // STATUS SNAPSHOT HANDSHAKE
  // The core reset alone, `offset` core cycles after a snapshot update, with
  // reads of PIXELS_IN running back to back through it. Each gives a copy of
  // the count or a cleared one, never an older count after a cleared one,
  // and a cleared one within 40 reads. STATUS then shows the core not ready.
  task automatic sweep_status_core(int offset, int current);
    realtime     update;
    int          period;
    int          matched;
    logic [31:0] earlier;
    string       what;
    what = $sformatf("reset_sweep: core reset %0d core cycles after a snapshot update", offset);
    find_snapshot(what, update, period);
    earlier = ahb_reads[15];
    pulse_at = update + offset * core_period + $urandom_range(800) / 1000.0 * core_period;
    while (pulse_at < $realtime + 1.0)
      pulse_at += period * HCLK_PERIOD;
    pulse_frame = current;
    -> schedule_pulse;
    ahb_ops = {};
    repeat (40)
      ahb_ops.push_back(read_op(PIXELS_ADDRESS));
    ahb_ops.push_back(read_op(STATUS_ADDRESS));
    ahb_run();
    if (check_snapshot_reads(what, 0, 39, earlier, 1) < 0)
      fail($sformatf("%s: PIXELS_IN still reads %0d 40 reads later", what, ahb_reads[39]));
    if (ahb_reads[40][0] !== 1'b0)
      fail($sformatf("%s: STATUS reads 0x%08h 40 reads later, with CORE_READY set", what,
                     ahb_reads[40]));
    run_probe(what);
    check_sweep_counters(what, current, current, matched);
    check_sweep_irq(what, 32'h0);
    depth_enable = 1;
  endtask

  // hresetn alone, `offset` hclk cycles after a snapshot update. The copy
  // reads cleared until the first snapshot after hresetn, then the core's
  // counts, which kept running. A framing count from before must raise no
  // event.
  task automatic sweep_status_bus(int offset, int current);
    realtime     update;
    int          period;
    int          matched;
    logic [31:0] earlier;
    string       what;
    what = $sformatf("reset_sweep: hresetn %0d hclk cycles after a snapshot update", offset);
    find_snapshot(what, update, period);
    earlier = ahb_reads[15];
    wait_after_update(update, period, offset);
    sweep_bus_fall();
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'hF), read_op(IRQ_ENABLE_ADDRESS),
               read_op(CONTROL_ADDRESS), read_op(STATUS_ADDRESS), read_op(IRQ_STATUS_ADDRESS)};
    repeat (16)
      ahb_ops.push_back(read_op(PIXELS_ADDRESS));
    ahb_ops.push_back(read_op(STATUS_ADDRESS));
    ahb_run();
    check_first_transfers(what, 32'hF);
    void'(check_snapshot_reads(what, 5, 20, earlier, 0));
    if (ahb_reads[20] === 32'h0)
      fail($sformatf("%s: PIXELS_IN still reads 0 16 reads after hresetn", what));
    if (ahb_reads[21] !== 32'h1)
      fail($sformatf("%s: STATUS reads 0x%08h 16 reads after hresetn", what, ahb_reads[21]));
    depth_enable = 0;
    hclk_wait(24);
    check_sweep_counters(what, current, current, matched);
    check_sweep_irq(what, 32'h0);
    depth_enable = 1;
  endtask

  // Both resets, `offset` hclk cycles after a snapshot update. The copy reads
  // cleared, and the core loads the reset values.
  task automatic sweep_status_both(int offset, int current);
    realtime update;
    int      period;
    int      matched;
    string   what;
    what = $sformatf("reset_sweep: both resets %0d hclk cycles after a snapshot update", offset);
    find_snapshot(what, update, period);
    wait_after_update(update, period, offset);
    sweep_both_fall(current);
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'hF), read_op(IRQ_ENABLE_ADDRESS),
               read_op(CONTROL_ADDRESS), read_op(STATUS_ADDRESS), read_op(IRQ_STATUS_ADDRESS)};
    repeat (12)
      ahb_ops.push_back(read_op(PIXELS_ADDRESS));
    ahb_run();
    check_first_transfers(what, 32'hF);
    if (ahb_reads[3] !== 32'h0)
      fail($sformatf("%s: STATUS reads 0x%08h right after the resets", what, ahb_reads[3]));
    for (int index = 5; index < 17; index++)
      if (ahb_reads[index] !== 32'h0)
        fail($sformatf("%s: PIXELS_IN read %0d after the resets gives %0d", what, index - 5,
                       ahb_reads[index]));
    run_probe(what);
    check_sweep_counters(what, reset_choice, reset_choice, matched);
    check_sweep_irq(what, 32'h0);
    depth_enable = 1;
  endtask

  // Each reset alone and both together at their minimum lengths, starting in
  // every core cycle (core reset) or hclk cycle (hresetn, both) of the commit
  // handshake and of the status snapshot handshake. The configurations come
  // in random order from the seed, and the source runs on row 0 with random
  // gaps between the points, so no two points start alike.
  task automatic test_reset_sweep();
    int      current;
    int      commit_cycles;
    int      core_offsets;
    realtime update;
    int      period;
    load_case("sweep");
    load_probe();
    current = $urandom_range(case_frames - 1);
    depth_after_release();
    power_up(current);
    push_frame(current);
    arm_limit = 1000;
    ready_rises = 0;
    first_cycle_transfers = 0;
    begin
      int matched;
      run_probe("reset_sweep: power-up");
      check_sweep_counters("reset_sweep: power-up", current, current, matched);
    end
    reg_write(IRQ_ENABLE_ADDRESS, 32'hE);
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    depth_enable = 1;

    // commit handshake
    measure_commit(commit_cycles);
    core_offsets = int'($ceil(commit_cycles * HCLK_PERIOD / core_period));
    $display("reset_sweep: a commit ends %0d hclk cycles after its write (%0d core cycles)",
             commit_cycles, core_offsets);
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    irq_high_cycles = 0;
    for (int offset = 0; offset <= core_offsets; offset++) begin
      depth_gap = $urandom_range(50);
      sweep_commit_core(offset, current);
    end
    for (int offset = 0; offset <= commit_cycles; offset++)
      sweep_commit_bus(offset, current);
    for (int offset = 0; offset <= commit_cycles; offset++)
      sweep_commit_both(offset, current);

    // status snapshot handshake, with the fabric holding a commit again
    depth_gap = 0;
    write_config(current);
    commit("reset_sweep: commit before the snapshot sweep");
    reg_write(IRQ_ENABLE_ADDRESS, 32'hF);
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    irq_high_cycles = 0;
    find_snapshot("reset_sweep: snapshot period", update, period);
    core_offsets = int'($ceil(period * HCLK_PERIOD / core_period));
    $display("reset_sweep: the snapshot is updated every %0d hclk cycles (%0d core cycles)",
             period, core_offsets);
    for (int offset = 0; offset < core_offsets; offset++)
      sweep_status_core(offset, current);

    // A framing count that hresetn alone must not turn into an event
    framing_error_ahead();
    hclk_wait(40);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h8, 32'hF, "reset_sweep: IRQ_STATUS after a framing error");
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    irq_high_cycles = 0;
    for (int offset = 0; offset < period; offset++)
      sweep_status_bus(offset, current);
    for (int offset = 0; offset < period; offset++)
      sweep_status_both(offset, current);

    $display("reset_sweep: %0d of %0d starts after a core reset took depth and overlay in their first cycle",
             first_cycle_transfers, ready_rises);
    if (ready_rises == 0 || first_cycle_transfers != ready_rises)
      fail($sformatf("reset_sweep: depth and overlay waited with valid high at only %0d of %0d starts after a reset",
                     first_cycle_transfers, ready_rises));
  endtask

  // Registers: reset values, read and write, clamps, read-only and unmapped
  // addresses, back-to-back write and read, hsize and haddr[1:0], transfers
  // that must not happen, W1C with the set-wins rule, and irq.
  task automatic test_registers();
    logic [31:0] mask [FIELDS];
    logic [31:0] shadow [FIELDS];
    logic [31:0] written [FIELDS];
    logic [31:0] value;
    // field masks of the configuration registers
    for (int field = 0; field < 12; field++)
      mask[field] = 32'h00FF_FFFF;
    mask[12] = 32'h0000_FFFF;
    mask[13] = 32'h0000_FFFF;
    mask[14] = 32'h0000_0FFF;
    mask[15] = 32'h0001_FFFF;
    mask[16] = 32'h0000_07FF;
    mask[17] = 32'h0000_00FF;

    // reset values in the first cycle after hresetn, the core still in reset
    flush_streams();
    hclk_wait(4);
    ahb_release_reset = 1;
    bus_check = 1;
    expect_reset_values("registers");
    reg_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "registers: STATUS with the core in reset");
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "registers: IRQ_STATUS after reset");
    for (int index = 0; index <= COUNTERS; index++)
      reg_expect(COUNTER_ADDRESS + 12'(4 * index), 32'h0, 32'hFFFF_FFFF, "registers: counter after reset");

    // the core comes up with the reset configuration, without any commit
    core_wait(3);
    core_rst_n = 1'b1;
    edge_check = 1;
    wait_core_ready("registers: core reset without a commit");
    hclk_wait(40);
    reg_expect(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "registers: STATUS with the core ready");

    // read and write, three patterns each
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] data;
      data = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hA5A5_5A5A : 32'h1234_0C11;
      ahb_ops = {};
      // The clamped fields get no bits above the field, whose clamp is
      // defined only on the field's own range.
      for (int field = 0; field < FIELDS; field++) begin
        written[field] = data ^ 32'(field * 32'h0101_0101);
        if (field == 15 || field == 16)
          written[field] &= mask[field];
        ahb_ops.push_back(write_op(field_address(field), written[field]));
      end
      ahb_ops.push_back(write_op(IRQ_ENABLE_ADDRESS, data));
      ahb_run();
      for (int field = 0; field < FIELDS; field++) begin
        shadow[field] = written[field] & mask[field];
        if (field == 15 && shadow[field] > 32'h1_0000)
          shadow[field] = 32'h1_0000;
        if (field == 16 && shadow[field] > 32'd1024)
          shadow[field] = 32'd1024;
        if (field == 16 && shadow[field] < 32'd16)
          shadow[field] = 32'd16;
        reg_expect(field_address(field), shadow[field], 32'hFFFF_FFFF, "registers: read back");
      end
      reg_expect(IRQ_ENABLE_ADDRESS, data & 32'hF, 32'hFFFF_FFFF, "registers: IRQ_ENABLE read back");
    end

    // clamps
    begin
      logic [31:0] rows_in [8] = '{0, 15, 16, 17, 1023, 1024, 1025, 32'h7FF};
      logic [31:0] rows_out [8] = '{16, 16, 16, 17, 1023, 1024, 1024, 1024};
      logic [31:0] slope_in [6] = '{0, 32'hFFFF, 32'h1_0000, 32'h1_0001, 32'h1_FFFF, 32'hFFFF_FFFF};
      logic [31:0] slope_out [6] = '{0, 32'hFFFF, 32'h1_0000, 32'h1_0000, 32'h1_0000, 32'h1_0000};
      for (int index = 0; index < 8; index++) begin
        ahb_ops = {write_op(field_address(16), rows_in[index]), read_op(field_address(16))};
        ahb_run();
        if (ahb_reads[1] !== rows_out[index])
          fail($sformatf("registers: FRAME_ROWS written %0d reads %0d, expected %0d",
                         rows_in[index], ahb_reads[1], rows_out[index]));
      end
      for (int index = 0; index < 6; index++) begin
        ahb_ops = {write_op(field_address(15), slope_in[index]), read_op(field_address(15))};
        ahb_run();
        if (ahb_reads[1] !== slope_out[index])
          fail($sformatf("registers: BAND_SLOPE written 0x%0h reads 0x%0h, expected 0x%0h",
                         slope_in[index], ahb_reads[1], slope_out[index]));
      end
      shadow[15] = 32'h1_0000;
      shadow[16] = 32'd1024;
    end

    // back-to-back writes and reads of one address and of neighbours
    ahb_ops = {write_op(GAIN_ADDRESS, 32'h5A), read_op(GAIN_ADDRESS), write_op(GAIN_ADDRESS, 32'hC3),
               write_op(field_address(12), 32'h1357), read_op(GAIN_ADDRESS),
               read_op(field_address(12)), write_op(GAIN_ADDRESS, 32'h11), read_op(GAIN_ADDRESS)};
    ahb_run();
    if (ahb_reads[1] !== 32'h5A || ahb_reads[4] !== 32'hC3 || ahb_reads[5] !== 32'h1357 ||
        ahb_reads[7] !== 32'h11)
      fail($sformatf("registers: back-to-back reads give 0x%0h 0x%0h 0x%0h 0x%0h, expected 0x5a 0xc3 0x1357 0x11",
                     ahb_reads[1], ahb_reads[4], ahb_reads[5], ahb_reads[7]));
    shadow[17] = 32'h11;
    shadow[12] = 32'h1357;

    // hsize and haddr[1:0] are ignored
    ahb_ops = {write_op(GAIN_ADDRESS + 12'h1, 32'h0000_00E7), write_op(field_address(13) + 12'h2, 32'h0000_BEEF),
               read_op(GAIN_ADDRESS + 12'h3), read_op(field_address(13) + 12'h1)};
    ahb_ops[0].size = 3'b000;
    ahb_ops[1].size = 3'b001;
    ahb_ops[2].size = 3'b000;
    ahb_ops[3].size = 3'b001;
    ahb_run();
    if (ahb_reads[2] !== 32'hE7 || ahb_reads[3] !== 32'hBEEF)
      fail($sformatf("registers: byte and halfword accesses read 0x%08h and 0x%08h, expected the whole words 0xe7 and 0xbeef",
                     ahb_reads[2], ahb_reads[3]));
    shadow[17] = 32'hE7;
    shadow[13] = 32'hBEEF;

    // transfers that must not take place: hsel low, IDLE, BUSY, hready low
    ahb_ops = {write_op(GAIN_ADDRESS, 32'h01), write_op(GAIN_ADDRESS, 32'h02),
               write_op(GAIN_ADDRESS, 32'h03), write_op(GAIN_ADDRESS, 32'h04)};
    ahb_ops[0].select = 1'b0;
    ahb_ops[1].trans = 2'b00;
    ahb_ops[2].trans = 2'b01;
    ahb_ops[3].ready = 1'b0;
    ahb_run();
    reg_expect(GAIN_ADDRESS, 32'hE7, 32'hFFFF_FFFF, "registers: GAIN after transfers that must not happen");

    // unmapped addresses read zero and ignore writes, read-only registers
    // ignore writes; no mapped register changes
    begin
      logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h03C, 12'h070, 12'h07C, 12'h098,
                                     12'h0FC, 12'h128, 12'h200, 12'h840, 12'hC94, 12'hFFC};
      ahb_ops = {};
      foreach (unmapped[index])
        ahb_ops.push_back(write_op(unmapped[index], 32'hFFFF_FFFF));
      ahb_ops.push_back(write_op(ID_ADDRESS, 32'hFFFF_FFFF));
      ahb_ops.push_back(write_op(STATUS_ADDRESS, 32'hFFFF_FFFF));
      for (int index = 0; index <= COUNTERS; index++)
        ahb_ops.push_back(write_op(COUNTER_ADDRESS + 12'(4 * index), 32'hFFFF_FFFF));
      ahb_run();
      foreach (unmapped[index])
        reg_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, "registers: unmapped address");
      for (int field = 0; field < FIELDS; field++)
        reg_expect(field_address(field), shadow[field], 32'hFFFF_FFFF,
                   "registers: after writes to unmapped and read-only addresses");
      reg_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "registers: ID after a write");
      reg_expect(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "registers: STATUS after a write");
      for (int index = 0; index <= COUNTERS; index++)
        reg_expect(COUNTER_ADDRESS + 12'(4 * index), 32'h0, 32'hFFFF_FFFF,
                   "registers: counter after a write");
    end

    // CONTROL: 0 does nothing, 1 commits and reads 1 until done
    ahb_ops = {write_op(CONTROL_ADDRESS, 32'h0), read_op(CONTROL_ADDRESS), read_op(IRQ_STATUS_ADDRESS),
               write_op(CONTROL_ADDRESS, 32'hFFFF_FFFF), read_op(CONTROL_ADDRESS),
               read_op(STATUS_ADDRESS)};
    ahb_run();
    if (ahb_reads[1] !== 32'h0 || ahb_reads[2] !== 32'h0)
      fail($sformatf("registers: writing 0 to CONTROL gives CONTROL 0x%08h IRQ_STATUS 0x%08h",
                     ahb_reads[1], ahb_reads[2]));
    if (ahb_reads[4] !== 32'h1 || ahb_reads[5] !== 32'h3)
      fail($sformatf("registers: during a commit CONTROL reads 0x%08h and STATUS 0x%08h, expected 1 and 3",
                     ahb_reads[4], ahb_reads[5]));
    wait_commit_done("registers: commit");
    reg_expect(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "registers: STATUS after a commit");

    // W1C: zeros and other bits leave COMMIT_DONE set, a one clears it;
    // irq follows IRQ_STATUS and IRQ_ENABLE
    ahb_ops = {write_op(IRQ_ENABLE_ADDRESS, 32'h0), read_op(IRQ_STATUS_ADDRESS), write_op(IRQ_STATUS_ADDRESS, 32'h0),
               write_op(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFE), read_op(IRQ_STATUS_ADDRESS)};
    ahb_run();
    if (ahb_reads[1] !== 32'h1 || ahb_reads[4] !== 32'h1)
      fail($sformatf("registers: IRQ_STATUS reads 0x%08h after a commit and 0x%08h after writing zeros to bit 0",
                     ahb_reads[1], ahb_reads[4]));
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("registers: irq is high with IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE_ADDRESS, 32'hE);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("registers: irq is high with only other bits enabled");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    hclk_wait(3);
    if (irq !== 1'b1)
      fail("registers: irq is low with COMMIT_DONE set and enabled");
    reg_write(IRQ_STATUS_ADDRESS, 32'h1);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("registers: irq stays high after COMMIT_DONE is cleared");
    reg_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "registers: IRQ_STATUS after W1C");

    // Set wins: a commit followed by a W1C of COMMIT_DONE in every cycle.
    // The event must still show on irq for at least a cycle.
    ahb_ops = {write_op(CONTROL_ADDRESS, 32'h1)};
    for (int index = 0; index < 80; index++)
      ahb_ops.push_back(write_op(IRQ_STATUS_ADDRESS, 32'h1));
    irq_high_cycles = 0;
    ahb_run();
    reg_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "registers: CONTROL after the set-wins commit");
    if (irq_high_cycles == 0)
      fail("registers: COMMIT_DONE never showed on irq while W1C writes hit every cycle (the set must win)");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // Malformed frames: wrong depth_sof, depth_eol and overlay_sof are counted
  // and raise the framing interrupt, and the pixels are processed where the
  // counters put them, so alpha still matches the model.
  task automatic test_framing();
    load_case("reset");
    power_up(0);
    wait_core_ready("power-up");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h8);
    reg_write(IRQ_STATUS_ADDRESS, 32'hF);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("framing: irq is high before any framing error");

    // depth: sof missing, sof extra, eol missing, eol extra, both wrong on one pixel
    depth_corrupt[corrupt_key(0, 0)] = 2'b01;
    depth_corrupt[corrupt_key(0, 5000)] = 2'b01;
    depth_corrupt[corrupt_key(0, 2 * WIDTH - 1)] = 2'b10;
    depth_corrupt[corrupt_key(0, 3000)] = 2'b10;
    depth_corrupt[corrupt_key(1, WIDTH - 1)] = 2'b11;
    depth_corrupt[corrupt_key(1, 0)] = 2'b10;
    count_depth_framing = 6;

    // overlay: sof missing, sof extra twice
    overlay_corrupt[corrupt_key(0, 0)] = 1;
    overlay_corrupt[corrupt_key(0, 7000)] = 1;
    overlay_corrupt[corrupt_key(1, 1)] = 1;
    count_overlay_framing = 3;

    arm_limit = 1000;
    push_frame(0);
    push_frame(1);
    wait_alpha(2);
    drain(1000);
    check_counters("framing", 1, 0);
    reg_expect(IRQ_STATUS_ADDRESS, 32'h8, 32'h8, "framing: IRQ_STATUS.FRAMING");
    if (irq !== 1'b1)
      fail("framing: irq is low with FRAMING set and enabled");
    reg_write(IRQ_STATUS_ADDRESS, 32'h8);
    hclk_wait(3);
    if (irq !== 1'b0)
      fail("framing: irq stays high after FRAMING is cleared");
  endtask

  // TEST SELECTION
  string test_name;
  int    seed = 0;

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
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, core clock %0.3f ns", test_name, core_period);
    if (BANKS != 8 && BANKS != 4) begin
      fail($sformatf("the bench define OCC_TB_BANKS is %0d, not 4 or 8", BANKS));
      finish_run();
    end
    void'($value$plusargs("plant_late=%d", plant_late));
    stream_defaults();
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "helmet":     test_case_frames("helmet");
      "edges":      test_case_frames("edges");
      "rows":       test_rows();
      "core_reset": test_core_reset();
      "bus_reset":  test_bus_reset();
      "commits":    test_commits();
      "reset_sweep": test_reset_sweep();
      "registers":  test_registers();
      "framing":    test_framing();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #8ms;
    fail("watchdog: the run passed 8 ms of simulated time");
    finish_run();
  end

endmodule
