// ============================================================================
// sg13g2_slgcp_1.v
// Scan clock gate model for gate-level simulation
// ============================================================================

// The enable latch is transparent while CLK is low, so an enable that changes
// at a rising edge takes effect one cycle later, as in the cell.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
