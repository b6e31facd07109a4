..
   ===========================================================================
   r28_spare_rehearsal.rst
   Rehearsal of a metal-only change on release 1.3, not released
   ===========================================================================

R28 Spare Rehearsal
===================

R28 is ``make spare-rehearsal THREADS=4 RUN_NAME=R28`` at commit 5a12ac2
on a copy of R27's build folder (R27's own folder was still in use by its
sign-off run, and the rehearsal's make would have built the spare stage
again there, as the R27 record explains). It started at 00:46.

How it ran
----------

- The spare stage's stamp in the copy held the digest of R27's older
  input list, so make built the stage again (1029 s beside R27's sign-off
  and release runs): the same extraction check moved the same four pins,
  and the stage wrote the same database as R27 (13_spares.odb and, through
  the unchanged closing round and finish, final.odb 96ee3c86a661eb3b).
  The closing round and finish were up to date.
- flow/spare_rehearsal.tcl (stage 14_rehearsal, 457 s) on a copy of
  release 1.3's final database, then the finish and GDS of the result
  (build/spares/rehearsal/final.odb, 6b96633e27a65739), the scratch
  configuration's run of the named groups, and the skew table.

The change
----------

From the stage's log::

    before   setup   0.128 ns  hold   0.018 ns  tns    0.000 ns
    spliced net: _01320_ into u_pass.staged_time\[15\]_reg/D, setup slack 3.054 ns
    flop spare_33_dff on leaf clknet_leaf_281_clk_vote; pair spare_33_inv_0 and spare_33_inv_1; ties released: spare_33_tie_net_2 spare_33_tie_net_4
    nets rerouted: 6 (_01320_ clknet_leaf_281_clk_vote rehearsal_net_0 rehearsal_net_1 spare_33_tie_net_2 spare_33_tie_net_4)
    after    setup   0.128 ns  hold   0.018 ns  tns    0.000 ns
    14_rehearsal stage took 456 s

Module 33 stands on a clear place near the vote logic. Its inverter pair
now drives u_pass.staged_time[15]_reg/D from _01320_ through
rehearsal_net_0 and rehearsal_net_1, and its flop's clock pin sits on
clknet_leaf_281_clk_vote, the leaf that the spare-cell map gives for it
(9.1 um away, four loads before and five after). The flop's D, SCD, SCE and
RESET_B stay on their tie and Q stays open. Do-not-touch was cleared on the
two inverters. No cell was placed, moved or sized, the fill was not
touched, and no diode was added; the router's result had no violation and
no antenna miss.

Checks
------

``signoff run signoff/epd_decoder_rehearsal.toml --only
frozen,equiv,lvs,drc,antenna,routing,electrical,parasitics,clocks,slack``
(the scratch configuration: [frozen] start release 1.3's final database,
keep base_layers, ports, pins, pin_order, outline and clock_tree, except
spare_33_dff)::

    PASS  antenna      1 of 1 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  clocks       13 of 13 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 133 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  routing      6 of 6 items passed, 322 s
    PASS  lvs          12 of 12 items passed, 546 s
    PASS  drc          3 of 3 items passed, 1890 s
    SIGNOFF PARTIAL epd_decoder_rehearsal (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, power, ir, corner

Every named group reads PASS; an --only run ends SIGNOFF PARTIAL by
design. The frozen check kept the base layers (the same cells on the same
sites, the fill too) and allowed the one added clock sink, the spare flop.

The skew table on the rehearsal's database (build/spares/rehearsal/reports)::

    skew_table: PASS skew outside the schedule clk_smp 0.369, clk_link 0.190 ns (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK 0.084 ns off target (limit 0.15), insertion clk_smp 2.655, clk_link 2.145 ns (limit 2.7), func mode at the slow corner, build/spares/rehearsal/final.odb extract; table in build/spares/rehearsal/reports/skew_table.tsv
    spare-rehearsal: 0 of the named groups did not pass, skew table exit 0

The figures equal release 1.3's: the flop joins a leaf below the latest
arrival, as the map's rule wants, and moved no reported figure.

Not run: the groups that the rehearsal does not name (bench, gatesim, rtl,
crossings, power, IR and the rest), and no own check but the skew table.
The rehearsal is not released.

