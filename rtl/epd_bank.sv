// ============================================================================
// epd_bank.sv
// Histogram bank: read, add and forward, write back
// ============================================================================

module epd_bank
  import epd_pkg::*;
(
  input  logic                 clk_vote,
  input  logic                 rst_n,
  input  logic                 scan_hold,

  input  logic                 vote_valid,
  input  logic [BANK_ADDR-1:0] vote_addr,
  input  logic [AMP_BITS-1:0]  vote_amp,

  input  logic                 scan_read,
  input  logic [BANK_ADDR-1:0] scan_addr,
  output logic [31:0]          scan_data,

  output logic                 clearing,
  output logic                 busy
);

endmodule
