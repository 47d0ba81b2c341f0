// Crossbar from the splat and retire units to the eight bank engines and back.
module occ_crossbar (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // SPLAT REQUESTS
  input  logic                 request_valid,
  input  logic [3:0]           request_row,
  input  logic [6:0]           request_word,
  input  logic [15:0]          request_mask,
  input  logic [15:0]          request_depth,

  // RETIRE REQUESTS
  input  logic                 retire_valid,
  input  logic [3:0]           retire_row,
  input  logic [5:0]           retire_index,

  // BANK REQUESTS, BANK 2g + p
  output logic [7:0]           bank_request_valid,
  output logic [7:0][7:0]      bank_request_address,
  output logic [7:0][7:0]      bank_request_mask,
  output logic [7:0][15:0]     bank_request_depth,
  output logic [7:0]           bank_retire_valid,
  output logic [7:0][7:0]      bank_retire_address,

  // RETIRE READ DATA
  input  logic [7:0]           bank_retire_data_valid,
  input  logic [7:0][127:0]    bank_retire_data,
  output logic                 retire_data_valid,
  output logic [255:0]         retire_data
);

  // Cycles from retire_valid to retire_data_valid: the four request stages,
  // the SRAM read, the capture in the bank and the return stage at the root.
  // The retire unit reserves its FIFO space from this value, 7.
  localparam int RETIRE_RETURN_CYCLES = occ_pkg::CROSSBAR_CYCLES + 3;

  // Row groups 0 and 1 sit in the west arm (arm 0), groups 2 and 3 in the
  // south arm (arm 1). Every path has the same four request stages: root,
  // two along the arm, and one at the bank, so each bank sees its own phase.

  // ROOT STAGE
  logic        root_request_valid;
  logic [3:0]  root_request_row;
  logic [6:0]  root_request_word;
  logic [15:0] root_request_mask;
  logic [15:0] root_request_depth;
  logic        root_retire_valid;
  logic [3:0]  root_retire_row;
  logic [5:0]  root_retire_index;
  logic        root_request_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      root_request_valid <= 1'b0;
      root_retire_valid  <= 1'b0;
    end else begin
      root_request_valid <= request_valid;
      root_retire_valid  <= retire_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    root_retire_row   <= retire_row;
    root_retire_index <= retire_index;
  end

  occ_clock_gate u_gate_root_request (
    .clk         (core_clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (root_request_clk)
  );

  always_ff @(posedge root_request_clk) begin
    root_request_row   <= request_row;
    root_request_word  <= request_word;
    root_request_mask  <= request_mask;
    root_request_depth <= request_depth;
  end

  // Word 128 would wrap to word pair 0 of the row, so the splat clips it.
`ifndef SYNTHESIS
  last_word_clipped : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    request_valid && request_word == 7'd127 |-> request_mask[15:8] == 8'd0)
    else $error("splat request beyond word 127");
`endif

  // ARM STAGES
  logic [1:0]       far_request_valid;
  logic [1:0][3:0]  far_request_row;
  logic [1:0][6:0]  far_request_word;
  logic [1:0][15:0] far_request_mask;
  logic [1:0][15:0] far_request_depth;
  logic [1:0]       far_retire_valid;
  logic [1:0][3:0]  far_retire_row;
  logic [1:0][5:0]  far_retire_index;

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    logic        near_request_valid;
    logic [3:0]  near_request_row;
    logic [6:0]  near_request_word;
    logic [15:0] near_request_mask;
    logic [15:0] near_request_depth;
    logic        near_retire_valid;
    logic [3:0]  near_retire_row;
    logic [5:0]  near_retire_index;
    logic [3:0]  far_row;
    logic [6:0]  far_word;
    logic [15:0] far_mask;
    logic [15:0] far_depth;
    logic        arm_request;
    logic        near_clk;
    logic        far_clk;

    assign arm_request = root_request_valid && root_request_row[1] == 1'(arm);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        near_request_valid     <= 1'b0;
        near_retire_valid      <= 1'b0;
        far_request_valid[arm] <= 1'b0;
        far_retire_valid[arm]  <= 1'b0;
      end else begin
        near_request_valid     <= arm_request;
        near_retire_valid      <= root_retire_valid && root_retire_row[1] == 1'(arm);
        far_request_valid[arm] <= near_request_valid;
        far_retire_valid[arm]  <= near_retire_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      near_retire_row       <= root_retire_row;
      near_retire_index     <= root_retire_index;
      far_retire_row[arm]   <= near_retire_row;
      far_retire_index[arm] <= near_retire_index;
    end

    occ_clock_gate u_gate_near (
      .clk         (core_clk),
      .enable      (arm_request),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_request_row   <= root_request_row;
      near_request_word  <= root_request_word;
      near_request_mask  <= root_request_mask;
      near_request_depth <= root_request_depth;
    end

    occ_clock_gate u_gate_far (
      .clk         (core_clk),
      .enable      (near_request_valid),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_row   <= near_request_row;
      far_word  <= near_request_word;
      far_mask  <= near_request_mask;
      far_depth <= near_request_depth;
    end

    assign far_request_row[arm]   = far_row;
    assign far_request_word[arm]  = far_word;
    assign far_request_mask[arm]  = far_mask;
    assign far_request_depth[arm] = far_depth;
  end

  // BANK STAGE
  // A footprint row covers words w and w + 1. The bank of parity p takes
  // whichever of the two has parity p, with its half of the mask.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int GROUP  = bank / 2;
    localparam int PARITY = bank % 2;
    localparam int ARM    = GROUP / 2;

    logic [6:0]  word;
    logic        word_is_first;
    logic [5:0]  pair_index;
    logic [7:0]  mask;
    logic        request;
    logic        bank_clk;
    logic [7:0]  stage_address;
    logic [7:0]  stage_mask;
    logic [15:0] stage_depth;

    // Word w + 1 lies in word pair (w + 1) div 2, which is w[6:1] + w[0].
    assign word          = far_request_word[ARM];
    assign word_is_first = word[0] == 1'(PARITY);
    assign pair_index    = word_is_first ? word[6:1] : word[6:1] + 6'(word[0]);
    assign mask          = word_is_first ? far_request_mask[ARM][7:0] : far_request_mask[ARM][15:8];
    assign request       = far_request_valid[ARM] && far_request_row[ARM][1:0] == 2'(GROUP) && mask != 8'd0;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bank_request_valid[bank] <= 1'b0;
        bank_retire_valid[bank]  <= 1'b0;
      end else begin
        bank_request_valid[bank] <= request;
        bank_retire_valid[bank]  <= far_retire_valid[ARM] && far_retire_row[ARM][1:0] == 2'(GROUP);
      end
    end

    always_ff @(posedge core_clk) begin
      bank_retire_address[bank] <= {far_retire_row[ARM][3:2], far_retire_index[ARM]};
    end

    occ_clock_gate u_gate_bank (
      .clk         (core_clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stage_address <= {far_request_row[ARM][3:2], pair_index};
      stage_mask    <= mask;
      stage_depth   <= far_request_depth[ARM];
    end

    assign bank_request_address[bank] = stage_address;
    assign bank_request_mask[bank]    = stage_mask;
    assign bank_request_depth[bank]   = stage_depth;
  end

  // RETURN STAGE
  // Both banks of a group return together and the four groups return in
  // different phases, so one 256-bit register at the root collects them. The
  // run from the bank's capture register to it has a whole cycle.
  logic [3:0]   group_return;
  logic [255:0] group_data;
  logic         return_clk;

  for (genvar group = 0; group < 4; group++) begin : g_return
    assign group_return[group] = bank_retire_data_valid[2*group];
  end

  always_comb begin
    group_data = '0;
    for (int group = 0; group < 4; group++)
      group_data = group_data | ({256{group_return[group]}} & {bank_retire_data[2*group+1], bank_retire_data[2*group]});
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      retire_data_valid <= 1'b0;
    else
      retire_data_valid <= |group_return;
  end

  occ_clock_gate u_gate_return (
    .clk         (core_clk),
    .enable      (|group_return),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    retire_data <= group_data;
  end

`ifndef SYNTHESIS
  group_return_alone : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    $onehot0(group_return))
    else $error("two row groups return read data in one cycle");

  group_return_pair : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_retire_data_valid[7:0] == {{2{group_return[3]}}, {2{group_return[2]}}, {2{group_return[1]}}, {2{group_return[0]}}})
    else $error("the banks of a row group return read data apart");

  return_latency : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_data_valid |-> $past(retire_valid, RETIRE_RETURN_CYCLES))
    else $error("retire read data without a retire request %0d cycles before", RETIRE_RETURN_CYCLES);
`endif

endmodule
