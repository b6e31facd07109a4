// ============================================================================
// epd_lane.sv
// Offset lane: subtract, window compare and bin
// ============================================================================

module epd_lane
  import epd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk_vote,
  input  logic                  rst_n,
  input  logic                  stall,

  input  logic                  peak_valid,
  input  logic [TIME_BITS-1:0]  peak_time,
  input  logic [AMP_BITS-1:0]   peak_amp,
  input  logic [PEAK_BITS-1:0]  peak_index,
  input  logic [GROUP_BITS-1:0] peak_group,
  input  logic [TIME_BITS-1:0]  pulse_time,
  input  logic [TIME_BITS:0]    window_low,
  input  logic [3:0]            shift,

  output logic                  vote_valid,
  output logic [BIN_BITS-1:0]   vote_bin,
  output logic [AMP_BITS-1:0]   vote_amp,
  output logic                  pointer_event,
  output logic [PULSE_BITS-1:0] pointer_pulse,
  output logic [PEAK_BITS-1:0]  pointer_peak
);

endmodule
