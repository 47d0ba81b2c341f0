// Random scan shift on a netlist, then the core reset alone, a firmware commit and both resets.
module scan_core_reset_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT_CYCLES = 2048;       // over three times the longest chain
  localparam int FIELDS = 18;
  localparam int CONFIG_BITS = 368;
  localparam int SWEEP = 256;
  localparam int SETTLE_CYCLES = 3000;      // core cycles allowed for the sweep and a reload
  localparam int COMMIT_POLLS = 200;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS    = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [31:0] ID_VALUE           = 32'h4F43_0001;

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {
    24'h0, 24'h010000, 24'h0, 24'h0, 24'h0, 24'h0, 24'h010000, 24'h0, 24'h0, 24'h0, 24'h0, 24'h010000,
    16'd2000, 16'd4000, 12'hFF9, 17'h10000, 11'd1024, 8'd16};

  // Software's configuration differs from the reset value in every field.
  localparam logic [CONFIG_BITS-1:0] CONFIG_FIRMWARE = {
    {12{24'h00A5A5}}, 16'd1500, 16'd6000, 12'h003, 17'h08000, 11'd64, 8'd32};

  localparam string STATE_NAMES [4] = '{"IDLE", "LOAD", "REQUEST", "RELEASE"};

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  // Both clocks come from the 100 MHz tester clock during the shift and from
  // their own functional generators after it.
  real  core_period = 0.888;
  bit   shifting = 1'b1;
  logic shift_clk = 1'b0;
  logic core_clock_free = 1'b0;
  logic hclk_free = 1'b0;
  wire  core_clk = shifting ? shift_clk : core_clock_free;
  wire  hclk = shifting ? shift_clk : hclk_free;

  initial begin
    wait (!shifting);
    forever #(core_period / 2.0) core_clock_free = ~core_clock_free;
  end

  initial begin
    wait (!shifting);
    #1.7;
    forever #2.0 hclk_free = ~hclk_free;
  end

  longint core_edges = 0;
  longint hclk_edges = 0;

  always @(posedge core_clk)
    if (!shifting)
      core_edges++;

  always @(posedge hclk)
    if (!shifting)
      hclk_edges++;

  // DUT
  logic              core_rst_n = 1'b1;
  logic              hresetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               depth_ready;
  wire               overlay_ready;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [31:0]       ahb_hwdata = '0;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               irq;

  rhodolite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .depth_valid   (1'b0),
    .depth_ready   (depth_ready),
    .depth_data    (16'h0),
    .depth_sof     (1'b0),
    .depth_eol     (1'b0),
    .overlay_valid (1'b0),
    .overlay_ready (overlay_ready),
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
    .irq           (irq)
  );

  // REGISTER PROBES
  // scan_core_reset_probe, bound into every flop cell, copies the flop's value
  // into `flops` under its netlist name on each `snapshot` event.
  event snapshot;
  logic flops [string];

  task automatic take_snapshot();
    -> snapshot;
    #0.001;
  endtask

  function automatic logic flop(string name);
    if (!flops.exists(name)) begin
      fail($sformatf("no register %s in the netlist", name));
      return 1'bx;
    end
    return flops[name];
  endfunction

  function automatic logic [CONFIG_BITS-1:0] gather(string vector);
    logic [CONFIG_BITS-1:0] value;
    for (int index = 0; index < CONFIG_BITS; index++)
      value[index] = flop($sformatf("%s[%0d]", vector, index));
    return value;
  endfunction

  function automatic int unsigned gather_field(string vector, int width);
    int unsigned value = 0;
    for (int index = 0; index < width; index++)
      value[index] = flop($sformatf("%s[%0d]", vector, index));
    return value;
  endfunction

  // CONFIGURATION FIELDS
  // Bus field f (matrix 0 to 11, then the scalars) and its place in config_t
  localparam string SCALAR_NAMES [6] = '{"thresh_near", "thresh_far", "band_base", "band_slope",
                                         "frame_rows", "gain"};
  localparam int SCALAR_OFFSETS [6] = '{64, 48, 36, 19, 8, 0};
  localparam int SCALAR_WIDTHS [6] = '{16, 16, 12, 17, 11, 8};

  function automatic logic [11:0] field_address(int field);
    return (field < 12) ? 12'h040 + 12'(4 * field) : 12'h080 + 12'(4 * (field - 12));
  endfunction

  function automatic int field_offset(int field);
    return (field < 12) ? 80 + 24 * field : SCALAR_OFFSETS[field - 12];
  endfunction

  function automatic int field_width(int field);
    return (field < 12) ? 24 : SCALAR_WIDTHS[field - 12];
  endfunction

  function automatic string field_register(int field);
    return (field < 12) ? $sformatf("u_regs.g_matrix[%0d].value", field) : {"u_regs.", SCALAR_NAMES[field - 12]};
  endfunction

  function automatic logic [31:0] field_value(logic [CONFIG_BITS-1:0] config_bits, int field);
    logic [31:0] value = '0;
    for (int index = 0; index < field_width(field); index++)
      value[index] = config_bits[field_offset(field) + index];
    return value;
  endfunction

  function automatic logic [CONFIG_BITS-1:0] gather_registers();
    logic [CONFIG_BITS-1:0] value;
    for (int field = 0; field < FIELDS; field++)
      for (int index = 0; index < field_width(field); index++)
        value[field_offset(field) + index] = flop($sformatf("%s[%0d]", field_register(field), index));
    return value;
  endfunction

  function automatic string brief(logic [CONFIG_BITS-1:0] config_bits);
    return $sformatf("FRAME_ROWS %0d, GAIN 0x%02h, THRESH_NEAR %0d, BAND_BASE 0x%03h",
                     field_value(config_bits, 16), field_value(config_bits, 17),
                     field_value(config_bits, 12), field_value(config_bits, 14));
  endfunction

  // FABRIC HANDSHAKE STATE
  typedef struct {
    int   state;
    logic request;
    logic commit_held;
    logic commit_active;
    logic acknowledge;
    logic config_loaded;
  } handshake_t;

  function automatic handshake_t read_handshake();
    handshake_t value;
    value.state = gather_field("u_cdc_config.state", 2);
    value.request = flop("u_cdc_config.request");
    value.commit_held = flop("u_cdc_config.commit_held");
    value.commit_active = flop("u_cdc_config.commit_active");
    value.acknowledge = flop("u_cdc_config.acknowledge");
    value.config_loaded = flop("u_config.config_loaded");
    return value;
  endfunction

  // The arming point loads last_row with the armed frame's FRAME_ROWS - 1.
  function automatic int armed_rows();
    return int'(gather_field("u_depth_in.last_row", 10)) + 1;
  endfunction

  function automatic string describe(handshake_t value);
    return $sformatf("fabric %s, request %b, commit held %b, commit active %b, acknowledge %b, config loaded %b",
                     STATE_NAMES[value.state], value.request, value.commit_held, value.commit_active,
                     value.acknowledge, value.config_loaded);
  endfunction

  // AHB-LITE MASTER
  // Address and write data change at the falling edge of hclk, and read data
  // is taken at the next falling edge, inside the data phase.
  logic [31:0] bus_reads[$];

  task automatic bus_transfers(logic [11:0] addresses[$], logic [31:0] data[$], bit write);
    bus_reads = {};
    for (int slot = 0; slot <= addresses.size(); slot++) begin
      @(negedge hclk);
      if (slot > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: hreadyout %b, hresp %b at 0x%03h", ahb_hreadyout, ahb_hresp,
                         addresses[slot - 1]));
        bus_reads.push_back(ahb_hrdata);
        ahb_hwdata = write ? data[slot - 1] : 32'h0;
      end
      if (slot < addresses.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = addresses[slot];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = '0;
      end
    end
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] value);
    bus_transfers('{address}, '{value}, 1);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value);
    bus_transfers('{address}, '{32'h0}, 0);
    value = bus_reads[0];
  endtask

  // Every configuration register, then ID, CONTROL, STATUS, IRQ_STATUS and IRQ_ENABLE
  logic [CONFIG_BITS-1:0] read_config;
  logic [31:0]            read_control;
  logic [31:0]            read_status;
  logic [31:0]            read_irq_status;
  logic [31:0]            read_irq_enable;

  task automatic read_registers(string what);
    logic [11:0] addresses[$];
    logic [31:0] none[$];
    for (int field = 0; field < FIELDS; field++) begin
      addresses.push_back(field_address(field));
      none.push_back('0);
    end
    addresses = {addresses, ID_ADDRESS, CONTROL_ADDRESS, STATUS_ADDRESS, IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS};
    none = {none, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    bus_transfers(addresses, none, 0);
    read_config = '0;
    for (int field = 0; field < FIELDS; field++)
      for (int index = 0; index < field_width(field); index++)
        read_config[field_offset(field) + index] = bus_reads[field][index];
    if (bus_reads[FIELDS] !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h", what, bus_reads[FIELDS]));
    read_control = bus_reads[FIELDS + 1];
    read_status = bus_reads[FIELDS + 2];
    read_irq_status = bus_reads[FIELDS + 3];
    read_irq_enable = bus_reads[FIELDS + 4];
  endtask

  // RESETS
  // Each edge falls a quarter period after a falling core edge, clear of
  // both clocks' rising edges, and a reset stays low exactly until it has
  // seen 8 core_clk and 3 hclk edges.
  task automatic quarter_after_core_edge();
    @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic hold_minimum();
    longint core_start = core_edges;
    longint hclk_start = hclk_edges;
    while (core_edges - core_start < 8 || hclk_edges - hclk_start < 3)
      @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  // Waits for depth_ready and returns the core cycles from the release, or -1.
  task automatic wait_ready(output longint cycles);
    longint start = core_edges;
    cycles = -1;
    while (core_edges - start < SETTLE_CYCLES) begin
      @(negedge core_clk);
      if (depth_ready === 1'b1 && overlay_ready === 1'b1) begin
        cycles = core_edges - start;
        return;
      end
    end
  endtask

  // SHIFT
  logic [CONFIG_BITS-1:0] shifted_registers;
  logic [CONFIG_BITS-1:0] shifted_committed;
  logic [CONFIG_BITS-1:0] shifted_transfer;
  logic [3:0]             shifted_irq_status;
  logic [3:0]             shifted_irq_enable;
  handshake_t             shifted_handshake;
  bit                     stuck = 0;

  task automatic shift();
    logic [CHAINS-1:0] last_out;
    logic [CHAINS-1:0] changed = '0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom);
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      if (cycle >= SHIFT_CYCLES - 256)
        changed |= scan_out ^ last_out;
      last_out = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(last_out[chain]) || !changed[chain])
        fail($sformatf("scan shift: chain %0d output is %b and did not change in the last 256 cycles",
                       chain, last_out[chain]));

    take_snapshot();
    shifted_registers = gather_registers();
    shifted_committed = gather("u_regs.committed_config");
    shifted_transfer = gather("u_cdc_config.transfer_config");
    shifted_irq_status = gather_field("u_regs.irq_status", 4);
    shifted_irq_enable = gather_field("u_regs.irq_enable", 4);
    shifted_handshake = read_handshake();
    $display("scan shift: %0d cycles of random data with scan_en high, ended at %0.1f ns", SHIFT_CYCLES, $realtime);
    $display("after shift: %s", describe(shifted_handshake));
    $display("after shift: IRQ_STATUS 0x%01h, IRQ_ENABLE 0x%01h", shifted_irq_status, shifted_irq_enable);
    $display("after shift: registers      %s", brief(shifted_registers));
    $display("after shift: committed copy %s", brief(shifted_committed));
    $display("after shift: transfer       %s", brief(shifted_transfer));
    if ($isunknown({shifted_registers, shifted_committed, shifted_transfer, shifted_irq_status, shifted_irq_enable}))
      fail("after shift: a fabric register is unknown");
    if (shifted_registers == CONFIG_RESET)
      fail("after shift: every configuration register holds its reset value, so the run shows nothing");

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #5;
    shifting = 1'b0;
  endtask

  // CORE RESET ALONE
  // The bus sees the registers and interrupt bits exactly as the shift left
  // them. The core either loads one of the shifted configurations or waits
  // on a handshake that the shift left without a request.
  task automatic core_reset_alone();
    longint     ready_cycles;
    handshake_t settled;
    logic [CONFIG_BITS-1:0] pending;
    string      source;

    quarter_after_core_edge();
    core_rst_n = 1'b0;
    hold_minimum();
    core_rst_n = 1'b1;
    wait_ready(ready_cycles);

    take_snapshot();
    settled = read_handshake();
    pending = gather("u_config.pending_config");
    read_registers("core reset alone");

    for (int field = 0; field < FIELDS; field++)
      if (field_value(read_config, field) !== field_value(shifted_registers, field))
        fail($sformatf("core reset alone: register 0x%03h reads 0x%08h, the shift left 0x%08h",
                       field_address(field), field_value(read_config, field), field_value(shifted_registers, field)));
    if (read_irq_enable[3:0] !== shifted_irq_enable)
      fail($sformatf("core reset alone: IRQ_ENABLE reads 0x%01h, the shift left 0x%01h",
                     read_irq_enable[3:0], shifted_irq_enable));
    if ((read_irq_status[3:0] & shifted_irq_status) !== shifted_irq_status)
      fail($sformatf("core reset alone: IRQ_STATUS reads 0x%01h without the shifted bits 0x%01h",
                     read_irq_status[3:0], shifted_irq_status));
    if (irq !== |(read_irq_status[3:0] & read_irq_enable[3:0]))
      fail($sformatf("core reset alone: irq is %b with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h",
                     irq, read_irq_status[3:0], read_irq_enable[3:0]));

    if (pending == shifted_committed)
      source = "the shifted committed copy";
    else if (pending == shifted_transfer)
      source = "the shifted transfer register";
    else if (pending == shifted_registers)
      source = "the shifted registers, through a commit that the shift left held";
    else if (pending == CONFIG_RESET)
      source = "the reset configuration";
    else
      source = "none of the shifted configurations";

    $display("core reset alone: %0d registers differ from their reset values and read as shifted",
             count_differences(read_config));
    $display("core reset alone: IRQ_STATUS 0x%01h, IRQ_ENABLE 0x%01h, irq %b, CONTROL 0x%01h, STATUS 0x%01h",
             read_irq_status[3:0], read_irq_enable[3:0], irq, read_control[3:0], read_status[3:0]);
    $display("core reset alone: %s", describe(settled));
    if (ready_cycles >= 0) begin
      $display("core reset alone: ready after %0d core cycles with %s (%s)", ready_cycles, source, brief(pending));
      $display("core reset alone: the first frame is armed with %0d rows", armed_rows());
      if (armed_rows() % 1024 != field_value(pending, 16) % 1024)
        fail($sformatf("core reset alone: the first frame is armed with %0d rows, the core holds FRAME_ROWS %0d",
                       armed_rows(), field_value(pending, 16)));
      if (settled.config_loaded !== 1'b1 || ready_cycles < SWEEP)
        fail($sformatf("core reset alone: ready after %0d cycles with config loaded %b", ready_cycles,
                       settled.config_loaded));
      if (pending == CONFIG_RESET || source == "none of the shifted configurations")
        fail($sformatf("core reset alone: the core loaded %s", source));
    end else begin
      stuck = 1;
      $display("core reset alone: not ready after %0d core cycles, the handshake is stuck", SETTLE_CYCLES);
      if (settled.config_loaded !== 1'b0 || settled.state != 2 || settled.request !== 1'b0)
        fail($sformatf("core reset alone: not ready, and the handshake is not stuck in REQUEST without a request (%s)",
                       describe(settled)));
    end
  endtask

  function automatic int count_differences(logic [CONFIG_BITS-1:0] config_bits);
    int count = 0;
    for (int field = 0; field < FIELDS; field++)
      if (field_value(config_bits, field) !== field_value(CONFIG_RESET, field))
        count++;
    return count;
  endfunction

  // FIRMWARE RECOVERY
  // Software rewrites every register, clears the interrupts and commits.
  // The core takes the commit unless the handshake is stuck, but the first
  // frame stays armed with the configuration it loaded after the reset.
  task automatic firmware_commit();
    int rows_before = armed_rows();
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] control;
    int          polls;
    logic [CONFIG_BITS-1:0] pending;

    for (int field = 0; field < FIELDS; field++) begin
      addresses.push_back(field_address(field));
      values.push_back(field_value(CONFIG_FIRMWARE, field));
    end
    addresses = {addresses, IRQ_ENABLE_ADDRESS, IRQ_STATUS_ADDRESS, CONTROL_ADDRESS};
    values = {values, 32'h0, 32'hF, 32'h1};
    bus_transfers(addresses, values, 1);

    for (polls = 1; polls <= COMMIT_POLLS; polls++) begin
      bus_read(CONTROL_ADDRESS, control);
      if (control[0] === 1'b0)
        break;
    end
    take_snapshot();
    pending = gather("u_config.pending_config");

    if (control[0] === 1'b0) begin
      $display("firmware commit: done after %0d polls, the core holds %s", polls,
               pending == CONFIG_FIRMWARE ? "the written configuration" : "another configuration");
      $display("firmware commit: the first frame stays armed with %0d rows", armed_rows());
      if (stuck)
        fail("firmware commit: a commit ended on a handshake that the core reset left stuck");
      if (pending != CONFIG_FIRMWARE)
        fail($sformatf("firmware commit: the core holds %s", brief(pending)));
      if (armed_rows() != rows_before)
        fail($sformatf("firmware commit: the armed frame changed from %0d to %0d rows", rows_before, armed_rows()));
    end else begin
      $display("firmware commit: CONTROL.COMMIT still reads 1 after %0d polls, %s", COMMIT_POLLS,
               describe(read_handshake()));
      if (!stuck)
        fail("firmware commit: the commit did not end");
    end
  endtask

  // BOTH RESETS
  // The rule after shift: both resets together, each for its minimum length.
  task automatic both_resets();
    longint     ready_cycles;
    handshake_t settled;
    logic [CONFIG_BITS-1:0] pending;
    logic [CONFIG_BITS-1:0] committed;
    logic [31:0] control;

    quarter_after_core_edge();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hold_minimum();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_ready(ready_cycles);

    take_snapshot();
    settled = read_handshake();
    pending = gather("u_config.pending_config");
    committed = gather("u_regs.committed_config");
    read_registers("both resets");

    for (int field = 0; field < FIELDS; field++)
      if (field_value(read_config, field) !== field_value(CONFIG_RESET, field))
        fail($sformatf("both resets: register 0x%03h reads 0x%08h, reset value 0x%08h", field_address(field),
                       field_value(read_config, field), field_value(CONFIG_RESET, field)));
    if (read_control !== 32'h0 || read_status !== 32'h1)
      fail($sformatf("both resets: CONTROL reads 0x%08h and STATUS 0x%08h", read_control, read_status));
    if (read_irq_status !== 32'h0 || read_irq_enable !== 32'h0 || irq !== 1'b0)
      fail($sformatf("both resets: IRQ_STATUS 0x%08h, IRQ_ENABLE 0x%08h, irq %b", read_irq_status,
                     read_irq_enable, irq));
    if (committed !== CONFIG_RESET)
      fail($sformatf("both resets: the committed copy holds %s", brief(committed)));
    if (ready_cycles < 0)
      fail($sformatf("both resets: depth_ready and overlay_ready did not rise within %0d cycles", SETTLE_CYCLES));
    else if (ready_cycles < SWEEP)
      fail($sformatf("both resets: ready after %0d cycles, before the sweep", ready_cycles));
    if (pending !== CONFIG_RESET)
      fail($sformatf("both resets: the core holds %s", brief(pending)));
    if (armed_rows() != 1024)
      fail($sformatf("both resets: the first frame is armed with %0d rows", armed_rows()));
    if (settled.state != 0 || settled.request !== 1'b0 || settled.commit_held !== 1'b0 ||
        settled.commit_active !== 1'b0 || settled.config_loaded !== 1'b1)
      fail($sformatf("both resets: %s", describe(settled)));
    $display("both resets: ready after %0d core cycles, %0d registers differ from their reset values",
             ready_cycles, count_differences(read_config));
    $display("both resets: IRQ_STATUS 0x%01h, IRQ_ENABLE 0x%01h, irq %b, CONTROL 0x%01h, STATUS 0x%01h",
             read_irq_status[3:0], read_irq_enable[3:0], irq, read_control[3:0], read_status[3:0]);
    $display("both resets: %s, the core holds %s", describe(settled),
             pending === CONFIG_RESET ? "the reset configuration" : brief(pending));

    // A commit must go through and raise COMMIT_DONE.
    bus_write(field_address(17), 32'h5A);
    bus_write(CONTROL_ADDRESS, 32'h1);
    for (int poll = 0; poll < COMMIT_POLLS; poll++) begin
      bus_read(CONTROL_ADDRESS, control);
      if (control[0] === 1'b0)
        break;
    end
    bus_read(IRQ_STATUS_ADDRESS, read_irq_status);
    take_snapshot();
    pending = gather("u_config.pending_config");
    if (control[0] !== 1'b0 || read_irq_status[0] !== 1'b1 || field_value(pending, 17) !== 32'h5A)
      fail($sformatf("both resets: a commit of GAIN 0x5A gave CONTROL 0x%08h, IRQ_STATUS 0x%08h, core GAIN 0x%02h",
                     control, read_irq_status, field_value(pending, 17)));
    else
      $display("both resets: a commit of GAIN 0x5A reached the core and set COMMIT_DONE");
  endtask

  // SEQUENCE
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("seed %0d", seed);
    shift();
    core_reset_alone();
    firmware_commit();
    both_resets();
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog: the run passed 200 us of simulated time");
    finish_run();
  end

endmodule

module scan_core_reset_probe (
  input logic QN
);

  string name;

  // The netlist name lies between the top's instance and the cell's suffix,
  // for example u_regs.gain[4] in dut.u_regs.gain[4]$_SDFFE_PP1P_.
  initial begin
    int first;
    int last;
    name = $sformatf("%m");
    first = 0;
    for (int index = 0; index + 4 <= name.len(); index++)
      if (name.substr(index, index + 3) == "dut.") begin
        first = index + 4;
        break;
      end
    last = name.len();
    for (int index = first; index + 1 < name.len(); index++)
      if (name.substr(index, index + 1) == "$_") begin
        last = index;
        break;
      end
    name = name.substr(first, last - 1);
    if (name.substr(0, 6) == "u_regs." || name.substr(0, 11) == "u_cdc_config" || name.substr(0, 8) == "u_config." ||
        name.substr(0, 18) == "u_depth_in.last_row")
      forever begin
        @(scan_core_reset_tb.snapshot);
        scan_core_reset_tb.flops[name] = ~QN;
      end
  end

endmodule

bind SDFHx1_ASAP7_75t_R scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx2_ASAP7_75t_R scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx3_ASAP7_75t_R scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx4_ASAP7_75t_R scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx1_ASAP7_75t_L scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx2_ASAP7_75t_L scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx3_ASAP7_75t_L scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx4_ASAP7_75t_L scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx1_ASAP7_75t_SL scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx2_ASAP7_75t_SL scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx3_ASAP7_75t_SL scan_core_reset_probe u_probe (.QN(QN));
bind SDFHx4_ASAP7_75t_SL scan_core_reset_probe u_probe (.QN(QN));
