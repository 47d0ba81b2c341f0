// Four-phase transfer of the committed configuration from the fabric into the core.
module occ_cdc_config
  import occ_pkg::*;
(
  // FABRIC SIDE
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    scan_en,
  input  logic    commit_write,        // software wrote CONTROL.COMMIT = 1
  output logic    commit_load,         // copy the registers into the committed copy
  output logic    commit_busy,
  output logic    commit_done,
  input  config_t committed_config,

  // CORE SIDE
  input  logic    core_clk,
  input  logic    core_reset,
  input  logic    bus_reset,           // core copy of hresetn
  input  logic    config_loaded,
  output logic    config_update,
  output config_t config_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   commit_held;
  logic   commit_active;
  logic   request;
  logic   acknowledge;
  logic   acknowledge_sync;
  logic   reload_request;
  logic   reload_sync;
  logic   request_sync;
  logic   core_half_reset;

  // FABRIC HANDSHAKE
  // A commit has priority over a reload, and both send the committed copy.
  assign commit_load = state == IDLE && commit_held;
  assign commit_busy = commit_held || commit_active;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      request       <= 1'b0;
      commit_held   <= 1'b0;
      commit_active <= 1'b0;
      commit_done   <= 1'b0;
    end else begin
      commit_held <= commit_write || (commit_held && !commit_load);
      commit_done <= 1'b0;
      case (state)
        IDLE: begin
          if (commit_held || reload_sync) begin
            commit_active <= commit_held;
            state         <= LOAD;
          end
        end
        LOAD: begin
          request <= 1'b1;
          state   <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            commit_done   <= commit_active;
            commit_active <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // TRANSFER REGISTER
  // The core samples this register and not the committed copy, because the
  // bus reset clears the committed copy and could change it under a sample
  // in flight. It loads in the cycle that raises the request, one cycle after
  // a commit has updated the committed copy, and it has no reset.
  config_t transfer_config;
  logic    transfer_clk;

  occ_clock_gate u_gate_transfer (
    .clk         (hclk),
    .enable      (hresetn && state == LOAD),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_config <= committed_config;
  end

  occ_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  occ_sync u_reload_sync (
    .clk      (hclk),
    .data_in  (reload_request),
    .data_out (reload_sync)
  );

  // CORE HANDSHAKE
  // The committed copy is held while the request is high, so the core copies
  // it on the first cycle that the synchronized request is seen.
  occ_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign core_half_reset = core_reset || bus_reset;
  assign config_update   = request_sync && !acknowledge && !core_half_reset;
  assign config_data     = transfer_config;

  // The level request asks for the committed copy after a core reset, which
  // clears the pending configuration but not the fabric's copy.
  always_ff @(posedge core_clk) begin
    if (core_half_reset) begin
      acknowledge    <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      acknowledge    <= request_sync;
      reload_request <= !config_loaded;
    end
  end

endmodule
