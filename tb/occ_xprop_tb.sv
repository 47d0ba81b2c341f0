module occ_xprop_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.444 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #2.0 hclk = ~hclk;
  end

  // DUT
  // Every register and memory starts unknown. The inputs are known, with both
  // resets low from time zero.
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        depth_valid = 1'b0;
  logic        depth_ready;
  logic        overlay_valid = 1'b0;
  logic        overlay_ready;
  logic        alpha_valid;
  logic        alpha_ready = 1'b1;
  logic [7:0]  alpha_data;
  logic        alpha_sof;
  logic        alpha_eol;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  rhodolite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (16'h0),
    .depth_sof     (1'b0),
    .depth_eol     (1'b0),
    .overlay_valid (overlay_valid),
    .overlay_ready (overlay_ready),
    .overlay_data  (16'h0),
    .overlay_sof   (1'b0),
    .alpha_valid   (alpha_valid),
    .alpha_ready   (alpha_ready),
    .alpha_data    (alpha_data),
    .alpha_sof     (alpha_sof),
    .alpha_eol     (alpha_eol),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CHECKS
  // Control outputs are checked at every falling edge of their clock once
  // both resets have been released.
  bit core_check;
  bit bus_check;
  int unknowns;
  int core_ready_cycles;

  always @(negedge core_clk) begin
    if (core_check && $isunknown({depth_ready, overlay_ready, alpha_valid, alpha_sof, alpha_eol})) begin
      unknowns++;
      if (unknowns <= 8)
        $display("unknown at %0.3f ns: depth_ready %b overlay_ready %b alpha_valid %b alpha_sof %b alpha_eol %b",
                 $realtime, depth_ready, overlay_ready, alpha_valid, alpha_sof, alpha_eol);
    end
    if (core_check && depth_ready === 1'b1)
      core_ready_cycles++;
  end

  always @(negedge hclk) begin
    if (bus_check && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      unknowns++;
      if (unknowns <= 8)
        $display("unknown at %0.3f ns: ahb_hreadyout %b ahb_hresp %b irq %b", $realtime,
                 ahb_hreadyout, ahb_hresp, irq);
    end
  end

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  // SEQUENCE
  // Both resets at a few times their minimum length, the bus released first,
  // then the core. After the sweep a commit and an enabled interrupt run
  // the crossings once, with the core idle.
  initial begin
    repeat (8) @(negedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge hclk);
    bus_check = 1;
    repeat (4) @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    core_check = 1;

    repeat (400) @(negedge core_clk);
    bus_write(12'h010, 32'h0000_000F);
    bus_write(12'h004, 32'h0000_0001);
    repeat (40) @(negedge hclk);
    depth_valid = 1'b1;
    overlay_valid = 1'b1;
    repeat (200) @(negedge core_clk);

    if (core_ready_cycles == 0) begin
      $display("depth_ready never rose after the resets");
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown control outputs after both resets", unknowns);
    end
    $finish;
  end

endmodule
