// ============================================================================
// epd_pass.sv
// Window pass counters and peak issue
// ============================================================================

module epd_pass
  import epd_pkg::*;
(
  input  logic                  clk_vote,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [TIME_BITS:0]    window_low,
  input  logic [9:0]            frame_count,
  output logic                  busy,
  output logic [15:0]           pass_cycles,
  output logic [15:0]           stall_cycles,

  output logic                  frame_read,
  output logic [PEAK_BITS-1:0]  frame_addr,
  input  logic [63:0]           frame_data,

  output logic [GROUP_BITS-1:0] read_group,
  output logic                  peak_valid,
  output logic [TIME_BITS-1:0]  peak_time,
  output logic [AMP_BITS-1:0]   peak_amp,
  output logic [PEAK_BITS-1:0]  peak_index,
  output logic [GROUP_BITS-1:0] peak_group,
  output logic                  pointer_clear,

  input  logic                  stall,
  input  logic                  vote_busy
);

endmodule
