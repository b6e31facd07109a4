// ============================================================================
// epd_pointer_table.sv
// Per-pulse first-peak pointers
// ============================================================================

module epd_pointer_table
  import epd_pkg::*;
(
  input  logic                       clk_pointer,
  input  logic                       rst_n,

  input  logic                       clear,
  input  logic [3:0]                 lane_event,
  input  logic [3:0][PULSE_BITS-1:0] lane_pulse,
  input  logic [3:0][PEAK_BITS-1:0]  lane_peak,

  input  logic [PULSE_BITS-1:0]      read_index,
  output logic                       read_found,
  output logic [PEAK_BITS-1:0]       read_pointer,

  input  logic                       update,
  input  logic [PULSE_BITS-1:0]      update_index,
  input  logic [PEAK_BITS-1:0]       update_pointer,
  input  logic                       update_found
);

endmodule
