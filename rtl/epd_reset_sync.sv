// ============================================================================
// epd_reset_sync.sv
// Reset release synchronizer with test bypass
// ============================================================================

module epd_reset_sync #(
  parameter bit TAP = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_tap_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester holds the reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // The tap is a second driver of the same reset, on a kit cell that
  // synthesis cannot merge with the first. The flow buffers rst_out_n into a
  // tree of many levels; the tap drives only the synchronous clears of the
  // macro write enables, so that the assertion reaches those clears before
  // the tree reaches any register that feeds the same macro port
  // (specification, section 5).
  generate
    if (TAP) begin : g_tap
      sg13g2_mux2_2 u_cell (
        .A0 (stage2),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_tap_n)
      );
    end else begin : g_no_tap
      assign rst_tap_n = rst_out_n;
    end
  endgenerate

endmodule
