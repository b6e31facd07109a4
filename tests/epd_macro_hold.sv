// ============================================================================
// epd_macro_hold.sv
// Write-port hold check of one SRAM macro
// ============================================================================

`timescale 1ns/1ps

module epd_macro_hold #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS    = 64,
  parameter bit FIFO_ONLY    = 1'b0
) (
  input logic                    clock,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    data,
  input logic [DATA_BITS-1:0]    mask,
  input logic                    reset_n
);

  // Largest input hold of the write port at the slow corner: hold_rising of
  // A_ADDR and B_ADDR in the kit's SRAM Liberty, libraries
  // RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C and
  // RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C. Data and mask need
  // 1.219 ns, the enables 0.939 ns.
  localparam real HOLD_NS = 1.3801;

  string path;
  bit    watched;
  real   write_edge = -1.0e9;
  int    writes     = 0;
  int    resets     = 0;
  int    changes    = 0;

  // The 2P macro also serves the histogram banks, whose port B is not watched
  initial begin
    path = $sformatf("%m");
    watched = !FIFO_ONLY;
    for (int index = 0; index + 13 <= path.len(); index++)
      if (path.substr(index, index + 12) == "u_result_fifo")
        watched = 1'b1;
  end

  function automatic bit in_hold();
    return $realtime > write_edge && $realtime <= write_edge + HOLD_NS;
  endfunction

  // Pins are read before the edge's own updates
  always @(posedge clock) begin
    if (watched && enable === 1'b1 && write === 1'b1) begin
      writes++;
      write_edge = $realtime;
    end
  end

  // A registered input changes at the edge itself, in the same time step
  always @(address or data or mask or enable or write) begin
    if (watched && in_hold()) begin
      changes++;
      $display("HOLD FAIL %s: inputs changed %0.3f ns after the write edge at %0.3f ns", path,
               $realtime - write_edge, write_edge);
    end
  end

  always @(negedge reset_n) begin
    if (watched && in_hold()) begin
      resets++;
      $display("HOLD reset %0.3f ns after the write edge at %0.3f ns in %s", $realtime - write_edge, write_edge, path);
    end
  end

  final begin
    if (watched)
      $display("HOLD summary %s: %0d writes, %0d resets in hold, %0d changes in hold", path, writes, resets, changes);
  end

endmodule
