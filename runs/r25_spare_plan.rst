..
   ===========================================================================
   r25_spare_plan.rst
   Plan of release 1.3, the spare modules, on release 1.2's routed layout
   ===========================================================================

R25 Plan of the Spare Modules
=============================

R25 reads release 1.2's routed database (R24's build, final.odb SHA-256
0eb9587ea99a3531) and its skew table at the slow corner in func mode (R24's
own checks), and plans the spare set of release 1.3 before its ECO runs.
It is ``make spare-plan``: flow/spare_plan.tcl dumps the cells, rows,
blockages, Metal1 and Metal2 wires, vias and clock leaves, and
scripts/spare_plan.py places the modules and writes flow/spare_modules.tsv,
the table that the ECO stage places from. The plan was first committed at
b398448 (150 modules, 3,300 cells) and revised twice after the ECO trials
of R26 on a scratch copy, before any release build: each tie cell now
stands among the inputs that it ties, and nets longer than 250 um are kept
clear like clock nets. The figures below are the revised plan's.

Not run: any timing or routing. Wire delays are estimates from the
platform's per-micron resistance and capacitance and the slow Liberty drive
of sg13g2_inv_1; leakage is the typical Liberty's.

Reach, leaves and places
------------------------

From build/spares/plan/plan.rpt::

    reach: sg13g2_inv_1 drives 4.33 kohm at the slow corner; 311 um of wire take 0.25 ns, so the reach is 150 um (Manhattan)
    layout: ... 1670 of 42953 routed nets span more than 250 um and are kept clear like clock nets
    free sites: 717376, of which 420482 (58.6%) lie a micron clear of every wire on Metal1 and Metal2 and every via
    clock leaves: 1045; usable for a spare flop: 383; refused: 7 among the latest, 569 eight loads, 15 schedule tap, 71 scheduled register
    modules on places with at most 0 sites beside signal wires: 91, registers covered 3546
    modules on places with at most 8 sites beside signal wires: 111, registers covered 4002
    modules on places with at most 35 sites beside signal wires: 148, registers covered 5952

Clear runs long enough for the flop are many, but they lie mostly away from
the dense lanes. A try that allowed clear places only covered 3,626
registers with 84 modules, and a try on a 20 um grid with every cell free
to stand beside signal wires freed 1,051 nets. The plan takes clear places
first and admits places beside signal wires only for the registers that
clear places leave out.

Per root clock gate (registers, usable leaves, covered): assign 1112/117/1109,
fifo 93/16/93, frame 466/64/458, pointer 810/8/674, pulse 1920/8/1348,
sequencer 98/14/98, vote 1729/136/1707, window 25/4/25, clk_link mux
241/4/239, clk_smp free mux 201/12/201; 5,952 of 6,695 in all. The pulse
and pointer roots have eight usable leaves each, since their leaves were
built to eight sinks, and the lanes that hold their registers are crossed
by long nets; 738 registers have no place that could serve them at all.

Set, goals and study
--------------------

::

    cells added: 3256 (2516 spare, 740 tie), 38131.4 um2
      modules of places with at most 8 marked sites that free a net: 20, nets 31
      modules of places with at most 35 marked sites that free a net: 37, nets 384
    nets: 740 tie nets, 415 nets freed beside the new cells; nets_rerouted goal 1155
    share: 3256 of 46162 standard cells (7.1%), 38131 of 825958 um2 (4.6%)
    leakage at the typical corner: 507.9 nW added to 10728.0 nW of the standard cells (4.73%)
    release 1.1's patch and buffers, release 1.2's buffers: 36 of 110 cells absorbed within 150 um of their places

Goals written into signoff/epd_decoder_spares.toml before the release
build: cells_added exactly 3,108 (the 3,256 cells less the 148 spare
flops, which frozen.except leaves out of the figure, as a check of the
unrouted spares on a scratch copy showed); cells_removed, cells_resized and
cells_moved 0; nets_rerouted at most 1,155. The derivation, the module's
mix and the rules for the spare flops are in section 12 of the
specification.

The mapping study shows the set's limit: release 1.1's patch was dense
around the assignment unit, and 74 of its 110 cells would have found no
spare of their type within 150 um. A patch of that size stays a base-layer
change.

Plan revisions
--------------

==============  =======  =====  ======  =========  ===============================
Plan            Modules  Cells  Freed   Covered    Changed after
==============  =======  =====  ======  =========  ===============================
b398448         150      3,300  470     6,226      first plan
local ties      153      3,366  452     6,225      R26 trial 1: 116 shorts on long
                                                   tie nets
nets over 300   148      3,256  427     6,036      R26 trial 6: 10 antenna
um held                                            violations on freed nets over
                                                   300 um
nets over 250   148      3,256  415     5,952      R26 trial 7: one antenna
um held                                            violation on a freed net of
                                                   297 um
==============  =======  =====  ======  =========  ===============================
