..
   ===========================================================================
   r38_release_1_7.rst
   Release 1.7: antenna diodes at the SRAM macros
   ===========================================================================

R38 to R40 Release 1.7
======================

R40 is a new layout of release 1.6's RTL with an antenna diode beside each
SRAM input and beside each cell that an SRAM output drives, built from the
routing stage on and signed off at 7.8125 and 8.333 ns. It is release 1.7.
R38 rebuilt release 1.6 as the bad input of the new antenna check, and R39
was the first layout with the diodes.

Cause
-----

The router's antenna check reads the SRAMs as abstracts, and the kit's
antenna deck counts a driver's diffusion for metal that only a higher layer
joins. A stricter copy of the deck (``make antenna-strict``, Own Checks,
section 3.14) run on release 1.6's GDS finds four gates over the limit of
200::

    antenna_strict: miss  Ant.b_Metal4  ratio 235.3  u_result_fifo.u_fifo_lo.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)
    antenna_strict: stands Ant.b_Metal3 ratio 200.3  u_result_fifo.read_data[40]_reg (sg13g2_sdfrbpq_1)
    antenna_strict: FAIL 18 markers on 4 gates of .../r38/spares/flow/final.gds (8 over 220 or not a ratio,
      10 over 200 up to 220), deck 970 s

The two gates inside the FIFO macro lie 51 um above the pin of its input
A_ADDR[8] (net18804) and carry the macro's own wire. The two of
read_data[40]_reg belong to its D input, which
u_result_fifo.u_fifo_hi.u_macro/A_DOUT[8] drives; that driver joins the net
only on Metal2, so the gate's lower wires count with no diffusion. R38 is
``make spare-layout`` of be1c4af from an empty build folder; its databases
are R36's (flow final 1c52c120d53a9fab, released 62165306ae26174a).

Fix
---

macro_diodes (flow/eco_procs.tcl, 5081adc) puts an sg13g2_antennanp just
outside the halo beside each signal input of a macro and beside each cell
input that a macro output drives, where no diode lies within 30 um of the
pin or 15 um of the cell. The routing stage calls it before the first global
route (2,634 diodes at the macro pins, 294 at the cells) and again after the
repair on global routes, and every later edit calls it before legalization,
so a hold buffer put in front of a macro input gets a diode of its own.

R39 built this layout from the routing stage on. Its GDS passed the stricter
deck with no marker (941 s), but the sign-off records failed the output hold
of ro_data in shift mode at the fast corner::

    fail output_hold/shift/fast_1p32V_m40C: -0.016242 ns (at least 0),
      u_readout.out_data[63]_reg/Q to ro_data[63]; 5 of 74 endpoints miss

The output budgets take their reference pin (at_mean_arrival) when the
constraints are read, and the closing rounds read them before the
extraction, so the pin was picked on estimated wires. In a session like the
closing round's, ro_data[63] read +0.000 ns; with the constraints read again
after the SPEF it read -0.013 ns. The closing rounds (flow/close.tcl, and
flow/eco_close.tcl for the spare stage's round) now read them again after
the SPEF (fe0387c), and R40's second round repaired shift hold with 16 hold
buffers (412 nets rerouted).

Run
---

R39 and R40 ran in clones whose build folder held R38's stages up to the
clock tree.

============================  =========  ==================================================
Invocation                    Commit     Result
============================  =========  ==================================================
make spare-layout             be1c4af    R38: every stage from an empty build folder
make spare-layout             5081adc    R39: 6_route to 13_finish with the diodes
make antenna-strict           5081adc    R39's GDS: PASS, no marker, with the path fix
                                         of fe0387c; a first start wrote no report
antenna_strict.py (R38)       5081adc    R38's GDS: the deck's report, judged again
                                         with --lyrdb at fe0387c: FAIL, 18 markers
                                         on 4 gates
signoff --record (twice)      5081adc    R39: slack fails, output_hold in shift at -0.016 ns
make spare-layout             fe0387c    R40: 8_close to 13_finish
make antenna-strict           fe0387c    R40's GDS: PASS, no marker (1,091 s)
signoff --record (twice)      fe0387c    R40: the figures of both configurations,
                                         committed at ea6f219
make signoff RUN_NAME=R40     ea6f219    both runs SIGNOFF OPEN on the electrical
                                         item of clk_scan, twelve own checks
                                         pass, views read back
============================  =========  ==================================================

Stage times of R40 and R39 (s): 6_route 2371, 6_route_extract 39, 7_eco
1034 (R39), 8_close 1547, 8_schedule 178, 8_finish 28, 13_plan 70,
13_spares 527, 13_close 164, 13_finish 41. R38 ran beside them, so these
are longer than R36's. The closing rounds took one functional round (432
nets), one of shift hold (16 hold buffers, 412 nets) and a clean third.

