// Bank engine of one band SRAM.
module occ_bank #(
  parameter int GROUP  = 0,
  parameter int PARITY = 0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  // REQUESTS FROM THE CROSSBAR
  input  logic         bank_request_valid,
  input  logic [7:0]   bank_request_address,
  input  logic [7:0]   bank_request_mask,
  input  logic [15:0]  bank_request_depth,
  input  logic         bank_retire_valid,
  input  logic [7:0]   bank_retire_address,

  // RETIRE READ DATA TO THE CROSSBAR
  output logic         bank_retire_data_valid,
  output logic [127:0] bank_retire_data,

  output logic         sweep_done
);

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  // SWEEP AFTER RESET
  logic [8:0] sweep_count;
  logic       sweep_write;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      sweep_count <= '0;
    else if (!sweep_count[8])
      sweep_count <= sweep_count + 9'd1;
  end

  // The sweep waits for the reset to end, so a long reset does not keep
  // writing word 0.
  assign sweep_done  = sweep_count[8];
  assign sweep_write = !sweep_count[8] && !core_reset;

  // WRITE-BACK SCHEDULE
  // A request is read in the cycle it arrives (phase g), merged in the next,
  // and written back in slot g + 1 of the following round, five cycles after
  // its arrival. pending_stage[3] marks that write cycle.
  logic       merge_valid;
  logic [3:0] pending_stage;
  logic       pending;
  logic       write_back;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merge_valid   <= 1'b0;
      pending_stage <= '0;
    end else begin
      merge_valid   <= bank_request_valid;
      pending_stage <= {pending_stage[2:0], merge_valid};
    end
  end

  assign pending    = |pending_stage;
  assign write_back = pending_stage[3];

  // MERGE STAGE REGISTERS
  logic         merge_clk;
  logic [7:0]   merge_address;
  logic [7:0]   merge_mask;
  logic [15:0]  merge_depth;
  logic [7:0]   merge_bypass;
  logic [7:0]   pending_address;
  logic [127:0] pending_word;

  occ_clock_gate u_gate_merge (
    .clk         (core_clk),
    .enable      (bank_request_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // The bypass compare is taken from registers in the read cycle, so only
  // its select reaches the merge cycle behind the SRAM access. The previous
  // request is pending exactly when it arrived four cycles ago. Each lane
  // has its own copy of the select to keep a 128-bit fanout off that path.
  always_ff @(posedge merge_clk) begin
    merge_address <= bank_request_address;
    merge_mask    <= bank_request_mask;
    merge_depth   <= bank_request_depth;
    merge_bypass  <= {8{pending_stage[2] && (bank_request_address == pending_address)}};
  end

  // MERGE
  // Only the stored depth can be zero here, because the splat never sends an
  // invalid depth (see the request_depth assertion).
  logic [127:0] merged_word;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] old_depth;
    logic        take_splat;

    assign old_depth  = merge_bypass[lane] ? pending_word[16*lane +: 16] : sram_read_data[16*lane +: 16];
    assign take_splat = merge_mask[lane] && (old_depth == 16'd0 || merge_depth < old_depth);
    assign merged_word[16*lane +: 16] = take_splat ? merge_depth : old_depth;
  end

  // PENDING WRITE
  // The merge register also holds the pending write and feeds the bypass.
  logic pending_clk;

  occ_clock_gate u_gate_pending (
    .clk         (core_clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word    <= merged_word;
    pending_address <= merge_address;
  end

  // RETIRE READ AND CLEAR
  logic       retire_clear;
  logic [7:0] clear_address;
  logic       retire_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retire_clear           <= 1'b0;
      bank_retire_data_valid <= 1'b0;
    end else begin
      retire_clear           <= bank_retire_valid;
      bank_retire_data_valid <= retire_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_address <= bank_retire_address;
  end

  occ_clock_gate u_gate_retire (
    .clk         (core_clk),
    .enable      (retire_clear),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  // Read data is sampled only in the cycle after the retire read, because the
  // SRAM output is unknown after a cycle without a read.
  always_ff @(posedge retire_clk) begin
    bank_retire_data <= sram_read_data;
  end

  // SRAM PORT
  // Every pin is driven from registers through one select level.
  assign sram_enable = bank_request_valid || write_back || bank_retire_valid || retire_clear || sweep_write;
  assign sram_write  = write_back || retire_clear || sweep_write;

  assign sram_address = ({8{bank_request_valid}} & bank_request_address)
                      | ({8{write_back}} & pending_address)
                      | ({8{bank_retire_valid}} & bank_retire_address)
                      | ({8{retire_clear}} & clear_address)
                      | ({8{sweep_write}} & sweep_count[7:0]);

  assign sram_write_data = {128{write_back}} & pending_word;

  occ_sram_256x128 u_sram (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // ASSERTIONS
`ifndef SYNTHESIS
  localparam int BANK = 2 * GROUP + PARITY;
  localparam logic [1:0] REQUEST_PHASE = 2'(GROUP);
  localparam logic [1:0] RETIRE_PHASE  = 2'(GROUP + 2);

  port_single_use : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    $onehot0({bank_request_valid, write_back, bank_retire_valid, retire_clear, sweep_write}))
    else $error("bank %0d: two uses of the SRAM port in one cycle", BANK);

  request_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_request_valid |-> phase == REQUEST_PHASE)
    else $error("bank %0d: splat request outside its phase", BANK);

  retire_phase : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_retire_valid |-> phase == RETIRE_PHASE)
    else $error("bank %0d: retire read outside its phase", BANK);

  request_depth : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_request_valid |-> bank_request_depth != 16'd0)
    else $error("bank %0d: splat request with depth zero", BANK);

  retire_read_pending : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_retire_valid && pending |-> bank_retire_address != pending_address)
    else $error("bank %0d: retire read of the pending write's address", BANK);

  retire_clear_pending : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    retire_clear && pending |-> clear_address != pending_address)
    else $error("bank %0d: retire clear of the pending write's address", BANK);
`endif

endmodule
