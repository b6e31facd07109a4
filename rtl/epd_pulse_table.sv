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

  // --------------------------------------------------------------------------
  // Schedule storage
  // --------------------------------------------------------------------------
  logic [TIME_BITS-1:0] pulse_times [PULSE_DEPTH];

  for (genvar entry = 0; entry < PULSE_DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk_pulse or negedge rst_n) begin
      if (!rst_n) begin
        pulse_times[entry] <= '0;
      end else if (write && write_index == PULSE_BITS'(entry)) begin
        pulse_times[entry] <= write_time;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group read ports
  // --------------------------------------------------------------------------
  logic [GROUP_BITS-1:0] group;

  assign group = use_assign ? assign_group : pass_group;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_vote or negedge rst_n) begin
      if (!rst_n) begin
        lane_time[lane] <= '0;
      end else if (!stall) begin
        lane_time[lane] <= pulse_times[{group, 2'(lane)}];
      end
    end
  end

endmodule
