// Two-cycle multiply-add with the multiplier split into two slices.
module occ_reproject_multiply #(
  parameter int MULTIPLICAND_BITS = 28,  // signed
  parameter int MULTIPLIER_BITS   = 25,  // unsigned
  parameter int SPLIT_BITS        = 13,  // low slice of the multiplier
  parameter int ADDEND_BITS       = 26,  // signed
  parameter int PRODUCT_HIGH      = 51,
  parameter int PRODUCT_LOW       = 23
) (
  input  logic                                core_clk,
  input  logic                                scan_en,
  input  logic                                slice_enable,
  input  logic                                sum_enable,
  input  logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic        [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic signed [ADDEND_BITS-1:0]       addend,
  output logic [PRODUCT_HIGH:PRODUCT_LOW]     product
);

  // Only result bits PRODUCT_HIGH to PRODUCT_LOW are kept. Slice bits above
  // PRODUCT_HIGH cannot reach them, and low slice bits under both the split
  // and PRODUCT_LOW pass straight to unkept bits, so none of these is
  // registered.
  localparam int SUM_BITS   = PRODUCT_HIGH + 1;
  localparam int LOW_BITS   = ((MULTIPLICAND_BITS + SPLIT_BITS > ADDEND_BITS) ?
                               MULTIPLICAND_BITS + SPLIT_BITS : ADDEND_BITS) + 1;
  localparam int HIGH_BITS  = MULTIPLICAND_BITS + MULTIPLIER_BITS - SPLIT_BITS;
  localparam int LOW_TOP    = (LOW_BITS < SUM_BITS) ? LOW_BITS - 1 : SUM_BITS - 1;
  localparam int LOW_BOTTOM = (PRODUCT_LOW < SPLIT_BITS) ? PRODUCT_LOW : SPLIT_BITS;
  localparam int HIGH_TOP   = (HIGH_BITS < SUM_BITS - SPLIT_BITS) ? HIGH_BITS - 1 :
                              SUM_BITS - SPLIT_BITS - 1;

  // SLICE PRODUCTS
  // Lint waiver: the bits named above are left unread on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [LOW_BITS-1:0]  low_full;
  logic signed [HIGH_BITS-1:0] high_full;
  logic signed [SUM_BITS-1:0]  sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_full  = multiplicand * $signed({1'b0, multiplier[SPLIT_BITS-1:0]}) + LOW_BITS'(addend);
  assign high_full = multiplicand * $signed({1'b0, multiplier[MULTIPLIER_BITS-1:SPLIT_BITS]});

  logic                      slice_clk;
  logic [LOW_TOP:LOW_BOTTOM] low_slice;
  logic [HIGH_TOP:0]         high_slice;

  occ_clock_gate u_slice_gate (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    low_slice  <= low_full[LOW_TOP:LOW_BOTTOM];
    high_slice <= high_full[HIGH_TOP:0];
  end

  // SLICE SUM
  logic signed [SUM_BITS-1:0] low_term;
  logic signed [SUM_BITS-1:0] high_term;

  assign low_term  = SUM_BITS'($signed(low_slice)) <<< LOW_BOTTOM;
  assign high_term = SUM_BITS'($signed(high_slice)) <<< SPLIT_BITS;
  assign sum       = low_term + high_term;

  logic sum_clk;

  occ_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product <= sum[PRODUCT_HIGH:PRODUCT_LOW];
  end

endmodule
