// Per-eye depth occlusion compositor top level.
module rhodolite_occ #(
`ifdef OCC_BANKS
  parameter int BANKS = `OCC_BANKS
`else
  parameter int BANKS = 8
`endif
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // DEPTH INPUT
  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [15:0] depth_data,
  input  logic        depth_sof,
  input  logic        depth_eol,

  // OVERLAY INPUT
  input  logic        overlay_valid,
  output logic        overlay_ready,
  input  logic [15:0] overlay_data,
  input  logic        overlay_sof,

  // ALPHA OUTPUT
  output logic        alpha_valid,
  input  logic        alpha_ready,
  output logic [7:0]  alpha_data,
  output logic        alpha_sof,
  output logic        alpha_eol,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import occ_pkg::*;

  // SIZING CHECK
`ifdef OCC_BANKS
  // The design define OCC_BANKS builds the four-bank band of 256x256 banks.
  if (BANKS != 4) begin : g_unsupported_banks
    $error("OCC_BANKS = %0d is not built, only 4", BANKS);
  end
`else
  // Only the eight-bank band is built.
  if (BANKS != 8) begin : g_unsupported_banks
    $error("BANKS = %0d is not built, only 8", BANKS);
  end
`endif

  // RESETS
  // Both edges of each reset are synchronized, so the core and the stream
  // handshakes enter and leave reset on a core clock edge.
  logic core_reset_n_sync;
  logic bus_reset_n_sync;
  logic core_reset;
  logic bus_reset;

  occ_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n_sync)
  );

  // The core copy of the bus reset starts from an hclk register, so that its
  // crossing is bounded from a register and not from the late AHB input.
  logic bus_reset_n_fabric;

  always_ff @(posedge hclk) begin
    bus_reset_n_fabric <= hresetn;
  end

  occ_reset_sync u_bus_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (bus_reset_n_fabric),
    .reset_out_n (bus_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;
  assign bus_reset  = !bus_reset_n_sync;

  // ROUND PHASE
  logic [1:0] phase;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // CONFIGURATION AND READINESS
  config_t pending_config;
  config_t committed_config;
  config_t config_data;
  logic    config_update;
  logic    config_loaded;
  logic    core_ready;
  logic    commit_write;
  logic    commit_load;
  logic    commit_busy;
  logic    commit_done;
  logic    sweep_done;
  logic [BANKS-1:0] bank_sweep_done;
  logic    line_sweep_done;

  assign sweep_done = &bank_sweep_done && line_sweep_done;

  occ_config u_config (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .config_update  (config_update),
    .config_data    (config_data),
    .sweep_done     (sweep_done),
    .pending_config (pending_config),
    .config_loaded  (config_loaded),
    .core_ready     (core_ready)
  );

  // DEPTH INPUT AND BAND CONTROL
  logic              pixel_valid;
  logic [9:0]        pixel_u;
  logic [9:0]        pixel_v;
  logic [15:0]       pixel_depth;
  logic [13:0]       pixel_tag;
  logic [11:0][23:0] frame_matrix;
  logic              reproject_busy;
  logic              eye_space;
  logic [15:0]       frame_thresh_near;
  logic [15:0]       frame_thresh_far;
  logic [10:0]       frame_rows;
  logic [15:0]       frame_offset;
  logic              lead_valid;
  logic [15:0]       lead_rows;
  logic              splat_busy;
  logic [15:0]       retired_rows;
  logic [15:0]       final_rows;
  logic              retire_frame_valid;
  logic [10:0]       retire_frame_rows;
  logic [7:0]        retire_frame_gain;
  logic              retire_frame_take;
  logic              count_pixel;
  logic              count_invalid;
  logic              count_depth_framing;
  logic              count_stall;
  logic              count_frame_in;

  occ_depth_in u_depth_in (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .phase               (phase),
    .depth_valid         (depth_valid),
    .depth_ready         (depth_ready),
    .depth_data          (depth_data),
    .depth_sof           (depth_sof),
    .depth_eol           (depth_eol),
    .pending_config      (pending_config),
    .core_ready          (core_ready),
    .pixel_valid         (pixel_valid),
    .pixel_u             (pixel_u),
    .pixel_v             (pixel_v),
    .pixel_depth         (pixel_depth),
    .pixel_tag           (pixel_tag),
    .frame_matrix        (frame_matrix),
    .reproject_busy      (reproject_busy),
    .eye_space           (eye_space),
    .frame_thresh_near   (frame_thresh_near),
    .frame_thresh_far    (frame_thresh_far),
    .frame_rows          (frame_rows),
    .frame_offset        (frame_offset),
    .lead_valid          (lead_valid),
    .lead_rows           (lead_rows),
    .splat_busy          (splat_busy),
    .retired_rows        (retired_rows),
    .retire_frame_valid  (retire_frame_valid),
    .retire_frame_rows   (retire_frame_rows),
    .retire_frame_gain   (retire_frame_gain),
    .retire_frame_take   (retire_frame_take),
    .count_pixel         (count_pixel),
    .count_invalid       (count_invalid),
    .count_depth_framing (count_depth_framing),
    .count_stall         (count_stall),
    .count_frame_in      (count_frame_in)
  );

  // REPROJECTION
  logic               eye_valid;
  logic [13:0]        eye_tag;
  logic               eye_invalid;
  logic               eye_range_drop;
  logic               eye_far;
  logic signed [16:0] eye_x;
  logic signed [16:0] eye_y;
  logic [15:0]        eye_z;

  occ_reproject #(
    .TAG_BITS (14)
  ) u_reproject (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .pixel_valid    (pixel_valid),
    .pixel_u        (pixel_u),
    .pixel_v        (pixel_v),
    .pixel_depth    (pixel_depth),
    .pixel_tag      (pixel_tag),
    .frame_matrix   (frame_matrix),
    .eye_valid      (eye_valid),
    .eye_tag        (eye_tag),
    .eye_invalid    (eye_invalid),
    .eye_range_drop (eye_range_drop),
    .eye_far        (eye_far),
    .eye_x          (eye_x),
    .eye_y          (eye_y),
    .eye_z          (eye_z),
    .reproject_busy (reproject_busy)
  );

`ifndef OCC_BANKS
  // Eight banks take one pixel every round, so no FIFO holds eye pixels.
  assign eye_space = 1'b1;

  // SPLAT
  logic        request_valid;
  logic [3:0]  request_row;
  logic [6:0]  request_word;
  logic [15:0] request_mask;
  logic [15:0] request_depth;
  logic        count_range_drop;
  logic        count_band_drop;
  logic [4:0]  count_clipped;

  occ_splat u_splat (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .phase             (phase),
    .eye_valid         (eye_valid),
    .eye_tag           (eye_tag),
    .eye_invalid       (eye_invalid),
    .eye_range_drop    (eye_range_drop),
    .eye_far           (eye_far),
    .eye_x             (eye_x),
    .eye_y             (eye_y),
    .eye_z             (eye_z),
    .frame_thresh_near (frame_thresh_near),
    .frame_thresh_far  (frame_thresh_far),
    .frame_rows        (frame_rows),
    .frame_offset      (frame_offset),
    .lead_valid        (lead_valid),
    .lead_rows         (lead_rows),
    .splat_busy        (splat_busy),
    .final_rows        (final_rows),
    .retired_rows      (retired_rows),
    .request_valid     (request_valid),
    .request_row       (request_row),
    .request_word      (request_word),
    .request_mask      (request_mask),
    .request_depth     (request_depth),
    .count_range_drop  (count_range_drop),
    .count_band_drop   (count_band_drop),
    .count_clipped     (count_clipped)
  );

  // CROSSBAR AND BANKS
  logic               retire_valid;
  logic [3:0]         retire_row;
  logic [5:0]         retire_index;
  logic [7:0]         bank_request_valid;
  logic [7:0][7:0]    bank_request_address;
  logic [7:0][7:0]    bank_request_mask;
  logic [7:0][15:0]   bank_request_depth;
  logic [7:0]         bank_retire_valid;
  logic [7:0][7:0]    bank_retire_address;
  logic [7:0]         bank_retire_data_valid;
  logic [7:0][127:0]  bank_retire_data;
  logic               retire_data_valid;
  logic [255:0]       retire_data;

  occ_crossbar u_crossbar (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .request_valid          (request_valid),
    .request_row            (request_row),
    .request_word           (request_word),
    .request_mask           (request_mask),
    .request_depth          (request_depth),
    .retire_valid           (retire_valid),
    .retire_row             (retire_row),
    .retire_index           (retire_index),
    .bank_request_valid     (bank_request_valid),
    .bank_request_address   (bank_request_address),
    .bank_request_mask      (bank_request_mask),
    .bank_request_depth     (bank_request_depth),
    .bank_retire_valid      (bank_retire_valid),
    .bank_retire_address    (bank_retire_address),
    .bank_retire_data_valid (bank_retire_data_valid),
    .bank_retire_data       (bank_retire_data),
    .retire_data_valid      (retire_data_valid),
    .retire_data            (retire_data)
  );

  // Bank 2g + p holds row group g and word parity p.
  occ_bank #(
    .GROUP  (0),
    .PARITY (0)
  ) u_bank_0 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[0]),
    .bank_request_address   (bank_request_address[0]),
    .bank_request_mask      (bank_request_mask[0]),
    .bank_request_depth     (bank_request_depth[0]),
    .bank_retire_valid      (bank_retire_valid[0]),
    .bank_retire_address    (bank_retire_address[0]),
    .bank_retire_data_valid (bank_retire_data_valid[0]),
    .bank_retire_data       (bank_retire_data[0]),
    .sweep_done             (bank_sweep_done[0])
  );

  occ_bank #(
    .GROUP  (0),
    .PARITY (1)
  ) u_bank_1 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[1]),
    .bank_request_address   (bank_request_address[1]),
    .bank_request_mask      (bank_request_mask[1]),
    .bank_request_depth     (bank_request_depth[1]),
    .bank_retire_valid      (bank_retire_valid[1]),
    .bank_retire_address    (bank_retire_address[1]),
    .bank_retire_data_valid (bank_retire_data_valid[1]),
    .bank_retire_data       (bank_retire_data[1]),
    .sweep_done             (bank_sweep_done[1])
  );

  occ_bank #(
    .GROUP  (1),
    .PARITY (0)
  ) u_bank_2 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[2]),
    .bank_request_address   (bank_request_address[2]),
    .bank_request_mask      (bank_request_mask[2]),
    .bank_request_depth     (bank_request_depth[2]),
    .bank_retire_valid      (bank_retire_valid[2]),
    .bank_retire_address    (bank_retire_address[2]),
    .bank_retire_data_valid (bank_retire_data_valid[2]),
    .bank_retire_data       (bank_retire_data[2]),
    .sweep_done             (bank_sweep_done[2])
  );

  occ_bank #(
    .GROUP  (1),
    .PARITY (1)
  ) u_bank_3 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[3]),
    .bank_request_address   (bank_request_address[3]),
    .bank_request_mask      (bank_request_mask[3]),
    .bank_request_depth     (bank_request_depth[3]),
    .bank_retire_valid      (bank_retire_valid[3]),
    .bank_retire_address    (bank_retire_address[3]),
    .bank_retire_data_valid (bank_retire_data_valid[3]),
    .bank_retire_data       (bank_retire_data[3]),
    .sweep_done             (bank_sweep_done[3])
  );

  occ_bank #(
    .GROUP  (2),
    .PARITY (0)
  ) u_bank_4 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[4]),
    .bank_request_address   (bank_request_address[4]),
    .bank_request_mask      (bank_request_mask[4]),
    .bank_request_depth     (bank_request_depth[4]),
    .bank_retire_valid      (bank_retire_valid[4]),
    .bank_retire_address    (bank_retire_address[4]),
    .bank_retire_data_valid (bank_retire_data_valid[4]),
    .bank_retire_data       (bank_retire_data[4]),
    .sweep_done             (bank_sweep_done[4])
  );

  occ_bank #(
    .GROUP  (2),
    .PARITY (1)
  ) u_bank_5 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[5]),
    .bank_request_address   (bank_request_address[5]),
    .bank_request_mask      (bank_request_mask[5]),
    .bank_request_depth     (bank_request_depth[5]),
    .bank_retire_valid      (bank_retire_valid[5]),
    .bank_retire_address    (bank_retire_address[5]),
    .bank_retire_data_valid (bank_retire_data_valid[5]),
    .bank_retire_data       (bank_retire_data[5]),
    .sweep_done             (bank_sweep_done[5])
  );

  occ_bank #(
    .GROUP  (3),
    .PARITY (0)
  ) u_bank_6 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[6]),
    .bank_request_address   (bank_request_address[6]),
    .bank_request_mask      (bank_request_mask[6]),
    .bank_request_depth     (bank_request_depth[6]),
    .bank_retire_valid      (bank_retire_valid[6]),
    .bank_retire_address    (bank_retire_address[6]),
    .bank_retire_data_valid (bank_retire_data_valid[6]),
    .bank_retire_data       (bank_retire_data[6]),
    .sweep_done             (bank_sweep_done[6])
  );

  occ_bank #(
    .GROUP  (3),
    .PARITY (1)
  ) u_bank_7 (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .phase                  (phase),
    .bank_request_valid     (bank_request_valid[7]),
    .bank_request_address   (bank_request_address[7]),
    .bank_request_mask      (bank_request_mask[7]),
    .bank_request_depth     (bank_request_depth[7]),
    .bank_retire_valid      (bank_retire_valid[7]),
    .bank_retire_address    (bank_retire_address[7]),
    .bank_retire_data_valid (bank_retire_data_valid[7]),
    .bank_retire_data       (bank_retire_data[7]),
    .sweep_done             (bank_sweep_done[7])
  );

  // RETIRE
  logic        retire_pixel_valid;
  logic        retire_pixel_ready;
  logic [15:0] retire_pixel_depth;
  logic        retire_pixel_sof;
  logic        retire_pixel_eol;
  logic        retire_pixel_last_row;
  logic [7:0]  retire_pixel_gain;

  occ_retire #(
    .RETURN_CYCLES (RETIRE_RETURN_CYCLES)
  ) u_retire (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .phase                 (phase),
    .final_rows            (final_rows),
    .retired_rows          (retired_rows),
    .retire_frame_valid    (retire_frame_valid),
    .retire_frame_rows     (retire_frame_rows),
    .retire_frame_gain     (retire_frame_gain),
    .retire_frame_take     (retire_frame_take),
    .retire_valid          (retire_valid),
    .retire_row            (retire_row),
    .retire_index          (retire_index),
    .retire_data_valid     (retire_data_valid),
    .retire_data           (retire_data),
    .retire_pixel_valid    (retire_pixel_valid),
    .retire_pixel_ready    (retire_pixel_ready),
    .retire_pixel_depth    (retire_pixel_depth),
    .retire_pixel_sof      (retire_pixel_sof),
    .retire_pixel_eol      (retire_pixel_eol),
    .retire_pixel_last_row (retire_pixel_last_row),
    .retire_pixel_gain     (retire_pixel_gain)
  );
