// Crossbar from the splat and retire units to the four bank engines and back.
module occ4_crossbar (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // ROUND
  input  logic [2:0]           round_slot,
  input  logic                 round_long,

  // SPLAT REQUESTS
  input  logic                 request_valid,
  input  logic [3:0]           request_row,
  input  logic [5:0]           request_word,
  input  logic [3:0]           request_lane,
  input  logic [3:0]           request_pattern,
  input  logic [15:0]          request_depth,

  // RETIRE REQUESTS
  input  logic                 retire_valid,
  input  logic [3:0]           retire_row,
  input  logic [5:0]           retire_index,

  // BANK REQUESTS, BANK g
  output logic [3:0]           bank_round_start,
  output logic [3:0]           bank_round_long,
  output logic [3:0]           bank_request_valid,
  output logic [3:0][7:0]      bank_request_address,
  output logic [3:0][7:0]      bank_request_address_next,
  output logic [3:0][3:0]      bank_request_lane,
  output logic [3:0][3:0]      bank_request_pattern,
  output logic [3:0][15:0]     bank_request_depth,
  output logic [3:0]           bank_retire_valid,
  output logic [3:0][7:0]      bank_retire_address,

  // RETIRE READ DATA
  input  logic [3:0]           bank_retire_data_valid,
  input  logic [3:0][255:0]    bank_retire_data,
  output logic                 retire_data_valid,
  output logic [255:0]         retire_data
);

  // Row groups 0 and 1 sit in the west arm (arm 0), groups 2 and 3 in the
  // south arm (arm 1). Every path has the same four request stages: root,
  // two along the arm, and one at the bank, so each bank sees its own slot.
  // The round start of group g travels with the requests, so every bank
  // engine finds its own slots of four- and six-cycle rounds.

  // ROOT STAGE
  logic        root_request_valid;
  logic [3:0]  root_request_row;
  logic [5:0]  root_request_word;
  logic [3:0]  root_request_lane;
  logic [3:0]  root_request_pattern;
  logic [15:0] root_request_depth;
  logic        root_retire_valid;
  logic [3:0]  root_retire_row;
  logic [5:0]  root_retire_index;
  logic [3:0]  root_start;
  logic        root_long;
  logic        root_request_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      root_request_valid <= 1'b0;
      root_retire_valid  <= 1'b0;
      root_start         <= '0;
      root_long          <= 1'b0;
    end else begin
      root_request_valid <= request_valid;
      root_retire_valid  <= retire_valid;
      for (int group = 0; group < 4; group++)
        root_start[group] <= round_slot == 3'(group);
      root_long <= round_long;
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
    root_request_row     <= request_row;
    root_request_word    <= request_word;
    root_request_lane    <= request_lane;
    root_request_pattern <= request_pattern;
    root_request_depth   <= request_depth;
  end

  // ARM STAGES
  logic [1:0]       far_request_valid;
  logic [1:0][3:0]  far_request_row;
  logic [1:0][5:0]  far_request_word;
  logic [1:0][3:0]  far_request_lane;
  logic [1:0][3:0]  far_request_pattern;
  logic [1:0][15:0] far_request_depth;
  logic [1:0]       far_retire_valid;
  logic [1:0][3:0]  far_retire_row;
  logic [1:0][5:0]  far_retire_index;
  logic [1:0][1:0]  far_start;
  logic [1:0]       far_long;

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    logic        near_request_valid;
    logic [3:0]  near_request_row;
    logic [5:0]  near_request_word;
    logic [3:0]  near_request_lane;
    logic [3:0]  near_request_pattern;
    logic [15:0] near_request_depth;
    logic        near_retire_valid;
    logic [3:0]  near_retire_row;
    logic [5:0]  near_retire_index;
    logic [1:0]  near_start;
    logic        near_long;
    logic [3:0]  far_row;
    logic [5:0]  far_word;
    logic [3:0]  far_lane;
    logic [3:0]  far_pattern;
    logic [15:0] far_depth;
    logic        arm_request;
    logic        near_clk;
    logic        far_clk;

    assign arm_request = root_request_valid && root_request_row[1] == 1'(arm);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        near_request_valid     <= 1'b0;
        near_retire_valid      <= 1'b0;
        near_start             <= '0;
        near_long              <= 1'b0;
        far_request_valid[arm] <= 1'b0;
        far_retire_valid[arm]  <= 1'b0;
        far_start[arm]         <= '0;
        far_long[arm]          <= 1'b0;
      end else begin
        near_request_valid     <= arm_request;
        near_retire_valid      <= root_retire_valid && root_retire_row[1] == 1'(arm);
        near_start             <= root_start[2*arm +: 2];
        near_long              <= root_long;
        far_request_valid[arm] <= near_request_valid;
        far_retire_valid[arm]  <= near_retire_valid;
        far_start[arm]         <= near_start;
        far_long[arm]          <= near_long;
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
      near_request_row     <= root_request_row;
      near_request_word    <= root_request_word;
      near_request_lane    <= root_request_lane;
      near_request_pattern <= root_request_pattern;
      near_request_depth   <= root_request_depth;
    end

    occ_clock_gate u_gate_far (
      .clk         (core_clk),
      .enable      (near_request_valid),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_row     <= near_request_row;
      far_word    <= near_request_word;
      far_lane    <= near_request_lane;
      far_pattern <= near_request_pattern;
      far_depth   <= near_request_depth;
    end

    assign far_request_row[arm]     = far_row;
    assign far_request_word[arm]    = far_word;
    assign far_request_lane[arm]    = far_lane;
    assign far_request_pattern[arm] = far_pattern;
    assign far_request_depth[arm]   = far_depth;
  end

  // BANK STAGE
  // Bank g takes the rows of group g. The address of word A + 1 is formed
  // here, so that both read addresses reach the bank as registers. The
  // stage holds a request and a retire read for the whole round, because
  // the bank engine reads and clears in its later slots.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int ARM = bank / 2;

    logic        request;
    logic        retire;
    logic        bank_clk;
    logic        retire_clk;
    logic [7:0]  stage_address;
    logic [7:0]  stage_address_next;
    logic [3:0]  stage_lane;
    logic [3:0]  stage_pattern;
    logic [15:0] stage_depth;
    logic [7:0]  stage_retire_address;

    assign request = far_request_valid[ARM] && far_request_row[ARM][1:0] == 2'(bank);
    assign retire  = far_retire_valid[ARM] && far_retire_row[ARM][1:0] == 2'(bank);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bank_request_valid[bank] <= 1'b0;
        bank_retire_valid[bank]  <= 1'b0;
        bank_round_start[bank]   <= 1'b0;
        bank_round_long[bank]    <= 1'b0;
      end else begin
        bank_request_valid[bank] <= request;
        bank_retire_valid[bank]  <= retire;
        bank_round_start[bank]   <= far_start[ARM][bank % 2];
        bank_round_long[bank]    <= far_long[ARM];
      end
    end

    occ_clock_gate u_gate_bank (
      .clk         (core_clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stage_address      <= {far_request_row[ARM][3:2], far_request_word[ARM]};
      stage_address_next <= {far_request_row[ARM][3:2], far_request_word[ARM] + 6'd1};
      stage_lane         <= far_request_lane[ARM];
      stage_pattern      <= far_request_pattern[ARM];
      stage_depth        <= far_request_depth[ARM];
    end

    occ_clock_gate u_gate_retire (
      .clk         (core_clk),
      .enable      (retire),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      stage_retire_address <= {far_retire_row[ARM][3:2], far_retire_index[ARM]};
    end

    assign bank_request_address[bank]      = stage_address;
    assign bank_request_address_next[bank] = stage_address_next;
    assign bank_request_lane[bank]         = stage_lane;
    assign bank_request_pattern[bank]      = stage_pattern;
    assign bank_request_depth[bank]        = stage_depth;
    assign bank_retire_address[bank]       = stage_retire_address;
  end

  // RETURN STAGE
  // The four banks return in different cycles, so one 256-bit register at
  // the root collects them. The run from the bank's capture register to it
  // has a whole cycle.
  logic [255:0] group_data;
  logic         return_clk;

  always_comb begin
    group_data = '0;
    for (int group = 0; group < 4; group++)
      group_data = group_data | ({256{bank_retire_data_valid[group]}} & bank_retire_data[group]);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      retire_data_valid <= 1'b0;
    else
      retire_data_valid <= |bank_retire_data_valid;
  end

  occ_clock_gate u_gate_return (
    .clk         (core_clk),
    .enable      (|bank_retire_data_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    retire_data <= group_data;
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // A retire read returns 9 cycles after the request in a four-cycle round
  // and 11 in a six-cycle one.
  group_return_alone : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    $onehot0(bank_retire_data_valid))
    else $error("two banks return read data in one cycle");

  return_latency : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_data_valid |-> $past(retire_valid, 9) || $past(retire_valid, 11))
    else $error("retire read data without a retire request 9 or 11 cycles before");

  request_start : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    ((bank_request_valid | bank_retire_valid) & ~bank_round_start) == 4'd0)
    else $error("bank request outside the first slot of its round");
`endif

endmodule
