..
   ===========================================================================
   r03_clock_tree.rst
   Clock trees with the first skew schedule
   ===========================================================================

R03 Clock trees and the first schedule
=======================================

The placed database of R02, re-placed after the assignment queue change
(commit ed86c0d) and the flow's scan_en setup exception (commit 284e5b2), was
taken through flow/cts.tcl with four threads. The script was a working
revision between commits 77323dd and 630f412 (the later commit adds the
step that puts each gate's driver back beside its gate), so `make cts` at a
later commit does not rebuild this tree exactly. The seven root gates were moved
to the centre of their sinks, the trunks run in the west column channel, and
the SRAM clock pins take their clock from tap buffers above the register
leaves, 0.5 ns early at the slow corner. After the tree the constraints were
read again, and setup and hold were repaired at the slow and fast corners.

Figures are from build/flow/reports/5_cts_clocks.rpt (placement parasitics,
so every clock figure is an estimate until the routed run).

.. list-table:: Clock trees after repair
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean (ns)
     - Skew outside the schedule (ns)
     - Insertion, late with derates (ns)
   * - clk_smp
     - slow
     - 6,453
     - 2.352
     - 0.538
     - 2.67
   * - clk_link
     - slow
     - 241
     - 1.988
     - 0.225
     - 2.274
   * - clk_smp
     - fast
     - 6,453
     - 1.154
     - 0.384
     - \-
   * - clk_link
     - fast
     - 241
     - 1.050
     - 0.189
     - \-

Every SRAM clock pin is within 0.08 ns of its -0.50 ns target at the slow
corner. The loop registers are not: the bank write-data registers lie up to
0.171 ns from their 0.00 ns target and the microprogram counter 0.238 ns
early, against the 0.15 ns limit.

::

    u_bank*.write_data*_reg/CLK           0.00    0.028    0.046    0.171    128
    u_sequencer.address*_reg/CLK          0.00   -0.201   -0.091    0.238      6
    hold buffers 388, 6336 um2 of 777476 um2 standard cells (0.81%)
    worst slack max 0.288
    worst slack min 0.050

An earlier tree on the placement before the queue change had 2.98 ns of
insertion on clk_smp; moving the gates to their sinks' centres and building
the gated trees from below brought it to 2.67 ns, inside the 2.7 ns target
with 0.03 ns to spare.

The stage ended with a Tcl error in a report line after the database was
written, so the stage runner did not stamp it; routing was started from that
database by hand. What failed: the schedule of the loop registers (above).

.. image:: r03_cts.png
   :width: 600
