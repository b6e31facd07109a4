..
   ===========================================================================
   r24_release_1_2.rst
   Release 1.2: clean make signoff of the 128 MHz grade and its release run
   ===========================================================================

R24 Release 1.2
===============

R24 is ``make signoff RUN_NAME=R24`` in a clean clone of the repository
with an empty build folder, started at 14:15:49 at commit 303fd81, and the
release run ``signoff run signoff/epd_decoder_128.toml --release`` on the
same build.

How it ran
----------

- The first invocation built release 1.0 (synthesis to finish, 71 min),
  release 1.1's ECO (patched sources, synthesis, cones, patch stage 543 s,
  six closing rounds 1500 s, finish) and the grade (repair 197 s, closing
  round 51 s, finish 14 s, the paths before and after, the clock-wire
  report), 110.8 minutes of stages. The clone was fast-forwarded twice
  while it ran: to 992f490 during release 1.1's patch stage (the grade's
  scripts of R23's last try; release 1.1's scripts change only where the
  grade sets its flag), and to 15c558b during release 1.1's closing rounds
  (runs/signoff.csv with the grade's recorded figures). Every grade stage
  ran after both.
- Its sign-off sub-make then built the layout again as its prerequisite:
  the patch stage's stamp, written when that stage started, held the
  digest of the scripts before the first fast-forward, so the sub-make ran
  the stage again, with the 4 routing threads of the environment in place
  of 8. It was stopped after 16 minutes, and commit b9e8604 makes the
  sign-off sub-makes build nothing (SIGNOFF_BUILD and VIEWS_BUILD empty).
- The second invocation, ``make signoff RUN_NAME=R24`` in the same clone at
  b9e8604 from 16:53:51, ran the patch stage again at 8 threads (585 s,
  the same 9_patch.odb), found every other stage up to date by content,
  and ran the grade configuration's whole sign-off, the own checks and the
  views. The release run started at 17:09:48 beside it, on the same build,
  with its own output folder. The sign-off run ended at 17:37:48, the own
  checks at 17:47 and the views at 17:51 (make exit 0); the release run
  ended at 17:21:25, 12 minutes after it began.

Databases (SHA-256, first 16 digits):

=========================================  ==================  ===================================
Database                                   R24                 Reference
=========================================  ==================  ===================================
release 1.0, build/flow/final.odb          127ea035fb3069c3    R17, R18, R20, R21
release 1.1 patch, 9_patch.odb             014a3ecc6d05b7f8    R20, R21 (both R24 builds)
release 1.1, build/eco/flow/final.odb      c040598881b431ed    R20, R21
release 1.2, build/grade/flow/final.odb    0eb9587ea99a3531    R23's last try
=========================================  ==================  ===================================

Releases 1.0 and 1.1 are rebuilt exactly with the constraints file that
now reads clk_smp's period from CLK_SMP_PERIOD_NS, and the grade is
rebuilt exactly as R23 made it.

The grade's ECO
---------------

Repair stage on release 1.1's final database, timed at 7.8125 ns on its
last closing round's extractions (build/grade/flow/reports/11_repair_cells.rpt)::

    cells resized: 8
    place13500 sg13g2_buf_2 sg13g2_buf_4
    place15236 sg13g2_buf_1 sg13g2_buf_2
    place15238 sg13g2_buf_1 sg13g2_buf_2
    place15240 sg13g2_buf_1 sg13g2_buf_2
    place15241 sg13g2_buf_1 sg13g2_buf_2
    place15274 sg13g2_buf_2 sg13g2_buf_4
    _36062_ sg13g2_inv_1 sg13g2_inv_2
    place13501 sg13g2_buf_1 sg13g2_buf_2
    cells added: 3
    gradefix_20488 sg13g2_buf_4
    gradefix_20487 sg13g2_buf_4
    gradefix_20486 sg13g2_buf_4
    buffered drivers: 3
    nets rerouted: 20

and from its log::

      gradefix_20486   at 669.12 1292.76 um, clear of clock wires, 3.8 um from eco_7
      gradefix_20487   at 506.88 1270.08 um, clear of clock wires, 0.0 um from eco_8
      gradefix_20488   at 340.32 1443.96 um, clear of clock wires, 10.1 um from eco_10
    wires kept through the global route's end: 42933 (0 replaced)
    nets held: 42899; left free beside 11 changed cells: 34 (...)
    nets released: 42899 with their wires (42899 written back unchanged by the router), 0 routed again:

Reasons: each size is on a path of the 11 lane_time endpoints that failed
(the busy flag's buffer tree), kept because the endpoints' shortfall
against 0.08 ns fell with it; each buffer takes the net of a weak gate on
the control-store path to u_clocks.enable[6] that has no larger size;
the nets rerouted are the 20 whose pins changed (the sized cells' and the
buffered nets) and 3 of the 34 nets left free beside the changed cells.
The closing round on the first extraction found the block clean in both
modes (setup +0.129 ns, hold +0.030 ns), the first of 6 allowed.

Clock nets whose wires differ from release 1.1's::

    clock_wires: 0 clock nets with other wires, 0 gone, 0 new, of 1463 (aim: none)

Worst paths before (release 1.1 at 7.8125 ns) and after, flow STA on the
flow's extraction, one corner a session (build/grade/reports/paths_*.rpt):

======  ======  =====================  =====================
Mode    Corner  Before                 After (R24)
======  ======  =====================  =====================
func    slow    setup -0.321 ns,       setup +0.129 ns,
                hold +0.034 ns         hold +0.034 ns
func    fast    setup +3.016 ns,       setup +3.015 ns,
                hold +0.030 ns         hold +0.030 ns
shift   slow    setup +22.716 ns,      setup +22.716 ns,
                hold +0.111 ns         hold +0.111 ns
shift   fast    setup +27.152 ns,      setup +27.152 ns,
                hold +0.030 ns         hold +0.030 ns
======  ======  =====================  =====================

Before, the worst setup path was u_assign.busy_reg to
u_pulse_table.lane_time[6]_reg (-0.321 ns); after, it is
u_ingest.decode_select_reg to u_assign.check_skip_reg (+0.129 ns), a path
the grade did not change. The control-store path went from -0.218 to
+0.444 ns (R23 gives it in full).

Sign-off
--------

The whole run of signoff/epd_decoder_128.toml in the second invocation::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  bench        17 of 17 items passed, 18 s
    PASS  crossings    6 of 6 items passed, 51 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 68 s
    PASS  electrical   19 of 19 items passed, 71 s
    PASS  corners      12 of 12 items passed, 74 s
    PASS  slack        42 of 42 items passed, 74 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  frozen       6 of 6 items passed, 116 s
    PASS  exceptions   3 of 3 items passed, 136 s
    PASS  constrained  19 of 19 items passed, 136 s
    PASS  clocks       13 of 13 items passed, 136 s
    PASS  sdc          22 of 22 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  power        4 of 4 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  macros       15 of 15 items passed, 324 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  ir           2 of 2 items passed, 384 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  lvs          12 of 12 items passed, 549 s
    PASS  drc          3 of 3 items passed, 2047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS epd_decoder_128: 31 passed; not applicable: rebuilt, levels, faults


Own checks (``make signoff`` at b9e8604, on build/grade/flow/final.odb,
with clk_smp at 7.8125 ns wherever the func constraints are read)::

    xcheck: PASS 0 unknown values on pk_ready, ro_valid, scan_out and ro_data while ro_valid, over 2596 clk_smp and 2164 clk_link cycles after reset; 251 of 251 words taken, 3 records
    scan_sim: PASS 8 chains of 922, 922, 922, 922, 922, 922, 922, 241 flops traced from build/grade/flow/final.odb, 6695 of 6695 scan flops chained, each shifted 256 random bits at 40 ns in shift mode
    skew_table: PASS skew outside the schedule clk_smp 0.367, clk_link 0.190 ns (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK 0.083 ns off target (limit 0.15), insertion clk_smp 2.651, clk_link 2.145 ns (limit 2.7), func mode at the slow corner, build/grade/flow/final.odb extract; table in build/grade/reports/skew_table.tsv
    hold_share: PASS hold buffers 9513 um2 (562 hold* instances, 23 other delay cells) of 787827 um2 standard cells, 1.21%, limit below 8%, build/grade/flow/final.odb
    power_ratio: PASS idle 5.277 mW (build/grade/own_checks/power_ratio/idle.vcd), full load 54.858 mW (build/grade/own_checks/power_ratio/workload.vcd) of standard cells, idle at 9.6% of full load, limit 15%, macros apart 0.003 and 9.501 mW, pins annotated 100.0% and 100.0%, typ corner (sg13g2_stdcell_typ_1p20V_25C, SRAM typ_1p20V_25C), extract parasitics
    check_tm2: PASS no TopMetal2 or TopVia2 shape in build/grade/flow/final.gds; 30 vertical TopMetal1 straps 5 um wide, neighbours 10.00 to 140.00 um apart with gaps of at least 5.00 um, every second strap 150.00 to 150.00 um apart; list in build/grade/reports/tm1_straps.tsv
    check_util: PASS utilization: 52.9% of the core, 53.0 +- 1.0% wanted (build/flow/2_floorplan.odb, build/eco/synth/epd_decoder.v)
    gate_check: PASS the write-side gate stays closed after the early release (RTL, layout netlist of build/grade/flow/final.odb)
    signoff-own: 0 of 8 checks failed

Views (build/grade/views)::

    signoff/epd_decoder_128.toml full run 'SIGNOFF PASS epd_decoder_128: 31 passed; not applicable: rebuilt, levels, faults', own checks passed, views built
    views: PASS LEF build/grade/views/epd_decoder.lef: BLOCK 2332.80 x 1557.36 um, 155 signal pins on their sides and layers, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 over the outline and on TopMetal1 between 30 supply pins (VDD 15, VSS 15), 240 VDD and 225 VSS crossings on their pins

``cmp`` of release 1.1's LEF view (R21, build/eco/views/epd_decoder.lef) and
the grade's (build/grade/views/epd_decoder.lef) finds no difference.

Release run
-----------

``signoff run signoff/epd_decoder_128.toml --release -j 6 --out
build/signoff/epd_decoder_128_release`` on the same build, beside the
sign-off run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  bench        17 of 17 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  crossings    6 of 6 items passed, 65 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  corners      12 of 12 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  clocks       13 of 13 items passed, 165 s
    PASS  frozen       6 of 6 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 166 s
    PASS  constrained  19 of 19 items passed, 166 s
    PASS  sdc          22 of 22 items passed, 166 s
    PASS  power        4 of 4 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  macros       15 of 15 items passed, 544 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  lvs          12 of 12 items passed, 627 s
    PASS  rtl          6 of 6 items passed, 633 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS epd_decoder_128: 31 passed; not applicable: rebuilt, levels, faults


Picture
-------

The changed cells: ``make grade-image`` on R24's build gave the same
picture, byte for byte after reduction, as runs/r23_grade_cells.png: the 11
changed cells highlighted with every other standard cell hidden, in the box
round them with 40 um to spare; the band across the middle is the north-west frame memory
u_frame0. Two sized cells of the busy flag's tree (place15274 and _36062_,
near busy_reg) sit just under it, the other six at the lower left by the
pulse table's time registers, and the three buffers of the control-store
path above it. runs/r24_final.png is the whole block.

.. image:: r23_grade_cells.png

.. image:: r24_final.png
