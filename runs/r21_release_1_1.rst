..
   ===========================================================================
   r21_release_1_1.rst
   Clean make signoff with the ECO, and the release run of release 1.1
   ===========================================================================

R21 Clean Sign-off and Release Run of Release 1.1
=================================================

R21 is `make signoff RUN_NAME=R21` in a fresh clone with an empty build
folder, started at 03:53 on commit 7269671, the first clean run with the
ECO stage's limit of 8 closing rounds. At 05:14, while its ECO closing
rounds ran and before its sign-off run had started, the clone was
fast-forwarded to commit 5248e61, which changes only runs/signoff.csv (the
ECO configuration's recorded figures, below). Every stage ran once, in the
empty folder. `make signoff` ended at 06:33, after 160 minutes, with the
line below and no error from make (its exit status was not captured, as it
ran in the background; the line is printed only on the passing branch of
the sign-off target's test, mk/signoff.mk):

.. code-block:: none

   signoff: signoff/epd_decoder_eco.toml full run 'SIGNOFF PASS
   epd_decoder_eco: 31 passed; not applicable: rebuilt, levels, faults',
   own checks passed, views built

Recorded figures before the run
-------------------------------

runs/signoff.csv had no row for the ECO configuration, so a first whole run
would have failed its record check (as R17 did for release 1.0). The rows
were written first, from R20's build completed at commit 7269671 in a
folder of its own: make redid only the ECO closing stage there (its limit
had changed), which took six rounds, the sixth clean, and the finish stage,
and `signoff run signoff/epd_decoder_eco.toml -j 6 --record` on that build
gave:

.. code-block:: none

   PASS  frozen       7 of 7 items passed
   PASS  goals        11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2078 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS epd_decoder_eco: 30 passed; not applicable: rebuilt,
   levels, faults, record

That build's final.odb (SHA-256 c040598881b431ed) is the one that R21 then
built on its own, so the recorded figures are R21's too.

Release 1.0 rebuilt
-------------------

Release 1.0's stages gave final.odb with SHA-256 127ea035fb3069c3, the
database of R17, R18 and R20, in 67 minutes with another run beside it
(CTS 970 s, route 1310 s, ECO 876 s, closing rounds 607 s). This is the
showing that the base flow still rebuilds release 1.0 exactly at the
Makefile's thread counts (4, and 8 for routing and after).

ECO
---

The patch stage's output 9_patch.odb has SHA-256 014a3ecc6d05b7f8, as in
R20. Stage lines (build/eco/flow/logs):

.. code-block:: none

   9_eco_synth: done in 18 s
   9_eco_cones: done in 6 s       32 changed endpoints, 97 patch cells
   9_patch: done in 590 s
     cells removed as dead logic: 114 (106 cells and 8 antenna diodes)
     fanout buffers: 10
     nets rerouted: 206
     cells added: 116 (97 patch cells, 10 fanout buffers, 9 diodes)
   10_close: done in 2199 s

   round  before setup  drivers over  strengthened  diodes  after setup
   1      -0.190 ns     9             16            3       -0.149 ns
   2       0.219 ns     3              3            0        0.219 ns
   3       0.215 ns     2              2            1        0.215 ns
   4       0.230 ns     2              2            0        0.216 ns
   5       0.211 ns     1              1            0        0.211 ns
   6       0.200 ns     0 (func), 0 (shift): clean in both modes
   10_finish: done in 16 s

Rounds 1 to 5 are those of R20; the sixth, which R20's limit of five
rounds did not allow, was clean. The rounds were slow because another run
shared the machine.

Frozen figures, from the sign-off run's frozen check, against the goals set
from the patch before the ECO ran (derivation in runs/r19_eco_first.rst):

.. code-block:: none

   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   placement: frozen.except allows 106 changes (the removed cells)
   cells_added    122   goal at most 129
   cells_removed  106   goal 88 to 176
   cells_moved      0   goal at most 0
   cells_resized    0   goal at most 0
   nets_rerouted  399   goal at most 402

The 122 added cells are the 97 patch cells, the 10 fanout buffers
(buf_4) of the patch stage and 15 repair buffers (buf_8) of the closing
rounds; the frozen check counts neither the 13 antenna diodes (9 from the
patch stage, 4 from the closing rounds) nor fill cells, as a comparison of
its start and final DEF shows. Every added cell outside the patch's own
cone is a buffer or diode on a net that the patch rewired, or a repair of
such a net's slew; the ECO moved and resized no cell of release 1.0. The
patch stage reports 206 rerouted nets and the closing rounds 109 reroutes
(some of the same nets); the frozen check counts 399 nets whose wires
differ from release 1.0's. The difference was not broken down net by net.

Worst paths before and after (build/eco/reports/paths_*.rpt, `make
eco-paths`, slow corner, release 1.0's final.odb against the ECO's):

.. code-block:: none

   func setup:  0.154 ns  u_ingest.decode_select_reg -> u_assign.check_stop_reg
             -> 0.200 ns  u_assign.busy_reg -> u_pulse_table.lane_time[6]_reg
   func hold:   0.031 ns  -> 0.030 ns
   shift hold:  0.031 ns  u_pulse_table.lane_time[40]_reg ->
                          u_pulse_table.pulse_times[288]_reg -> 0.030 ns
   recovery:    3.472 ns  -> 3.474 ns
   clk_link:    1.711 ns  -> 1.711 ns

The new worst setup path starts at the assignment's busy flag, which now
joins the clock-gate requests; it has 0.200 ns of slack.

Sign-off
--------

The whole run `signoff run signoff/epd_decoder_eco.toml -j 8` inside `make
signoff` (about 30 minutes, DRC the longest at 1761 s):

.. code-block:: none

   PASS  bench        17 of 17 items passed   (twelve runs; config with S10)
   PASS  gatesim      24 of 24 items passed   (final/test=config among them)
   PASS  equiv        6 of 6 items passed     (against the patched synthesis)
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed     (placement: frozen.except
                                               allows 106 changes)
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed   (setup 0.19992 ns func slow,
                                               hold 0.029611 ns func fast)
   PASS  clocks       13 of 13 items passed   (clock-pin slew 129.2 ps typ)
   PASS  ir           2 of 2 items passed     (VSS 0.725 %, VDD 0.519 %)
   PASS  power        4 of 4 items passed     (59.76 mW on test=workload)
   PASS  mutants      2 of 2 items passed     (survivors 8, 91, 102, 106)
   PASS  lvs          12 of 12 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1761 s   (ran 862 KLayout rules)
   PASS  goals        11 of 11 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS epd_decoder_eco: 31 passed; not applicable: rebuilt,
   levels, faults

The clock-pin slew at the typical corner reads 129.2 ps at
u_clocks.enable[0]_reg/CLK, against 107.2 ps at the same pin in release
1.0 (R18). The ECO's detailed routing rerouted the wires of 13 clock nets
whose pins did not change (a comparison of the frozen check's start and
final DEF: clkleaf_net_19615, clknet_0_clk_smp_free_regs,
clknet_2_1_0_clk_assign, clknet_4_10_0_clk_frame,
clknet_4_5__leaf_clk_pointer and eight leaf nets of the frame, pointer,
pulse and vote trees). The leaf net of u_clocks.enable[0]_reg runs round
the north-west frame memory at the die's west edge and now jogs there. The
frozen check's clock_tree item keeps the tree's cells and connections, and
passed; the wires are not frozen. The skew table moved by at most 7 ps
(below).

The cause, as far as the DEF shows it for the leaf net: release 1.0 routes
clkleaf_net_19615 on Metal2 at x = 2.4 um through the channel between the
die's west edge and the north-west frame memory. The patch gave the signal
net ecodrive_net_20378 a new load (patch cell eco_5), and the router took
that net through the same channel on Metal2 at x = 1.92 um; the clock net
was ripped up and now jogs between x = 0.96 and 2.4 um there. Only three
changed nets reach that channel (the two named and _05807_). The other 12
clock nets were not traced one by one. Keeping the clock nets' wires fixed
in the patch stage's routing is the change that this points to; it was not
tried, since it would change release 1.1's layout.

Own checks
----------

From the same `make signoff`, on build/eco/flow/final.odb:

.. code-block:: none

   xcheck: PASS 0 unknown values on pk_ready, ro_valid, scan_out and
   ro_data while ro_valid, over 2596 clk_smp and 2164 clk_link cycles
   scan_sim: PASS 8 chains of 922, 922, 922, 922, 922, 922, 922, 241
   flops, 6695 of 6695 scan flops chained
   skew_table: PASS skew outside the schedule clk_smp 0.367, clk_link
   0.190 ns (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK
   0.083 ns off target (limit 0.15), insertion clk_smp 2.651, clk_link
   2.145 ns (limit 2.7)
   hold_share: PASS hold buffers 9513 um2 (562 hold* instances, 23 other
   delay cells) of 787762 um2 standard cells, 1.21%
   power_ratio: PASS idle 5.093 mW, full load 51.564 mW, 9.9% (limit 15%),
   typ corner, macros apart 0.003 and 8.906 mW
   check_tm2: PASS no TopMetal2 or TopVia2 shape
   check_util: PASS utilization: 52.9% of the core, 53.0 +- 1.0% wanted
   gate_check: PASS the write-side gate stays closed after the early
   release (RTL, layout netlist of build/eco/flow/final.odb)
   signoff-own: 0 of 8 checks failed

The skew table of this run is committed as doc/skew_table_1_1.rst.

Views
-----

`make signoff` built the views from the ECO's final database into
build/eco/views and read each one back (readback.txt):

.. code-block:: none

   views: PASS LEF: BLOCK 2332.80 x 1557.36 um, 155 signal pins
   views: PASS GDS: top cell epd_decoder, 9 SRAM instances of 3 kit layouts
   views: PASS netlist epd_decoder.v: links with 42912 instances of 56 masters
   views: PASS netlist epd_decoder_pg.v: 159090 instances of 60 masters,
   318189 supply pins on VDD or VSS and none open
   views: SPEF of 43054 nets written for slow, typ and fast
   views: PASS epd_decoder_func_slow ... shift_fast: 272 (func) and 276
   (shift) port slacks within 0.010 ns of flat timing (worst 0.0010 ns)

Release run
-----------

``signoff run signoff/epd_decoder_eco.toml --release -j 8 --out
build/signoff/epd_decoder_eco_release`` on the same build, from the same
checkout (5248e61), started at 06:20 while the own checks ran and took
about 12 minutes. It gave SIGNOFF PASS under the release bars, with the
figures of the whole run. Its DRC ran 590 of the kit's rules, since the
command leaves the kit's extra rules out of a release of over 10,000
cells; the whole run had run all 862 with 0 violations.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 472 s
   PASS  drc          3 of 3 items passed, 705 s
           note: the kit's extra rules were not run: this is a release of
           over 10,000 cells
   PASS  lvs          12 of 12 items passed, 715 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS epd_decoder_eco: 31 passed; not applicable: rebuilt,
   levels, faults

What failed or was not checked
------------------------------

Nothing failed. The 13 rerouted clock nets and the clock-pin slew of 129.2
ps (above) are listed as open in the README and the release notes. Metal
density was not checked by the sign-off command, and
the SRAM macros were checked as black boxes at their edges. The mutants
check lists four survivors (8, 91, 102, 106); the proofs of section 5 of
the Own Checks document cover them, and mutant 8 is caught by the
project's gate check, not by the bench.

.. figure:: r21_final.png

   R21 after finish: release 1.1's layout, which looks like release 1.0's.

.. figure:: r21_eco_cells.png

   R21: the cells that the ECO added, highlighted on release 1.0's
   placement (`make eco-image`).