The diodes that each stage added at the macros (the rest of the layout's
diodes come from the router's antenna repair):

=============================  ==============  ===================
Stage                          at macro pins   at driven cells
=============================  ==============  ===================
6_route, before global route   2,634           294
6_route, after repair          57              16
7_eco                          96              2
8_close, rounds 1 and 2        97, 110         2, 6
=============================  ==============  ===================

The released layout holds 3,693 sg13g2_antennanp (397 in release 1.6).

Sign-off
--------

``make signoff RUN_NAME=R40`` gave the verdict of release 1.6 in both
configurations; the port-buffer item of clk_scan, tried again, still fails
and stays in tb/pending::

    SIGNOFF OPEN epd_decoder_128 (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN epd_decoder (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The twelve own checks passed (``signoff-own: 0 of 12 checks failed``)::

    antenna_strict: PASS 0 markers on 0 gates of .../r40/spares/flow/final.gds (0 over 220 or not a ratio,
      0 over 200 up to 220), deck 987 s
    skew_table: PASS skew outside the schedule clk_smp 0.402 in func, clk_smp 0.402 in shift, clk_link 0.205
      in func, clk_link 0.205 in shift ns (limit 0.6), worst scheduled pin u_bank0.write_data[4]_reg/CLK
      0.083 ns off target (limit 0.15), insertion clk_smp 2.642 in func, clk_smp 2.645 in shift, clk_link
      1.942 in func, clk_link 1.923 in shift ns (limit 2.7), slow corner
    hold_share: PASS hold buffers 7103 um2 (425 hold* instances, 11 other delay cells) of 806782 um2
      standard cells, 0.88%, limit below 8%
    power_ratio: PASS ... idle at 9.4% of full load, limit 15%
    reset_order: control_store: PASS ... margin 0.075 ns (fast corner; 0.716 slow, 0.284 typical)

The views were built and read back, and the idle power ratio at 8.333 ns is
9.7% (4.931 and 51.098 mW). Static IR drop 0.73% (8.7 mV, VSS), clock-pin
slew 112.5 ps at typical.

Pictures
--------

The released layout:

.. image:: r40_final.png

Before and after
----------------

The figures of the released databases are given in the following table.

=================================================  ============  ============
Figure                                             R36 (1.6)     R40 (1.7)
=================================================  ============  ============
strict antenna deck, gates over 200                4             0
antenna diodes                                     397           3,693
setup slack, 7.8125 ns                             +0.051 ns     +0.009 ns
setup slack, 8.333 ns                              +0.051 ns     +0.021 ns
hold slack                                         +0.037 ns     +0.015 ns
standard-cell area with the spares                 824,890 um2   840,534 um2
wire length                                        2,458,480 um  2,482,290 um
clk_smp insertion, func and shift                  2.629, 2.633  2.642, 2.645
skew outside the schedule, clk_smp and clk_link    0.373, 0.233  0.402, 0.205
hold buffers                                       1.04%         0.88%
=================================================  ============  ============

The worst setup path at 7.8125 ns runs from u_ingest.configured_reg to
u_assign.queue_words[235]_reg; at 8.333 ns it is the reset tap's path from
u_clocks.u_smp_reset.stage2_reg to u_result_fifo.write_enable_reg under its
2.0 ns bound. The worst hold is the output hold of ro_data[56] in shift mode
at the fast corner.

Not run or unchanged
--------------------

- In the released layout 143 of the 2,718 connected macro inputs have their
  nearest diode 30.1 to 56.1 um away (median 33.4 um), and 10 driven cell
  inputs theirs over 15 um away: the legalizations after the routing stage
  moved them. Each edit therefore adds about 100 diodes beside pins that
  already have one a little farther off. The stricter deck passes on the
  result.
- The spare plan was made afresh: 131 modules, 2,882 cells, and 5,743 of
  the 6,695 registers within the reach rule (5,899 in R36). The pointer
  root has no usable leaf left, so none of its 810 registers is covered.
- The spare rehearsal was not run on this layout.
