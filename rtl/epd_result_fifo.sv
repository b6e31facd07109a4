// ============================================================================
// epd_result_fifo.sv
// Dual-clock result FIFO with Gray pointers
// ============================================================================

module epd_result_fifo
  import epd_pkg::*;
(
  input  logic        clk_fifo,
  input  logic        clk_smp_free,
  input  logic        clk_link,
  input  logic        smp_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_hold,
  input  logic        link_reset_smp,
  input  logic        smp_reset_link,
  input  logic        decode_active,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        almost_full,
  output logic        request_fifo,

  input  logic        read,
  output logic        empty,
  output logic        read_valid,
  output logic [63:0] read_data
);

endmodule
