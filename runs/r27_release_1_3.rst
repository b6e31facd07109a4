..
   ===========================================================================
   r27_release_1_3.rst
   Release 1.3: clean make signoff with the spare modules and its release run
   ===========================================================================

R27 Release 1.3
===============

R27 is ``make signoff RUN_NAME=R27`` in a clean clone of the repository
with an empty build folder, started once at 22:37:31 at commit 63cacee,
and the release run ``signoff run signoff/epd_decoder_spares.toml
--release`` on the same build.

How it ran
----------

- One invocation built release 1.0 (synthesis to finish, 67 minutes of
  stages), release 1.1's ECO (patched sources, synthesis, cones, patch
  stage 669 s, six closing rounds 1820 s, finish), release 1.2 (repair
  217 s, one closing round 54 s, finish 15 s) and release 1.3 (spare stage
  500 s, one closing round 70 s, finish 21 s, the paths, the clock-wire
  report and the spare-cell map): 127 minutes of stages. It then ran the
  spare configuration's whole sign-off (drc 2266 s of it), the eight own
  checks and the views, and ended at 01:34 with make's exit status 0:
  2 hours 57 minutes in all.
- The clone was fast-forwarded three times while it ran, each time during
  release 1.0's or 1.1's stages, whose inputs none of the new commits
  touched: to 1879a49 at 23:16 (the spare stage's extraction check, after
  the dev build of R26 found a tie net that extraction split), to 015ffd9
  at 23:34 (the configuration's recorded figures in runs/signoff.csv) and
  to 5a12ac2 at 00:07 (the rehearsal's fix). make had read its makefiles
  at 63cacee, so the spare stage ran 63cacee's recipe, with the scripts of
  1879a49: its stamp holds a digest of the older list of inputs, and a
  later make in this build folder runs that stage again.
- make spare-rehearsal, started in the same clone at 00:45, found that
  stamp out of date and began the spare stage again; it was stopped within
  a minute, before it had written anything but its log, which replaced the
  spare stage's log. 13_spares.odb and start_cells.txt, which the stage
  runner had removed, were restored from 13_spares_mend_1.odb (the file
  that the extraction check had copied to it) and from the dev build's
  identical list; the sign-off run, the release run, the own checks and
  the views read only the final database and GDS, which were untouched.
  The rehearsal ran on a copy of this build (R28), where the spare stage
  was built again and gave the same database.

Databases (SHA-256, first 16 digits):

=========================================  ==================  ===================================
Database                                   R27                 Reference
=========================================  ==================  ===================================
release 1.0, build/flow/final.odb          127ea035fb3069c3    R17, R18, R20, R21, R24
release 1.1 patch, 9_patch.odb             014a3ecc6d05b7f8    R20, R21, R24
release 1.1, build/eco/flow/final.odb      c040598881b431ed    R20, R21, R24
release 1.2, build/grade/flow/final.odb    0eb9587ea99a3531    R23, R24
release 1.3, build/spares/flow/final.odb   96ee3c86a661eb3b    R26's dev build, R28's rebuild
=========================================  ==================  ===================================

The spare stage
---------------

From the stage's reports (build/spares/flow/reports/13_spares_cells.rpt)
and the lines of its log kept in the make log::

    spare cells added: 3256
      sg13g2_a21oi_1 444, sg13g2_antennanp 148, sg13g2_buf_1 148, sg13g2_buf_4 148,
      sg13g2_dlygate4sd3_1 148, sg13g2_inv_1 296, sg13g2_inv_4 148, sg13g2_mux2_1 148,
      sg13g2_nand2_1 148, sg13g2_nor2_1 148, sg13g2_o21ai_1 296, sg13g2_sdfrbpq_1 148,
      sg13g2_tielo 740, sg13g2_xor2_1 148
    do-not-touch: 3108 (every spare but the flops)
    nets rerouted: 1155
    spef_opens: 1 of 43693 nets leave a pin apart (spare_19_tie_net_1: spare_19_nand2_0/A spare_19_diode_0/A spare_19_nand2_0/B spare_19_xor2_0/B)
    pins moved from spare_19_tie_net_1 to spare_19_tie_net_3
    spef_opens: 0 of 43693 nets leave a pin apart
    13_spares: done in 500 s

The 1,155 nets routed are the 740 tie nets and the 415 nets with a Metal1
or Metal2 wire or a via within a micron of a new cell; the router's first
route ended with no violation and no antenna miss. The closing round on the
first extraction found the block clean in both modes, the first of two
allowed.

Frozen figures against the goals set in the plan (sign-off's frozen and
goals checks):

==============  ======  ==================================================
Figure          R27     Goal
==============  ======  ==================================================
cells_added     3,108   exactly 3,108 (3,256 less the 148 listed flops)
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   1,084   at most 1,155
==============  ======  ==================================================

Sign-off counts 1,084 nets whose wires differ, fewer than the 1,155 that
the stage routed: some nets beside new cells were routed as before.

Clock nets whose wires differ from release 1.2's::

    clock_wires: 0 clock nets with other wires, 0 gone, 0 new, of 1463 (aim: none)

Worst paths of release 1.2 and release 1.3, flow STA on each release's
last extraction, one corner a session (build/grade/reports and
build/spares/reports, paths_after_*.rpt):

======  ======  =====================  =====================
Mode    Corner  Release 1.2            Release 1.3 (R27)
======  ======  =====================  =====================
func    slow    setup +0.129 ns,       setup +0.128 ns,
                hold +0.034 ns         hold +0.018 ns
func    fast    setup +3.015 ns,       setup +3.017 ns,
                hold +0.030 ns         hold +0.031 ns
shift   slow    setup +22.716 ns,      setup +22.709 ns,
                hold +0.111 ns         hold +0.111 ns
shift   fast    setup +27.152 ns,      setup +27.150 ns,
                hold +0.030 ns         hold +0.031 ns
======  ======  =====================  =====================

The worst setup path is release 1.2's. The worst hold at the slow corner
is the same endpoint in both, u_bank0.u_ram.u_macro/B_DIN[25], whose
required time rose by 10 ps: the SRAM clock pins arrive a few picoseconds
later, since neighbours of the clock wires were routed again and their
coupling changed (insertion 2.651 to 2.655 ns in the skew table).

Sign-off
--------

The whole run of signoff/epd_decoder_spares.toml::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        17 of 17 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 113 s
    PASS  crossings    6 of 6 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  exceptions   3 of 3 items passed, 214 s
    PASS  clocks       13 of 13 items passed, 214 s
    PASS  sdc          22 of 22 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  power        4 of 4 items passed, 388 s
    PASS  macros       15 of 15 items passed, 392 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  rtl          6 of 6 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 594 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  lvs          12 of 12 items passed, 809 s
    PASS  drc          3 of 3 items passed, 2266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS epd_decoder_spares: 31 passed; not applicable: rebuilt, levels, faults

The frozen check also printed ``clock_tree: frozen.except allows 148
changes``, the spare flops. The clock slew at the typical corner reads
129.8 ps (129.2 ps in release 1.2); the static drop 0.77% (9.2 mV); power on
the workload 63.57 mW.

Own checks (on build/spares/flow/final.odb, clk_smp at 7.8125 ns)::

    xcheck: PASS 0 unknown values on pk_ready, ro_valid, scan_out and ro_data while ro_valid, over 2596 clk_smp and 2164 clk_link cycles after reset; 251 of 251 words taken, 3 records
    scan_sim: PASS 8 chains of 922, 922, 922, 922, 922, 922, 922, 241 flops traced from build/spares/flow/final.odb, 6695 of 6695 scan flops chained, each shifted 256 random bits at 40 ns in shift mode
    skew_table: PASS skew outside the schedule clk_smp 0.369, clk_link 0.190 ns (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK 0.084 ns off target (limit 0.15), insertion clk_smp 2.655, clk_link 2.145 ns (limit 2.7), func mode at the slow corner, build/spares/flow/final.odb extract; table in build/spares/reports/skew_table.tsv
    hold_share: PASS hold buffers 9513 um2 (562 hold* instances, 23 other delay cells) of 787827 um2 standard cells, 1.21%, limit below 8%, build/spares/flow/final.odb; spare cells (38131 um2, 148 delay cells of 2417 um2) counted apart
    power_ratio: PASS idle 5.281 mW (build/spares/own_checks/power_ratio/idle.vcd), full load 54.876 mW (build/spares/own_checks/power_ratio/workload.vcd) of standard cells, idle at 9.6% of full load, limit 15%, macros apart 0.003 and 9.501 mW, pins annotated 100.0% and 100.0%, typ corner (sg13g2_stdcell_typ_1p20V_25C, SRAM typ_1p20V_25C), extract parasitics
    check_tm2: PASS no TopMetal2 or TopVia2 shape in build/spares/flow/final.gds; 30 vertical TopMetal1 straps 5 um wide, neighbours 10.00 to 140.00 um apart with gaps of at least 5.00 um, every second strap 150.00 to 150.00 um apart; list in build/spares/reports/tm1_straps.tsv
    check_util: PASS utilization: 52.9% of the core, 53.0 +- 1.0% wanted (build/flow/2_floorplan.odb, build/eco/synth/epd_decoder.v)
    gate_check: PASS the write-side gate stays closed after the early release (RTL, layout netlist of build/spares/flow/final.odb)
    signoff-own: 0 of 8 checks failed

Views (build/spares/views)::

    views: PASS LEF build/spares/views/epd_decoder.lef: BLOCK 2332.80 x 1557.36 um, 155 signal pins on their sides and layers, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 over the outline and on TopMetal1 between 30 supply pins (VDD 15, VSS 15), 240 VDD and 225 VSS crossings on their pins
    views: PASS LEF build/spares/views/epd_decoder.lef: BLOCK 2332.80 x 1557.36 um, 155 signal pins on their sides and layers, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 over the outline and on TopMetal1 between 30 supply pins (VDD 15, VSS 15), 240 VDD and 225 VSS crossings on their pins
    signoff: signoff/epd_decoder_spares.toml full run 'SIGNOFF PASS epd_decoder_spares: 31 passed; not applicable: rebuilt, levels, faults', own checks passed, views built

``cmp`` of release 1.2's LEF view (R24, build/grade/views/epd_decoder.lef) and
release 1.3's finds no difference.
The netlists hold 46,171 instances; 2,662 drivers have no load, 2,368 of
them spare outputs.

Release run
-----------

``signoff run signoff/epd_decoder_spares.toml --release -j 8 --out
build/signoff/epd_decoder_spares_release`` on the same build, from 00:45
beside the sign-off run, ended at 01:01::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        17 of 17 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  crossings    6 of 6 items passed, 126 s
    PASS  corners      12 of 12 items passed, 130 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  exceptions   3 of 3 items passed, 212 s
    PASS  clocks       13 of 13 items passed, 213 s
    PASS  constrained  19 of 19 items passed, 213 s
    PASS  sdc          22 of 22 items passed, 213 s
    PASS  frozen       7 of 7 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  macros       15 of 15 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 381 s
    PASS  power        4 of 4 items passed, 396 s
    PASS  routing      6 of 6 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  rtl          6 of 6 items passed, 603 s
    PASS  lvs          12 of 12 items passed, 807 s
    PASS  drc          3 of 3 items passed, 817 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS epd_decoder_spares: 31 passed; not applicable: rebuilt, levels, faults

Pictures
--------

.. image:: r27_spare_cells.png

The spare modules over the block (flow/spare_image.tcl on R27's final
database): spare gates and ties highlighted, flops in a second colour,
other cells hidden. The modules crowd the datapath channel and the
control channel, where the registers are, and stand as single modules in
the sparse areas.

.. image:: r27_final.png

The routed block with the spares (build/spares/flow/final.png).

Not run or open
---------------

- The rehearsal of a metal-only change ran on a copy of this build (R28).
- 743 registers lie outside the reach rule, 572 of the pulse root and 136
  of the pointer root (Specification, section 12.3).
