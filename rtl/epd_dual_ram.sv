// ============================================================================
// epd_dual_ram.sv
// Two-port 512x32 macro, read on A and write on B
// ============================================================================

module epd_dual_ram (
  input  logic        scan_hold,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  // Port A reads and port B writes
  // Scan shift keeps the macro idle; DLY tied high and BIST unused
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (read_clk),
    .A_MEN       (read_enable & ~scan_hold),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (write_clk),
    .B_MEN       (write_enable & ~scan_hold),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
