..
   ===========================================================================
   r32_release_1_5.rst
   Release 1.5: reset order at the macro write ports
   ===========================================================================

R32 to R34 Release 1.5
======================

R32 is the first layout of the RTL in which the control-store and FIFO
write enables clear from a tap of the clk_smp release synchronizer (design
review case S16), built for the 128 MHz grade from committed files in an
empty build folder. It failed sign-off's electrical check on one pin that
the closing rounds had skipped. R33 is the same RTL after the closing
rounds' fix, built on a copy of R32's stages up to routing; both sign-off
runs passed, but it missed clk_smp's insertion limit. R34 is R33 with a
schedule stage that moves far tree buffers, signed off at 7.8125 and 8.333
ns; it is release 1.5.

Cause
-----

Release 1.4 took the reset off the macro port registers, so that a reset
just after a write edge holds the macro's inputs, but their inputs come
from registers that the reset tree clears. The new own check
(``make reset-order``) times the assertion through the clear arcs at every
corner. On release 1.4's databases the control-store enable cleared
through ingest's write request long after the address inputs had changed::

    reset_order: control_store: FAIL enable cleared by 6.243 ns (u_sequencer.control_enable_reg through _71294_/Y),
      earliest port change u_sequencer.address[1]_reg/D from 3.611 ns, margin -2.632 ns
    reset_order: fifo_lo: PASS enable cleared by 2.080 ns (u_result_fifo.write_enable_reg through _71545_/Y),
      earliest port change u_result_fifo.write_word[14]_reg/D from 3.646 ns, margin 1.566 ns

(placed database of the R29 build, slow corner, ideal clocks). The FIFO's
enable cleared from a leaf of the reset tree and passed by chance; on the
released database its margin at the fast corner was 0.030 ns.

Fix
---

The enables now clear at the next edge under smp_write_rst_n, a second
driver of the synchronized reset on a kit mux that drives only the three
clears, and the func constraints hold the tap's path to 2.0 ns. A first
build without that bound (stopped after the tree stage) left the tap on one
sg13g2_inv_1 across 840 um of the core, 0.88 ns, and the check at placement
failed at the typical and fast corners (FIFO high half -0.048 and -0.187
ns). With the bound the flow buffered it, and after the tree stage every
port passed at every corner.

R32: first layout
-----------------

R32 ran in a clone with an empty build folder (/work/main in the session,
build folder linked to /var/cache).

==========================  =========  ==================================================
Invocation                  Commit     Result
==========================  =========  ==================================================
make spare-layout           347a586    synthesis to the spare layout; a first start
                                       without the tap's bound was stopped in routing
signoff --record (twice)    224e5af    the figures of both configurations, committed
                                       at bf86fb8
make signoff                bf86fb8    both sign-off runs, the ten own checks and views
==========================  =========  ==================================================

Stage times (s): 1_synth 18, 2_floorplan 3, 4_gpl 87, 4_place 83, 5_cts
802, 6_route 806, 7_eco 482, 8_close 577, 8_schedule 208, 8_finish 16,
13_plan 34, 13_spares 391, 13_close 63, 13_finish 16.

Both sign-off runs passed 29 checks and failed electrical on one pin::

    FAIL  electrical   15 of 19 items passed, 86 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ingest.ram_addr[9]_reg/Q 336.1 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_ingest.ram_addr[9]_reg/Q 301.4 fF (at most 300)

The ten own checks passed and every view read back. The reset order check
on the released database::

    reset_order: control_store: PASS enable cleared by 0.068 ns (u_sequencer.control_enable_reg through _71366_/Y),
      earliest port change u_sequencer.control_data[25]_reg/D from 0.118 ns, margin 0.050 ns
    reset_order: fifo_hi: PASS enable cleared by 0.073 ns (u_result_fifo.write_enable_reg through _71366_/Y),
      earliest port change u_result_fifo.write_word[54]_reg/D from 0.478 ns, margin 0.405 ns

(fast corner; the control store passed by 0.664 ns at slow and 0.247 ns at
typical).

Every closing round had reported no driver over the limits. The rounds
find such drivers from the timer's report and look them up in the
database, which keeps the escapes of bracketed names, so
u_ingest.ram_addr[9]_reg came back empty and was skipped. The lookup now
escapes the name, and a name that the database lacks stops the round
(4b9cecb).

R33: insertion miss
-------------------

R33 ran in a second clone with a copy of R32's build folder, in which
every stage up to routing was up to date.

==========================  =========  ==================================================
Invocation                  Commit     Result
==========================  =========  ==================================================
make spare-layout           4b9cecb    7_eco and the closing rounds; stopped after five
                                       rounds without a clean one
make spare-layout           56fe481    8_close to 13_finish with up to eight rounds
signoff --record (twice)    56fe481    the figures of both configurations, committed
                                       at 5d141a9
make signoff RUN_NAME=R33   5d141a9    both sign-off runs, the ten own checks and views
==========================  =========  ==================================================

