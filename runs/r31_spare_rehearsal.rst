..
   ===========================================================================
   r31_spare_rehearsal.rst
   Rehearsal of a metal-only change on release 1.4, not released
   ===========================================================================

R31 Spare Rehearsal
===================

R31 is ``make spare-rehearsal RUN_NAME=R31`` at commit 9739f74 in R29's
clone, after R29's sign-off had ended, on release 1.4's final database. Every
stage of the released layout was up to date; the rehearsal stage
(14_rehearsal, 171 s), its finish, the scratch configuration's run of the
named groups and the skew table ran.

The change
----------

From the stage's log::

    before   setup   0.276 ns  hold   0.027 ns  tns    0.000 ns
    spliced net: _11901_ into _42269_/A2, setup slack 6.624 ns
    flop spare_33_dff on leaf clknet_leaf_265_clk_vote; pair spare_33_inv_0 and spare_33_inv_1; ties released: spare_33_tie_net_0 spare_33_tie_net_3 spare_33_tie_net_4
    nets rerouted: 7 (_11901_ clknet_leaf_265_clk_vote rehearsal_net_0 rehearsal_net_1 spare_33_tie_net_0 spare_33_tie_net_3 spare_33_tie_net_4)
    after    setup   0.276 ns  hold   0.027 ns  tns    0.000 ns

Module 33's inverter pair now lies in a two-pin net with 6.6 ns of setup
slack, and its flop's clock pin sits on the leaf that the spare-cell map
gives for it. No cell was placed, moved or sized, the fill was not touched
and no diode was added. The result is build/spares/rehearsal/final.odb
(SHA-256 56a9e48ebbf4bac9).

Checks
------

``signoff run signoff/epd_decoder_rehearsal.toml --only
frozen,equiv,lvs,drc,antenna,routing,electrical,parasitics,clocks,slack``
([frozen] start release 1.4's final database, keep base_layers, ports,
pins, pin_order, outline and clock_tree, except spare_33_dff)::

    PASS  antenna      1 of 1 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        42 of 42 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  frozen       7 of 7 items passed, 91 s
    PASS  clocks       13 of 13 items passed, 108 s
    PASS  routing      6 of 6 items passed, 230 s
    PASS  lvs          12 of 12 items passed, 382 s
    PASS  drc          3 of 3 items passed, 1423 s
    SIGNOFF PARTIAL epd_decoder_rehearsal (not signed off): 10 passed; not run: ...
    skew_table: PASS skew outside the schedule clk_smp 0.461, clk_link 0.309 ns (limit 0.6), worst scheduled pin
      u_result_fifo.u_fifo_hi.u_macro/A_CLK 0.096 ns off target (limit 0.15), insertion clk_smp 2.655, clk_link 2.122 ns
    spare-rehearsal: 0 of the named groups did not pass, skew table exit 0

The run is partial by design: the groups that a metal-only change must
pass, not a sign-off. The rehearsal is not released.
