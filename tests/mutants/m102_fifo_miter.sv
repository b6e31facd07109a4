// ============================================================================
// m102_fifo_miter.sv
// Clocks, result FIFO and readout against their mutant 102 copy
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

module m102_fifo_miter (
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

  fifo_side #(
    .CLOCKS_MUTANT (1'b0)
  ) u_original (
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
    .CLOCKS_MUTANT (1'b1)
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
    .d ({3'd0, clk_smp, rst_link_n, rst_smp_n, clk_link, 1'b1}),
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

  // Sequencer, assignment and ingest leave their reset with no write, no
  // trailer request and no frame in decode for at least four clk_smp edges,
  // and read almost_full only after that. Every write has requested the
  // write-side gate in the cycle before.
  logic [7:0] release_edges;
  logic       settled;

  global_sample u_release (
    .d ({3'd0, smp_rise ? request_decode | request_trailer | write : release_edges[4],
         !smp_rst_n ? 4'd0 : release_edges[3:0] + 4'(smp_rise && release_edges[3:0] != 4'd15)}),
    .q (release_edges)
  );

  assign settled = release_edges[3:0] >= 4'd4;

  always_comb begin
    if (!settled) begin
      assume (!write && !request_trailer && !request_decode);
    end
    if (write) begin
      assume (release_edges[4]);
    end
  end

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
`ifdef RAW_FULL
      assert (almost_full == almost_full_mutant);
`else
      assert (!settled || almost_full == almost_full_mutant);
`endif
      assert (ro_valid == ro_valid_mutant);
      assert (ro_data == ro_data_mutant);
      assert (u_original.u_result_fifo.u_fifo_lo.word == u_mutant.u_result_fifo.u_fifo_lo.word);
      assert (u_original.u_result_fifo.u_fifo_hi.word == u_mutant.u_result_fifo.u_fifo_hi.word);
    end
  end

endmodule
