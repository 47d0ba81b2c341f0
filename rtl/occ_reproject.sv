// Reprojection of one source pixel per round into the eye view.
module occ_reproject #(
  parameter int TAG_BITS = 16
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // SOURCE PIXELS
  input  logic                 pixel_valid,
  input  logic [9:0]           pixel_u,
  input  logic [9:0]           pixel_v,
  input  logic [15:0]          pixel_depth,
  input  logic [TAG_BITS-1:0]  pixel_tag,
  input  logic [11:0][23:0]    frame_matrix,

  // EYE PIXELS
  output logic                 eye_valid,
  output logic [TAG_BITS-1:0]  eye_tag,
  output logic                 eye_invalid,
  output logic                 eye_range_drop,
  output logic                 eye_far,
  output logic signed [16:0]   eye_x,
  output logic signed [16:0]   eye_y,
  output logic [15:0]          eye_z,

  output logic                 reproject_busy
);

  // SCHEDULE
  // Cycle of each step after the issue cycle of its pixel. Pixels are at
  // least a round apart, so each use of a shared multiplier keeps its own
  // phase of the round.
  localparam int ACCUMULATE = 1;   // row terms
  localparam int PROJECT    = 2;   // P[2], P[0], P[1] in turn
  localparam int NORMALIZE  = 4;   // range test, leading zeros of P[2]
  localparam int SHIFT      = 5;   // a and A[0]
  localparam int SEED       = 6;   // x0 and A[1]
  localparam int NEWTON     = 7;   // a*x0, x0*e0, a*x1, x1*e1, two cycles apart
  localparam int COORDINATE = 16;  // H[0]*x2 and H[1]*x2

  localparam int LATENCY_ROUNDS = 5;
  localparam int LATENCY        = 4 * LATENCY_ROUNDS;

  // PIPELINE CONTROL
  logic [LATENCY:1] stage_valid;  // bit k: a pixel was issued k cycles ago

  always_ff @(posedge core_clk) begin
    if (core_reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-1:1], pixel_valid};
  end

  assign eye_valid      = stage_valid[LATENCY];
  assign reproject_busy = |stage_valid;

  // The multiplier schedule holds only for pixels a round apart.
