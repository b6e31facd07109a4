..
   ===========================================================================
   r17_clean_signoff.rst
   First make signoff from a clean checkout, with the S9 fix
   ===========================================================================

R17 Clean Sign-off at f2480c3
=============================

R17 is the first `make signoff` from a clean clone (build/ an empty folder) at
commit f2480c3, whose RTL holds the fix of design review S9: the FIFO write
side's binary copy of the read pointer runs on the free-running clock. The
design inputs differ from R16's in that register alone, and every stage was
built from nothing with the thread counts of the Makefile (4, and 8 for
routing and the stages after it). `make signoff` took 93 minutes.

Stages
------

.. code-block:: none

   1_synth        17 s    42,663 cells, 31,941 logic cells
   5_cts        1041 s
   6_route      1129 s    global  setup -1.096 ns  hold -0.210 ns  tns -74.814 ns
                          repaired setup  0.001 ns  hold -0.024 ns
   7_eco         561 s    extracted setup -0.260 ns  hold -0.105 ns  tns -0.276 ns
                          660 nets rerouted, then (estimate) setup 0.232 ns
   8_close       450 s    round 1  setup -0.458 ns  hold -0.013 ns, 1 early and
                                   2 late macro pins, 34 nets rerouted
                          round 2  setup  0.154 ns  hold -0.011 ns, 11 nets
                          round 3  clean in both modes

The route's repair left the first extraction 0.260 ns short, against 1.302 ns
in R16. The closing stage needed no driver repair, balance cell or early
register step on this layout, only the schedule pins and hold.

Sign-off
--------

Every check of the whole run passed except record, which compares the main
figures with runs/signoff.csv as R16 recorded them:

.. code-block:: none

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed     (VSS 0.721 %, VDD 0.515 %)
   PASS  lvs          12 of 12 items passed, 427 s
   PASS  drc          3 of 3 items passed, 1462 s
   FAIL  record       19 of 21 items passed
           fail excepted_endpoints: 76, recorded as 82 (within 0.02)
           fail power_mw: 59.741, recorded as 61.334 (within 1.23)
   SIGNOFF FAIL epd_decoder (not signed off): 29 passed; failed: record

Both figures moved with the S9 change, the only design change since R16, so
`signoff run --only exceptions,power --record` on this build renewed them, and
commit c0dbe21 holds the result. A second clean `make signoff` at that commit
is run R18.

The binding paths are u_ingest.decode_select to u_assign.check_stop for setup
(+0.154 ns, func, slow corner) and u_pulse_table.lane_time[40] to the scan
input of u_pulse_table.pulse_times[288] for hold (+0.031 ns, func and shift,
fast corner).

The project's own checks passed on the same database:

.. code-block:: none

   skew_table: PASS skew outside the schedule clk_smp 0.368, clk_link 0.190 ns
   (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK 0.086 ns off
   target (limit 0.15), insertion clk_smp 2.653, clk_link 2.144 ns (limit 2.7)
   hold_share: PASS hold buffers 9513 um2 (562 hold* instances, 23 other delay
   cells) of 787333 um2 standard cells, 1.21%, limit below 8%
   power_ratio: PASS idle 5.093 mW, full load 51.552 mW, idle at 9.9% of full
   load, limit 15%, macros apart 0.003 and 8.906 mW, typ corner
   scan_sim: PASS 8 chains of 922 (seven) and 241 flops, 6695 of 6695 chained
   xcheck: PASS 0 unknown values after reset
   check_tm2: PASS no TopMetal2 or TopVia2 shape in the GDS
   check_util: PASS 53.0% of the core

Every view was built and read back (``views: PASS`` on the GDS, LEF, both
netlists, the SRAM test pins and the six timing models, each within
0.0010 ns of flat timing at the ports).

.. list-table:: R16 against R17 (slow corner, func unless named)
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Setup slack
     - +0.041 ns
     - +0.154 ns
   * - Hold slack, worst mode and corner
     - +0.032 ns
     - +0.031 ns
   * - Skew outside the schedule, clk_smp
     - 0.493 ns
     - 0.368 ns
   * - Worst scheduled pin off target
     - 0.088 ns
     - 0.086 ns
   * - Insertion delay clk_smp
     - 2.682 ns
     - 2.653 ns
   * - Hold share
     - 0.97%
     - 1.21%
   * - Idle over full-load power
     - 10.2%
     - 9.9%
   * - Workload power (sign-off, typical)
     - 61.33 mW
     - 59.74 mW

What failed or was not checked
------------------------------

The record check failed as stated above, so R17 is not signed off. The hold
share rose from 472 to 585 cells (562 hold buffers and 23 other delay cells),
still well within the specification's 8%.

.. figure:: r17_final.png

   R17 after finish.
