// Dilation of the retired eye rows by a 3x3 minimum of valid depths.
module occ_dilate (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // RETIRE STREAM
  input  logic        retire_pixel_valid,
  output logic        retire_pixel_ready,
  input  logic [15:0] retire_pixel_depth,
  input  logic        retire_pixel_sof,
  input  logic        retire_pixel_eol,
  input  logic        retire_pixel_last_row,
  input  logic [7:0]  retire_pixel_gain,

  // DILATION STREAM
  output logic        dilate_valid,
  input  logic        dilate_ready,
  output logic [15:0] dilate_depth,
  output logic        dilate_sof,
  output logic        dilate_eol,
  output logic        dilate_last,     // last pixel of the frame
  output logic [7:0]  dilate_gain,     // with dilate_sof

  output logic        sweep_done
);

  // Zero is an invalid depth and counts as larger than any valid one.
  function automatic logic not_above(input logic [15:0] left, input logic [15:0] right);
    return right == 16'd0 || (left != 16'd0 && left <= right);
  endfunction

  // The three compares run side by side, then one select.
  function automatic logic [15:0] minimum_of_three(input logic [15:0] first,
                                                   input logic [15:0] second,
                                                   input logic [15:0] third);
    logic first_second;
    logic first_third;
    logic second_third;
    first_second = not_above(first, second);
    first_third  = not_above(first, third);
    second_third = not_above(second, third);
    if (first_second && first_third)
      return first;
    else if (!first_second && second_third)
      return second;
    else
      return third;
  endfunction

  // LINE BUFFER PORTS
  // The buffer that holds row e - 1 while row e + 1 arrives is the upper
  // one. It is read one word ahead of the arriving pixels and then
  // overwritten with them, so the two buffers swap roles every row.
  logic [1:0]       line_enable;
  logic [1:0]       line_write;
  logic [1:0][7:0]  line_address;
  logic [63:0]      line_write_data;
  logic [1:0][63:0] line_read_data;

  occ_sram_256x64 u_line_0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_enable[0]),
    .write       (line_write[0]),
    .address     (line_address[0]),
    .write_data  (line_write_data),
    .read_data   (line_read_data[0])
  );

  occ_sram_256x64 u_line_1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (line_enable[1]),
    .write       (line_write[1]),
    .address     (line_address[1]),
    .write_data  (line_write_data),
    .read_data   (line_read_data[1])
  );

  // SWEEP AFTER RESET
  logic [8:0] sweep_count;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      sweep_count <= '0;
    else if (!sweep_count[8])
      sweep_count <= sweep_count + 9'd1;
  end

  assign sweep_done = sweep_count[8];

  // PREFETCH
  // Both buffers are read at the same address into a two-word queue ahead
  // of the consumer. The read side flips its roles after each row's last
  // word, the consumer after each row's last pixel, so the two stay paired.
  logic        read_go;
  logic [7:0]  read_word;
  logic        read_upper;        // buffer that is upper for the row being read
  logic        read_inflight;
  logic        read_inflight_upper;
  logic        write_pending;
  logic        write_upper;
  logic [7:0]  write_word;
  logic [63:0] write_data;

  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign read_go = sweep_done && !write_pending && 2'(read_inflight) + queue_count < 2'd2;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_word           <= '0;
      read_upper          <= 1'b0;
      read_inflight       <= 1'b0;
      read_inflight_upper <= 1'b0;
    end else begin
      read_inflight       <= read_go;
      read_inflight_upper <= read_upper;
      if (read_go) begin
        read_word <= read_word + 8'd1;
        if (read_word == 8'd255)
          read_upper <= !read_upper;
      end
    end
  end

  // SRAM ACCESS
  // The sweep owns both ports after reset. Then a pending write takes its
  // buffer's port, and reads wait for the cycle after it.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (!sweep_done) begin
        line_enable[index]  = 1'b1;
        line_write[index]   = 1'b1;
        line_address[index] = sweep_count[7:0];
      end else if (write_pending && write_upper == 1'(index)) begin
        line_enable[index]  = 1'b1;
        line_write[index]   = 1'b1;
        line_address[index] = write_word;
      end else begin
        line_enable[index]  = read_go;
        line_write[index]   = 1'b0;
        line_address[index] = read_word;
      end
    end
  end

  assign line_write_data = sweep_done ? write_data : 64'd0;

  // WORD QUEUE
  // Each entry is {upper, middle}. Read data is taken only in the cycle
  // after the read, because the macro's output is unknown otherwise.
  wire [1:0][127:0] queue_entry;
  logic [127:0]     queue_head;

  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic         entry_clk;
    logic [127:0] entry;

    occ_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (read_inflight && queue_write == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (read_inflight_upper)
        entry <= {line_read_data[1], line_read_data[0]};
      else
        entry <= {line_read_data[0], line_read_data[1]};
    end

    assign queue_entry[index] = entry;
  end

  assign queue_head = queue_entry[queue_read];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (read_inflight)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(read_inflight) - 2'(queue_pop);
    end
  end

  // ROW SEQUENCE
  // An input row writes the upper buffer and, from the frame's second row
  // on, sends the row above it on. After the last row a flush sends that
  // row on with an invalid row below it, while the input waits.
  logic        advance;
  logic        advance_upstream;
  logic        accept;
  logic        flush_step;
  logic        step;
  logic [9:0]  column;
  logic [1:0]  lane;
  logic        row_end;
  logic        flushing;
  logic        write_select;
  logic        first_row;
  logic        row_is_first;
  logic        mask_upper;        // the row above the output row is outside the frame
  logic        last_row_seen;
  logic [7:0]  frame_gain;

  assign lane               = column[1:0];
  assign row_end            = column == 10'd1023;
  assign retire_pixel_ready = sweep_done && !flushing && queue_count != 2'd0 && advance_upstream;
  assign accept             = retire_pixel_valid && retire_pixel_ready;
  assign flush_step         = flushing && queue_count != 2'd0 && advance_upstream;
  assign step               = accept || flush_step;
  assign queue_pop          = step && lane == 2'd3;
  assign row_is_first       = (column == 10'd0) ? retire_pixel_sof : first_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      column        <= '0;
      flushing      <= 1'b0;
      write_select  <= 1'b0;
      first_row     <= 1'b0;
      mask_upper    <= 1'b0;
      last_row_seen <= 1'b0;
    end else if (step) begin
      column <= column + 10'd1;
      if (accept) begin
        first_row     <= row_is_first;
        last_row_seen <= last_row_seen || retire_pixel_last_row;
      end
      if (row_end) begin
        write_select  <= !write_select;
        last_row_seen <= 1'b0;
        if (flushing) begin
          flushing <= 1'b0;
        end else begin
          mask_upper <= row_is_first;
          flushing   <= last_row_seen || retire_pixel_last_row;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && retire_pixel_sof)
      frame_gain <= retire_pixel_gain;
  end

  // STREAM CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
                   accept |-> retire_pixel_eol == row_end);
  assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
                   accept && retire_pixel_sof |-> column == 10'd0);
`endif

  // ROW WRITE
  // Four pixels are gathered into a word and written the cycle after the
  // fourth arrives.
  logic write_clk;

  occ_clock_gate u_gate_write (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Each lane is written under a constant index, because the Yosys reading
  // of a part-select write with a variable base wrote lane 0 only.
  always_ff @(posedge write_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index))
        write_data[16*index +: 16] <= retire_pixel_depth;
    end
    if (lane == 2'd3) begin
      write_word  <= column[9:2];
      write_upper <= write_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      write_pending <= 1'b0;
    else
      write_pending <= accept && lane == 2'd3;
  end

  // COLUMN STAGE
  // One column of the 3x3 window: the rows above, at and below the output
  // row, with rows outside the frame as zero.
  logic [15:0] head_upper;
  logic [15:0] head_middle;
  logic        column_valid;
  logic [15:0] column_upper;
  logic [15:0] column_middle;
  logic [15:0] column_lower;
  logic        column_first;
  logic        column_last;
  logic        column_sof;
  logic        column_frame_end;
  logic [7:0]  column_gain;

  assign head_upper  = queue_head[64 + 16*lane +: 16];
  assign head_middle = queue_head[16*lane +: 16];

  always_ff @(posedge core_clk) begin
    if (core_reset)
      column_valid <= 1'b0;
    else if (advance_upstream)
      column_valid <= (accept && !row_is_first) || flush_step;
  end

  // VERTICAL STAGE
  logic        vertical_valid;
  logic [15:0] vertical_depth;
  logic        vertical_first;
  logic        vertical_last;
  logic        vertical_sof;
  logic        vertical_frame_end;
  logic [7:0]  vertical_gain;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      vertical_valid <= 1'b0;
    else if (advance_upstream)
      vertical_valid <= column_valid;
  end

  logic stage_clk;

  occ_clock_gate u_gate_stage (
    .clk         (core_clk),
    .enable      (advance_upstream),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    column_upper       <= mask_upper ? 16'd0 : head_upper;
    column_middle      <= head_middle;
    column_lower       <= flushing ? 16'd0 : retire_pixel_depth;
    column_first       <= column == 10'd0;
    column_last        <= row_end;
    column_sof         <= mask_upper && column == 10'd0;
    column_frame_end   <= flushing;
    column_gain        <= frame_gain;

    vertical_depth     <= minimum_of_three(column_upper, column_middle, column_lower);
    vertical_first     <= column_first;
    vertical_last      <= column_last;
    vertical_sof       <= column_sof;
    vertical_frame_end <= column_frame_end;
    vertical_gain      <= column_gain;
  end

  // HORIZONTAL STAGE
  // Pixel c leaves when column c + 1 arrives. Pixel 1023 takes one extra
  // cycle at the end of each row, with an invalid column to its right.
  logic [15:0] window_left;
  logic [15:0] window_centre;
  logic [15:0] window_right;
  logic        window_load;
  logic        drain;
  logic        row_sof;
  logic        row_frame_end;
  logic [7:0]  row_gain;
  logic        push;
  logic [15:0] pixel_depth;
  logic        skid_valid;

  assign advance          = !skid_valid;
  assign advance_upstream = advance && !drain;
  assign window_right     = drain ? 16'd0 : vertical_depth;
  assign window_load      = advance_upstream && vertical_valid;
  assign push             = advance && (drain || (vertical_valid && !vertical_first));
  assign pixel_depth      = minimum_of_three(window_left, window_centre, window_right);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      drain <= 1'b0;
    else if (advance)
      drain <= !drain && vertical_valid && vertical_last;
  end

  always_ff @(posedge core_clk) begin
    if (window_load) begin
      window_left   <= vertical_first ? 16'd0 : window_centre;
      window_centre <= vertical_depth;
      if (vertical_first) begin
        row_sof       <= vertical_sof;
        row_frame_end <= vertical_frame_end;
        row_gain      <= vertical_gain;
      end else begin
        row_sof <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // dilate_ready only steers these registers, and the stages above see the
  // registered skid state.
  logic        output_free;
  logic [15:0] skid_depth;
  logic        skid_sof;
  logic        skid_eol;
  logic        skid_last;
  logic [7:0]  skid_gain;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_last;

  assign pixel_sof   = !drain && row_sof;
  assign pixel_eol   = drain;
  assign pixel_last  = drain && row_frame_end;
  assign output_free = !dilate_valid || dilate_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      dilate_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (output_free) begin
      dilate_valid <= skid_valid || push;
      skid_valid   <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        dilate_depth <= skid_depth;
        dilate_sof   <= skid_sof;
        dilate_eol   <= skid_eol;
        dilate_last  <= skid_last;
        dilate_gain  <= skid_gain;
      end else if (push) begin
        dilate_depth <= pixel_depth;
        dilate_sof   <= pixel_sof;
        dilate_eol   <= pixel_eol;
        dilate_last  <= pixel_last;
        dilate_gain  <= row_gain;
      end
    end
  end

  // The skid registers load on every push. They are used only once the
  // output register is found busy, which keeps dilate_ready off their enable.
  always_ff @(posedge core_clk) begin
    if (push) begin
      skid_depth <= pixel_depth;
      skid_sof   <= pixel_sof;
      skid_eol   <= pixel_eol;
      skid_last  <= pixel_last;
      skid_gain  <= row_gain;
    end
  end

endmodule