`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!rhodolite_occ.assertions_off && pixel_valid)
      assert (stage_valid[3:1] == '0);
  end
`endif

  // MATRIX
  logic signed [23:0] matrix [3][4];

  always_comb begin
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 4; j++)
        matrix[i][j] = frame_matrix[4*i + j];
  end

  // PIXEL CAPTURE
  logic                pixel_clk;
  logic [15:0]         source_depth;
  logic                row_start;
  logic                frame_start;
  logic [TAG_BITS-1:0] round_1_tag;
  logic                round_1_invalid;

  occ_clock_gate u_pixel_gate (
    .clk         (core_clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    source_depth    <= pixel_depth;
    row_start       <= pixel_u == '0;
    frame_start     <= pixel_u == '0 && pixel_v == '0;
    round_1_tag     <= pixel_tag;
    round_1_invalid <= pixel_depth == '0;
  end

  // ROW TERMS
  logic               pixel_term_clk;
  logic               row_term_clk;
  logic signed [35:0] row_term   [3];
  logic signed [35:0] pixel_term [3];
  logic signed [35:0] next_term  [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (frame_start)
        next_term[i] = 36'(matrix[i][2]);
      else if (row_start)
        next_term[i] = row_term[i] + 36'(matrix[i][1]);
      else
        next_term[i] = pixel_term[i] + 36'(matrix[i][0]);
    end
  end

  occ_clock_gate u_pixel_term_gate (
    .clk         (core_clk),
    .enable      (stage_valid[ACCUMULATE]),
    .test_enable (scan_en),
    .gated_clk   (pixel_term_clk)
  );

  occ_clock_gate u_row_term_gate (
    .clk         (core_clk),
    .enable      (stage_valid[ACCUMULATE] && row_start),
    .test_enable (scan_en),
    .gated_clk   (row_term_clk)
  );

  always_ff @(posedge pixel_term_clk) begin
    pixel_term <= next_term;
  end

  always_ff @(posedge row_term_clk) begin
    row_term <= next_term;
  end

  // DEPTH PRODUCTS
  logic signed [35:0] project_term;
  logic signed [39:0] project_offset;  // m[i][3] * 2^16
  logic        [52:0] projection;      // P[i]

  always_comb begin
    if (stage_valid[PROJECT]) begin
      project_term   = pixel_term[2];
      project_offset = {matrix[2][3], 16'd0};
    end else if (stage_valid[PROJECT+1]) begin
      project_term   = pixel_term[0];
      project_offset = {matrix[0][3], 16'd0};
    end else begin
      project_term   = pixel_term[1];
      project_offset = {matrix[1][3], 16'd0};
    end
  end

  occ_reproject_multiply #(
    .MULTIPLICAND_BITS (36),
    .MULTIPLIER_BITS   (16),
    .SPLIT_BITS        (8),
    .ADDEND_BITS       (40),
    .PRODUCT_HIGH      (52),
    .PRODUCT_LOW       (0)
  ) u_depth_multiply (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .slice_enable (|stage_valid[PROJECT+2:PROJECT]),
    .sum_enable   (|stage_valid[PROJECT+3:PROJECT+1]),
    .multiplicand (project_term),
    .multiplier   (source_depth),
    .addend       (project_offset),
    .product      (projection)
  );

  // RANGE AND LEADING ZEROS
  // In range 2^16 <= P[2] < 2^32, so the leading zeros of P[2] as a 32-bit
  // number are those of bits 31 to 16.
  logic                range_fail;
  logic [3:0]          leading_zeros;
  logic                normalize_clk;
  logic [31:0]         projection_z;
  logic [3:0]          normalize_shift;  // n
  logic [TAG_BITS-1:0] round_2_tag;
  logic                round_2_invalid;
  logic                round_2_range_drop;
  logic [15:0]         round_2_z;

  assign range_fail = projection[52] || projection[51:32] != '0 || projection[31:16] == '0;

  always_comb begin
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++)
      if (projection[16+i])
        leading_zeros = 4'(15 - i);
  end

  occ_clock_gate u_normalize_gate (
    .clk         (core_clk),
    .enable      (stage_valid[NORMALIZE]),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    projection_z       <= projection[31:0];
    normalize_shift    <= leading_zeros;
    round_2_tag        <= round_1_tag;
    round_2_invalid    <= round_1_invalid;
    round_2_range_drop <= !round_1_invalid && range_fail;
    round_2_z          <= projection[31:16];
  end

  // NORMALIZATION
  // a = (P[2] << n) >> 8 and its seed index is a[22:17].
  logic [23:0] normalized;

  assign normalized = 24'((projection_z << normalize_shift) >> 8);

  // A[i] = P[i] << n, taken for P[0] in the shift cycle and P[1] in the seed
  // cycle. A[i] is on frame when A[i] >>> 16 fits 28 bits, and is then H[i].
  logic signed [51:0] scaled_coordinate;
  logic               coordinate_far;

  assign scaled_coordinate = 52'((68'($signed(projection)) <<< normalize_shift) >>> 16);
  assign coordinate_far    = scaled_coordinate[51:27] != {25{scaled_coordinate[27]}};

  logic        shift_clk;
  logic [23:0] mantissa;      // a
  logic [5:0]  seed_index;
  logic [27:0] high_x_1;
  logic        far_x_1;

  occ_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (stage_valid[SHIFT]),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    mantissa   <= normalized;
    seed_index <= normalized[22:17];
    high_x_1   <= scaled_coordinate[27:0];
    far_x_1    <= coordinate_far;
  end

  // SEED
  logic [24:0] seed_value;
  logic        seed_clk;
  logic [24:0] seed;          // x0
  logic [27:0] high_y_1;
  logic        far_y_1;

  occ_recip_seed u_seed_table (
    .index (seed_index),
    .seed  (seed_value)
  );

  occ_clock_gate u_seed_gate (
    .clk         (core_clk),
    .enable      (stage_valid[SEED]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed     <= seed_value;
    high_y_1 <= scaled_coordinate[27:0];
    far_y_1  <= coordinate_far;
  end

  // OPERANDS HELD FOR STEP 2 AND THE COORDINATES
  logic        hold_clk;
  logic        coordinate_clk;
  logic [23:0] mantissa_2;
  logic [27:0] high_x_2;
  logic [27:0] high_y_2;
  logic [27:0] high_x_3;
  logic [27:0] high_y_3;

  occ_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (stage_valid[NEWTON+2]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    mantissa_2 <= mantissa;
    high_x_2   <= high_x_1;
    high_y_2   <= high_y_1;
  end

  occ_clock_gate u_coordinate_gate (
    .clk         (core_clk),
    .enable      (stage_valid[NEWTON+6]),
    .test_enable (scan_en),
    .gated_clk   (coordinate_clk)
  );

  always_ff @(posedge coordinate_clk) begin
    high_x_3 <= high_x_2;
    high_y_3 <= high_y_2;
  end

  // NEWTON STEPS
  // A step is t = (a*x) >> 24, e = 2^24 - t, x' = (x*e) >> 23. As 0 < t < 2^24,
  // e - 1 is t inverted in 24 bits, so x*e is formed as x*~t + x. The first
  // multiplier runs step 1 and the second step 2, and each also forms one
  // coordinate in a phase that the steps leave free.
  logic signed [27:0]  first_multiplicand;
  logic        [24:0]  first_multiplier;
  logic signed [25:0]  first_addend;
  logic        [51:23] first_product;
  logic signed [27:0]  second_multiplicand;
  logic        [24:0]  second_multiplier;
  logic signed [25:0]  second_addend;
  logic        [51:23] second_product;
  logic                step_1_clk;
  logic        [24:0]  reciprocal_1;  // x1
  logic                step_2_clk;
  logic        [24:0]  reciprocal_2;  // x2

  // First multiplier: a*x0, then x0*e0, then H[0]*x2
  always_comb begin
    first_multiplicand = 28'(seed);
    first_multiplier   = 25'(mantissa);
    first_addend       = '0;
    if (stage_valid[NEWTON+2]) begin
      first_multiplier = {1'b0, ~first_product[47:24]};
      first_addend     = 26'(seed);
    end else if (stage_valid[COORDINATE]) begin
      first_multiplicand = high_x_3;
      first_multiplier   = reciprocal_2;
    end
  end

  occ_reproject_multiply u_first_multiply (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .slice_enable (stage_valid[NEWTON] || stage_valid[NEWTON+2] || stage_valid[COORDINATE]),
    .sum_enable   (stage_valid[NEWTON+1] || stage_valid[NEWTON+3] || stage_valid[COORDINATE+1]),
    .multiplicand (first_multiplicand),
    .multiplier   (first_multiplier),
    .addend       (first_addend),
    .product      (first_product)
  );

  occ_clock_gate u_step_1_gate (
    .clk         (core_clk),
    .enable      (stage_valid[NEWTON+4]),
    .test_enable (scan_en),
    .gated_clk   (step_1_clk)
  );

  always_ff @(posedge step_1_clk) begin
    reciprocal_1 <= first_product[47:23];
  end

  // Second multiplier: a*x1, then x1*e1, then H[1]*x2
  always_comb begin
    second_multiplicand = 28'(mantissa_2);
    second_multiplier   = first_product[47:23];
    second_addend       = '0;
    if (stage_valid[NEWTON+6]) begin
      second_multiplicand = 28'(reciprocal_1);
      second_multiplier   = {1'b0, ~second_product[47:24]};
      second_addend       = 26'(reciprocal_1);
    end else if (stage_valid[COORDINATE]) begin
      second_multiplicand = high_y_3;
      second_multiplier   = reciprocal_2;
    end
  end

  occ_reproject_multiply u_second_multiply (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .slice_enable (stage_valid[NEWTON+4] || stage_valid[NEWTON+6] || stage_valid[COORDINATE]),
    .sum_enable   (stage_valid[NEWTON+5] || stage_valid[NEWTON+7] || stage_valid[COORDINATE+1]),
    .multiplicand (second_multiplicand),
    .multiplier   (second_multiplier),
    .addend       (second_addend),
    .product      (second_product)
  );

  occ_clock_gate u_step_2_gate (
    .clk         (core_clk),
    .enable      (stage_valid[NEWTON+8]),
    .test_enable (scan_en),
    .gated_clk   (step_2_clk)
  );

  always_ff @(posedge step_2_clk) begin
    reciprocal_2 <= second_product[47:23];
  end

  // SIDE DATA
  // Tag, flags and z move once per round and reach the outputs in the
  // round before eye_valid.
  logic                round_3_clk;
  logic [TAG_BITS-1:0] round_3_tag;
  logic                round_3_invalid;
  logic                round_3_range_drop;
  logic                round_3_far;
  logic [15:0]         round_3_z;
  logic                round_4_clk;
  logic [TAG_BITS-1:0] round_4_tag;
  logic                round_4_invalid;
  logic                round_4_range_drop;
  logic                round_4_far;
  logic [15:0]         round_4_z;
  logic                output_clk;

  occ_clock_gate u_round_3_gate (
    .clk         (core_clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (round_3_clk)
  );

  always_ff @(posedge round_3_clk) begin
    round_3_tag        <= round_2_tag;
    round_3_invalid    <= round_2_invalid;
    round_3_range_drop <= round_2_range_drop;
    round_3_far        <= !round_2_invalid && !round_2_range_drop && (far_x_1 || far_y_1);
    round_3_z          <= round_2_z;
  end

  occ_clock_gate u_round_4_gate (
    .clk         (core_clk),
    .enable      (stage_valid[12]),
    .test_enable (scan_en),
    .gated_clk   (round_4_clk)
  );

  always_ff @(posedge round_4_clk) begin
    round_4_tag        <= round_3_tag;
    round_4_invalid    <= round_3_invalid;
    round_4_range_drop <= round_3_range_drop;
    round_4_far        <= round_3_far;
    round_4_z          <= round_3_z;
  end

  occ_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (stage_valid[16]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eye_tag        <= round_4_tag;
    eye_invalid    <= round_4_invalid;
    eye_range_drop <= round_4_range_drop;
    eye_far        <= round_4_far;
    eye_z          <= round_4_z;
  end

  // EYE COORDINATES
  // x = (H[0]*x2) >>> 35 and y = (H[1]*x2) >>> 35, held until eye_valid.
  logic eye_coordinate_clk;

  occ_clock_gate u_eye_coordinate_gate (
    .clk         (core_clk),
    .enable      (stage_valid[COORDINATE+2]),
    .test_enable (scan_en),
    .gated_clk   (eye_coordinate_clk)
  );

  always_ff @(posedge eye_coordinate_clk) begin
    eye_x <= first_product[51:35];
    eye_y <= second_product[51:35];
  end

endmodule
