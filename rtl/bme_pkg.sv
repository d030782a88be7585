// ============================================================================
// bme_pkg.sv : sizes shared by the chain partition and the top
// ============================================================================

package bme_pkg;

  // correlator
  localparam int LAGS      = 24;
  localparam int LAG_BITS  = 6;

  // window length in decimated samples
  localparam int WINDOW_MIN = 64;
  localparam int WINDOW_MAX = 2048;

  // covariance tables and codebook
  localparam int RESOURCES = 64;
  localparam int SLOTS     = 4;
  localparam int CODEWORDS = 256;

endpackage
