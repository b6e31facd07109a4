..
   ===========================================================================
   r11_last_fix_signoff.rst
   Last driver and clock-leaf pass, and the whole sign-off run on it
   ===========================================================================

R11 Last Fix and Sign-off
=========================

R11 is R10 with the stage 11_fix (flow/eco_fix.tcl), built by `make finish`
at commit d0c1528 from the RTL of commit 1d3fc4a, and judged by one whole
run:

.. code-block:: none

   signoff run signoff/epd_decoder.toml -j 8 --record

Cause and fix
-------------

The pass moved 8 leaf buffers whose registers saw more than 0.18 ns of slew
back to within 60 um of those registers, and upsized or buffered 32 drivers
over 90% of their slew or capacitance limit. It runs no timing repair. The
clock-pin slew then passed, but the moved leaves changed arrivals, and setup
lost 0.21 ns on the paths from the new restart register into assignment.

Results
-------

The run's lines for the checks that did not pass follow.

.. code-block:: none

   FAIL  electrical   15 of 19 items passed, 85 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
           u_sequencer.u_control.u_macro/A_CLK 0.6286 ns (at most 0.5952),
           u_frame0.u_macro/A_ADDR[7] 0.5967 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           _46304_/Y 321.4 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 91 s
           fail setup/func/slow_1p08V_125C: -0.09233 ns (at least 0),
           u_ingest.restart_reg/Q to u_assign.limit_low[24]_reg/D;
           8 of 14104 endpoints miss, by 0.292 ns in all
   PASS  lvs          12 of 12 items passed, 539 s
   PASS  drc          3 of 3 items passed, 1699 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL epd_decoder (not signed off): 27 passed; failed: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, bench, structure, placement,
parasitics, crossings, grid, corners, antenna, equiv, coverage, constrained,
clocks, exceptions, sdc, macros, gatesim, power (62.4 mW), routing, ir
(0.92% on VSS, 0.67% on VDD), rtl, mutants (28 of 30 and 16 of 20), lvs, drc
(the kit's main and extra rules) and goals. Slack and electrical show as
failed, not open, because their pending rows were written after the run had
read the pending list.

The project's own checks on the same database (`make signoff-own`):

.. code-block:: none

   skew_table: FAIL 6 misses: skew outside the schedule clk_link 0.170,
   clk_smp 0.684 ns (limit 0.6), worst scheduled pin
   u_sequencer.u_control.u_macro/A_CLK 0.250 ns off target (limit 0.15),
   insertion clk_smp 2.703, clk_link 2.052 ns (limit 2.7)
   hold_share: PASS 1.28%, limit below 8%
   power_ratio: PASS idle 5.614 mW, full load 54.340 mW, 10.3%, limit 15%
   scan_sim: PASS 8 chains, 6695 of 6695 scan flops chained
   xcheck, check_tm2, check_util: PASS

The figures of R09b, R10 and R11 are compared in the following table.

.. list-table:: R09b, R10 and R11 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - R09b
     - R10
     - R11
   * - Setup slack, func
     - +0.142 ns
     - met
     - -0.092 ns
   * - Hold slack, worst mode and corner
     - +0.004 ns
     - met
     - met
   * - Slew and capacitance pins over
     - none
     - 3 and 1
     - 2 and 1
   * - Clock-pin slew over 150 ps at typical
     - none
     - 13 pins
     - none
   * - Skew outside the schedule, clk_smp
     - 0.472 ns
     - 0.715 ns
     - 0.684 ns
   * - Worst scheduled pin off target
     - 0.100 ns
     - 0.230 ns
     - 0.250 ns
   * - Insertion delay clk_smp
     - 2.620 ns
     - 2.725 ns
     - 2.703 ns

What limits the result
----------------------

The placement of R10 and R11 spreads the sequencer's registers over both
logic channels, so its gated tree crosses the middle macro row, and the
balance that the clock tree stage builds on placement estimates no longer
holds once the detours are extracted. Each ECO round corrects part of it and
moves other arrivals, so the rounds do not converge on all targets at once.
The next step is to build the tree on parasitics that see the detours
(global-route estimates in the clock tree stage, or a placement region for
the sequencer). A setup round after this pass followed as R12.

.. figure:: r11_final.png

   R11 after finish.
