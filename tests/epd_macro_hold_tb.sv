// ============================================================================
// epd_macro_hold_tb.sv
// Bench wrapper with hold checks on the macro write ports
// ============================================================================

`timescale 1ns/1ps

module epd_macro_hold_tb;

  epd_decoder_tb bench ();

  // Control store
  bind RM_IHPSG13_1P_64x64_c2_bm_bist epd_macro_hold #(
    .ADDRESS_BITS (6),
    .DATA_BITS    (64),
    .FIFO_ONLY    (1'b0)
  ) u_hold (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .address (A_ADDR),
    .data    (A_DIN),
    .mask    (A_BM),
    .reset_n (epd_macro_hold_tb.bench.rst_smp_n)
  );

  // FIFO write side
  bind RM_IHPSG13_2P_512x32_c2_bm_bist epd_macro_hold #(
    .ADDRESS_BITS (9),
    .DATA_BITS    (32),
    .FIFO_ONLY    (1'b1)
  ) u_hold (
    .clock   (B_CLK),
    .enable  (B_MEN),
    .write   (B_WEN),
    .address (B_ADDR),
    .data    (B_DIN),
    .mask    (B_BM),
    .reset_n (epd_macro_hold_tb.bench.rst_smp_n)
  );

endmodule
