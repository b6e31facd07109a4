// ============================================================================
// epd_power_tb.sv
// Activity dump of one window of a testbench run
// ============================================================================

`timescale 1ns/1ps

module epd_power_tb;

  epd_decoder_tb bench ();

  // ==========================================================================
  // Workload window
  // ==========================================================================

  // Full load runs from the first peak word taken to the last frame trailer
  // delivered.
  bit started = 1'b0;

  always @(posedge bench.clk_smp) begin
    if (!started && bench.pk_valid && bench.pk_ready && bench.pk_data[63:60] == 4'h1) begin
      started = 1'b1;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
    end
  end

  always @(posedge bench.clk_link) begin
    if (started && bench.ro_valid && bench.ro_ready && bench.ro_data[63:60] == 4'hA)
      $display("FIGURE frame_trailer_ns %0d", longint'($realtime));
  end

  // ==========================================================================
  // Dump
  // ==========================================================================

  // The run stops at the end of the window, so the file holds that window only
  initial begin : dump
    string dump_file;
    real   from_ns;
    real   to_ns;

    from_ns = 0.0;
    to_ns = 0.0;
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      void'($value$plusargs("dump_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("dump of %0.0f to %0.0f ns in %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule
