// ============================================================================
// epd_crossbar.sv
// Vote crossbar to four banks with conflict stall
// ============================================================================

module epd_crossbar
  import epd_pkg::*;
(
  input  logic                      clk_vote,
  input  logic                      rst_n,

  input  logic [3:0]                lane_valid,
  input  logic [3:0][BIN_BITS-1:0]  lane_bin,
  input  logic [3:0][AMP_BITS-1:0]  lane_amp,
  output logic                      stall,

  output logic [3:0]                bank_valid,
  output logic [3:0][BANK_ADDR-1:0] bank_addr,
  output logic [3:0][AMP_BITS-1:0]  bank_amp,
  output logic                      busy
);

endmodule
