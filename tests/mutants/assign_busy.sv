// ============================================================================
// assign_busy.sv
// Assignment is busy in the cycle before each record write
// ============================================================================
//
// From release 1.1 the FIFO write-side gate is requested by the assignment's
// busy flag as well as by decode (design review case S10). The proofs of
// mutants 8 and 102 then assume that a record write has the request in the
// cycle before it from the busy flag, for every microprogram. This proves
// that on epd_assign alone, with every input free: a record is written only
// from the record state of the divider, which runs only while assignment is
// busy, and the busy flag does not fall while a bin or the divider is busy.

module assign_busy
  import epd_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      start,
  input logic [7:0]                window,
  input logic [TIME_BITS:0]        window_low,
  input logic [7:0]                threshold,
  input logic [3:0]                shift,
  input logic [3:0][31:0]          scan_data,
  input logic [63:0]               frame_data,
  input logic [9:0]                frame_count,
  input logic                      pointer_found,
  input logic [PEAK_BITS-1:0]      pointer_value,
  input logic [3:0][TIME_BITS-1:0] lane_time,
  input logic                      fifo_full
);

  logic busy;
  logic record_write;

  epd_assign u_assign (
    .clk_assign     (clk),
    .rst_n          (rst_n),
    .start          (start),
    .busy           (busy),
    .window         (window),
    .window_low     (window_low),
    .threshold      (threshold),
    .shift          (shift),
    .accepted_bins  (),
    .scan_read      (),
    .scan_addr      (),
    .scan_data      (scan_data),
    .frame_read     (),
    .frame_claim    (),
    .frame_addr     (),
    .frame_data     (frame_data),
    .frame_count    (frame_count),
    .pointer_index  (),
    .pointer_found  (pointer_found),
    .pointer_value  (pointer_value),
    .pointer_update (),
    .update_index   (),
    .update_pointer (),
    .update_found   (),
    .read_group     (),
    .lane_time      (lane_time),
    .fifo_full      (fifo_full),
    .record_write   (record_write),
    .record_data    ()
  );

  logic past_valid = 1'b0;
  logic busy_before;

  always_ff @(posedge clk) begin
    past_valid  <= 1'b1;
    busy_before <= busy;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
    // A start field meets an idle assignment (interface specification,
    // section 7); this rule stays in release 1.1
    assume (!start || !busy);
    if (rst_n) begin
      // Invariants that make the induction step hold
      assert (!u_assign.bin_active || busy);
      assert (u_assign.divider_state == 3'd0 || busy);
      assert (u_assign.divider_state <= 3'd4);
      assert (u_assign.scan_next <= 10'd512);
      assert (11'(u_assign.head_addr) + 11'(u_assign.queue_count) + 11'(u_assign.scan_read)
              + 11'(u_assign.scan_flight[0]) + 11'(u_assign.scan_flight[1]) + 11'(u_assign.scan_flight[2])
              == 11'(u_assign.scan_next));
      assert (u_assign.queue_count <= 3'd4);
      assert (u_assign.divider_state != 3'd1 || u_assign.divider_step <= 5'd7);
      assert (u_assign.divider_state != 3'd3 || u_assign.divider_step <= 5'd23);
`ifndef NEVER_BUSY
      if (past_valid && record_write) begin
        assert (busy_before);
      end
`else
      // --bad: claims that assignment never becomes busy, which bounded
      // model checking refutes within a few steps. A trace to a record
      // write takes over 100 cycles (a bin is re-read over all 80 pulses),
      // beyond a bounded run here; the bench writes records in every run.
      assert (!busy);
`endif
    end
  end

endmodule
