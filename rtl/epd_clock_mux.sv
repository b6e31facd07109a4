// ============================================================================
// epd_clock_mux.sv
// Test clock multiplexer on a kit cell
// ============================================================================

module epd_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk)
  );

endmodule
