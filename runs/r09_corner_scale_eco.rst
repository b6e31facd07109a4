..
   ===========================================================================
   r09_corner_scale_eco.rst
   Rebuild from the clock tree with corner-scaled parasitics
   ===========================================================================

R09 Corner-Scaled ECO
=====================

R08 traced the gap between the flow's slack and sign-off's to the corner
scale of wire capacitance. The stages from the clock tree onwards were then
rebuilt by make from the placed database of R02 (RTL of commit ed86c0d), in
two steps.

R09 ran `make finish` with the scaled SPEF in extraction and the ECO, the
split of long clock leaves in the clock tree stage (52 leaf buffers), port
buffers for the scan ports, and drivers strengthened where the extracted
slew or capacitance was over the limit. R09b took R09's routed database
through the two ECO rounds of commit 3d396a8, which add the rebalance of the
extracted tree and the 10% limit margin, in build/r09b, and finished it by
hand with the same scripts.

Cause and fix
-------------

Three causes decided the result.

1. With the scaled SPEF the routed database reads -2.30 ns of setup slack
   before the ECO. The worst nets are weak drivers on 400 um wires across a
   macro row (an a21oi_1 at 3.4 ns of slew), which repair_design leaves. The
   ECO now sizes up such a buffer or puts a strong buffer beside any other
   driver.
2. The sequencer's gated tree spans both logic channels, and its wires
   detour round the middle macro row. Extracted, its registers arrived
   0.2 ns after the rest, which set the insertion delay (2.755 ns) and the
   skew (0.606 ns). Its subtree carried a balance cell that the placement
   estimate had asked for, and the ECO removes it.
3. An ECO buffer for a macro output was placed at the macro's corner, 590 um
   from the pin (83 fF against the pin's 64 fF limit). It now stands 5 um
   off the pin's edge.

Results
-------

The figures of the two databases are given in the following table, from
`signoff run ... --only timing` and `make skew-table`.

.. list-table:: R09 against R09b (slow corner unless named)
   :header-rows: 1

   * - Figure
     - R06
     - R09
     - R09b
   * - Setup slack, func
     - -0.220 ns
     - +0.174 ns
     - +0.142 ns
   * - Hold slack, worst mode and corner
     - 0.001 ns
     - 0.008 ns
     - 0.004 ns
   * - Clock-pin slew at typical over 150 ps
     - 31 pins
     - none
     - none
   * - Slew and capacitance pins over
     - 10 and 11
     - 0 and 2
     - none
   * - Skew outside the schedule, clk_smp
     - 0.439 ns
     - 0.606 ns
     - 0.472 ns
   * - Worst scheduled pin off target
     - 0.167 ns
     - 0.200 ns
     - 0.100 ns
   * - Insertion delay clk_smp
     - 2.544 ns
     - 2.755 ns
     - 2.620 ns
   * - Hold buffers
     - 0.95%
     - 0.82%
     - 0.85%

The timing group of sign-off on R09b reads:

.. code-block:: none

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row
           epd_decoder:electrical:*: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the
           pending row ...: remove the row
   FAIL  clocks       13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row ...
   figures: setup_slack_ns=0.14174 hold_slack_ns=0.004054

Every timing item passes, and the failures are the pending rows that no
longer cover a miss, so those rows were removed. The skew table reads:

.. code-block:: none

   skew_table: PASS skew outside the schedule clk_link 0.098, clk_smp
   0.472 ns (limit 0.6), worst scheduled pin u_bank2.write_data[7]_reg/CLK
   0.100 ns off target (limit 0.15), insertion clk_smp 2.620, clk_link
   1.976 ns (limit 2.7), slow corner, build/r09b/final.odb extract

.. figure:: r09_final.png

   R09b after finish.

Not run on R09 and R09b: the groups other than timing, and GDS. Both
databases hold the RTL before the two fixes of commits 04bfb88 and 1d3fc4a,
so they are superseded by the next full rebuild. The hold margin of 4 ps is
thin, and a later change must be judged by sign-off, not by the ECO's
estimate.
