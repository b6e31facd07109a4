// ============================================================================
// epd_pulse_table.sv
// Pulse times with four group read ports
// ============================================================================

module epd_pulse_table
  import epd_pkg::*;
(
  input  logic                       clk_pulse,
  input  logic                       clk_vote,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic [PULSE_BITS-1:0]      write_index,
  input  logic [TIME_BITS-1:0]       write_time,

  input  logic [GROUP_BITS-1:0]      pass_group,
  input  logic [GROUP_BITS-1:0]      assign_group,
  input  logic                       use_assign,
  input  logic                       stall,
  output logic [3:0][TIME_BITS-1:0]  lane_time
);

endmodule
