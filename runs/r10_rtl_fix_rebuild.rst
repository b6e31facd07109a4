..
   ===========================================================================
   r10_rtl_fix_rebuild.rst
   Full rebuild after the two RTL fixes, through the shift-mode hold round
   ===========================================================================

R10 Rebuild After the RTL Fixes
===============================

Commits 04bfb88 and 1d3fc4a fixed two RTL defects that the testbench review
found (design review cases S5 and S6). `make finish` then rebuilt every
stage from synthesis: 42,626 cells synthesized (nine more), the same
outline within one site (die 2332.80 x 1557.36 um), new placement and tree.

Cause and fix
-------------

The new placement put u_assign's pointer index registers far from the
pointer table, and the extracted route read -4.19 ns of setup slack before
the ECO, on chains of buf_1 cells driving 0.25 to 0.35 pF each. repair_timing
could not rebuffer those nets (RSZ-0075, makeBufferedNet failed) and stopped
at -0.77 ns. The ECO now also strengthens each driver on a failing path whose
output slew is over 0.6 ns, and a third functional round was added.

A fast-corner check that the functional rounds cannot see failed at the
first sign-off of the rebuild: output hold in shift mode (-0.022 ns on
ro_data), because clk_link's registers arrive 0.4 ns before the clk_scan mean
that the shift-mode budgets count from. A fourth round (10_shift) repairs
hold alone under the shift constraints.

The rounds read as follows in the ECO log (before is extracted, after is
the estimate at the end of the round).

.. code-block:: none

   7_eco     before setup -4.192 ns hold -0.207 ns   after -1.006 / 0.031
   8_eco     before setup -1.954 ns hold -0.083 ns   after  0.021 / 0.032
   9_eco     before setup -0.332 ns hold -0.046 ns   after  0.149 / 0.032
   10_shift  before hold (shift) -0.006 ns           after  0.030

Results
-------

A whole sign-off run was started on the result and stopped after the timing
groups, because two items failed and a further pass was needed. Its lines
follow.

.. code-block:: none

   PASS  slack        42 of 42 items passed, 164 s
   FAIL  electrical   9 of 19 items passed, 156 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst
           u_frame0.u_macro/A_ADDR[7] 2.225 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           _46348_/Y 367 fF (at most 300)
   FAIL  clocks       11 of 13 items passed, 318 s
           fail slew/func/typ_1p20V_25C: 279.89 ps (at most 150),
           u_clocks.enable[5]_reg/CLK; 13 of 6695 pins over
   PASS  gatesim      24 of 24 items passed, 413 s

Lock, design, size, bench, structure, placement, antenna, crossings, equiv,
coverage, grid, parasitics, corners, exceptions, constrained and sdc passed
too. DRC, LVS, IR, power, routing, macros, rtl, mutants and record were not
reached.

The project's own checks on the same database:

.. code-block:: none

   skew_table: FAIL 6 misses: skew outside the schedule clk_link 0.170,
   clk_smp 0.715 ns (limit 0.6), worst scheduled pin
   u_sequencer.u_control.u_macro/A_CLK 0.230 ns off target (limit 0.15),
   insertion clk_smp 2.725, clk_link 2.049 ns (limit 2.7)
   hold_share: PASS 1.28%, limit below 8%
   power_ratio: PASS idle 5.664 mW, full load 54.440 mW, 10.4%, limit 15%
   scan_sim: PASS 8 chains, 6695 of 6695 scan flops chained
   xcheck, check_tm2, check_util: PASS

Two of the misses come from the ECO itself. Each round moves a long-wire
leaf buffer halfway back to its driver, so after three rounds some stood
400 um from their registers (the clock-pin slew). The shift round repairs
hold with delay cells and then mends no driver, which left a buf_1 on a
200 um wire into a macro address pin. Both are the subject of R11.

.. figure:: r10_place.png

   R10 after placement.

.. figure:: r10_cts.png

   R10 clock tree, which R11 keeps.
