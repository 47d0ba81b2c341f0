// Eye pixel FIFO between the reprojection and the four-bank splat.
module occ4_eye_fifo #(
  parameter int DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [2:0]  round_slot,

  // CREDITS OF THE DEPTH INPUT
  input  logic        pixel_valid,
  output logic        eye_space,

  // EYE PIXELS FROM THE REPROJECTION
  input  logic        eye_valid,
  input  logic [13:0] eye_tag,
  input  logic        eye_invalid,
  input  logic        eye_range_drop,
  input  logic        eye_far,
  input  logic [16:0] eye_x,
  input  logic [16:0] eye_y,
  input  logic [15:0] eye_z,

  // HEAD TO THE SPLAT
  output logic        head_take,
  output logic [13:0] head_tag,
  output logic        head_invalid,
  output logic        head_range_drop,
  output logic        head_far,
  output logic [16:0] head_x,
  output logic [16:0] head_y,
  output logic [15:0] head_z,
  output logic        fifo_busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [13:0] tag;
    logic        invalid;
    logic        range_drop;
    logic        off_frame;
    logic [16:0] x;
    logic [16:0] y;
    logic [15:0] z;
  } entry_t;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] current);
    next_pointer = current == POINTER_BITS'(DEPTH - 1) ? '0 : current + 1'b1;
  endfunction

  // CREDITS
  // A credit is taken when the depth input issues a pixel and returned when
  // the splat takes it, so the reprojection, which cannot stall, always finds
  // a free entry. Rounds start in phase 0 or 2 only, and a pixel can pass
  // straight to the splat in the cycle it arrives, so six entries cover the
  // loop from issue to take at one pixel every four cycles.
  logic [COUNT_BITS-1:0] credits;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      credits <= COUNT_BITS'(DEPTH);
    else
      credits <= credits - COUNT_BITS'(pixel_valid) + COUNT_BITS'(head_take);
  end

  assign eye_space = credits != '0;

  // POINTERS
  // An empty FIFO passes a pixel that arrives in slot 0 straight to the
  // splat, without writing an entry.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    fifo_empty;
  logic                    pass;
  logic                    push;
  logic                    pop;

  assign fifo_empty = count == '0;
  assign head_take  = round_slot == 3'd0 && (!fifo_empty || eye_valid);
  assign pass       = head_take && fifo_empty;
  assign push       = eye_valid && !pass;
  assign pop        = head_take && !fifo_empty;
  assign fifo_busy  = !fifo_empty;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push)
        write_pointer <= next_pointer(write_pointer);
      if (pop)
        read_pointer <= next_pointer(read_pointer);
    end
  end

  // ENTRIES
  entry_t arriving;
  entry_t entries [DEPTH];
  entry_t head;

  assign arriving = '{
    tag:        eye_tag,
    invalid:    eye_invalid,
    range_drop: eye_range_drop,
    off_frame:  eye_far,
    x:          eye_x,
    y:          eye_y,
    z:          eye_z
  };

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    occ_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (push && write_pointer == POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign entries[k] = entry;
  end

  // HEAD
  // The read pointer never passes DEPTH - 1. Pointer values past it read the
  // last entry, so that every value gives a defined read, which the
  // equivalence proof needs.
  entry_t head_entries [2 ** POINTER_BITS];

  for (genvar k = 0; k < 2 ** POINTER_BITS; k++) begin : g_head
    assign head_entries[k] = entries[k < DEPTH ? k : DEPTH - 1];
  end

  assign head            = fifo_empty ? arriving : head_entries[read_pointer];
  assign head_tag        = head.tag;
  assign head_invalid    = head.invalid;
  assign head_range_drop = head.range_drop;
  assign head_far        = head.off_frame;
  assign head_x          = head.x;
  assign head_y          = head.y;
  assign head_z          = head.z;

  // ASSERTIONS
`ifndef SYNTHESIS
  fifo_room : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    push |-> count != COUNT_BITS'(DEPTH))
    else $error("eye pixel into a full FIFO");

  credit_issue : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    pixel_valid |-> credits != '0)
    else $error("pixel issued without a free FIFO entry");

  credit_bound : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    credits <= COUNT_BITS'(DEPTH))
    else $error("FIFO credits above the depth");
`endif

endmodule
