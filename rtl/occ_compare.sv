// Compare of dilated depth with overlay depth into alpha.
module occ_compare (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        core_ready,

  // DILATION STREAM
  input  logic        dilate_valid,
  output logic        dilate_ready,
  input  logic [15:0] dilate_depth,
  input  logic        dilate_sof,
  input  logic        dilate_eol,
  input  logic        dilate_last,     // last pixel of the frame
  input  logic [7:0]  dilate_gain,     // with dilate_sof

  // OVERLAY PORT
  input  logic        overlay_valid,
  output logic        overlay_ready,
  input  logic [15:0] overlay_data,
  input  logic        overlay_sof,

  // ALPHA PORT
  output logic        alpha_valid,
  input  logic        alpha_ready,
  output logic [7:0]  alpha_data,
  output logic        alpha_sof,
  output logic        alpha_eol,

  // COUNTER EVENTS
  output logic        count_overlay_framing,
  output logic        count_frame_out
);

  // OVERLAY PIN REGISTER
  // The register at the pins loads every cycle. Its data then runs to the
  // compare through a three-entry queue, which keeps one overlay pixel per
  // cycle flowing although overlay_ready is a register.
  localparam int QUEUE_DEPTH = 3;

  logic        ready_register;
  logic        overlay_accept;
  logic        pin_valid;
  logic [15:0] pin_data;
  logic        pin_sof;

  assign overlay_ready  = ready_register && !core_reset;
  assign overlay_accept = overlay_valid && overlay_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pin_valid <= 1'b0;
    else
      pin_valid <= overlay_accept;
  end

  always_ff @(posedge core_clk) begin
    pin_data <= overlay_data;
    pin_sof  <= overlay_sof;
  end

  // OVERLAY QUEUE
  wire  [QUEUE_DEPTH-1:0][16:0] queue_entry;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_count;
  logic [1:0]                   queue_count_next;
  logic                         queue_pop;
  logic [15:0]                  queue_depth;
  logic                         queue_sof;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic        entry_clk;
    logic [16:0] entry;

    occ_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (pin_valid && queue_write == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pin_sof, pin_data};
    end

    assign queue_entry[index] = entry;
  end

  // The entries are padded to four for the read index.
  logic [3:0][16:0] queue_table;

  assign queue_table              = {17'd0, queue_entry};
  assign {queue_sof, queue_depth} = queue_table[queue_read];
  assign queue_count_next         = queue_count + 2'(pin_valid) - 2'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_write    <= '0;
      queue_read     <= '0;
      queue_count    <= '0;
      ready_register <= 1'b0;
    end else begin
      if (pin_valid)
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      if (queue_pop)
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      queue_count    <= queue_count_next;
      ready_register <= core_ready && 3'(queue_count_next) + 3'(overlay_accept) < 3'(QUEUE_DEPTH);
    end
  end

  // PAIRING
  // Every stage moves together while the output skid register is empty.
  logic advance;
  logic pair;
  logic [7:0] frame_gain;
  logic [7:0] pixel_gain;

  assign dilate_ready = advance && queue_count != 2'd0;
  assign pair         = dilate_ready && dilate_valid;
  assign queue_pop    = pair;
  assign pixel_gain   = dilate_sof ? dilate_gain : frame_gain;

  always_ff @(posedge core_clk) begin
    if (pair && dilate_sof)
      frame_gain <= dilate_gain;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      count_overlay_framing <= 1'b0;
    else
      count_overlay_framing <= pair && queue_sof != dilate_sof;
  end

  // DIFFERENCE STAGE
  logic               difference_valid;
  logic signed [16:0] difference;
  logic [7:0]         difference_gain;
  logic               difference_overlay_zero;
  logic               difference_dilated_zero;
  logic [2:0]         difference_marks;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      difference_valid <= 1'b0;
    else if (advance)
      difference_valid <= pair;
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      difference              <= $signed({1'b0, dilate_depth}) - $signed({1'b0, queue_depth});
      difference_gain         <= pixel_gain;
      difference_overlay_zero <= queue_depth == 16'd0;
      difference_dilated_zero <= dilate_depth == 16'd0;
      difference_marks        <= {dilate_last, dilate_eol, dilate_sof};
    end
  end

  // PRODUCT STAGE
  // The 17 x 8 product is formed as two 17 x 4 halves, summed in the next
  // stage, to keep each stage within the core clock.
  logic               product_valid;
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;
  logic               product_overlay_zero;
  logic               product_dilated_zero;
  logic [2:0]         product_marks;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      product_valid <= 1'b0;
    else if (advance)
      product_valid <= difference_valid;
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      product_low          <= 21'(difference) * $signed({1'b0, difference_gain[3:0]});
      product_high         <= 21'(difference) * $signed({1'b0, difference_gain[7:4]});
      product_overlay_zero <= difference_overlay_zero;
      product_dilated_zero <= difference_dilated_zero;
      product_marks        <= difference_marks;
    end
  end

  // CLAMP
  logic signed [16:0] scaled;
  logic               in_range;
  logic [7:0]         alpha;

  assign scaled   = 17'(((25'(product_high) <<< 4) + 25'(product_low)) >>> 8);
  assign in_range = scaled[16:7] == {10{scaled[7]}};

  always_comb begin
    if (product_overlay_zero)
      alpha = 8'd0;
    else if (product_dilated_zero)
      alpha = 8'd255;
    else if (in_range)
      alpha = {!scaled[7], scaled[6:0]};
    else if (scaled[16])
      alpha = 8'd0;
    else
      alpha = 8'd255;
  end

  // ALPHA OUTPUT REGISTER AND SKID
  // alpha_ready only steers the output register and the skid register, and
  // the pipeline sees the registered skid state.
  logic       push;
  logic       output_free;
  logic       output_valid;
  logic       output_last;
  logic       skid_valid;
  logic [7:0] skid_alpha;
  logic [2:0] skid_marks;

  assign advance     = !skid_valid;
  assign push        = advance && product_valid;
  assign output_free = !output_valid || alpha_ready;
  assign alpha_valid = output_valid && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      alpha_data   <= '0;
      alpha_sof    <= 1'b0;
      alpha_eol    <= 1'b0;
      output_last  <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        output_valid                         <= 1'b1;
        skid_valid                           <= 1'b0;
        alpha_data                           <= skid_alpha;
        {output_last, alpha_eol, alpha_sof}  <= skid_marks;
      end else if (push) begin
        output_valid                         <= 1'b1;
        alpha_data                           <= alpha;
        {output_last, alpha_eol, alpha_sof}  <= product_marks;
      end else begin
        output_valid                         <= 1'b0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid registers load on every push. They are used only once the
  // output register is found busy, which keeps alpha_ready off their enable.
  always_ff @(posedge core_clk) begin
    if (push) begin
      skid_alpha <= alpha;
      skid_marks <= product_marks;
    end
  end

  // FRAMES_OUT counts a frame when its last alpha pixel is sent.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      count_frame_out <= 1'b0;
    else
      count_frame_out <= alpha_valid && alpha_ready && output_last;
  end

endmodule
