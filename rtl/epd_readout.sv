// ============================================================================
// epd_readout.sv
// Readout output stage with skid buffer
// ============================================================================

module epd_readout (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        smp_reset_link,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,

  output logic [63:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

endmodule
