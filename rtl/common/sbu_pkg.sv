// ============================================================================
// sbu_pkg.sv : shared latencies, number formats and constants
// ============================================================================

package sbu_pkg;

  // --------------------------------------------------------------------------
  // Lanes per partition
  // --------------------------------------------------------------------------

  // Set to 4 by trial synthesis of the partition. Every unit is written for
  // 4 and 8, and the top and the partition both take this value.
  localparam int LANES = 4;

  // --------------------------------------------------------------------------
  // Arithmetic latencies
  // --------------------------------------------------------------------------

  // Every unit registers its output and none registers its inputs, so an
  // input held in cycle t gives y in cycle t + LAT. Users must take these
  // values from here, because a pipeline can be deepened after synthesis.
  localparam int FP_ADD_LAT  = 2;
  localparam int FP_MUL_LAT  = 3;
  localparam int FPB_MUL_LAT = 2;
  localparam int BF_MUL_LAT  = 1;
  localparam int EXP_LAT     = FP_MUL_LAT + 2;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  typedef logic [31:0] fp32_t;
  typedef logic [15:0] bf16_t;

  localparam fp32_t FP32_ZERO    = 32'h0000_0000;
  localparam fp32_t FP32_POS_INF = 32'h7F80_0000;
  localparam fp32_t FP32_NAN     = 32'h7FC0_0000;
  localparam fp32_t FP32_LOG2E   = 32'h3FB8_AA3B;

  // Product of fp32_mul_core, rounded for both places of the leading one
  typedef struct packed {
    logic              nan;
    logic              inf;
    logic              zero;
    logic              sign;
    logic signed [9:0] exp;        // biased, before normalization
    logic              lead;       // product has its leading one at bit 47
    logic              step;       // rounded result has exponent exp + 1
    logic [22:0]       frac_low;   // rounded fraction for a lead at bit 46
    logic [22:0]       frac_high;  // rounded fraction for a lead at bit 47
  } fp32_mul_parts_t;

endpackage
