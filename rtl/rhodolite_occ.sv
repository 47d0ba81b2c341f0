// Per-eye depth occlusion compositor top level.
module rhodolite_occ (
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

endmodule
