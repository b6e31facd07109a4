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
  // only while almost_full is clear. In that cycle decode requests the
  // write-side gate for a record, and the trailer request for a trailer.
  // request_decode stands for what the block wires to the gate's decode
  // request. The assignment's busy flag is set in the cycle before every
  // record write (prove.py busy), an assignment starts only with its frame
  // in decode, and a release waits until assignment is neither busy nor
  // starting, so decode is high in that cycle for every allowed
  // microprogram. In release 1.1 the request is decode or the busy flag.
  logic [7:0] full_sample;
  logic [7:0] before_sample;
  logic       full_before;
  logic       request_before;

  global_sample u_full (
    .d ({7'd0, almost_full}),
    .q (full_sample)
  );

  assign full_before    = smp_rise ? full_sample[0] : before_sample[1];
  assign request_before = smp_rise ? previous[6] | previous[7] : before_sample[0];

  global_sample u_before (
    .d ({6'd0, full_before, request_before}),
    .q (before_sample)
  );

  always_comb begin
    if (write) begin
      assume (!full_before);
    end
  end

`ifndef ANY_WRITE
  always_comb begin
    if (write) begin
      assume (request_before);
    end
  end
`endif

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
  // Reset and pointer order of the original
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
    .full_before             (full_before),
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
  // Outside the first cycle of a clk_link reset the copies differ only in the
  // enable of the write-side gate and in registers that the gate holds. With
  // ALMOST_FULL these checks are assumed, as proved by the run without it.
  logic       write_side_equal;
  logic       clear_started;
  logic [9:0] original_count;
  logic [9:0] mutant_count;

  assign original_count = u_original.u_result_fifo.write_count;
  assign mutant_count   = u_mutant.u_result_fifo.write_count;

  assign write_side_equal = original_count == mutant_count
                         && u_original.u_result_fifo.write_gray == u_mutant.u_result_fifo.write_gray
                         && u_original.u_result_fifo.write_enable == u_mutant.u_result_fifo.write_enable;

  assign clear_started = !rst_link_n && !link_rst_n && !u_original.g_original.u_clocks.u_link_in_smp.stage2
                      && u_original.g_original.u_clocks.enable[6]
                      && !u_original.u_result_fifo.write_enable && !u_mutant.u_result_fifo.write_enable
                      && mutant_count == '0 && u_mutant.u_result_fifo.write_gray == '0;

`ifdef ALMOST_FULL
  `define COPY_CHECK assume
`else
  `define COPY_CHECK assert
`endif

  always_comb begin
    if (past_valid) begin
      // Clocks and resets
      `COPY_CHECK (u_original.g_original.u_clocks.u_smp_reset.stage1 == u_mutant.g_original.u_clocks.u_smp_reset.stage1);
      `COPY_CHECK (u_original.g_original.u_clocks.u_smp_reset.stage2 == u_mutant.g_original.u_clocks.u_smp_reset.stage2);
      `COPY_CHECK (u_original.g_original.u_clocks.u_link_reset.stage1 == u_mutant.g_original.u_clocks.u_link_reset.stage1);
      `COPY_CHECK (u_original.g_original.u_clocks.u_link_reset.stage2 == u_mutant.g_original.u_clocks.u_link_reset.stage2);
      `COPY_CHECK (u_original.g_original.u_clocks.u_link_in_smp.stage1 == u_mutant.g_original.u_clocks.u_link_in_smp.stage1);
      `COPY_CHECK (u_original.g_original.u_clocks.u_link_in_smp.stage2 == u_mutant.g_original.u_clocks.u_link_in_smp.stage2);
      `COPY_CHECK (u_original.g_original.u_clocks.u_smp_in_link.stage1 == u_mutant.g_original.u_clocks.u_smp_in_link.stage1);
      `COPY_CHECK (u_original.g_original.u_clocks.u_smp_in_link.stage2 == u_mutant.g_original.u_clocks.u_smp_in_link.stage2);
      `COPY_CHECK (u_original.g_original.u_clocks.enable[5:0] == u_mutant.g_original.u_clocks.enable[5:0]);
      `COPY_CHECK (u_mutant.g_original.u_clocks.enable[6]);
      `COPY_CHECK (u_mutant.g_original.u_clocks.u_gate_fifo.u_cell.enable_latch);

      // Gate request of the original
      if (smp_rst_n) begin
        `COPY_CHECK (!request_before || u_original.g_original.u_clocks.enable[6]);
        `COPY_CHECK (!u_original.u_result_fifo.write_enable || u_original.g_original.u_clocks.enable[6]);
      end
      if (!u_original.u_result_fifo.write_enable) begin
        `COPY_CHECK (u_original.u_result_fifo.write_gray == (original_count ^ (original_count >> 1)));
      end
      if (!u_mutant.u_result_fifo.write_enable) begin
        `COPY_CHECK (u_mutant.u_result_fifo.write_gray == (mutant_count ^ (mutant_count >> 1)));
      end

      // Write side
      `COPY_CHECK (write_side_equal || clear_started);
      if (u_original.u_result_fifo.write_enable) begin
        `COPY_CHECK (u_original.u_result_fifo.write_address == u_mutant.u_result_fifo.write_address);
        `COPY_CHECK (u_original.u_result_fifo.write_word == u_mutant.u_result_fifo.write_word);
      end

      // Read pointer into clk_smp
      `COPY_CHECK (u_original.u_result_fifo.u_read_pointer_sync.stage1 == u_mutant.u_result_fifo.u_read_pointer_sync.stage1);
      `COPY_CHECK (u_original.u_result_fifo.u_read_pointer_sync.stage2 == u_mutant.u_result_fifo.u_read_pointer_sync.stage2);
      `COPY_CHECK (u_original.u_result_fifo.read_count_smp == u_mutant.u_result_fifo.read_count_smp);
      `COPY_CHECK (u_original.u_result_fifo.clear_after == u_mutant.u_result_fifo.clear_after);

      // Read side and readout
      `COPY_CHECK (u_original.u_result_fifo.u_write_pointer_sync.stage1 == u_mutant.u_result_fifo.u_write_pointer_sync.stage1);
      `COPY_CHECK (u_original.u_result_fifo.u_write_pointer_sync.stage2 == u_mutant.u_result_fifo.u_write_pointer_sync.stage2);
      `COPY_CHECK (u_original.u_result_fifo.read_count == u_mutant.u_result_fifo.read_count);
      `COPY_CHECK (u_original.u_result_fifo.read_gray == u_mutant.u_result_fifo.read_gray);
      `COPY_CHECK (u_original.u_result_fifo.read_pending == u_mutant.u_result_fifo.read_pending);
      `COPY_CHECK (u_original.u_result_fifo.read_valid == u_mutant.u_result_fifo.read_valid);
      `COPY_CHECK (u_original.u_result_fifo.read_data == u_mutant.u_result_fifo.read_data);
      `COPY_CHECK (u_original.u_result_fifo.u_fifo_lo.read_word == u_mutant.u_result_fifo.u_fifo_lo.read_word);
      `COPY_CHECK (u_original.u_result_fifo.u_fifo_hi.read_word == u_mutant.u_result_fifo.u_fifo_hi.read_word);
      `COPY_CHECK (u_original.u_readout.out_valid == u_mutant.u_readout.out_valid);
      `COPY_CHECK (u_original.u_readout.skid_valid == u_mutant.u_readout.skid_valid);
      `COPY_CHECK (u_original.u_readout.out_data == u_mutant.u_readout.out_data);
      `COPY_CHECK (u_original.u_readout.skid_data == u_mutant.u_readout.skid_data);
      `COPY_CHECK (u_original.u_readout.fifo_read == u_mutant.u_readout.fifo_read);
      `COPY_CHECK (u_original.u_readout.read_wait == u_mutant.u_readout.read_wait);
`ifdef ALMOST_FULL
      assert (u_original.u_result_fifo.full == u_mutant.u_result_fifo.full);
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and FIFO contents
  // --------------------------------------------------------------------------
  always_comb begin
    if (past_valid) begin
      `COPY_CHECK (gated == gated_mutant);
      `COPY_CHECK (clk_smp_free == clk_smp_free_mutant);
      `COPY_CHECK (frame_open == frame_open_mutant);
      `COPY_CHECK (smp_rst_n == smp_rst_n_mutant);
      `COPY_CHECK (link_rst_n == link_rst_n_mutant);
      `COPY_CHECK (smp_reset_link == smp_reset_link_mutant);
`ifdef ALMOST_FULL
      assert (almost_full == almost_full_mutant);
`endif
      `COPY_CHECK (ro_valid == ro_valid_mutant);
      `COPY_CHECK (ro_data == ro_data_mutant);
      `COPY_CHECK (u_original.u_result_fifo.u_fifo_lo.word == u_mutant.u_result_fifo.u_fifo_lo.word);
      `COPY_CHECK (u_original.u_result_fifo.u_fifo_hi.word == u_mutant.u_result_fifo.u_fifo_hi.word);
    end
  end

endmodule
