// Splat: footprint, band window test and the walk by physical row.
module occ_splat (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  // EYE PIXELS
  input  logic        eye_valid,
  input  logic [13:0] eye_tag,          // {row start, b(s)}
  input  logic        eye_invalid,
  input  logic        eye_range_drop,
  input  logic        eye_far,
  input  logic [16:0] eye_x,
  input  logic [16:0] eye_y,
  input  logic [15:0] eye_z,

  // FRAME FIELDS
  input  logic [15:0] frame_thresh_near,
  input  logic [15:0] frame_thresh_far,
  input  logic [10:0] frame_rows,
  input  logic [15:0] frame_offset,
  input  logic        lead_valid,
  input  logic [15:0] lead_rows,
  output logic        splat_busy,

  // BAND
  output logic [15:0] final_rows,
  input  logic [15:0] retired_rows,     // assertions only

  // REQUESTS
  output logic        request_valid,
  output logic [3:0]  request_row,
  output logic [6:0]  request_word,
  output logic [15:0] request_mask,
  output logic [15:0] request_depth,

  // COUNTER EVENTS
  output logic        count_range_drop,
  output logic        count_band_drop,
  output logic [4:0]  count_clipped
);

  localparam int BAND_BITS = 13;
  localparam logic [13:0] LAST_COLUMN = 14'(occ_pkg::FRAME_WIDTH - 1);

  // A pixel arrives in phase 0 and its requests leave in phases 0 to 3 of
  // the next round. The last of them is written back at arrival + 7 +
  // WRITE_CYCLES.
  localparam int BUSY_CYCLES  = 7 + occ_pkg::WRITE_CYCLES;
  localparam int EVENT_CYCLES = 3 + occ_pkg::WRITE_CYCLES;

  // SIZE STAGE (PHASE 0)
  logic                        size_valid;
  logic                        size_invalid;
  logic                        size_range_drop;
  logic                        size_far;
  logic signed [16:0]          size_x;
  logic signed [16:0]          size_y;
  logic [15:0]                 size_z;
  logic [2:0]                  size_side;
  logic signed [5:0]           size_corner;    // 8 - 8S
  logic signed [19:0]          size_y_band;    // y - 16 b(s)
  logic signed [19:0]          size_y_end;     // y - 16 FRAME_ROWS
  logic                        size_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      size_valid <= 1'b0;
    else
      size_valid <= eye_valid;
  end

  occ_clock_gate u_gate_size (
    .clk         (core_clk),
    .enable      (eye_valid),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    size_y_band     <= 20'(signed'(eye_y)) - 20'(signed'({eye_tag[12:0], 4'b0000}));
    size_y_end      <= 20'(signed'(eye_y)) - 20'(signed'({2'b00, frame_rows, 4'b0000}));
    size_invalid    <= eye_invalid;
    size_range_drop <= eye_range_drop;
    size_far        <= eye_far;
    size_x          <= signed'(eye_x);
    size_y          <= signed'(eye_y);
    size_z          <= eye_z;
    if (eye_z < frame_thresh_near) begin
      size_side   <= 3'd4;
      size_corner <= -6'sd24;
    end else if (eye_z < frame_thresh_far) begin
      size_side   <= 3'd3;
      size_corner <= -6'sd16;
    end else begin
      size_side   <= 3'd2;
      size_corner <= -6'sd8;
    end
  end

  // ORIGIN STAGE (PHASE 1)
  // top - b(s) and top - FRAME_ROWS are taken from y - 16 b(s) and
  // y - 16 FRAME_ROWS, because floor((y + c) / 16) - n equals
  // floor((y + c - 16n) / 16) for whole n.
  logic                        origin_valid;
  logic                        origin_splat;
  logic                        origin_range_drop;
  logic                        origin_far;
  logic [15:0]                 origin_z;
  logic [2:0]                  origin_side;
  logic signed [13:0]          origin_left;
  logic signed [13:0]          origin_top;
  logic signed [14:0]          origin_top_band;
  logic signed [14:0]          origin_top_end;
  logic                        origin_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      origin_valid <= 1'b0;
    else
      origin_valid <= size_valid;
  end

  occ_clock_gate u_gate_origin (
    .clk         (core_clk),
    .enable      (size_valid),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_splat      <= !size_invalid && !size_range_drop && !size_far;
    origin_range_drop <= !size_invalid && size_range_drop;
    origin_far        <= !size_invalid && !size_range_drop && size_far;
    origin_z          <= size_z;
    origin_side       <= size_side;
    origin_left       <= 14'((18'(size_x) + 18'(size_corner)) >>> 4);
    origin_top        <= 14'((18'(size_y) + 18'(size_corner)) >>> 4);
    origin_top_band   <= 15'((size_y_band + 20'(size_corner)) >>> 4);
    origin_top_end    <= 15'((size_y_end + 20'(size_corner)) >>> 4);
  end

  // WALK STAGE (PHASE 2)
  // Footprint row r is eye row top + r. Its physical row has the group
  // (Q + top + r) mod 4, so the slot of phase g takes r = (g - Q - top) mod 4.
  logic [3:0]  row_exists;
  logic [3:0]  row_clipped;
  logic [3:0]  row_in_window;
  logic [3:0]  row_merge;
  logic [3:0]  row_drop;
  logic [3:0]  row_physical [4];

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [14:0] eye_row;
    logic signed [14:0] from_band;
    logic signed [14:0] from_end;
    logic [3:0]         physical;

    assign eye_row   = 15'(origin_top) + 15'(r);
    assign from_band = origin_top_band + 15'(r);
    assign from_end  = origin_top_end + 15'(r);
    assign physical  = frame_offset[3:0] + origin_top[3:0] + 4'(r);

    assign row_exists[r]    = r < origin_side;
    assign row_clipped[r]   = eye_row < 0 || from_end >= 0;
    assign row_in_window[r] = from_band >= 0 && from_band <= 15'(occ_pkg::WINDOW_ROWS - 1);
    assign row_physical[r]  = physical;
  end

  // Column lanes are clipped on the full-width column before the word is cut.
  logic signed [13:0] right;
  logic               columns_empty;
  logic [2:0]         clip_left;
  logic [2:0]         clip_right;
  logic [2:0]         lanes;
  logic [9:0]         first_column;
  logic [15:0]        lane_pattern;
  logic [15:0]        lane_mask;
  logic [2:0]         lanes_clipped;

  assign right         = origin_left + 14'(origin_side) - 14'sd1;
  assign columns_empty = origin_left > signed'(LAST_COLUMN) || right < 0;
  assign clip_left     = origin_left < 0 ? 3'(-origin_left) : 3'd0;
  assign clip_right    = right > signed'(LAST_COLUMN) ? 3'(right - signed'(LAST_COLUMN)) : 3'd0;
  assign lanes         = columns_empty ? 3'd0 : origin_side - clip_left - clip_right;
  assign first_column  = origin_left < 0 ? 10'd0 : origin_left[9:0];
  assign lane_pattern  = 16'(4'b1111 >> (3'd4 - lanes));
  assign lane_mask     = lane_pattern << first_column[2:0];
  assign lanes_clipped = origin_side - lanes;

  for (genvar r = 0; r < 4; r++) begin : g_outcome
    assign row_merge[r] = origin_splat && row_exists[r] && !row_clipped[r] && row_in_window[r] && !columns_empty;
    assign row_drop[r]  = origin_splat && row_exists[r] && !row_clipped[r] && !row_in_window[r];
  end

  // CLIPPED
  // An off-frame pixel counts as S clipped rows. The per-row counts are
  // registered and added in phase 3.
  logic [2:0] row_clip_count [4];
  logic [2:0] clip_count [4];

  for (genvar r = 0; r < 4; r++) begin : g_clip
    always_comb begin
      if (!row_exists[r] || !(origin_splat || origin_far))
        row_clip_count[r] = 3'd0;
      else if (origin_far || row_clipped[r])
        row_clip_count[r] = origin_side;
      else if (row_in_window[r])
        row_clip_count[r] = lanes_clipped;
      else
        row_clip_count[r] = 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int r = 0; r < 4; r++)
        clip_count[r] <= '0;
      count_clipped <= '0;
    end else begin
      for (int r = 0; r < 4; r++)
        clip_count[r] <= origin_valid ? row_clip_count[r] : 3'd0;
      count_clipped <= 5'(clip_count[0]) + 5'(clip_count[1]) + 5'(clip_count[2]) + 5'(clip_count[3]);
    end
  end

  // PLAN
  // The plan holds one slot per phase and is rewritten every round in
  // phase 2, in the same edge that loads the phase-3 request of the previous
  // pixel from it.
  logic [1:0]  slot_row [4];
  logic [3:0]  plan_merge;
  logic [3:0]  plan_drop;
  logic [1:0]  plan_quad [4];
  logic [6:0]  plan_word;
  logic [15:0] plan_mask;
  logic [15:0] plan_depth;
  logic        plan_clk;
  logic        plan_write;

  for (genvar g = 0; g < 4; g++) begin : g_slot
    assign slot_row[g] = 2'(g) - frame_offset[1:0] - origin_top[1:0];
  end

  assign plan_write = phase == 2'd2;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      plan_merge       <= '0;
      plan_drop        <= '0;
      count_range_drop <= 1'b0;
    end else begin
      count_range_drop <= origin_valid && origin_range_drop;
      if (plan_write) begin
        for (int g = 0; g < 4; g++) begin
          plan_merge[g] <= origin_valid && row_merge[slot_row[g]];
          plan_drop[g]  <= origin_valid && row_drop[slot_row[g]];
        end
      end
    end
  end

  occ_clock_gate u_gate_plan (
    .clk         (core_clk),
    .enable      (plan_write && origin_valid),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    for (int g = 0; g < 4; g++)
      plan_quad[g] <= row_physical[slot_row[g]][3:2];
    plan_word  <= first_column[9:3];
    plan_mask  <= lane_mask;
    plan_depth <= origin_z;
  end

  // REQUESTS
  // The request for phase g is loaded at the end of phase g - 1.
  logic [1:0] slot;
  logic       request_load;
  logic       request_clk;

  assign slot         = phase + 2'd1;
  assign request_load = plan_merge[slot];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid   <= 1'b0;
      count_band_drop <= 1'b0;
    end else begin
      request_valid   <= request_load;
      count_band_drop <= plan_drop[slot];
    end
  end

  occ_clock_gate u_gate_request (
    .clk         (core_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_row   <= {plan_quad[slot], slot};
    request_word  <= plan_word;
    request_mask  <= plan_mask;
    request_depth <= plan_depth;
  end

  // FINAL ROWS
  // When source row s reaches the splat, every request of the rows before it
  // has left, and once they are written back the rows below Q + b(s) are
  // final. The leading rows of a promoted frame arrive as lead_rows.
  logic [4:0]  busy_count;
  logic [3:0]  event_count;
  logic [10:0] event_base;
  logic [15:0] event_rows;
  logic        tag_row_start;
  logic signed [BAND_BITS-1:0] tag_band;

  assign tag_row_start = eye_tag[13];
  assign tag_band      = signed'(eye_tag[12:0]);
  assign splat_busy    = eye_valid || busy_count != 5'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_count  <= '0;
      event_count <= '0;
      final_rows  <= '0;
    end else begin
      if (eye_valid)
        busy_count <= 5'(BUSY_CYCLES);
      else if (busy_count != 5'd0)
        busy_count <= busy_count - 5'd1;

      if (eye_valid && tag_row_start)
        event_count <= 4'(EVENT_CYCLES);
      else if (event_count != 4'd0)
        event_count <= event_count - 4'd1;

      if (lead_valid)
        final_rows <= lead_rows;
      else if (event_count == 4'd1)
        final_rows <= event_rows;
    end
  end

  always_ff @(posedge core_clk) begin
    if (eye_valid && tag_row_start) begin
      if (tag_band < 0)
        event_base <= '0;
      else if (tag_band > signed'({2'b00, frame_rows}))
        event_base <= frame_rows;
      else
        event_base <= 11'(tag_band);
    end
    event_rows <= frame_offset + 16'(event_base);
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  eye_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    eye_valid |-> phase == 2'd0)
    else $error("eye pixel outside phase 0");

  request_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    request_valid |-> request_row[1:0] == phase)
    else $error("splat request outside the phase of its row group");

  for (genvar k = 1; k < 4; k++) begin : g_group_once
    group_once : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
      request_valid |-> !($past(request_valid, k) && $past(request_row[1:0], k) == request_row[1:0]))
      else $error("two splat requests to one row group in a round");
  end

  lead_idle : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    lead_valid |-> !splat_busy)
    else $error("lead rows while the splat holds a pixel");

  // A merged row must lie at or above the final bound and less than 16 rows
  // above the retired count, or it would land on a row still being retired.
  for (genvar r = 0; r < 4; r++) begin : g_band_check
    logic [15:0] global_row;
    logic [15:0] above_final;
    logic [15:0] above_retired;

    assign global_row    = frame_offset + 16'(15'(origin_top) + 15'(r));
    assign above_final   = global_row - final_rows;
    assign above_retired = global_row - retired_rows;

    merge_not_final : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
      origin_valid && row_merge[r] |-> signed'(above_final) >= 0)
      else $error("splat into final row %0d", global_row);

    merge_in_band : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
      origin_valid && row_merge[r] |-> above_retired < 16'd16)
      else $error("splat into row %0d with %0d rows retired", global_row, retired_rows);

    physical_group : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
      origin_valid && row_merge[r] |-> row_physical[slot_row[row_physical[r][1:0]]] == row_physical[r])
      else $error("footprint row in the wrong phase slot");
  end
`endif

endmodule
