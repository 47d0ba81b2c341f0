// Event counters of the core, cleared by the core reset.
module occ_status (
  input  logic             core_clk,
  input  logic             core_reset,

  // EVENTS
  input  logic             count_pixel,
  input  logic             count_invalid,
  input  logic             count_range_drop,
  input  logic             count_band_drop,
  input  logic [4:0]       count_clipped,
  input  logic             count_depth_framing,
  input  logic             count_overlay_framing,
  input  logic             count_stall,
  input  logic             count_frame_in,
  input  logic             count_frame_out,

  // In register order from FRAMES_IN to STALL_CYCLES.
  output logic [9:0][31:0] counters
);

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

  // EVENT REGISTERS
  // The events come from across the core, so they are registered here
  // before the 32-bit adders.
  logic [9:0][4:0] increment;

  // ERROR COUNTER HOLD
  // An error event is dropped ahead of its increment register when the count
  // after this cycle's increment is all ones. The test reads the count and the
  // registered increment rather than the sum, to stay off the carry chains.
  localparam logic [9:0] SATURATING = (10'(1) << RANGE_DROPS) | (10'(1) << BAND_DROPS)
                                    | (10'(1) << DEPTH_FRAMING) | (10'(1) << OVERLAY_FRAMING);

  logic [9:0] full;                  // all ones after this cycle's increment

  always_comb begin
    for (int index = 0; index < 10; index++)
      full[index] = SATURATING[index] && &counters[index][31:1] && (counters[index][0] || increment[index][0]);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      increment <= '0;
    end else begin
      increment[FRAMES_IN]       <= 5'(count_frame_in);
      increment[FRAMES_OUT]      <= 5'(count_frame_out);
      increment[PIXELS_IN]       <= 5'(count_pixel);
      increment[INVALID_PIXELS]  <= 5'(count_invalid);
      increment[RANGE_DROPS]     <= 5'(count_range_drop && !full[RANGE_DROPS]);
      increment[BAND_DROPS]      <= 5'(count_band_drop && !full[BAND_DROPS]);
      increment[CLIPPED]         <= count_clipped;
      increment[DEPTH_FRAMING]   <= 5'(count_depth_framing && !full[DEPTH_FRAMING]);
      increment[OVERLAY_FRAMING] <= 5'(count_overlay_framing && !full[OVERLAY_FRAMING]);
      increment[STALL_CYCLES]    <= 5'(count_stall);
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < 10; index++)
        counters[index] <= counters[index] + 32'(increment[index]);
    end
  end

endmodule
