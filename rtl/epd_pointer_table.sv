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

  // --------------------------------------------------------------------------
  // Write data per lane
  // --------------------------------------------------------------------------
  // Lane events and updates never meet, since updates come from assignment
  // after the pass. An update still wins the cycle, so a lane event in that
  // cycle is dropped.
  logic                      write_found;
  logic [3:0][PEAK_BITS-1:0] write_pointer;

  assign write_found = update ? update_found : 1'b1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_pointer[lane] = update ? update_pointer : lane_peak[lane];
  end

  // --------------------------------------------------------------------------
  // Entries, written by lane index[1:0]
  // --------------------------------------------------------------------------
  logic                 found   [PULSE_DEPTH];
  logic [PEAK_BITS-1:0] pointer [PULSE_DEPTH];

  for (genvar entry = 0; entry < PULSE_DEPTH; entry++) begin : g_entry
    localparam int LANE  = entry % 4;
    localparam int GROUP = entry / 4;

    logic lane_hit;
    logic update_hit;

    assign lane_hit   = lane_event[LANE]
                      & ~update
                      & (lane_pulse[LANE][PULSE_BITS-1:2] == GROUP_BITS'(GROUP))
                      & ~found[entry];
    assign update_hit = update & (update_index == PULSE_BITS'(entry));

    // First event wins until the next clear
    always_ff @(posedge clk_pointer or negedge rst_n) begin
      if (!rst_n) begin
        found[entry]   <= 1'b0;
        pointer[entry] <= '0;
      end else if (clear) begin
        found[entry]   <= 1'b0;
      end else if (update_hit | lane_hit) begin
        found[entry]   <= write_found;
        pointer[entry] <= write_pointer[LANE];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_pointer or negedge rst_n) begin
    if (!rst_n) begin
      read_found   <= 1'b0;
      read_pointer <= '0;
    end else begin
      read_found   <= found[read_index];
      read_pointer <= pointer[read_index];
    end
  end

endmodule
