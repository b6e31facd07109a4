// ============================================================================
// epd_sequencer.sv
// Horizontal microcode sequencer and control store
// ============================================================================

module epd_sequencer
  import epd_pkg::*;
(
  input  logic                 clk_sequencer,
  input  logic                 rst_n,
  input  logic                 scan_hold,

  input  logic                 configured,
  input  logic                 request_cstore,
  input  logic                 cstore_write,
  input  logic [5:0]           cstore_addr,
  input  logic                 cstore_half,
  input  logic [31:0]          cstore_data,
  output logic                 request_sequencer,

  input  logic                 frame_ready,
  input  logic                 bank_clearing,
  input  logic                 pass_busy,
  input  logic                 assign_busy,
  input  logic                 fifo_full,
  input  logic [7:0]           windows,
  input  logic [3:0]           shift,
  input  logic [TIME_BITS-1:0] window_origin,

  output logic                 take_frame,
  output logic                 release_frame,
  output logic                 start_pass,
  output logic                 start_assign,
  output logic [7:0]           window,
  output logic [TIME_BITS:0]   window_low,

  input  logic [15:0]          pass_cycles,
  input  logic [15:0]          stall_cycles,
  input  logic [11:0]          accepted_bins,
  input  logic [9:0]           stat_peaks,
  input  logic [15:0]          stat_overflow,
  input  logic [15:0]          stat_discarded,
  input  logic                 stat_truncated,
  output logic                 trailer_write,
  output logic [63:0]          trailer_data
);

endmodule
