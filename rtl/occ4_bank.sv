// Bank engine of one 256x256 band SRAM of the four-bank band.
module occ4_bank #(
  parameter int GROUP = 0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // ROUND
  input  logic         bank_round_start,    // slot 0 of the bank's round
  input  logic         bank_round_long,     // the round has six slots, valid with the start

  // REQUESTS FROM THE CROSSBAR
  input  logic         bank_request_valid,
  input  logic [7:0]   bank_request_address,
  input  logic [7:0]   bank_request_address_next,
  input  logic [3:0]   bank_request_lane,
  input  logic [3:0]   bank_request_pattern,
  input  logic [15:0]  bank_request_depth,
  input  logic         bank_retire_valid,
  input  logic [7:0]   bank_retire_address,

  // RETIRE READ DATA TO THE CROSSBAR
  output logic         bank_retire_data_valid,
  output logic [255:0] bank_retire_data,

  output logic         sweep_done
);

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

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

  // SLOTS
  // The crossbar marks slot 0 of every round with its length. A four-cycle
  // round reads word A in slot 0 and serves the retire in slots 2 and 3. A
  // six-cycle round reads A in slot 0, writes A back in slot 2, reads word
  // B (A + 1) in slot 3 and serves the retire in slots 4 and 5. The last
  // word of a request is written back in slot 1 of the next round.
  logic       slot_1;
  logic [2:1] short_stage;      // slot k of a four-cycle round
  logic [4:2] long_stage;       // slot k of a six-cycle round
  logic       round_request;
  logic       round_retire;
  logic       round_long;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_1        <= 1'b0;
      short_stage   <= '0;
      long_stage    <= '0;
      round_request <= 1'b0;
      round_retire  <= 1'b0;
    end else begin
      slot_1      <= bank_round_start;
      short_stage <= {short_stage[1], bank_round_start && !bank_round_long};
      long_stage  <= {long_stage[3:2], slot_1 && round_long};
      if (bank_round_start) begin
        round_request <= bank_request_valid;
        round_retire  <= bank_retire_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (bank_round_start)
      round_long <= bank_round_long;
  end

  // PORT USES
  logic read_first;
  logic read_second;
  logic write_back;
  logic retire_read;
  logic retire_clear;
  logic pending_valid;

  assign read_first  = bank_request_valid;
  assign read_second = long_stage[3] && round_request;
  assign write_back  = pending_valid && (slot_1 || long_stage[2]);
  assign retire_read = round_retire && (short_stage[2] || long_stage[4]);

  // MERGE STAGE REGISTERS
  // The bypass compare is taken from registers in the read cycle of word A,
  // so only its select reaches the merge cycle behind the SRAM access. Each
  // lane has its own copy of the select to keep a 256-bit fanout off that
  // path. Word B never meets a pending write.
  logic         merge_load;
  logic         merge_valid;
  logic         merge_clk;
  logic [31:0]  lane_window;
  logic [7:0]   merge_address;
  logic [15:0]  merge_mask;
  logic [15:0]  merge_depth;
  logic [15:0]  merge_bypass;
  logic [7:0]   pending_address;
  logic [255:0] pending_word;

  assign merge_load  = read_first || read_second;
  assign lane_window = 32'(bank_request_pattern) << bank_request_lane;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      merge_valid <= 1'b0;
    else
      merge_valid <= merge_load;
  end

  occ_clock_gate u_gate_merge (
    .clk         (core_clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_address <= read_second ? bank_request_address_next : bank_request_address;
    merge_mask    <= read_second ? lane_window[31:16] : lane_window[15:0];
    merge_depth   <= bank_request_depth;
    merge_bypass  <= {16{read_first && pending_valid && bank_request_address == pending_address}};
  end

  // MERGE
  // Only the stored depth can be zero here, because the splat never sends an
  // invalid depth (see the request_depth assertion).
  logic [255:0] merged_word;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [15:0] old_depth;
    logic        take_splat;

    assign old_depth  = merge_bypass[lane] ? pending_word[16*lane +: 16] : sram_read_data[16*lane +: 16];
    assign take_splat = merge_mask[lane] && (old_depth == 16'd0 || merge_depth < old_depth);
    assign merged_word[16*lane +: 16] = take_splat ? merge_depth : old_depth;
  end

  // PENDING WRITE
  // The pending word is valid from its merge to its write-back. Its own valid
  // bit qualifies the bypass, because a bank can idle for several rounds
  // while the row of its last write-back is retired and cleared.
  logic pending_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pending_valid <= 1'b0;
    else if (merge_valid)
      pending_valid <= 1'b1;
    else if (write_back)
      pending_valid <= 1'b0;
  end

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
  // The crossbar holds the retire address for the whole round.
  logic retire_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retire_clear           <= 1'b0;
      bank_retire_data_valid <= 1'b0;
    end else begin
      retire_clear           <= retire_read;
      bank_retire_data_valid <= retire_clear;
    end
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
  assign sram_enable = read_first || read_second || write_back || retire_read || retire_clear || sweep_write;
  assign sram_write  = write_back || retire_clear || sweep_write;

  assign sram_address = ({8{read_first}} & bank_request_address)
                      | ({8{read_second}} & bank_request_address_next)
                      | ({8{write_back}} & pending_address)
                      | ({8{retire_read || retire_clear}} & bank_retire_address)
                      | ({8{sweep_write}} & sweep_count[7:0]);

  assign sram_write_data = {256{write_back}} & pending_word;

  occ_sram_256x256 u_sram (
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
  port_single_use : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    $onehot0({read_first, read_second, write_back, retire_read, retire_clear, sweep_write}))
    else $error("bank %0d: two uses of the SRAM port in one cycle", GROUP);

  request_slot : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_request_valid || bank_retire_valid |-> bank_round_start)
    else $error("bank %0d: request outside slot 0 of its round", GROUP);

  request_depth : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_request_valid |-> bank_request_depth != 16'd0)
    else $error("bank %0d: splat request with depth zero", GROUP);

  request_words : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    bank_request_valid |-> (lane_window[31:16] != 16'd0) == bank_round_long && lane_window[15:0] != 16'd0)
    else $error("bank %0d: request words do not match the round length", GROUP);

  one_pending : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    merge_valid && pending_valid |-> write_back)
    else $error("bank %0d: merged word meets a pending word that is not written back", GROUP);

  second_unpending : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    read_second |-> !pending_valid)
    else $error("bank %0d: word B read while a word is pending", GROUP);

  write_age : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    write_back |-> $past(merge_load, 2) || $past(merge_load, 4) || $past(merge_load, 5))
    else $error("bank %0d: write-back not 2, 4 or 5 cycles after its read", GROUP);

  retire_read_pending : assert property (@(posedge core_clk) disable iff (rhodolite_occ.assertions_off)
    (retire_read || retire_clear) && pending_valid |-> bank_retire_address != pending_address)
    else $error("bank %0d: retire access to the pending write's address", GROUP);
`endif

endmodule
