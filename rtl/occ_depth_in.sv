// Depth input with the frame counters and the band controller.
module occ_depth_in (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic [1:0]          phase,

  // DEPTH STREAM
  input  logic                depth_valid,
  output logic                depth_ready,
  input  logic [15:0]         depth_data,
  input  logic                depth_sof,
  input  logic                depth_eol,

  // CONFIGURATION
  input  occ_pkg::config_t    pending_config,
  input  logic                core_ready,

  // PIXELS TO THE REPROJECTION
  output logic                pixel_valid,
  output logic [9:0]          pixel_u,
  output logic [9:0]          pixel_v,
  output logic [15:0]         pixel_depth,
  output logic [13:0]         pixel_tag,      // {row start, b(s)}
  output logic [11:0][23:0]   frame_matrix,
  input  logic                reproject_busy,
  input  logic                eye_space,      // free eye FIFO entry, high at eight banks

  // FRAME FIELDS OF THE SPLAT
  output logic [15:0]         frame_thresh_near,
  output logic [15:0]         frame_thresh_far,
  output logic [10:0]         frame_rows,
  output logic [15:0]         frame_offset,   // Q, in global rows
  output logic                lead_valid,
  output logic [15:0]         lead_rows,
  input  logic                splat_busy,

  // BAND
  input  logic [15:0]         retired_rows,

  // OUTPUT-SIDE FRAME FIELDS
  output logic                retire_frame_valid,
  output logic [10:0]         retire_frame_rows,
  output logic [7:0]          retire_frame_gain,
  input  logic                retire_frame_take,

  // COUNTER EVENTS
  output logic                count_pixel,
  output logic                count_invalid,
  output logic                count_depth_framing,
  output logic                count_stall,
  output logic                count_frame_in
);

  localparam logic [9:0] LAST_COLUMN = 10'(occ_pkg::FRAME_WIDTH - 1);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_ACTIVE,
    FRAME_ENDING
  } frame_state_t;

  logic               transfer;
  logic               issue;
  logic               promote;
  logic               arm;
  frame_state_t       frame_state;
  occ_pkg::config_t   next_config;

  assign transfer = depth_valid && depth_ready;

  // INPUT REGISTER
  logic        input_valid;
  logic [15:0] input_depth;
  logic        input_sof;
  logic        input_eol;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      input_valid <= 1'b0;
    else
      input_valid <= transfer;
  end

  always_ff @(posedge core_clk) begin
    input_depth <= depth_data;
    input_sof   <= depth_sof;
    input_eol   <= depth_eol;
  end

  // FRAME COUNTERS
  // The counters place the pixel in the input register. They run with the
  // armed configuration, which is the frame being accepted.
  logic [9:0] column;
  logic [9:0] row;
  logic [9:0] last_row;
  logic       frame_start;
  logic       row_end;
  logic       frame_end;
  logic       framing_error;

  assign frame_start   = column == 10'd0 && row == 10'd0;
  assign row_end       = column == LAST_COLUMN;
  assign frame_end     = row_end && row == last_row;
  assign framing_error = input_sof != frame_start || input_eol != row_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      column <= '0;
      row    <= '0;
    end else if (input_valid) begin
      column <= column + 10'd1;
      if (frame_end)
        row <= '0;
      else if (row_end)
        row <= row + 10'd1;
    end
  end

  // PIXEL BUFFER
  typedef struct packed {
    logic [15:0] depth;
    logic [9:0]  column;
    logic [9:0]  row;
    logic        frame_end;
  } entry_t;

  entry_t     buffer [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  entry_t     head;
  logic       head_valid;
  logic       head_row_start;

  assign head           = buffer[read_pointer];
  assign head_valid     = buffer_count != 2'd0;
  assign head_row_start = head.column == 10'd0;

  assign buffer_count_next = buffer_count + {1'b0, input_valid} - {1'b0, issue};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      if (input_valid)
        write_pointer <= !write_pointer;
      if (issue)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (input_valid)
      buffer[write_pointer] <= '{depth: input_depth, column: column, row: row, frame_end: frame_end};
  end

  // READY
  // Ready is a register. It falls for three cycles after each transfer, so
  // at most one pixel is accepted in four cycles, and it stays low while the
  // next pixel would close a frame whose output-side fields have no room.
  // The synchronized reset also masks it at the pin, so that no transfer
  // completes from the edge at which the core enters reset.
  logic       ready_register;
  logic       started;
  logic [1:0] cooldown;
  logic       next_is_frame_end;
  logic       queue_full;

  assign next_is_frame_end = input_valid ? (column == LAST_COLUMN - 10'd1 && row == last_row)
                                         : (row_end && row == last_row);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_register <= 1'b0;
      cooldown       <= '0;
    end else begin
      ready_register <= started && !transfer && cooldown <= 2'd1 && buffer_count_next != 2'd2
                  && !(next_is_frame_end && queue_full);
      if (transfer)
        cooldown <= 2'd3;
      else if (cooldown != 2'd0)
        cooldown <= cooldown - 2'd1;
    end
  end

  assign depth_ready = ready_register && !core_reset;

  // ARMING
  // The first frame is armed when the core is ready, and every later frame
  // when the last pixel of the frame before it enters the input register.
  logic        arm_step_1;
  logic        arm_step_2;
  logic        next_armed;
  logic [15:0] next_offset;
  logic [10:0] lead_base;
  logic        next_clk;

  assign arm = (core_ready && !started) || (input_valid && frame_end);

  occ_clock_gate u_gate_next (
    .clk         (core_clk),
    .enable      (arm),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_config <= pending_config;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      started     <= 1'b0;
      arm_step_1  <= 1'b0;
      arm_step_2  <= 1'b0;
      next_armed  <= 1'b0;
      next_offset <= '0;
      last_row    <= '0;
    end else begin
      arm_step_1 <= arm;
      arm_step_2 <= arm_step_1;
      if (arm) begin
        started <= 1'b1;
        if (started)
          next_offset <= next_offset + 16'(next_config.frame_rows);
      end
      if (arm_step_1)
        last_row <= 10'(next_config.frame_rows - 11'd1);
      if (arm_step_2)
        next_armed <= 1'b1;
      else if (promote)
        next_armed <= 1'b0;
    end
  end

  // Leading rows of the armed frame, above its first window, are final as
  // soon as the frame before it has been written back.
  always_ff @(posedge core_clk) begin
    if (arm_step_1) begin
      if (next_config.band_base[11])
        lead_base <= '0;
      else if ({1'b0, next_config.band_base[10:0]} > {1'b0, next_config.frame_rows})
        lead_base <= next_config.frame_rows;
      else
        lead_base <= next_config.band_base[10:0];
    end
    if (arm_step_2)
      lead_rows <= next_offset + 16'(lead_base);
  end

  // OUTPUT-SIDE FRAME QUEUE
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic [10:0] queue_rows [2];
  logic [7:0]  queue_gain [2];

  assign queue_full         = queue_count == 2'd2;
  assign retire_frame_valid = queue_count != 2'd0;
  assign retire_frame_rows  = queue_rows[queue_read];
  assign retire_frame_gain  = queue_gain[queue_read];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, arm_step_1} - {1'b0, retire_frame_take};
      if (arm_step_1)
        queue_write <= !queue_write;
      if (retire_frame_take)
        queue_read <= !queue_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (arm_step_1) begin
      queue_rows[queue_write] <= next_config.frame_rows;
      queue_gain[queue_write] <= next_config.gain;
    end
  end

  // FRAME SWITCH
  // A frame is promoted once the frame before it has left the reprojection
  // and the splat and its writes are done. lead_valid is high for one cycle,
  // in which the splat takes lead_rows and the frame is promoted.
  logic [16:0] band_slope;
  logic        frame_clk;

  assign promote = lead_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_state <= FRAME_IDLE;
      lead_valid  <= 1'b0;
    end else begin
      lead_valid <= next_armed && frame_state == FRAME_IDLE && !lead_valid;
      case (frame_state)
        FRAME_IDLE:
          if (promote)
            frame_state <= FRAME_ACTIVE;
        FRAME_ACTIVE:
          if (issue && head.frame_end)
            frame_state <= FRAME_ENDING;
        FRAME_ENDING:
          if (!pixel_valid && !reproject_busy && !splat_busy)
            frame_state <= FRAME_IDLE;
        default:
          frame_state <= FRAME_IDLE;
      endcase
    end
  end

  occ_clock_gate u_gate_frame (
    .clk         (core_clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_matrix      <= next_config.matrix;
    frame_thresh_near <= next_config.thresh_near;
    frame_thresh_far  <= next_config.thresh_far;
    frame_rows        <= next_config.frame_rows;
    band_slope        <= next_config.band_slope;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      frame_offset <= '0;
    else if (promote)
      frame_offset <= next_offset;
  end

  // BAND BASE
  // b(s) = BAND_BASE + ((s * BAND_SLOPE) >> 16) is kept as an integer part
  // and a 16-bit fraction. band_next is b(s) of the next row to start and
  // band_row that of the row being issued. The step to the next row is
  // registered, because row starts are a whole row apart.
  logic signed [12:0] band_next;
  logic signed [12:0] band_row;
  logic signed [12:0] band_step;
  logic [15:0]        band_fraction;
  logic [15:0]        fraction_step;
  logic [16:0]        fraction_sum;
  logic               band_change;

  assign fraction_sum = {1'b0, band_fraction} + band_slope;
  assign band_change  = promote || (issue && head_row_start);

  always_ff @(posedge core_clk) begin
    fraction_step <= fraction_sum[15:0];
    band_step     <= band_next + 13'(fraction_sum[16]);
  end

  always_ff @(posedge core_clk) begin
    if (promote) begin
      band_next     <= 13'(signed'(next_config.band_base));
      band_fraction <= '0;
    end else if (issue && head_row_start) begin
      band_row      <= band_next;
      band_next     <= band_step;
      band_fraction <= fraction_step;
    end
  end

  // ADMISSION
  // A row starts only when every global row below
  // Q + min(b(s), FRAME_ROWS + 1) - 1 has been retired and cleared. The bound
  // is precomputed in three registered steps, each invalidated when b(s)
  // changes, so no comparison sits on the issue or ready path.
  logic signed [12:0] bound_base;
  logic               bound_base_valid;
  logic [15:0]        bound;
  logic               bound_valid;
  logic [15:0]        retired_margin;
  logic               admission_ok;
  logic signed [12:0] window_cap;

  assign window_cap     = signed'({2'b00, frame_rows}) + 13'sd1;
  assign retired_margin = retired_rows - bound;

  always_ff @(posedge core_clk) begin
    if (band_next < window_cap)
      bound_base <= band_next - 13'sd1;
    else
      bound_base <= {2'b00, frame_rows};
    bound <= frame_offset + 16'(bound_base);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || band_change) begin
      bound_base_valid <= 1'b0;
      bound_valid      <= 1'b0;
      admission_ok     <= 1'b0;
    end else begin
      bound_base_valid <= 1'b1;
      bound_valid      <= bound_base_valid;
      admission_ok     <= bound_valid && signed'(retired_margin) >= 0;
    end
  end

  // ISSUE
  // The decision is taken in phase 3, so the pixel leaves in phase 0. At
  // four banks a pixel also needs a free entry in the eye FIFO behind the
  // reprojection, which cannot stall.
  logic issue_clk;

  assign issue = phase == 2'd3 && frame_state == FRAME_ACTIVE && head_valid
              && (!head_row_start || admission_ok) && eye_space;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= issue;
  end

  occ_clock_gate u_gate_issue (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    pixel_u     <= head.column;
    pixel_v     <= head.row;
    pixel_depth <= head.depth;
    pixel_tag   <= {head_row_start, head_row_start ? band_next : band_row};
  end

  // COUNTER EVENTS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_pixel         <= 1'b0;
      count_invalid       <= 1'b0;
      count_depth_framing <= 1'b0;
      count_stall         <= 1'b0;
      count_frame_in      <= 1'b0;
    end else begin
      count_pixel         <= input_valid;
      count_invalid       <= input_valid && input_depth == 16'd0;
      count_depth_framing <= input_valid && framing_error;
      count_stall         <= depth_valid && !depth_ready;
      count_frame_in      <= input_valid && frame_end;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  issue_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    pixel_valid |-> phase == 2'd0)
    else $error("pixel issued outside phase 0");

  accept_rate : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    transfer |-> !$past(transfer, 1) && !$past(transfer, 2) && !$past(transfer, 3))
    else $error("two depth transfers within four cycles");

  reproject_holds : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    pixel_valid |=> reproject_busy)
    else $error("reproject_busy low in the cycle after a pixel");

  arm_after_promote : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    arm |-> !next_armed && !arm_step_1 && !arm_step_2)
    else $error("frame armed before the previous armed frame was promoted");

  promote_idle : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    promote |-> !reproject_busy && !splat_busy && !pixel_valid)
    else $error("frame promoted with pixels of the previous frame in flight");

  queue_room : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    arm_step_1 |-> !queue_full)
    else $error("output-side frame queue overflow");
`endif

endmodule