Stage times (s): 7_eco 540, 8_close 1214, 8_schedule 424, 8_finish 14,
13_plan 39, 13_spares 379, 13_close 48, 13_finish 15. The ECO round now
strengthened 35 drivers over a limit (40 found). The closing rounds took
four functional rounds, one of shift hold (209 nets) and a clean sixth;
the schedule stage raised two taps (bank 1's A_CLK and B_CLK).

Both sign-off runs gave SIGNOFF PASS (30 checks), and nine own checks
passed; the skew table failed the insertion limit::

    skew_table: FAIL 1 misses: skew outside the schedule clk_smp 0.500, clk_link 0.222 ns (limit 0.6),
      worst scheduled pin u_bank0.write_data[22]_reg/CLK 0.090 ns off target (limit 0.15),
      insertion clk_smp 2.739, clk_link 2.018 ns (limit 2.7), func mode at the slow corner

The latest registers, of u_pass and of the lanes, hang under the clk_vote
subtree, whose buffers clkbuf_6_20__f, 6_21__f and 6_22__f stand 380 to
510 um from their loads. The wire behind clkbuf_leaf_72_clk_vote gave it
0.32 ns; no balance cell lies above those registers, so the closing rounds
had nothing to take out. R32's tree was the same, and its routing met the
limit at 2.680 ns.

The reset order check on R33::

    run  corner  port           enable_cleared_ns  port_changes_ns  margin_ns  verdict
    R33  slow    control_store  0.259              0.980            0.721      PASS
    R33  typ     control_store  0.171              0.450            0.279      PASS
    R33  fast    control_store  0.139              0.209            0.070      PASS
    R33  fast    fifo_hi        0.071              0.484            0.413      PASS

R34: released layout
--------------------

flow/schedule.tcl now moves every tree buffer more than 150 um from the
centroid of its loads, above a register past the insertion target, halfway
towards them (cdebbd2)::

    tree buffers far from their loads above late registers: 7
    clkbuf_6_21__f_clk_vote                   450.1 um from its loads, moved halfway
    clkbuf_6_22__f_clk_vote                   509.9 um from its loads, moved halfway
    nets rerouted by the schedule stage: 68
    close round 2: clean in both modes

R34 ran in a third clone with a copy of R33's build folder up to 8_close.

==========================  =========  ==================================================
Invocation                  Commit     Result
==========================  =========  ==================================================
make spare-layout           cdebbd2    8_schedule to 13_finish
signoff --record (twice)    cdebbd2    the figures of both configurations, committed
                                       at cce4910
make signoff RUN_NAME=R34   cdebbd2    both sign-off runs, the ten own checks and views,
                                       with the records of cce4910 in place
==========================  =========  ==================================================

Stage times (s): 8_schedule 419, 8_finish 20, 13_plan 44, 13_spares 431,
13_close 58, 13_finish 16. Both sign-off runs gave SIGNOFF PASS (30
checks), and all ten own checks passed::

    skew_table: PASS skew outside the schedule clk_smp 0.458, clk_link 0.222 ns (limit 0.6),
      worst scheduled pin u_bank0.write_data[8]_reg/CLK 0.104 ns off target (limit 0.15),
      insertion clk_smp 2.696, clk_link 2.005 ns (limit 2.7), func mode at the slow corner
    reset_order: control_store: PASS enable cleared by 0.139 ns (u_sequencer.control_enable_reg through _71366_/Y),
      earliest port change u_sequencer.control_data[25]_reg/D from 0.209 ns, margin 0.070 ns   (fast corner)

The insertion delay leaves 4 ps below its limit.

R35: clean rebuild
------------------

R34's stages were built in three steps, so R35 ran ``make spare-layout`` in
a clean clone of 745fcf6 with an empty build folder. It rebuilt the flow's
final.odb (8dd038c9e2ee1e6f) and the released final.odb (b46c56440601537a)
exactly. Its sign-off was not run again.

Results
-------

=======================================  ==========  ==========  ==========  ==========
Figure                                   R29 (1.4)   R32         R33         R34
=======================================  ==========  ==========  ==========  ==========
Setup slack at 7.8125 ns (ns)            +0.276      +0.078      +0.116      +0.113
Setup slack at 8.333 ns (ns)             +0.797      +0.295      +0.153      +0.161
Hold slack (ns)                          +0.027      +0.031      +0.020      +0.020
Electrical check                         PASS        FAIL        PASS        PASS
clk_smp insertion, slow (ns)             2.655       2.680       2.739       2.696
Skew outside the schedule clk_smp (ns)   0.461       0.482       0.500       0.458
Hold buffers (% of area)                 1.22        1.17        1.22        1.22
Idle power ratio at 7.8125 ns (%)        9.3         9.5         9.5         9.5
Reset order, control store, fast (ns)    -1.216      +0.050      +0.070      +0.070
Registers within spare reach             6,542       5,780       6,000       6,047
Cell area (um2)                          823,837     826,528     826,329     827,101
=======================================  ==========  ==========  ==========  ==========

The spare plan's reach fell because the pointer root's tree kept one
usable leaf (five in R29).

Not run
-------

The spare rehearsal (make spare-rehearsal) was not
run on release 1.5. No
gate-level simulation with the layout's delays sweeps a reset across a
write cycle; the reset order rests on static timing.
