..
   ===========================================================================
   r08_whole_signoff.rst
   First whole sign-off run, on the R06 database
   ===========================================================================

R08 Whole Sign-off Run
======================

The database of R06 (build/eco2, scripts of commit 19dae10) was judged by one
whole run of every group, at commit fe9f069, and its figures were written to
runs/signoff.csv:

.. code-block:: none

   signoff run signoff/epd_decoder.toml -j 4 -D flow=build/eco2 --record

The run took 37 minutes on 4 cores, DRC being the longest check (2,148 s).
Its last lines follow.

.. code-block:: none

   OPEN  electrical   12 of 19 items passed, 195 s
   OPEN  slack        41 of 42 items passed, 196 s
           fail setup/func/slow_1p08V_125C: -0.21951 ns (at least 0),
           u_ingest.decode_select_reg/Q to u_pass.fetch_index[1]_reg/D;
           10 of 14103 endpoints miss, by 1.27 ns in all
   OPEN  clocks       11 of 13 items passed, 322 s
           fail slew/func/typ_1p20V_25C: 290.15 ps (at most 150),
           u_sequencer.idle_wait_reg/CLK; 31 of 6694 pins over
   PASS  lvs          12 of 12 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 1832 s
   PASS  gatesim      24 of 24 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  mutants      2 of 2 items passed, 2206 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row
           epd_decoder:record: remove the row
   SIGNOFF FAIL epd_decoder (not signed off): 26 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults

Every group ran. Lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
parasitics, corners, sdc, constrained, exceptions, power, ir, drc, lvs and
goals pass. The record check failed only because its pending row, written
before any whole run, no longer covered a miss, and the row is removed. The
open items are those of R06: setup at the slow corner, slew and capacitance
on about 20 pins with 8 unbuffered scan ports, and the clock-pin slew of one
sequencer leaf.

Cause of the setup gap
----------------------

Sign-off extracts with the kit's rules and scales wire capacitance to each
corner (C_UNIT 1.12 at slow, 0.88 at fast). The flow wrote one unscaled SPEF
and read it at both corners. Read into one timing session on the R06
database, the three SPEFs give the slacks in the following table.

.. list-table:: Worst setup slack of the R06 database, func mode, slow corner
   :header-rows: 1

   * - Parasitics
     - Setup
     - Hold
   * - Sign-off's SPEF
     - -0.220 ns
     - 0.001 ns
   * - Flow SPEF, unscaled
     - +0.322 ns
     - -0.037 ns
   * - Flow SPEF with the corner scale
     - -0.220 ns
     - 0.001 ns

The scaled flow SPEF equals sign-off's, so the extraction itself agrees and
the whole 0.54 ns came from the scale. flow/extract.tcl and flow/views.tcl now
write one SPEF for each corner with its scale, and the ECO reads each at its
corner.
