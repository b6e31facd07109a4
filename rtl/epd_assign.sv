// ============================================================================
// epd_assign.sv
// Threshold scan, peak re-read, claim and rescale
// ============================================================================

module epd_assign
  import epd_pkg::*;
(
  input  logic                       clk_assign,
  input  logic                       rst_n,

  input  logic                       start,
  output logic                       busy,
  input  logic [7:0]                 window,
  input  logic [TIME_BITS:0]         window_low,
  input  logic [7:0]                 threshold,
  input  logic [3:0]                 shift,
  output logic [11:0]                accepted_bins,

  output logic                       scan_read,
  output logic [BANK_ADDR-1:0]       scan_addr,
  input  logic [3:0][31:0]           scan_data,

  output logic                       frame_read,
  output logic                       frame_claim,
  output logic [PEAK_BITS-1:0]       frame_addr,
  input  logic [63:0]                frame_data,
  input  logic [9:0]                 frame_count,

  output logic [PULSE_BITS-1:0]      pointer_index,
  input  logic                       pointer_found,
  input  logic [PEAK_BITS-1:0]       pointer_value,
  output logic                       pointer_update,
  output logic [PULSE_BITS-1:0]      update_index,
  output logic [PEAK_BITS-1:0]       update_pointer,
  output logic                       update_found,

  output logic [GROUP_BITS-1:0]      read_group,
  input  logic [3:0][TIME_BITS-1:0]  lane_time,

  input  logic                       fifo_full,
  output logic                       record_write,
  output logic [63:0]                record_data
);

endmodule
