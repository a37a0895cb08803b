// ===========================================================================
// mpic_pkg.sv            MPIC shared sizes and micro-op fields
// ===========================================================================

package mpic_pkg;

  // ---- sizing ---------------------------------------------------------------
  localparam int LANES      = 6;
  localparam int TILES      = 16;
  localparam int PIX_W      = 128;
  localparam int PRIOR_W    = 32;
  localparam int LOAD_W     = 160;
  localparam int RES_W      = 64;
  localparam int TILE_CHAINS = 4;
  localparam int SCAN_CHAINS = 68;

  // ---- batch timing ---------------------------------------------------------
  localparam int MAC_CYCLES  = (112 + LANES - 1) / LANES;
  localparam int ITER_CYCLES = 29 + MAC_CYCLES;
  localparam int BATCH_CYCLES = 4 * ITER_CYCLES;

endpackage
