// Retire: reads and clears the oldest final row and streams it out.
module occ_retire #(
  parameter int RETURN_CYCLES = occ_pkg::CROSSBAR_CYCLES + 4  // retire_valid to retire_data_valid
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  // BAND
  input  logic [15:0]  final_rows,
  output logic [15:0]  retired_rows,

  // OUTPUT-SIDE FRAME FIELDS
  input  logic         retire_frame_valid,
  input  logic [10:0]  retire_frame_rows,
  input  logic [7:0]   retire_frame_gain,
  output logic         retire_frame_take,

  // RETIRE READS
  output logic         retire_valid,
  output logic [3:0]   retire_row,
  output logic [5:0]   retire_index,
  input  logic         retire_data_valid,
  input  logic [255:0] retire_data,

  // OUTPUT STREAM
  output logic         retire_pixel_valid,
  input  logic         retire_pixel_ready,
  output logic [15:0]  retire_pixel_depth,
  output logic         retire_pixel_sof,
  output logic         retire_pixel_eol,
  output logic         retire_pixel_last_row,
  output logic [7:0]   retire_pixel_gain
);

  // FIFO SIZE
  // Each read reserves a 16-pixel slot. A freed slot is read again after at
  // most about 7 cycles of phase wait and registers plus RETURN_CYCLES, while
  // the other slots drain at one pixel per cycle.
  localparam int SLOTS        = 1 + (RETURN_CYCLES + 7 + 15) / 16;
  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int CLEAR_CYCLES = occ_pkg::CROSSBAR_CYCLES + 1;

  logic                 read;
  logic                 slot_free;
  logic [SLOT_BITS:0]   reserved;

  // FRAME FIELDS
  logic        frame_loaded;
  logic        first_row;
  logic [9:0]  rows_left;
  logic [7:0]  frame_gain;

  assign retire_frame_take = !frame_loaded && retire_frame_valid;

  // BAND POINTER
  // row_pointer is the next global row to retire. A row is read only when
  // it is below final_rows, and rows go strictly in order.
  logic [15:0] row_pointer;
  logic [15:0] row_pointer_step;
  logic [5:0]  word_index;
  logic        row_done;
  logic        row_final;
  logic [15:0] final_margin;

  assign final_margin = final_rows - row_pointer;
  assign row_done     = read && word_index == 6'd63;

  always_ff @(posedge core_clk) begin
    if (core_reset || row_done)
      row_final <= 1'b0;
    else
      row_final <= signed'(final_margin) > 0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_loaded <= 1'b0;
      first_row    <= 1'b0;
      row_pointer  <= '0;
      word_index   <= '0;
    end else begin
      if (retire_frame_take) begin
        frame_loaded <= 1'b1;
        first_row    <= 1'b1;
      end
      if (read)
        word_index <= word_index + 6'd1;
      if (row_done) begin
        row_pointer <= row_pointer_step;
        first_row   <= 1'b0;
        if (rows_left == 10'd0)
          frame_loaded <= 1'b0;
      end
    end
  end

  // Rows are 64 reads apart, so the increment is taken from a register.
  always_ff @(posedge core_clk) begin
    row_pointer_step <= row_pointer + 16'd1;
  end

  always_ff @(posedge core_clk) begin
    if (retire_frame_take) begin
      rows_left  <= 10'(retire_frame_rows - 11'd1);
      frame_gain <= retire_frame_gain;
    end else if (row_done) begin
      rows_left <= rows_left - 10'd1;
    end
  end

  // READS
  // The read of row group g is decided in phase g + 1 and leaves in g + 2.
  assign read = frame_loaded && row_final && reserved != (SLOT_BITS + 1)'(SLOTS)
             && phase == row_pointer[1:0] + 2'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      retire_valid <= 1'b0;
    else
      retire_valid <= read;
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      retire_row   <= row_pointer[3:0];
      retire_index <= word_index;
    end
  end

  // RETIRED COUNT
  // A row counts once the clear of its last word pair has been written,
  // one cycle after that word's read reaches the banks.
  logic [CLEAR_CYCLES-1:0] clear_stage;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_stage  <= '0;
      retired_rows <= '0;
    end else begin
      clear_stage  <= {clear_stage[CLEAR_CYCLES-2:0], retire_valid && retire_index == 6'd63};
      if (clear_stage[CLEAR_CYCLES-1])
        retired_rows <= retired_rows + 16'd1;
    end
  end

  // SLOTS
  // The marks of a read are written into its slot when it is issued, the
  // data when it returns. Reads return in order.
  typedef struct packed {
    logic       frame_start;
    logic       row_end;
    logic       last_row;
    logic [7:0] gain;
  } mark_t;

  logic [255:0]         slot_data [SLOTS];
  mark_t                slot_mark [SLOTS];
  logic [SLOTS-1:0]     slot_full;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [SLOT_BITS-1:0] drain_slot;
  logic [3:0]           pixel_index;
  logic                 push;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] current);
    next_slot = current == SLOT_BITS'(SLOTS - 1) ? '0 : current + 1'b1;
  endfunction

  assign slot_free = push && pixel_index == 4'd15;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_slot  <= '0;
      fill_slot   <= '0;
      drain_slot  <= '0;
      slot_full   <= '0;
      reserved    <= '0;
      pixel_index <= '0;
    end else begin
      reserved <= reserved + (SLOT_BITS + 1)'(read) - (SLOT_BITS + 1)'(slot_free);
      if (read)
        issue_slot <= next_slot(issue_slot);
      if (retire_data_valid) begin
        fill_slot            <= next_slot(fill_slot);
        slot_full[fill_slot] <= 1'b1;
      end
      if (push)
        pixel_index <= pixel_index + 4'd1;
      if (slot_free) begin
        drain_slot             <= next_slot(drain_slot);
        slot_full[drain_slot]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read)
      slot_mark[issue_slot] <= '{
        frame_start: first_row && word_index == 6'd0,
        row_end:     word_index == 6'd63,
        last_row:    rows_left == 10'd0,
        gain:        frame_gain
      };
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic         slot_clk;

    occ_clock_gate u_gate_slot (
      .clk         (core_clk),
      .enable      (retire_data_valid && fill_slot == SLOT_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [255:0] data;

    always_ff @(posedge slot_clk) begin
      data <= retire_data;
    end

    assign slot_data[k] = data;
  end

  // OUTPUT REGISTERS
  // Two registers stand at the output. retire_pixel_ready reaches only
  // their valid flags and clock gate enables, and the slots advance on
  // registered state alone.
  typedef struct packed {
    logic [15:0] depth;
    logic        sof;
    logic        eol;
    logic        last_row;
    logic [7:0]  gain;
  } pixel_t;

  pixel_t output_pixel;
  pixel_t spare_pixel;
  pixel_t drain_pixel;
  logic   output_valid;
  logic   spare_valid;
  logic   pop;
  logic   output_open;
  logic   output_load;
  logic   spare_load;
  logic   output_clk;
  logic   spare_clk;
  mark_t  drain_mark;

  assign drain_mark  = slot_mark[drain_slot];
  assign drain_pixel = '{
    depth:    slot_data[drain_slot][16*pixel_index +: 16],
    sof:      drain_mark.frame_start && pixel_index == 4'd0,
    eol:      drain_mark.row_end && pixel_index == 4'd15,
    last_row: drain_mark.last_row,
    gain:     drain_mark.gain
  };

  assign push        = slot_full[drain_slot] && !spare_valid;
  assign pop         = output_valid && retire_pixel_ready;
  assign output_open = pop || !output_valid;
  assign output_load = output_open && (spare_valid || push);
  assign spare_load  = !output_open && push;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (output_open) begin
      output_valid <= spare_valid || push;
      spare_valid  <= 1'b0;
    end else if (push) begin
      spare_valid  <= 1'b1;
    end
  end

  occ_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  occ_clock_gate u_gate_spare (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    output_pixel <= spare_valid ? spare_pixel : drain_pixel;
  end

  always_ff @(posedge spare_clk) begin
    spare_pixel <= drain_pixel;
  end

  assign retire_pixel_valid    = output_valid;
  assign retire_pixel_depth    = output_pixel.depth;
  assign retire_pixel_sof      = output_pixel.sof;
  assign retire_pixel_eol      = output_pixel.eol;
  assign retire_pixel_last_row = output_pixel.last_row;
  assign retire_pixel_gain     = output_pixel.gain;

  // ASSERTIONS
`ifndef SYNTHESIS
  retire_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_valid |-> phase == retire_row[1:0] + 2'd2)
    else $error("retire read outside the phase of its row group");

  read_final : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    read |-> signed'(final_margin) > 0)
    else $error("retire read of row %0d, which is not final", row_pointer);

  rows_in_order : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    row_pointer != $past(row_pointer) |-> row_pointer == $past(row_pointer) + 16'd1 && $past(row_done))
    else $error("band pointer moved out of order");

  retired_behind : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    signed'(16'(row_pointer - retired_rows)) >= 0)
    else $error("retired count ahead of the band pointer");

  return_timing : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_data_valid |-> $past(retire_valid, RETURN_CYCLES))
    else $error("retire data without a read %0d cycles before", RETURN_CYCLES);

  slot_overflow : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_data_valid |-> !slot_full[fill_slot])
    else $error("retire data into a full slot");
`endif

endmodule
