// Shared types and constants of the compositor.
package occ_pkg;

  // FRAME GEOMETRY
  localparam int FRAME_WIDTH = 1024;
  localparam int BAND_ROWS   = 16;
  localparam int WINDOW_ROWS = 15;

  // SPLAT TO WRITE-BACK
  // Cycles from a request leaving the splat to its SRAM write: one round in
  // the crossbar and five in the bank engine.
  localparam int CROSSBAR_CYCLES = 4;
  localparam int WRITE_CYCLES    = CROSSBAR_CYCLES + 5;

  // RETIRE READ TO DATA AT THE ROOT
  localparam int RETIRE_RETURN_CYCLES = 7;

  // COMMITTED CONFIGURATION
  // matrix[4*i + j] is m[i][j], signed with 16 fractional bits.
  typedef struct packed {
    logic [11:0][23:0] matrix;
    logic [15:0]       thresh_near;
    logic [15:0]       thresh_far;
    logic [11:0]       band_base;
    logic [16:0]       band_slope;
    logic [10:0]       frame_rows;
    logic [7:0]        gain;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

endpackage
