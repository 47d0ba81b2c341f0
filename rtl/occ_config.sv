// Pending configuration of the core and the core-ready state.
module occ_config
  import occ_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_reset,
  input  logic    scan_en,

  // TRANSFER FROM THE FABRIC
  input  logic    config_update,
  input  config_t config_data,

  input  logic    sweep_done,          // every bank and both line buffers swept

  output config_t pending_config,
  output logic    config_loaded,
  output logic    core_ready
);

  // PENDING CONFIGURATION
  logic config_clk;

  occ_clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pending_config <= config_data;
  end

  // LOAD AND READY
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_loaded <= 1'b0;
      core_ready    <= 1'b0;
    end else begin
      if (config_update)
        config_loaded <= 1'b1;
      core_ready <= config_loaded && sweep_done;
    end
  end

endmodule
