// ============================================================================
// fifo_side.sv
// Clocks, result FIFO and readout as the decoder wires them
// ============================================================================

// CLOCKS_MUTANT selects the mutated copy of epd_clocks, and GATE_OPEN ties the
// write-side gate request high as the decoder's mutant 8 does
module fifo_side #(
  parameter bit CLOCKS_MUTANT = 1'b0,
  parameter bit GATE_OPEN     = 1'b0
) (
  input  logic        clk_smp,
  input  logic        clk_link,
  input  logic        clk_scan,
  input  logic        rst_smp_n,
  input  logic        rst_link_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request_pulse,
  input  logic        request_decode,
  input  logic        bank_clearing,
  input  logic        request_frame,
  input  logic        request_sequencer,
  input  logic        request_trailer,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        ro_ready,
  output logic [6:0]  gated,
  output logic        clk_smp_free,
  output logic        frame_open,
  output logic        smp_rst_n,
  output logic        link_rst_n,
  output logic        smp_reset_link,
  output logic        almost_full,
  output logic        ro_valid,
  output logic [63:0] ro_data
);

  logic clk_link_free;
  logic clk_fifo;
  logic link_reset_smp;
  logic request_fifo;
  logic smp_write_rst_n;

  if (CLOCKS_MUTANT) begin : g_mutant
    epd_clocks_mutant u_clocks (
      .clk_smp           (clk_smp),
      .clk_link          (clk_link),
      .clk_scan          (clk_scan),
      .rst_smp_n         (rst_smp_n),
      .rst_link_n        (rst_link_n),
      .test_mode         (test_mode),
      .request_pulse     (request_pulse),
      .request_pointer   (request_decode),
      .request_vote      (request_decode | bank_clearing),
      .request_assign    (request_decode),
      .request_frame     (request_frame),
      .request_sequencer (request_sequencer),
      .request_fifo      (GATE_OPEN | request_fifo | request_trailer),
      .clk_smp_free      (clk_smp_free),
      .clk_link_free     (clk_link_free),
      .clk_pulse         (gated[0]),
      .clk_pointer       (gated[1]),
      .clk_vote          (gated[2]),
      .clk_assign        (gated[3]),
      .clk_frame         (gated[4]),
      .clk_sequencer     (gated[5]),
      .clk_window        (gated[6]),
      .clk_fifo          (clk_fifo),
      .frame_open        (frame_open),
      .smp_rst_n         (smp_rst_n),
      .smp_write_rst_n   (smp_write_rst_n),
      .link_rst_n        (link_rst_n),
      .link_reset_smp    (link_reset_smp),
      .smp_reset_link    (smp_reset_link)
    );
  end else begin : g_original
    epd_clocks u_clocks (
      .clk_smp           (clk_smp),
      .clk_link          (clk_link),
      .clk_scan          (clk_scan),
      .rst_smp_n         (rst_smp_n),
      .rst_link_n        (rst_link_n),
      .test_mode         (test_mode),
      .request_pulse     (request_pulse),
      .request_pointer   (request_decode),
      .request_vote      (request_decode | bank_clearing),
      .request_assign    (request_decode),
      .request_frame     (request_frame),
      .request_sequencer (request_sequencer),
      .request_fifo      (GATE_OPEN | request_fifo | request_trailer),
      .clk_smp_free      (clk_smp_free),
      .clk_link_free     (clk_link_free),
      .clk_pulse         (gated[0]),
      .clk_pointer       (gated[1]),
      .clk_vote          (gated[2]),
      .clk_assign        (gated[3]),
      .clk_frame         (gated[4]),
      .clk_sequencer     (gated[5]),
      .clk_window        (gated[6]),
      .clk_fifo          (clk_fifo),
      .frame_open        (frame_open),
      .smp_rst_n         (smp_rst_n),
      .smp_write_rst_n   (smp_write_rst_n),
      .link_rst_n        (link_rst_n),
      .link_reset_smp    (link_reset_smp),
      .smp_reset_link    (smp_reset_link)
    );
  end

  logic        fifo_read;
  logic        fifo_empty;
  logic        fifo_valid;
  logic [63:0] fifo_data;

  epd_result_fifo u_result_fifo (
    .clk_fifo        (clk_fifo),
    .clk_smp_free    (clk_smp_free),
    .clk_link        (clk_link_free),
    .smp_rst_n       (smp_rst_n),
    .write_rst_n     (smp_write_rst_n),
    .link_rst_n      (link_rst_n),
    .scan_hold       (scan_en),
    .link_reset_smp  (link_reset_smp),
    .smp_reset_link  (smp_reset_link),
    .decode_active   (request_decode),
    .write           (write),
    .write_data      (write_data),
    .almost_full     (almost_full),
    .request_fifo    (request_fifo),
    .read            (fifo_read),
    .empty           (fifo_empty),
    .read_valid      (fifo_valid),
    .read_data       (fifo_data)
  );

  epd_readout u_readout (
    .clk_link       (clk_link_free),
    .rst_n          (link_rst_n),
    .smp_reset_link (smp_reset_link),
    .fifo_empty     (fifo_empty),
    .fifo_read      (fifo_read),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready)
  );

endmodule
