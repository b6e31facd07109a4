// ============================================================================
// epd_ingest.sv
// Stream input, configuration and ping-pong frame control
// ============================================================================

module epd_ingest
  import epd_pkg::*;
(
  input  logic                  clk_free,
  input  logic                  clk_frame,
  input  logic                  rst_n,
  input  logic                  frame_open,

  input  logic [63:0]           pk_data,
  input  logic                  pk_valid,
  output logic                  pk_ready,

  output logic [7:0]            threshold,
  output logic [7:0]            windows,
  output logic [3:0]            shift,
  output logic [TIME_BITS-1:0]  window_origin,
  output logic                  configured,

  output logic                  request_pulse,
  output logic                  pulse_write,
  output logic [PULSE_BITS-1:0] pulse_index,
  output logic [TIME_BITS-1:0]  pulse_time,

  output logic                  request_cstore,
  output logic                  cstore_write,
  output logic [5:0]            cstore_addr,
  output logic                  cstore_half,
  output logic [31:0]           cstore_data,

  input  logic                  take_frame,
  input  logic                  release_frame,
  output logic                  frame_ready,
  output logic [9:0]            frame_count,
  output logic [9:0]            stat_peaks,
  output logic [15:0]           stat_overflow,
  output logic [15:0]           stat_discarded,
  output logic                  stat_truncated,
  output logic                  request_frame,
  output logic                  request_decode,

  input  logic                  pass_read,
  input  logic [PEAK_BITS-1:0]  pass_addr,
  input  logic                  assign_read,
  input  logic                  assign_claim,
  input  logic [PEAK_BITS-1:0]  assign_addr,
  output logic [63:0]           frame_data,

  output logic                  frame0_enable,
  output logic                  frame0_write,
  output logic                  frame0_read,
  output logic [8:0]            frame0_addr,
  output logic [63:0]           frame0_write_data,
  output logic [63:0]           frame0_write_mask,
  input  logic [63:0]           frame0_read_data,
  output logic                  frame1_enable,
  output logic                  frame1_write,
  output logic                  frame1_read,
  output logic [8:0]            frame1_addr,
  output logic [63:0]           frame1_write_data,
  output logic [63:0]           frame1_write_mask,
  input  logic [63:0]           frame1_read_data
);

endmodule
