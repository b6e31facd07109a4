// ============================================================================
// epd_gate_tb.sv
// FIFO write-side gate after a frame released during its assignment
// ============================================================================
//
// The bench's config run releases a frame while its assignment still writes
// records, then waits with no frame pending or in decode and no word to
// send, with after_early_release set. The write-side gate must be closed by
// then: any edge of its gated clock in that stretch fails. The gate does not
// show at the ports, so this wrapper watches the gate cell's output, in the
// RTL or, with GATE_NETLIST defined, in the layout netlist.

`timescale 1ns/1ps

module epd_gate_tb;

  epd_decoder_tb bench ();

`ifdef GATE_NETLIST
  wire gated_clk = bench.dut.netlist.\u_clocks.u_gate_fifo.u_cell .GCLK;
`else
  wire gated_clk = bench.dut.u_clocks.clk_fifo;
`endif

  int  quiet_edges = 0;
  int  open_edges  = 0;
  bit  opened      = 1'b0;
  real opened_ns   = 0.0;

  always @(posedge gated_clk) begin
    if (bench.after_early_release)
      open_edges++;
  end

  always @(posedge bench.clk_smp) begin
    if (bench.after_early_release) begin
      if (!opened) begin
        opened = 1'b1;
        opened_ns = $realtime;
      end
      quiet_edges++;
    end
  end

  final begin
    $display("GATE window from %0.1f ns, %0d clk_smp edges, %0d write-side gate edges",
             opened_ns, quiet_edges, open_edges);
    if (!opened || quiet_edges == 0)
      $display("GATE FAIL the run reached no stretch after the early release");
    else if (open_edges != 0)
      $display("GATE FAIL the write-side gate passed %0d edges after the assignment ended", open_edges);
    else
      $display("GATE PASS");
  end

endmodule
