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

  // Peak time from the window start fits 25 bits signed, and the distance
  // from the window start after the pulse time fits 26 bits signed.
  localparam int RELATIVE_BITS = TIME_BITS + 1;
  localparam int DISTANCE_BITS = TIME_BITS + 2;
  localparam int HIGH_BITS     = TIME_BITS - BIN_BITS;

  // --------------------------------------------------------------------------
  // Stage 1: peak relative to the window start
  // --------------------------------------------------------------------------
  logic                     relative_valid;
  logic [RELATIVE_BITS-1:0] relative_time;
  logic [TIME_BITS-1:0]     relative_pulse;
  logic [AMP_BITS-1:0]      relative_amp;
  logic [PEAK_BITS-1:0]     relative_index;
  logic [GROUP_BITS-1:0]    relative_group;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      relative_valid <= 1'b0;
      relative_time  <= '0;
      relative_pulse <= '0;
      relative_amp   <= '0;
      relative_index <= '0;
      relative_group <= '0;
    end else if (!stall) begin
      relative_valid <= peak_valid;
      relative_time  <= {1'b0, peak_time} - window_low;
      relative_pulse <= pulse_time;
      relative_amp   <= peak_amp;
      relative_index <= peak_index;
      relative_group <= peak_group;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance d from the window start
  // --------------------------------------------------------------------------
  logic                     distance_valid;
  logic [DISTANCE_BITS-1:0] distance;
  logic [AMP_BITS-1:0]      distance_amp;
  logic [PEAK_BITS-1:0]     distance_index;
  logic [GROUP_BITS-1:0]    distance_group;

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance       <= '0;
      distance_amp   <= '0;
      distance_index <= '0;
      distance_group <= '0;
    end else if (!stall) begin
      distance_valid <= relative_valid;
      distance       <= {relative_time[RELATIVE_BITS-1], relative_time} - {2'b00, relative_pulse};
      distance_amp   <= relative_amp;
      distance_index <= relative_index;
      distance_group <= relative_group;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: window compare and bin
  // --------------------------------------------------------------------------
  // A non-negative distance is at most 2^24 - 1, so only bits 11 to 23 can
  // reach the window width, and a shift of 13 accepts every one of them.
  logic                 behind;
  logic [HIGH_BITS-1:0] width_mask;
  logic                 beyond;
  logic [BIN_BITS-1:0]  shifted;

  assign behind = distance[DISTANCE_BITS-1];

  always_comb begin
    for (int k = 0; k < HIGH_BITS; k++) begin
      width_mask[k] = (k >= shift);
    end
  end

  assign beyond  = |(distance[TIME_BITS-1:BIN_BITS] & width_mask);
  assign shifted = BIN_BITS'(distance[TIME_BITS-1:0] >> shift);

  always_ff @(posedge clk_vote or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid    <= 1'b0;
      vote_bin      <= '0;
      vote_amp      <= '0;
      pointer_event <= 1'b0;
      pointer_pulse <= '0;
      pointer_peak  <= '0;
    end else if (!stall) begin
      vote_valid    <= distance_valid & ~behind & ~beyond;
      vote_bin      <= shifted;
      vote_amp      <= distance_amp;
      pointer_event <= distance_valid & ~behind;
      pointer_pulse <= {distance_group, 2'(LANE)};
      pointer_peak  <= distance_index;
    end
  end

endmodule