`else
  // ROUND
  // The splat, banks and retire run on rounds of four or six cycles, while
  // the depth input and the reprojection keep the four-cycle phase.
  logic [2:0] round_slot;
  logic       round_long;
  logic [2:0] next_slot;
  logic       next_long;

  occ4_round u_round (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .next_long  (next_long),
    .round_slot (round_slot),
    .round_long (round_long),
    .next_slot  (next_slot)
  );

  // EYE FIFO
  logic               head_take;
  logic [13:0]        head_tag;
  logic               head_invalid;
  logic               head_range_drop;
  logic               head_far;
  logic [16:0]        head_x;
  logic [16:0]        head_y;
  logic [15:0]        head_z;
  logic               fifo_busy;

  occ4_eye_fifo u_eye_fifo (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .round_slot      (round_slot),
    .pixel_valid     (pixel_valid),
    .eye_space       (eye_space),
    .eye_valid       (eye_valid),
    .eye_tag         (eye_tag),
    .eye_invalid     (eye_invalid),
    .eye_range_drop  (eye_range_drop),
    .eye_far         (eye_far),
    .eye_x           (eye_x),
    .eye_y           (eye_y),
    .eye_z           (eye_z),
    .head_take       (head_take),
    .head_tag        (head_tag),
    .head_invalid    (head_invalid),
    .head_range_drop (head_range_drop),
    .head_far        (head_far),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_z          (head_z),
    .fifo_busy       (fifo_busy)
  );

  // SPLAT
  logic        request_valid;
  logic [3:0]  request_row;
  logic [5:0]  request_word;
  logic [3:0]  request_lane;
  logic [3:0]  request_pattern;
  logic [15:0] request_depth;
  logic        count_range_drop;
  logic        count_band_drop;
  logic [4:0]  count_clipped;

  occ4_splat u_splat (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .round_slot        (round_slot),
    .next_slot         (next_slot),
    .next_long         (next_long),
    .eye_valid         (head_take),
    .eye_tag           (head_tag),
    .eye_invalid       (head_invalid),
    .eye_range_drop    (head_range_drop),
    .eye_far           (head_far),
    .eye_x             (head_x),
    .eye_y             (head_y),
    .eye_z             (head_z),
    .fifo_busy         (fifo_busy),
    .frame_thresh_near (frame_thresh_near),
    .frame_thresh_far  (frame_thresh_far),
    .frame_rows        (frame_rows),
    .frame_offset      (frame_offset),
    .lead_valid        (lead_valid),
    .lead_rows         (lead_rows),
    .splat_busy        (splat_busy),
    .final_rows        (final_rows),
    .retired_rows      (retired_rows),
    .request_valid     (request_valid),
    .request_row       (request_row),
    .request_word      (request_word),
    .request_lane      (request_lane),
    .request_pattern   (request_pattern),
    .request_depth     (request_depth),
    .count_range_drop  (count_range_drop),
    .count_band_drop   (count_band_drop),
    .count_clipped     (count_clipped)
  );

  // CROSSBAR AND BANKS
  logic               retire_valid;
  logic [3:0]         retire_row;
  logic [5:0]         retire_index;
  logic [3:0]         bank_round_start;
  logic [3:0]         bank_round_long;
  logic [3:0]         bank_request_valid;
  logic [3:0][7:0]    bank_request_address;
  logic [3:0][7:0]    bank_request_address_next;
  logic [3:0][3:0]    bank_request_lane;
  logic [3:0][3:0]    bank_request_pattern;
  logic [3:0][15:0]   bank_request_depth;
  logic [3:0]         bank_retire_valid;
  logic [3:0][7:0]    bank_retire_address;
  logic [3:0]         bank_retire_data_valid;
  logic [3:0][255:0]  bank_retire_data;
  logic               retire_data_valid;
  logic [255:0]       retire_data;

  occ4_crossbar u_crossbar (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .round_slot                (round_slot),
    .round_long                (round_long),
    .request_valid             (request_valid),
    .request_row               (request_row),
    .request_word              (request_word),
    .request_lane              (request_lane),
    .request_pattern           (request_pattern),
    .request_depth             (request_depth),
    .retire_valid              (retire_valid),
    .retire_row                (retire_row),
    .retire_index              (retire_index),
    .bank_round_start          (bank_round_start),
    .bank_round_long           (bank_round_long),
    .bank_request_valid        (bank_request_valid),
    .bank_request_address      (bank_request_address),
    .bank_request_address_next (bank_request_address_next),
    .bank_request_lane         (bank_request_lane),
    .bank_request_pattern      (bank_request_pattern),
    .bank_request_depth        (bank_request_depth),
    .bank_retire_valid         (bank_retire_valid),
    .bank_retire_address       (bank_retire_address),
    .bank_retire_data_valid    (bank_retire_data_valid),
    .bank_retire_data          (bank_retire_data),
    .retire_data_valid         (retire_data_valid),
    .retire_data               (retire_data)
  );

  // Bank g holds row group g.
  occ4_bank #(
    .GROUP (0)
  ) u_bank_0 (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .bank_round_start          (bank_round_start[0]),
    .bank_round_long           (bank_round_long[0]),
    .bank_request_valid        (bank_request_valid[0]),
    .bank_request_address      (bank_request_address[0]),
    .bank_request_address_next (bank_request_address_next[0]),
    .bank_request_lane         (bank_request_lane[0]),
    .bank_request_pattern      (bank_request_pattern[0]),
    .bank_request_depth        (bank_request_depth[0]),
    .bank_retire_valid         (bank_retire_valid[0]),
    .bank_retire_address       (bank_retire_address[0]),
    .bank_retire_data_valid    (bank_retire_data_valid[0]),
    .bank_retire_data          (bank_retire_data[0]),
    .sweep_done                (bank_sweep_done[0])
  );

  occ4_bank #(
    .GROUP (1)
  ) u_bank_1 (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .bank_round_start          (bank_round_start[1]),
    .bank_round_long           (bank_round_long[1]),
    .bank_request_valid        (bank_request_valid[1]),
    .bank_request_address      (bank_request_address[1]),
    .bank_request_address_next (bank_request_address_next[1]),
    .bank_request_lane         (bank_request_lane[1]),
    .bank_request_pattern      (bank_request_pattern[1]),
    .bank_request_depth        (bank_request_depth[1]),
    .bank_retire_valid         (bank_retire_valid[1]),
    .bank_retire_address       (bank_retire_address[1]),
    .bank_retire_data_valid    (bank_retire_data_valid[1]),
    .bank_retire_data          (bank_retire_data[1]),
    .sweep_done                (bank_sweep_done[1])
  );

  occ4_bank #(
    .GROUP (2)
  ) u_bank_2 (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .bank_round_start          (bank_round_start[2]),
    .bank_round_long           (bank_round_long[2]),
    .bank_request_valid        (bank_request_valid[2]),
    .bank_request_address      (bank_request_address[2]),
    .bank_request_address_next (bank_request_address_next[2]),
    .bank_request_lane         (bank_request_lane[2]),
    .bank_request_pattern      (bank_request_pattern[2]),
    .bank_request_depth        (bank_request_depth[2]),
    .bank_retire_valid         (bank_retire_valid[2]),
    .bank_retire_address       (bank_retire_address[2]),
    .bank_retire_data_valid    (bank_retire_data_valid[2]),
    .bank_retire_data          (bank_retire_data[2]),
    .sweep_done                (bank_sweep_done[2])
  );

  occ4_bank #(
    .GROUP (3)
  ) u_bank_3 (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .bank_round_start          (bank_round_start[3]),
    .bank_round_long           (bank_round_long[3]),
    .bank_request_valid        (bank_request_valid[3]),
    .bank_request_address      (bank_request_address[3]),
    .bank_request_address_next (bank_request_address_next[3]),
    .bank_request_lane         (bank_request_lane[3]),
    .bank_request_pattern      (bank_request_pattern[3]),
    .bank_request_depth        (bank_request_depth[3]),
    .bank_retire_valid         (bank_retire_valid[3]),
    .bank_retire_address       (bank_retire_address[3]),
    .bank_retire_data_valid    (bank_retire_data_valid[3]),
    .bank_retire_data          (bank_retire_data[3]),
    .sweep_done                (bank_sweep_done[3])
  );

  // RETIRE
  logic        retire_pixel_valid;
  logic        retire_pixel_ready;
  logic [15:0] retire_pixel_depth;
  logic        retire_pixel_sof;
  logic        retire_pixel_eol;
  logic        retire_pixel_last_row;
  logic [7:0]  retire_pixel_gain;

  occ4_retire u_retire (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .round_slot            (round_slot),
    .next_slot             (next_slot),
    .final_rows            (final_rows),
    .retired_rows          (retired_rows),
    .retire_frame_valid    (retire_frame_valid),
    .retire_frame_rows     (retire_frame_rows),
    .retire_frame_gain     (retire_frame_gain),
    .retire_frame_take     (retire_frame_take),
    .retire_valid          (retire_valid),
    .retire_row            (retire_row),
    .retire_index          (retire_index),
    .retire_data_valid     (retire_data_valid),
    .retire_data           (retire_data),
    .retire_pixel_valid    (retire_pixel_valid),
    .retire_pixel_ready    (retire_pixel_ready),
    .retire_pixel_depth    (retire_pixel_depth),
    .retire_pixel_sof      (retire_pixel_sof),
    .retire_pixel_eol      (retire_pixel_eol),
    .retire_pixel_last_row (retire_pixel_last_row),
    .retire_pixel_gain     (retire_pixel_gain)
  );
`endif

  // DILATION
  logic        dilate_valid;
  logic        dilate_ready;
  logic [15:0] dilate_depth;
  logic        dilate_sof;
  logic        dilate_eol;
  logic        dilate_last;
  logic [7:0]  dilate_gain;

  occ_dilate u_dilate (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .retire_pixel_valid    (retire_pixel_valid),
    .retire_pixel_ready    (retire_pixel_ready),
    .retire_pixel_depth    (retire_pixel_depth),
    .retire_pixel_sof      (retire_pixel_sof),
    .retire_pixel_eol      (retire_pixel_eol),
    .retire_pixel_last_row (retire_pixel_last_row),
    .retire_pixel_gain     (retire_pixel_gain),
    .dilate_valid          (dilate_valid),
    .dilate_ready          (dilate_ready),
    .dilate_depth          (dilate_depth),
    .dilate_sof            (dilate_sof),
    .dilate_eol            (dilate_eol),
    .dilate_last           (dilate_last),
    .dilate_gain           (dilate_gain),
    .sweep_done            (line_sweep_done)
  );

  // COMPARE
  logic count_overlay_framing;
  logic count_frame_out;

  occ_compare u_compare (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .dilate_valid          (dilate_valid),
    .dilate_ready          (dilate_ready),
    .dilate_depth          (dilate_depth),
    .dilate_sof            (dilate_sof),
    .dilate_eol            (dilate_eol),
    .dilate_last           (dilate_last),
    .dilate_gain           (dilate_gain),
    .overlay_valid         (overlay_valid),
    .overlay_ready         (overlay_ready),
    .overlay_data          (overlay_data),
    .overlay_sof           (overlay_sof),
    .alpha_valid           (alpha_valid),
    .alpha_ready           (alpha_ready),
    .alpha_data            (alpha_data),
    .alpha_sof             (alpha_sof),
    .alpha_eol             (alpha_eol),
    .count_overlay_framing (count_overlay_framing),
    .count_frame_out       (count_frame_out)
  );

  // COUNTERS
  logic [9:0][31:0] counters;

  occ_status u_status (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .count_pixel           (count_pixel),
    .count_invalid         (count_invalid),
    .count_range_drop      (count_range_drop),
    .count_band_drop       (count_band_drop),
    .count_clipped         (count_clipped),
    .count_depth_framing   (count_depth_framing),
    .count_overlay_framing (count_overlay_framing),
    .count_stall           (count_stall),
    .count_frame_in        (count_frame_in),
    .count_frame_out       (count_frame_out),
    .counters              (counters)
  );

  // CROSSINGS
  logic [9:0][31:0] status_counters;
  logic             status_core_ready;
  logic             frame_in_event;
  logic             frame_out_event;
  logic             framing_event;

  occ_cdc_config u_cdc_config (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .commit_write     (commit_write),
    .commit_load      (commit_load),
    .commit_busy      (commit_busy),
    .commit_done      (commit_done),
    .committed_config (committed_config),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .bus_reset        (bus_reset),
    .config_loaded    (config_loaded),
    .config_update    (config_update),
    .config_data      (config_data)
  );

  occ_cdc_status u_cdc_status (
    .core_clk          (core_clk),
    .bus_reset         (bus_reset),
    .scan_en           (scan_en),
    .counters          (counters),
    .core_ready        (core_ready),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .status_counters   (status_counters),
    .status_core_ready (status_core_ready),
    .frame_in_event    (frame_in_event),
    .frame_out_event   (frame_out_event),
    .framing_event     (framing_event)
  );

  // REGISTERS
  // Every access acts on the whole word, so hsize and the two low address
  // bits are not used.
  logic ahb_unused;

  assign ahb_unused = ^{ahb_hsize, ahb_haddr[1:0]};

  occ_ahb_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .commit_write      (commit_write),
    .commit_load       (commit_load),
    .commit_busy       (commit_busy),
    .commit_done       (commit_done),
    .committed_config  (committed_config),
    .status_counters   (status_counters),
    .status_core_ready (status_core_ready),
    .frame_in_event    (frame_in_event),
    .frame_out_event   (frame_out_event),
    .framing_event     (framing_event)
  );

  // SCAN
  // The chains are stitched in the layout, which drives these outputs.
  // Test mode and the scan inputs have no function before that.
  logic scan_unused;

  assign scan_out    = '0;
  assign scan_unused = ^{test_mode, scan_in};

  // ASSERTIONS
`ifndef SYNTHESIS
  // Shift loads the gated data registers but not the valid registers beside
  // them, and its state stays until the core reset that must follow. Every
  // assertion of the block, those of the submodules by the hierarchical name
  // rhodolite_occ.assertions_off, is therefore off from the rise of scan_en
  // until that reset has acted.
  logic shifted;
  logic assertions_off;

  always_ff @(posedge core_clk) begin
    shifted <= scan_en !== 1'b0 || (shifted !== 1'b0 && core_reset !== 1'b1);
  end

  assign assertions_off = core_reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0;

`ifdef OCC_BANKS
  // The FIFO is sized for rounds that start in phase 0 or 2, as they do
  // when both counters leave the core reset together.
  round_aligned : assert property (@(posedge core_clk) disable iff (assertions_off)
    round_slot == 3'd0 |-> !phase[0])
    else $error("round starts in phase %0d", $sampled(phase));
`endif
`endif

endmodule
