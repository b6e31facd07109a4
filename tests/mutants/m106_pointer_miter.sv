// ============================================================================
// m106_pointer_miter.sv
// Pointer table against its mutant 106 copy
// ============================================================================

module m106_pointer_miter
  import epd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [3:0]                 lane_event,
  input  logic [3:0][PULSE_BITS-1:0] lane_pulse,
  input  logic [3:0][PEAK_BITS-1:0]  lane_peak,
  input  logic [PULSE_BITS-1:0]      read_index,
  input  logic                       update,
  input  logic [PULSE_BITS-1:0]      update_index,
  input  logic [PEAK_BITS-1:0]       update_pointer,
  input  logic                       update_found
);

  logic                 found;
  logic                 found_mutant;
  logic [PEAK_BITS-1:0] pointer;
  logic [PEAK_BITS-1:0] pointer_mutant;

  epd_pointer_table u_original (
    .clk_pointer    (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .lane_event     (lane_event),
    .lane_pulse     (lane_pulse),
    .lane_peak      (lane_peak),
    .read_index     (read_index),
    .read_found     (found),
    .read_pointer   (pointer),
    .update         (update),
    .update_index   (update_index),
    .update_pointer (update_pointer),
    .update_found   (update_found)
  );

  epd_pointer_table_mutant u_mutant (
    .clk_pointer    (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .lane_event     (lane_event),
    .lane_pulse     (lane_pulse),
    .lane_peak      (lane_peak),
    .read_index     (read_index),
    .read_found     (found_mutant),
    .read_pointer   (pointer_mutant),
    .update         (update),
    .update_index   (update_index),
    .update_pointer (update_pointer),
    .update_found   (update_found)
  );

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (read_index < PULSE_BITS'(PULSE_DEPTH));
  end

  // Assignment loads the pointer only when the found flag is set
  always_comb begin
    if (started) begin
      assert (found == found_mutant);
`ifdef RAW_POINTER
      assert (pointer == pointer_mutant);
`else
      assert (!found || pointer == pointer_mutant);
`endif
    end
  end

endmodule
