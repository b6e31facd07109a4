// ============================================================================
// epd_control_ram.sv
// Control store, one 64x64 single-port macro
// ============================================================================

module epd_control_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_hold,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // Scan shift keeps the macro idle
  // DLY tied high and BIST unused, as the macro's datasheet asks
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~scan_hold),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
