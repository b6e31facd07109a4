// ============================================================================
// epd_decoder.sv
// Encoded-pulsing spectrum decoder, top level
// ============================================================================

module epd_decoder
  import epd_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_link,
  input  logic        clk_scan,
  input  logic        rst_smp_n,
  input  logic        rst_link_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] pk_data,
  input  logic        pk_valid,
  output logic        pk_ready,

  output logic [63:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_smp_free;
  logic clk_link_free;
  logic clk_pulse;
  logic clk_pointer;
  logic clk_vote;
  logic clk_assign;
  logic clk_frame;
  logic clk_sequencer;
  logic clk_window;
  logic clk_fifo;
  logic frame_open;
  logic smp_rst_n;
  logic smp_write_rst_n;
  logic link_rst_n;
  logic link_reset_smp;
  logic smp_reset_link;

  logic request_pulse;
  logic request_frame;
  logic request_decode;
  logic request_sequencer;
  logic request_fifo;
  logic request_trailer;
  logic bank_clearing;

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
    .request_fifo      (request_fifo | request_trailer),
    .clk_smp_free      (clk_smp_free),
    .clk_link_free     (clk_link_free),
    .clk_pulse         (clk_pulse),
    .clk_pointer       (clk_pointer),
    .clk_vote          (clk_vote),
    .clk_assign        (clk_assign),
    .clk_frame         (clk_frame),
    .clk_sequencer     (clk_sequencer),
    .clk_window        (clk_window),
    .clk_fifo          (clk_fifo),
    .frame_open        (frame_open),
    .smp_rst_n         (smp_rst_n),
    .smp_write_rst_n   (smp_write_rst_n),
    .link_rst_n        (link_rst_n),
    .link_reset_smp    (link_reset_smp),
    .smp_reset_link    (smp_reset_link)
  );

  // --------------------------------------------------------------------------
  // Ingest and frame memories
  // --------------------------------------------------------------------------
  logic [7:0]            threshold;
  logic [7:0]            windows;
  logic [3:0]            shift;
  logic [TIME_BITS-1:0]  window_origin;
  logic                  configured;
  logic                  pulse_write;
  logic [PULSE_BITS-1:0] pulse_index;
  logic [TIME_BITS-1:0]  pulse_time;
  logic                  request_cstore;
  logic                  cstore_write;
  logic [5:0]            cstore_addr;
  logic                  cstore_half;
  logic [31:0]           cstore_data;
  logic                  request_restart;
  logic                  restart;
  logic                  take_frame;
  logic                  release_frame;
  logic                  start_assign;
  logic                  assign_busy;
  logic                  frame_ready;
  logic [9:0]            frame_count;
  logic [9:0]            stat_peaks;
  logic [15:0]           stat_overflow;
  logic [15:0]           stat_discarded;
  logic                  stat_truncated;

  logic                  pass_read;
  logic [PEAK_BITS-1:0]  pass_addr;
  logic                  assign_read;
  logic                  assign_claim;
  logic [PEAK_BITS-1:0]  assign_addr;
  logic [63:0]           frame_data;

  logic        frame0_enable;
  logic        frame0_write;
  logic        frame0_read;
  logic [8:0]  frame0_addr;
  logic [63:0] frame0_write_data;
  logic [63:0] frame0_write_mask;
  logic [63:0] frame0_read_data;
  logic        frame1_enable;
  logic        frame1_write;
  logic        frame1_read;
  logic [8:0]  frame1_addr;
  logic [63:0] frame1_write_data;
  logic [63:0] frame1_write_mask;
  logic [63:0] frame1_read_data;

  epd_ingest u_ingest (
    .clk_free          (clk_smp_free),
    .clk_frame         (clk_frame),
    .rst_n             (smp_rst_n),
    .frame_open        (frame_open),
    .pk_data           (pk_data),
    .pk_valid          (pk_valid),
    .pk_ready          (pk_ready),
    .threshold         (threshold),
    .windows           (windows),
    .shift             (shift),
    .window_origin     (window_origin),
    .configured        (configured),
    .request_pulse     (request_pulse),
    .pulse_write       (pulse_write),
    .pulse_index       (pulse_index),
    .pulse_time        (pulse_time),
    .request_cstore    (request_cstore),
    .cstore_write      (cstore_write),
    .cstore_addr       (cstore_addr),
    .cstore_half       (cstore_half),
    .cstore_data       (cstore_data),
    .request_restart   (request_restart),
    .restart           (restart),
    .take_frame        (take_frame),
    .release_frame     (release_frame),
    .start_assign      (start_assign),
    .assign_busy       (assign_busy),
    .frame_ready       (frame_ready),
    .frame_count       (frame_count),
    .stat_peaks        (stat_peaks),
    .stat_overflow     (stat_overflow),
    .stat_discarded    (stat_discarded),
    .stat_truncated    (stat_truncated),
    .request_frame     (request_frame),
    .request_decode    (request_decode),
    .pass_read         (pass_read),
    .pass_addr         (pass_addr),
    .assign_read       (assign_read),
    .assign_claim      (assign_claim),
    .assign_addr       (assign_addr),
    .frame_data        (frame_data),
    .frame0_enable     (frame0_enable),
    .frame0_write      (frame0_write),
    .frame0_read       (frame0_read),
    .frame0_addr       (frame0_addr),
    .frame0_write_data (frame0_write_data),
    .frame0_write_mask (frame0_write_mask),
    .frame0_read_data  (frame0_read_data),
    .frame1_enable     (frame1_enable),
    .frame1_write      (frame1_write),
    .frame1_read       (frame1_read),
    .frame1_addr       (frame1_addr),
    .frame1_write_data (frame1_write_data),
    .frame1_write_mask (frame1_write_mask),
    .frame1_read_data  (frame1_read_data)
  );

  epd_frame_ram u_frame0 (
    .clk        (clk_frame),
    .enable     (frame0_enable),
    .scan_hold  (scan_en),
    .write      (frame0_write),
    .read       (frame0_read),
    .addr       (frame0_addr),
    .write_data (frame0_write_data),
    .write_mask (frame0_write_mask),
    .read_data  (frame0_read_data)
  );

  epd_frame_ram u_frame1 (
    .clk        (clk_frame),
    .enable     (frame1_enable),
    .scan_hold  (scan_en),
    .write      (frame1_write),
    .read       (frame1_read),
    .addr       (frame1_addr),
    .write_data (frame1_write_data),
    .write_mask (frame1_write_mask),
    .read_data  (frame1_read_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                  start_pass;
  logic [7:0]            window;
  logic [TIME_BITS:0]    window_low;
  logic                  pass_busy;
  logic                  fifo_full;
  logic [15:0]           pass_cycles;
  logic [15:0]           stall_cycles;
  logic [11:0]           accepted_bins;
  logic                  trailer_write;
  logic [63:0]           trailer_data;

  epd_sequencer u_sequencer (
    .clk_sequencer     (clk_sequencer),
    .clk_window        (clk_window),
    .rst_n             (smp_rst_n),
    .write_rst_n       (smp_write_rst_n),
    .scan_hold         (scan_en),
    .configured        (configured),
    .request_cstore    (request_cstore),
    .cstore_write      (cstore_write),
    .cstore_addr       (cstore_addr),
    .cstore_half       (cstore_half),
    .cstore_data       (cstore_data),
    .request_restart   (request_restart),
    .restart           (restart),
    .request_sequencer (request_sequencer),
    .frame_ready       (frame_ready),
    .bank_clearing     (bank_clearing),
    .pass_busy         (pass_busy),
    .assign_busy       (assign_busy),
    .fifo_full         (fifo_full),
    .windows           (windows),
    .shift             (shift),
    .window_origin     (window_origin),
    .take_frame        (take_frame),
    .release_frame     (release_frame),
    .start_pass        (start_pass),
    .start_assign      (start_assign),
    .window            (window),
    .window_low        (window_low),
    .pass_cycles       (pass_cycles),
    .stall_cycles      (stall_cycles),
    .accepted_bins     (accepted_bins),
    .stat_peaks        (stat_peaks),
    .stat_overflow     (stat_overflow),
    .stat_discarded    (stat_discarded),
    .stat_truncated    (stat_truncated),
    .trailer_write     (trailer_write),
    .trailer_data      (trailer_data),
    .request_trailer   (request_trailer)
  );

  // --------------------------------------------------------------------------
  // Window pass: pass control, pulse table, lanes, crossbar, banks
  // --------------------------------------------------------------------------
  logic                         peak_valid;
  logic [TIME_BITS-1:0]         peak_time;
  logic [AMP_BITS-1:0]          peak_amp;
  logic [PEAK_BITS-1:0]         peak_index;
  logic [GROUP_BITS-1:0]        peak_group;
  logic [GROUP_BITS-1:0]        pass_group;
  logic [GROUP_BITS-1:0]        assign_group;
  logic [3:0][TIME_BITS-1:0]    lane_time;
  logic                         pointer_clear;
  logic                         stall;
  logic                         vote_busy;

  logic [3:0]                   lane_valid;
  logic [3:0][BIN_BITS-1:0]     lane_bin;
  logic [3:0][AMP_BITS-1:0]     lane_amp;
  logic [3:0]                   pointer_event;
  logic [3:0][PULSE_BITS-1:0]   pointer_pulse;
  logic [3:0][PEAK_BITS-1:0]    pointer_peak;

  logic [3:0]                   bank_valid;
  logic [3:0][BANK_ADDR-1:0]    bank_addr;
  logic [3:0][AMP_BITS-1:0]     bank_amp;
  logic                         crossbar_busy;
  logic [3:0]                   bank_busy;
  logic [3:0]                   bank_clear;

  logic                         scan_read;
  logic [BANK_ADDR-1:0]         scan_addr;
  logic [3:0][31:0]             scan_data;

  epd_pass u_pass (
    .clk_vote      (clk_vote),
    .rst_n         (smp_rst_n),
    .start         (start_pass),
    .window_low    (window_low),
    .frame_count   (frame_count),
    .busy          (pass_busy),
    .pass_cycles   (pass_cycles),
    .stall_cycles  (stall_cycles),
    .frame_read    (pass_read),
    .frame_addr    (pass_addr),
    .frame_data    (frame_data),
    .read_group    (pass_group),
    .peak_valid    (peak_valid),
    .peak_time     (peak_time),
    .peak_amp      (peak_amp),
    .peak_index    (peak_index),
    .peak_group    (peak_group),
    .pointer_clear (pointer_clear),
    .stall         (stall),
    .vote_busy     (vote_busy)
  );

  epd_pulse_table u_pulse_table (
    .clk_pulse    (clk_pulse),
    .clk_vote     (clk_vote),
    .rst_n        (smp_rst_n),
    .write        (pulse_write),
    .write_index  (pulse_index),
    .write_time   (pulse_time),
    .pass_group   (pass_group),
    .assign_group (assign_group),
    .use_assign   (assign_busy),
    .stall        (stall),
    .lane_time    (lane_time)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    epd_lane #(
      .LANE (lane)
    ) u_lane (
      .clk_vote      (clk_vote),
      .rst_n         (smp_rst_n),
      .stall         (stall),
      .peak_valid    (peak_valid),
      .peak_time     (peak_time),
      .peak_amp      (peak_amp),
      .peak_index    (peak_index),
      .peak_group    (peak_group),
      .pulse_time    (lane_time[lane]),
      .window_low    (window_low),
      .shift         (shift),
      .vote_valid    (lane_valid[lane]),
      .vote_bin      (lane_bin[lane]),
      .vote_amp      (lane_amp[lane]),
      .pointer_event (pointer_event[lane]),
      .pointer_pulse (pointer_pulse[lane]),
      .pointer_peak  (pointer_peak[lane])
    );
  end

  epd_crossbar u_crossbar (
    .clk_vote   (clk_vote),
    .rst_n      (smp_rst_n),
    .lane_valid (lane_valid),
    .lane_bin   (lane_bin),
    .lane_amp   (lane_amp),
    .stall      (stall),
    .bank_valid (bank_valid),
    .bank_addr  (bank_addr),
    .bank_amp   (bank_amp),
    .busy       (crossbar_busy)
  );

  epd_bank u_bank0 (
    .clk_vote   (clk_vote),
    .rst_n      (smp_rst_n),
    .scan_hold  (scan_en),
    .vote_valid (bank_valid[0]),
    .vote_addr  (bank_addr[0]),
    .vote_amp   (bank_amp[0]),
    .scan_read  (scan_read),
    .scan_addr  (scan_addr),
    .scan_data  (scan_data[0]),
    .clearing   (bank_clear[0]),
    .busy       (bank_busy[0])
  );

  epd_bank u_bank1 (
    .clk_vote   (clk_vote),
    .rst_n      (smp_rst_n),
    .scan_hold  (scan_en),
    .vote_valid (bank_valid[1]),
    .vote_addr  (bank_addr[1]),
    .vote_amp   (bank_amp[1]),
    .scan_read  (scan_read),
    .scan_addr  (scan_addr),
    .scan_data  (scan_data[1]),
    .clearing   (bank_clear[1]),
    .busy       (bank_busy[1])
  );

  epd_bank u_bank2 (
    .clk_vote   (clk_vote),
    .rst_n      (smp_rst_n),
    .scan_hold  (scan_en),
    .vote_valid (bank_valid[2]),
    .vote_addr  (bank_addr[2]),
    .vote_amp   (bank_amp[2]),
    .scan_read  (scan_read),
    .scan_addr  (scan_addr),
    .scan_data  (scan_data[2]),
    .clearing   (bank_clear[2]),
    .busy       (bank_busy[2])
  );

  epd_bank u_bank3 (
    .clk_vote   (clk_vote),
    .rst_n      (smp_rst_n),
    .scan_hold  (scan_en),
    .vote_valid (bank_valid[3]),
    .vote_addr  (bank_addr[3]),
    .vote_amp   (bank_amp[3]),
    .scan_read  (scan_read),
    .scan_addr  (scan_addr),
    .scan_data  (scan_data[3]),
    .clearing   (bank_clear[3]),
    .busy       (bank_busy[3])
  );

  assign bank_clearing = |bank_clear;
  assign vote_busy     = (|lane_valid) | crossbar_busy | (|bank_busy);

  // --------------------------------------------------------------------------
  // Pointer table and assignment
  // --------------------------------------------------------------------------
  logic [PULSE_BITS-1:0] pointer_index;
  logic                  pointer_found;
  logic [PEAK_BITS-1:0]  pointer_value;
  logic                  pointer_update;
  logic [PULSE_BITS-1:0] update_index;
  logic [PEAK_BITS-1:0]  update_pointer;
  logic                  update_found;
  logic                  record_write;
  logic [63:0]           record_data;

  epd_pointer_table u_pointer_table (
    .clk_pointer    (clk_pointer),
    .rst_n          (smp_rst_n),
    .clear          (pointer_clear),
    .lane_event     (pointer_event),
    .lane_pulse     (pointer_pulse),
    .lane_peak      (pointer_peak),
    .read_index     (pointer_index),
    .read_found     (pointer_found),
    .read_pointer   (pointer_value),
    .update         (pointer_update),
    .update_index   (update_index),
    .update_pointer (update_pointer),
    .update_found   (update_found)
  );

  epd_assign u_assign (
    .clk_assign     (clk_assign),
    .rst_n          (smp_rst_n),
    .start          (start_assign),
    .busy           (assign_busy),
    .window         (window),
    .window_low     (window_low),
    .threshold      (threshold),
    .shift          (shift),
    .accepted_bins  (accepted_bins),
    .scan_read      (scan_read),
    .scan_addr      (scan_addr),
    .scan_data      (scan_data),
    .frame_read     (assign_read),
    .frame_claim    (assign_claim),
    .frame_addr     (assign_addr),
    .frame_data     (frame_data),
    .frame_count    (frame_count),
    .pointer_index  (pointer_index),
    .pointer_found  (pointer_found),
    .pointer_value  (pointer_value),
    .pointer_update (pointer_update),
    .update_index   (update_index),
    .update_pointer (update_pointer),
    .update_found   (update_found),
    .read_group     (assign_group),
    .lane_time      (lane_time),
    .fifo_full      (fifo_full),
    .record_write   (record_write),
    .record_data    (record_data)
  );

  // --------------------------------------------------------------------------
  // Result FIFO and readout
  // --------------------------------------------------------------------------
  logic        fifo_read;
  logic        fifo_empty;
  logic        fifo_valid;
  logic [63:0] fifo_data;

  epd_result_fifo u_result_fifo (
    .clk_fifo       (clk_fifo),
    .clk_smp_free   (clk_smp_free),
    .clk_link       (clk_link_free),
    .smp_rst_n      (smp_rst_n),
    .write_rst_n    (smp_write_rst_n),
    .link_rst_n     (link_rst_n),
    .scan_hold      (scan_en),
    .link_reset_smp (link_reset_smp),
    .smp_reset_link (smp_reset_link),
    .decode_active  (request_decode),
    .write          (record_write | trailer_write),
    .write_data     (record_write ? record_data : trailer_data),
    .almost_full    (fifo_full),
    .request_fifo   (request_fifo),
    .read           (fifo_read),
    .empty          (fifo_empty),
    .read_valid     (fifo_valid),
    .read_data      (fifo_data)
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
