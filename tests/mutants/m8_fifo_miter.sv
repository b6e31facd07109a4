// ============================================================================
// m8_fifo_miter.sv
// Clocks, result FIFO and readout against their mutant 8 copy
// ============================================================================

// Elaboration stand-ins; the proof reads global_sample.v in their place
(* blackbox *)
module global_sample (
  input  logic [7:0] d,
  output logic [7:0] q
);
endmodule

(* blackbox *)
module free_constant (
  output logic [8:0] q
);
endmodule

module m8_fifo_miter (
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
  input  logic        ro_ready
);

  logic [5:0]  gated;
  logic [5:0]  gated_mutant;
  logic        clk_smp_free;
  logic        clk_smp_free_mutant;
  logic        frame_open;
  logic        frame_open_mutant;
  logic        smp_rst_n;
  logic        smp_rst_n_mutant;
  logic        link_rst_n;
  logic        link_rst_n_mutant;
  logic        smp_reset_link;
  logic        smp_reset_link_mutant;
  logic        almost_full;
  logic        almost_full_mutant;
  logic        ro_valid;
  logic        ro_valid_mutant;
  logic [63:0] ro_data;
  logic [63:0] ro_data_mutant;

  fifo_side u_original (
    .clk_smp           (clk_smp),
    .clk_link          (clk_link),
    .clk_scan          (clk_scan),
    .rst_smp_n         (rst_smp_n),
    .rst_link_n        (rst_link_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .request_pulse     (request_pulse),
    .request_decode    (request_decode),
    .bank_clearing     (bank_clearing),
    .request_frame     (request_frame),
    .request_sequencer (request_sequencer),
    .request_trailer   (request_trailer),
    .write             (write),
    .write_data        (write_data),
    .ro_ready          (ro_ready),
    .gated             (gated),
    .clk_smp_free      (clk_smp_free),
    .frame_open        (frame_open),
    .smp_rst_n         (smp_rst_n),
    .link_rst_n        (link_rst_n),
    .smp_reset_link    (smp_reset_link),
    .almost_full       (almost_full),
    .ro_valid          (ro_valid),
    .ro_data           (ro_data)
  );

  fifo_side #(
    .GATE_OPEN (1'b1)
  ) u_mutant (
    .clk_smp           (clk_smp),
    .clk_link          (clk_link),
    .clk_scan          (clk_scan),
    .rst_smp_n         (rst_smp_n),
    .rst_link_n        (rst_link_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .request_pulse     (request_pulse),
    .request_decode    (request_decode),
    .bank_clearing     (bank_clearing),
    .request_frame     (request_frame),
    .request_sequencer (request_sequencer),
    .request_trailer   (request_trailer),
    .write             (write),
    .write_data        (write_data),
    .ro_ready          (ro_ready),
    .gated             (gated_mutant),
    .clk_smp_free      (clk_smp_free_mutant),
    .frame_open        (frame_open_mutant),
    .smp_rst_n         (smp_rst_n_mutant),
    .link_rst_n        (link_rst_n_mutant),
    .smp_reset_link    (smp_reset_link_mutant),
    .almost_full       (almost_full_mutant),
    .ro_valid          (ro_valid_mutant),
    .ro_data           (ro_data_mutant)
  );

  // --------------------------------------------------------------------------
  // Previous formal step
  // --------------------------------------------------------------------------
  logic [7:0] previous;
  logic       past_valid;
  logic       smp_rise;
  logic       link_rise;

  global_sample u_previous (
    .d ({request_trailer, request_decode, write, clk_smp, rst_link_n, rst_smp_n, clk_link, 1'b1}),
    .q (previous)
  );

  assign past_valid = previous[0];
  assign link_rise  = past_valid & clk_link & ~previous[1];
  assign smp_rise   = past_valid & clk_smp & ~previous[4];

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // Both copies start in reset with the clocks low, in functional mode
  always_comb begin
    if (!past_valid) begin
      assume (!rst_smp_n && !rst_link_n && !clk_smp && !clk_link);
    end
    assume (!test_mode && !scan_en && !clk_scan);
  end

  // A reset lasts 50 ns with both clocks running: at least 6 clk_smp and 5
  // clk_link rising edges
  logic [7:0] smp_low;
  logic [7:0] link_low;

  global_sample u_smp_low (
    .d ({rst_smp_n ? 4'd0 : smp_low[7:4] + 4'(link_rise && smp_low[7:4] != 4'd15),
         rst_smp_n ? 4'd0 : smp_low[3:0] + 4'(smp_rise && smp_low[3:0] != 4'd15)}),
    .q (smp_low)
  );

  global_sample u_link_low (
    .d ({rst_link_n ? 4'd0 : link_low[7:4] + 4'(link_rise && link_low[7:4] != 4'd15),
         rst_link_n ? 4'd0 : link_low[3:0] + 4'(smp_rise && link_low[3:0] != 4'd15)}),
    .q (link_low)
  );

  always_comb begin
    if (past_valid && rst_smp_n && !previous[2]) begin
      assume (smp_low[3:0] >= 4'd6 && smp_low[7:4] >= 4'd5);
    end
    if (past_valid && rst_link_n && !previous[3]) begin
      assume (link_low[3:0] >= 4'd6 && link_low[7:4] >= 4'd5);
    end
  end

  // Writes, trailer requests and decode come from clk_smp registers, so they
  // change only at a clk_smp edge
  always_comb begin
    if (past_valid && !smp_rise) begin
      assume (write == previous[5] && request_decode == previous[6] && request_trailer == previous[7]);
    end
  end

  // Assignment and the sequencer decide a write in the cycle before it, and
  // only while almost_full is clear
  logic [7:0] full_sample;
  logic [7:0] before_sample;
  logic       full_before;

  global_sample u_full (
    .d ({7'd0, almost_full}),
    .q (full_sample)
  );

  assign full_before = smp_rise ? full_sample[0] : before_sample[2];

  always_comb begin
    if (write) begin
      assume (!full_before);
    end
  end

  // Records and trailers are written only in decode. The specified
  // microprogram takes a frame two words or more before its first trailer,
  // and writes the frame trailer in the cycle that releases the frame. A
  // write therefore has request_decode in its own cycle and the two before.
  logic [1:0] decode_before;

  assign decode_before = smp_rise ? {before_sample[0], previous[6]} : before_sample[1:0];

  global_sample u_before (
    .d ({5'd0, full_before, decode_before}),
    .q (before_sample)
  );

`ifndef ANY_WRITE
  always_comb begin
    if (write) begin
      assume (request_decode && decode_before == 2'b11);
    end
  end
`endif

  // Both copies watch the same address of each macro
  always_comb begin
    assume (u_original.u_result_fifo.u_fifo_lo.watch == u_mutant.u_result_fifo.u_fifo_lo.watch);
    assume (u_original.u_result_fifo.u_fifo_hi.watch == u_mutant.u_result_fifo.u_fifo_hi.watch);
  end

  // --------------------------------------------------------------------------
  // Outputs and FIFO contents
  // --------------------------------------------------------------------------
  always_comb begin
    if (past_valid) begin
      assert (gated == gated_mutant);
      assert (clk_smp_free == clk_smp_free_mutant);
      assert (frame_open == frame_open_mutant);
      assert (smp_rst_n == smp_rst_n_mutant);
      assert (link_rst_n == link_rst_n_mutant);
      assert (smp_reset_link == smp_reset_link_mutant);
      assert (almost_full == almost_full_mutant);
      assert (ro_valid == ro_valid_mutant);
      assert (ro_data == ro_data_mutant);
      assert (u_original.u_result_fifo.u_fifo_lo.word == u_mutant.u_result_fifo.u_fifo_lo.word);
      assert (u_original.u_result_fifo.u_fifo_hi.word == u_mutant.u_result_fifo.u_fifo_hi.word);
    end
  end

endmodule
