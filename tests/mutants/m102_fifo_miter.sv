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

  logic [6:0]  gated;
  logic [6:0]  gated_mutant;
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

  // Sequencer, assignment and ingest leave their reset with no write, no
  // trailer request and no frame in decode for at least four clk_smp edges,
  // and read almost_full only after that. Every write was requested one cycle
  // ahead, by decode or by the trailer request, as in the mutant 8 miter. In
  // release 1.1 request_decode also carries the assignment's busy flag, which
  // leaves reset clear and rises only with a start, so it is low in the
  // first four edges too.
  logic [7:0] release_edges;
  logic [3:0] released;
  logic       settled;
  logic       request_before;

  assign request_before = smp_rise ? previous[6] | previous[7] : release_edges[4];

  global_sample u_release (
    .d ({3'd0, request_before,
         !smp_rst_n ? 4'd0 : release_edges[3:0] + 4'(smp_rise && release_edges[3:0] != 4'd15)}),
    .q (release_edges)
  );

  assign released = release_edges[3:0];
  assign settled  = released >= 4'd4;

  always_comb begin
    if (!settled) begin
      assume (!write && !request_trailer && !request_decode);
    end
    if (write) begin
      assume (request_before);
    end
  end

  // Both copies watch the same address of each macro
  always_comb begin
    assume (u_original.u_result_fifo.u_fifo_lo.watch == u_mutant.u_result_fifo.u_fifo_lo.watch);
    assume (u_original.u_result_fifo.u_fifo_hi.watch == u_mutant.u_result_fifo.u_fifo_hi.watch);
  end

  // The macro write-port registers have no reset and power up unknown. Both
  // copies start from the same values, since the miter compares one chip
  // with and without the mutation.
  always_comb begin
    if (!past_valid) begin
      assume (u_original.u_result_fifo.write_enable == u_mutant.u_result_fifo.write_enable);
      assume (u_original.u_result_fifo.write_address == u_mutant.u_result_fifo.write_address);
      assume (u_original.u_result_fifo.write_word == u_mutant.u_result_fifo.write_word);
    end
  end

  // --------------------------------------------------------------------------
  // Reset order of the original
  // --------------------------------------------------------------------------
  fifo_order u_order (
    .clk_smp                 (clk_smp_free),
    .clk_link                (u_original.clk_link_free),
    .past_valid              (past_valid),
    .rst_smp_n               (rst_smp_n),
    .rst_link_n              (rst_link_n),
    .smp_edges_in_smp_reset  (smp_low[3:0]),
    .smp_edges_in_link_reset (link_low[3:0]),
    .link_edges_in_smp_reset (smp_low[7:4]),
    .full_before             (1'b1),
    .request_before          (request_before),
    .smp_release_first       (u_original.g_original.u_clocks.u_smp_reset.stage1),
    .smp_rst_n               (smp_rst_n),
    .link_release_first      (u_original.g_original.u_clocks.u_link_reset.stage1),
    .link_rst_n              (link_rst_n),
    .link_alive_first        (u_original.g_original.u_clocks.u_link_in_smp.stage1),
    .link_alive              (u_original.g_original.u_clocks.u_link_in_smp.stage2),
    .smp_alive_first         (u_original.g_original.u_clocks.u_smp_in_link.stage1),
    .smp_alive               (u_original.g_original.u_clocks.u_smp_in_link.stage2),
    .gate_enable             (u_original.g_original.u_clocks.enable[6]),
    .clear_after             (u_original.u_result_fifo.clear_after),
    .write_count             (u_original.u_result_fifo.write_count),
    .write_gray              (u_original.u_result_fifo.write_gray),
    .write_enable            (u_original.u_result_fifo.write_enable),
    .full                    (u_original.u_result_fifo.full),
    .write_address           (u_original.u_result_fifo.write_address),
    .read_sync_first         (u_original.u_result_fifo.u_read_pointer_sync.stage1),
    .read_sync               (u_original.u_result_fifo.u_read_pointer_sync.stage2),
    .read_count_smp          (u_original.u_result_fifo.read_count_smp),
    .write_sync_first        (u_original.u_result_fifo.u_write_pointer_sync.stage1),
    .write_sync              (u_original.u_result_fifo.u_write_pointer_sync.stage2),
    .read_count              (u_original.u_result_fifo.read_count),
    .read_gray               (u_original.u_result_fifo.read_gray),
    .read                    (u_original.fifo_read)
  );

  // --------------------------------------------------------------------------
  // State of the two copies
  // --------------------------------------------------------------------------
  // The mutated stage follows rst_link_n through a clk_smp reset, so after
  // the release link_reset_smp falls one edge early. The difference passes on
  // to clear_after, the write-side gate enable and its latch, one edge after
  // another, while the FIFO is empty and idle. edges counts the clk_smp edges
  // from the release of smp_rst_n, the one in this step included.
  logic [4:0] edges;
  logic       write_side_empty;

  assign edges = {1'b0, released} + {4'd0, smp_rise};

  assign write_side_empty = u_original.u_result_fifo.write_count == '0
                         && u_original.u_result_fifo.write_gray == '0
                         && u_original.u_result_fifo.write_address == '0
                         && !u_original.u_result_fifo.write_enable
                         && !u_original.u_result_fifo.full
                         && u_original.u_result_fifo.read_count_smp == '0
                         && u_original.u_result_fifo.u_read_pointer_sync.stage1 == '0
                         && u_original.u_result_fifo.u_read_pointer_sync.stage2 == '0
                         && u_original.u_result_fifo.read_count == '0
                         && u_original.u_result_fifo.u_write_pointer_sync.stage1 == '0
                         && u_original.u_result_fifo.u_write_pointer_sync.stage2 == '0
                         && !u_original.fifo_read;

  always_comb begin
    if (past_valid) begin
      // Clocks and resets
      assert (u_original.g_original.u_clocks.u_smp_reset.stage1 == u_mutant.g_mutant.u_clocks.u_smp_reset.stage1);
      assert (u_original.g_original.u_clocks.u_smp_reset.stage2 == u_mutant.g_mutant.u_clocks.u_smp_reset.stage2);
      assert (u_original.g_original.u_clocks.u_link_reset.stage1 == u_mutant.g_mutant.u_clocks.u_link_reset.stage1);
      assert (u_original.g_original.u_clocks.u_link_reset.stage2 == u_mutant.g_mutant.u_clocks.u_link_reset.stage2);
      assert (u_original.g_original.u_clocks.u_smp_in_link.stage1 == u_mutant.g_mutant.u_clocks.u_smp_in_link.stage1);
      assert (u_original.g_original.u_clocks.u_smp_in_link.stage2 == u_mutant.g_mutant.u_clocks.u_smp_in_link.stage2);
      assert (u_original.g_original.u_clocks.enable[5:0] == u_mutant.g_mutant.u_clocks.enable[5:0]);
      if (smp_rst_n && edges >= 5'd2) begin
        assert (u_original.g_original.u_clocks.u_link_in_smp.stage1 == u_mutant.g_mutant.u_clocks.u_link_in_smp.stage1);
      end
      if (!smp_rst_n || edges >= 5'd3) begin
        assert (u_original.g_original.u_clocks.u_link_in_smp.stage2 == u_mutant.g_mutant.u_clocks.u_link_in_smp.stage2);
      end
      if (!smp_rst_n || edges >= 5'd4) begin
        assert (u_original.u_result_fifo.clear_after == u_mutant.u_result_fifo.clear_after);
      end
      if (!smp_rst_n || edges >= 5'd5) begin
        assert (u_original.g_original.u_clocks.enable[6] == u_mutant.g_mutant.u_clocks.enable[6]);
      end
      if ((smp_rst_n && edges >= 5'd6) || (!smp_rst_n && !clk_smp)) begin
        assert (u_original.g_original.u_clocks.u_gate_fifo.u_cell.enable_latch
                == u_mutant.g_mutant.u_clocks.u_gate_fifo.u_cell.enable_latch);
      end
      if (smp_rst_n) begin
        assert (edges != 5'd0);
      end
      if (smp_rst_n && edges <= 5'd1) begin
        assert (!u_original.g_original.u_clocks.u_link_in_smp.stage1 && !u_original.u_result_fifo.clear_after);
      end
      if (smp_rst_n && edges <= 5'd2) begin
        assert (!u_original.g_original.u_clocks.u_link_in_smp.stage2);
      end
      if (smp_rst_n && edges >= 5'd2 && edges <= 5'd3) begin
        assert (u_original.u_result_fifo.clear_after);
      end
      if (smp_rst_n && edges <= 5'd4) begin
        assert (write_side_empty);
      end

      // Gate request
      if (smp_rst_n) begin
        assert (!request_before || u_original.g_original.u_clocks.enable[6]);
        assert (!request_before || u_mutant.g_mutant.u_clocks.enable[6]);
      end

      // FIFO
      assert (u_original.u_result_fifo.write_count == u_mutant.u_result_fifo.write_count);
      assert (u_original.u_result_fifo.write_gray == u_mutant.u_result_fifo.write_gray);
      assert (u_original.u_result_fifo.write_enable == u_mutant.u_result_fifo.write_enable);
      assert (u_original.u_result_fifo.full == u_mutant.u_result_fifo.full);
      assert (u_original.u_result_fifo.write_address == u_mutant.u_result_fifo.write_address);
      if (u_original.u_result_fifo.write_enable) begin
        assert (u_original.u_result_fifo.write_word == u_mutant.u_result_fifo.write_word);
      end
      assert (u_original.u_result_fifo.u_read_pointer_sync.stage1 == u_mutant.u_result_fifo.u_read_pointer_sync.stage1);
      assert (u_original.u_result_fifo.u_read_pointer_sync.stage2 == u_mutant.u_result_fifo.u_read_pointer_sync.stage2);
      assert (u_original.u_result_fifo.read_count_smp == u_mutant.u_result_fifo.read_count_smp);
      assert (u_original.u_result_fifo.u_write_pointer_sync.stage1 == u_mutant.u_result_fifo.u_write_pointer_sync.stage1);
      assert (u_original.u_result_fifo.u_write_pointer_sync.stage2 == u_mutant.u_result_fifo.u_write_pointer_sync.stage2);
      assert (u_original.u_result_fifo.read_count == u_mutant.u_result_fifo.read_count);
      assert (u_original.u_result_fifo.read_gray == u_mutant.u_result_fifo.read_gray);
      assert (u_original.u_result_fifo.read_pending == u_mutant.u_result_fifo.read_pending);
      assert (u_original.u_result_fifo.read_valid == u_mutant.u_result_fifo.read_valid);
      assert (u_original.u_result_fifo.read_data == u_mutant.u_result_fifo.read_data);
      assert (u_original.u_result_fifo.u_fifo_lo.read_word == u_mutant.u_result_fifo.u_fifo_lo.read_word);
      assert (u_original.u_result_fifo.u_fifo_hi.read_word == u_mutant.u_result_fifo.u_fifo_hi.read_word);

      // Readout
      assert (u_original.u_readout.out_valid == u_mutant.u_readout.out_valid);
      assert (u_original.u_readout.skid_valid == u_mutant.u_readout.skid_valid);
      assert (u_original.u_readout.out_data == u_mutant.u_readout.out_data);
      assert (u_original.u_readout.skid_data == u_mutant.u_readout.skid_data);
      assert (u_original.u_readout.fifo_read == u_mutant.u_readout.fifo_read);
      assert (u_original.u_readout.read_wait == u_mutant.u_readout.read_wait);
    end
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
