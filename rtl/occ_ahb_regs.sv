// AHB-Lite register block with the committed copy of the configuration.
module occ_ahb_regs
  import occ_pkg::*;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,

  // AHB-LITE SLAVE
  input  logic             ahb_hsel,
  input  logic [11:2]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  output logic             irq,

  // COMMIT
  output logic             commit_write,
  input  logic             commit_load,
  input  logic             commit_busy,
  input  logic             commit_done,
  output config_t          committed_config,

  // STATUS SNAPSHOT
  input  logic [9:0][31:0] status_counters,
  input  logic             status_core_ready,
  input  logic             frame_in_event,
  input  logic             frame_out_event,
  input  logic             framing_event
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL     = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDRESS_MATRIX      = 10'h010;
  localparam logic [9:0] ADDRESS_THRESH_NEAR = 10'h020;
  localparam logic [9:0] ADDRESS_THRESH_FAR  = 10'h021;
  localparam logic [9:0] ADDRESS_BAND_BASE   = 10'h022;
  localparam logic [9:0] ADDRESS_BAND_SLOPE  = 10'h023;
  localparam logic [9:0] ADDRESS_FRAME_ROWS  = 10'h024;
  localparam logic [9:0] ADDRESS_GAIN        = 10'h025;
  localparam logic [9:0] ADDRESS_COUNTERS    = 10'h040;

  localparam logic [31:0] BLOCK_ID = 32'h4F43_0001;

  // RESET VALUES
  localparam logic [23:0] MATRIX_ONE  = 24'h010000;
  localparam logic [16:0] SLOPE_ONE   = 17'h10000;
  localparam logic [10:0] ROWS_MIN    = 11'd16;
  localparam logic [10:0] ROWS_MAX    = 11'd1024;

  localparam config_t CONFIG_RESET = '{
    matrix:      {24'h0, MATRIX_ONE, 24'h0, 24'h0,
                  24'h0, 24'h0, MATRIX_ONE, 24'h0,
                  24'h0, 24'h0, 24'h0, MATRIX_ONE},
    thresh_near: 16'd2000,
    thresh_far:  16'd4000,
    band_base:   12'hFF9,
    band_slope:  SLOPE_ONE,
    frame_rows:  ROWS_MAX,
    gain:        8'd16
  };

  // ADDRESS PHASE
  logic       transfer;
  logic       write_phase;
  logic [9:0] address;

  // NONSEQ and SEQ transfers; IDLE and BUSY are ignored
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans inside {2'b10, 2'b11};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      address     <= '0;
    end else begin
      write_phase <= transfer && ahb_hwrite;
      if (transfer)
        address <= ahb_haddr;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // WRITE DECODE
  // A write lands at the end of its data phase, so a read in the next
  // data phase already returns the new value.
  logic write_matrix_any;
  logic write_scalar;

  assign commit_write     = write_phase && address == ADDRESS_CONTROL && ahb_hwdata[0];
  assign write_matrix_any = write_phase && address[9:4] == ADDRESS_MATRIX[9:4] && address[3:0] < 4'd12;
  assign write_scalar     = write_phase && address[9:3] == ADDRESS_THRESH_NEAR[9:3] && address[2:0] < 3'd6;

  // WRITE VALUE CLAMPS
  logic [16:0] slope_written;
  logic [10:0] rows_written;

  always_comb begin
    if (ahb_hwdata > 32'(SLOPE_ONE))
      slope_written = SLOPE_ONE;
    else
      slope_written = ahb_hwdata[16:0];
  end

  always_comb begin
    if (ahb_hwdata < 32'(ROWS_MIN))
      rows_written = ROWS_MIN;
    else if (ahb_hwdata > 32'(ROWS_MAX))
      rows_written = ROWS_MAX;
    else
      rows_written = ahb_hwdata[10:0];
  end

  // CONFIGURATION REGISTERS
  wire [11:0][23:0] matrix_values;
  logic [15:0]      thresh_near;
  logic [15:0]      thresh_far;
  logic [11:0]      band_base;
  logic [16:0]      band_slope;
  logic [10:0]      frame_rows;
  logic [7:0]       gain;
  config_t          registers;

  for (genvar index = 0; index < 12; index++) begin : g_matrix
    logic        matrix_clk;
    logic [23:0] value;

    occ_clock_gate u_gate_matrix (
      .clk         (hclk),
      .enable      (!hresetn || (write_matrix_any && address[3:0] == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      if (!hresetn)
        value <= CONFIG_RESET.matrix[index];
      else
        value <= ahb_hwdata[23:0];
    end

    assign matrix_values[index] = value;
  end

  logic scalar_clk;

  occ_clock_gate u_gate_scalar (
    .clk         (hclk),
    .enable      (!hresetn || write_scalar),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    if (!hresetn) begin
      thresh_near <= CONFIG_RESET.thresh_near;
      thresh_far  <= CONFIG_RESET.thresh_far;
      band_base   <= CONFIG_RESET.band_base;
      band_slope  <= CONFIG_RESET.band_slope;
      frame_rows  <= CONFIG_RESET.frame_rows;
      gain        <= CONFIG_RESET.gain;
    end else begin
      case (address)
        ADDRESS_THRESH_NEAR: thresh_near <= ahb_hwdata[15:0];
        ADDRESS_THRESH_FAR:  thresh_far  <= ahb_hwdata[15:0];
        ADDRESS_BAND_BASE:   band_base   <= ahb_hwdata[11:0];
        ADDRESS_BAND_SLOPE:  band_slope  <= slope_written;
        ADDRESS_FRAME_ROWS:  frame_rows  <= rows_written;
        ADDRESS_GAIN:        gain        <= ahb_hwdata[7:0];
        default:             ;
      endcase
    end
  end

  assign registers = '{
    matrix:      matrix_values,
    thresh_near: thresh_near,
    thresh_far:  thresh_far,
    band_base:   band_base,
    band_slope:  band_slope,
    frame_rows:  frame_rows,
    gain:        gain
  };

  // COMMITTED COPY
  // Only a commit or the bus reset changes it, so a core reset reloads the
  // last commit and never a half-written set of registers.
  logic committed_clk;

  occ_clock_gate u_gate_committed (
    .clk         (hclk),
    .enable      (!hresetn || commit_load),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!hresetn)
      committed_config <= CONFIG_RESET;
    else
      committed_config <= registers;
  end

  // INTERRUPTS
  // An event sets its bit even in the cycle that software clears it.
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set   = {framing_event, frame_out_event, frame_in_event, commit_done};
  assign irq_clear = (write_phase && address == ADDRESS_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_phase && address == ADDRESS_IRQ_ENABLE)
        irq_enable <= ahb_hwdata[3:0];
    end
  end

  assign irq = |(irq_status & irq_enable);

  // READ DATA
  // The tables are padded to a power of two for the read index.
  logic [15:0][23:0] matrix_table;
  logic [15:0][31:0] counter_table;

  assign matrix_table  = {{4{24'h0}}, matrix_values};
  assign counter_table = {{6{32'h0}}, status_counters};

  always_comb begin
    ahb_hrdata = '0;
    case (address) inside
      ADDRESS_ID:          ahb_hrdata = BLOCK_ID;
      ADDRESS_CONTROL:     ahb_hrdata = {31'b0, commit_busy};
      ADDRESS_STATUS:      ahb_hrdata = {30'b0, commit_busy, status_core_ready};
      ADDRESS_IRQ_STATUS:  ahb_hrdata = {28'b0, irq_status};
      ADDRESS_IRQ_ENABLE:  ahb_hrdata = {28'b0, irq_enable};
      [ADDRESS_MATRIX:ADDRESS_MATRIX + 10'd11]:
                           ahb_hrdata = {8'b0, matrix_table[address[3:0]]};
      ADDRESS_THRESH_NEAR: ahb_hrdata = {16'b0, thresh_near};
      ADDRESS_THRESH_FAR:  ahb_hrdata = {16'b0, thresh_far};
      ADDRESS_BAND_BASE:   ahb_hrdata = {20'b0, band_base};
      ADDRESS_BAND_SLOPE:  ahb_hrdata = {15'b0, band_slope};
      ADDRESS_FRAME_ROWS:  ahb_hrdata = {21'b0, frame_rows};
      ADDRESS_GAIN:        ahb_hrdata = {24'b0, gain};
      [ADDRESS_COUNTERS:ADDRESS_COUNTERS + 10'd9]:
                           ahb_hrdata = counter_table[address[3:0]];
      default:             ahb_hrdata = '0;
    endcase
  end

endmodule
