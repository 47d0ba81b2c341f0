// Four-phase snapshot of the core counters and status into the fabric.
module occ_cdc_status (
  // CORE SIDE
  input  logic             core_clk,
  input  logic             bus_reset,           // core copy of hresetn
  input  logic             scan_en,
  input  logic [9:0][31:0] counters,
  input  logic             core_ready,

  // FABRIC SIDE
  input  logic             hclk,
  input  logic             hresetn,
  output logic [9:0][31:0] status_counters,
  output logic             status_core_ready,
  output logic             frame_in_event,
  output logic             frame_out_event,
  output logic             framing_event
);

  localparam int FRAMES_IN       = 0;
  localparam int FRAMES_OUT      = 1;
  localparam int DEPTH_FRAMING   = 7;
  localparam int OVERLAY_FRAMING = 8;

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // CORE SNAPSHOT
  // The snapshot is taken when the request is first seen and then held
  // until the next request, so it is stable while the fabric copies it.
  logic             core_half_reset;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic [9:0][31:0] snapshot_counters;
  logic             snapshot_core_ready;

  occ_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The core reset alone leaves the handshake running, so the fabric sees
  // the cleared counters and CORE_READY low while the core is in reset.
  assign core_half_reset = bus_reset;
  assign snapshot_load   = request_sync && !acknowledge && !core_half_reset;

  always_ff @(posedge core_clk) begin
    if (core_half_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  occ_clock_gate u_gate_snapshot (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_counters   <= counters;
    snapshot_core_ready <= core_ready;
  end

  // FABRIC HANDSHAKE
  // The fabric raises the request again as soon as the previous handshake
  // has ended, so the copy is refreshed every few hclk cycles.
  logic capture;

  occ_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign capture = request && acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      request <= 1'b0;
    else if (capture)
      request <= 1'b0;
    else if (!acknowledge_sync)
      request <= 1'b1;
  end

  // FABRIC COPY
  // The copy is cleared from a registered copy of hresetn. Its data inputs
  // are bounded as a crossing, and the port's late arrival would otherwise
  // share that bound.
  logic copy_clk;
  logic copy_clear;

  always_ff @(posedge hclk) begin
    copy_clear <= !hresetn;
  end

  occ_clock_gate u_gate_copy (
    .clk         (hclk),
    .enable      (capture || copy_clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (copy_clear) begin
      status_counters   <= '0;
      status_core_ready <= 1'b0;
    end else begin
      status_counters   <= snapshot_counters;
      status_core_ready <= snapshot_core_ready;
    end
  end

  // EVENTS
  // Events compare each new copy with the one before it. The first copy
  // after the bus reset has nothing to compare with and raises none, and a
  // count cleared by the core reset raises none either.
  logic            compare;
  logic            copy_valid;
  logic [3:0][31:0] previous;
  logic [3:0][31:0] current;
  logic [3:0]       changed;

  assign current = {status_counters[OVERLAY_FRAMING], status_counters[DEPTH_FRAMING],
                    status_counters[FRAMES_OUT], status_counters[FRAMES_IN]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      compare    <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      compare <= capture;
      if (compare)
        copy_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (compare)
      previous <= current;
  end

  for (genvar index = 0; index < 4; index++) begin : g_changed
    assign changed[index] = compare && copy_valid && current[index] != previous[index] && current[index] != '0;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      frame_in_event  <= 1'b0;
      frame_out_event <= 1'b0;
      framing_event   <= 1'b0;
    end else begin
      frame_in_event  <= changed[0];
      frame_out_event <= changed[1];
      framing_event   <= changed[2] || changed[3];
    end
  end

endmodule
