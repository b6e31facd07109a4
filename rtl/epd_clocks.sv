// ============================================================================
// epd_clocks.sv
// Test muxes, root clock gates and reset synchronizers
// ============================================================================

module epd_clocks (
  input  logic clk_smp,
  input  logic clk_link,
  input  logic clk_scan,
  input  logic rst_smp_n,
  input  logic rst_link_n,
  input  logic test_mode,

  input  logic request_pulse,
  input  logic request_pointer,
  input  logic request_vote,
  input  logic request_assign,
  input  logic request_frame,
  input  logic request_sequencer,
  input  logic request_fifo,

  output logic clk_smp_free,
  output logic clk_link_free,
  output logic clk_pulse,
  output logic clk_pointer,
  output logic clk_vote,
  output logic clk_assign,
  output logic clk_frame,
  output logic clk_sequencer,
  output logic clk_window,
  output logic clk_fifo,
  output logic frame_open,

  output logic smp_rst_n,
  output logic smp_write_rst_n,
  output logic link_rst_n,
  output logic link_reset_smp,
  output logic smp_reset_link
);

  // Test clock muxes
  epd_clock_mux u_smp_mux (
    .func_clk    (clk_smp),
    .test_clk    (clk_scan),
    .select_test (test_mode),
    .clk         (clk_smp_free)
  );

  epd_clock_mux u_link_mux (
    .func_clk    (clk_link),
    .test_clk    (clk_scan),
    .select_test (test_mode),
    .clk         (clk_link_free)
  );

  // Reset release synchronizers
  // The clk_smp synchronizer also drives smp_write_rst_n, the clear of the
  // control-store and FIFO write enables
  epd_reset_sync #(
    .TAP (1'b1)
  ) u_smp_reset (
    .clk       (clk_smp_free),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n),
    .rst_tap_n (smp_write_rst_n)
  );

  epd_reset_sync u_link_reset (
    .clk       (clk_link_free),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n),
    .rst_tap_n ()
  );

  // Other domain's reset, both edges synchronized
  logic link_alive_smp;
  logic smp_alive_link;

  epd_sync u_link_in_smp (
    .clk   (clk_smp_free),
    .rst_n (smp_rst_n),
    .d     (rst_link_n),
    .q     (link_alive_smp)
  );

  epd_sync u_smp_in_link (
    .clk   (clk_link_free),
    .rst_n (link_rst_n),
    .d     (rst_smp_n),
    .q     (smp_alive_link)
  );

  assign link_reset_smp = test_mode ? ~rst_link_n : ~link_alive_smp;
  assign smp_reset_link = test_mode ? ~rst_smp_n : ~smp_alive_link;

  // Gate enables, registered near the root
  // Each request is raised one cycle before its unit needs a clock edge.
  logic [6:0] enable;

  always_ff @(posedge clk_smp_free or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      enable <= '1;
    end else begin
      enable <= {request_fifo,
                 request_sequencer,
                 request_frame,
                 request_assign,
                 request_vote,
                 request_pointer,
                 request_pulse};
    end
  end

  assign frame_open = enable[4];

  // Root gates
  epd_clock_gate u_gate_pulse (
    .clk         (clk_smp_free),
    .enable      (enable[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_pulse)
  );

  epd_clock_gate u_gate_pointer (
    .clk         (clk_smp_free),
    .enable      (enable[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_pointer)
  );

  epd_clock_gate u_gate_vote (
    .clk         (clk_smp_free),
    .enable      (enable[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_vote)
  );

  epd_clock_gate u_gate_assign (
    .clk         (clk_smp_free),
    .enable      (enable[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_assign)
  );

  epd_clock_gate u_gate_frame (
    .clk         (clk_smp_free),
    .enable      (enable[4]),
    .test_enable (test_mode),
    .gated_clk   (clk_frame)
  );

  epd_clock_gate u_gate_sequencer (
    .clk         (clk_smp_free),
    .enable      (enable[5]),
    .test_enable (test_mode),
    .gated_clk   (clk_sequencer)
  );

  epd_clock_gate u_gate_window (
    .clk         (clk_smp_free),
    .enable      (enable[5]),
    .test_enable (test_mode),
    .gated_clk   (clk_window)
  );

  epd_clock_gate u_gate_fifo (
    .clk         (clk_smp_free),
    .enable      (enable[6]),
    .test_enable (test_mode),
    .gated_clk   (clk_fifo)
  );

endmodule
