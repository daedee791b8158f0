// ============================================================================
// ecr_pkg.sv : sizes and word formats of the block
// ============================================================================

package ecr_pkg;

  // Canceller size
  localparam int TAPS      = 56;
  localparam int ERR_DELAY = 2;
  localparam int WIN_OUT   = 512;
  localparam int WIN_LEN   = WIN_OUT + TAPS - 1;
  localparam int MU_RESET  = 16;

  // Word formats
  localparam int CNT_W     = 19;
  localparam int SMP_W     = 24;
  localparam int TAP_W     = 18;
  localparam int OFFS_W    = 11;

  // Rings
  localparam int RING_AW   = 11;
  localparam int RING_DW   = 39;

  // Test
  localparam int SCAN_TOP  = 20;

endpackage
