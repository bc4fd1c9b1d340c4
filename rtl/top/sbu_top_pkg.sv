// ============================================================================
// sbu_top_pkg.sv : lane count seen by the top level
// ============================================================================

package sbu_top_pkg;

  // Must equal the default LANES of sbu_part, which the top never overrides.
  localparam int LANES = 8;

endpackage
