// ============================================================================
// vsu_clock_mux.sv
// Functional or test clock select
// ============================================================================

module vsu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // The kit has no two-input mux cell, so the select is left to synthesis.
  // The select is static in every mode, which keeps the output free of glitches.
  assign clk_out = select ? clk_test : clk_func;

endmodule
