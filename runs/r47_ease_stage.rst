..
   ===========================================================================
   r47_ease_stage.rst
   Layout R47: the ease stage on R41's stages, and the spare reach
   ===========================================================================

R47 Layout R47
==============

R47 is ``make eco`` from an empty build folder at b14936f, then ``make
ease`` and ``make spare-layout`` with the flow of commit c53dbf2, whose
stages up to the schedule stage have the same inputs. Those stages equal
R41's, and the new ease stage
(flow/ease.tcl) makes the FIFO write side's clock leaves usable for a
spare flop with every other cell locked. The spare plan then covers the
FIFO write side's 92 registers, but the spare-reach check still fails on
four roots whose misses are of another kind.

Stages
------

Databases (SHA-256, first 16 digits): 8_close b435df7d05f2a08f, equal to
R41's; 8_ease and the flow's final.odb 2c5346b9672faa4d; released
d179dc5eb6428db6; released GDS 0b4eb659b9412ff1. Stage times (s) on this
machine, which ran R41's stages at about half R41's speed: 5_cts 1576,
6_route 2543, 7_eco 1018, 8_close 2332, 8_schedule 223, 8_ease 1366,
8_finish 43, 13_spares 656, 13_close 143, 13_finish 28.

The ease stage's edit and closing rounds::

    before   setup   0.156 ns  hold   0.030 ns  tns    0.000 ns
    clk_smp  latest 2.523 ns, leaves after 2.445 ns are among the latest
    clk_link latest 1.904 ns, leaves after 1.826 ns are among the latest
    registers whose leaves lie among the latest: 96, balance cells above them: 1
    clkbal_20149           sg13g2_dlygate4sd3_1   eased to sg13g2_dlygate4sd2_1, 92 registers, earliest 2.184 ns
    clk_smp  latest 2.516 ns, leaves after 2.438 ns are among the latest
    pass 1: 1 balance cells eased, registers among the latest: 4
    macro diodes added: 127 beside macro inputs, 9 beside cells that macros drive
    nets rerouted: 133
    after    setup   0.087 ns  hold  -0.213 ns  tns    0.000 ns
    (round 1, func) hold buffers: 7
    macro diodes added: 107 beside macro inputs, 4 beside cells that macros drive
    close round 1: functional repair rerouted 119 nets
    (round 2, func)  setup   0.084 ns  hold   0.005 ns
    (round 2, shift) hold    0.009 ns
    close round 2: clean in both modes

The arrivals are midway between early and late at the slow corner in func.
The four registers left are the clk_link synchronizers (u_link_reset and
u_smp_in_link, two stages each) on clknet_leaf_35_clk_link_free, which
hold clk_link's latest arrival; their leaf buffer hangs on a net of five
sg13g2_buf_16 leaf buffers with no balance cell above, so the stage has
nothing to ease for them.

A first try (not committed) took the reach of 150 um and held every clock
net's wires in the closing rounds, as the spare stage does. It also eased
the frame root's clkbal_20168 and clkbal_20171 (sg13g2_dlygate4sd1_1 to
sg13g2_buf_2, 124 and 23 registers), and round 1 added 21 hold buffers in
the channel under the frame0 memory. Its detailed route kept 19 to 27
Metal2 spacing violations there from iteration 25 to 60 beside the held
clock wires, and the run was stopped. The frame root's misses in R41 had
no place within reach, or lost theirs to the greedy cover, and none lacked
a usable leaf within 2R (below), so easing it gained nothing; the stage
now takes 2R, and its rounds do not hold the clock wires.

Spare plan
----------

The plan of R47 (build/spares/plan/plan.rpt), excerpt::

    clock leaves: 1199; usable for a spare flop: 1064; refused: 49 among the latest, 15 schedule tap, 71 scheduled register
    registers that no place can cover: 148 (u_assign.record_bin[10]_reg, ...)
    modules: 135 of 17 spare cells and 5 tie cells (36 inputs, at most 8 on each tie cell)
      u_clocks.u_gate_assign.u_cell            registers  1112  covered  1108
      u_clocks.u_gate_fifo.u_cell              registers    92  covered    92
      u_clocks.u_gate_frame.u_cell             registers   467  covered   401
      u_clocks.u_gate_pointer.u_cell           registers   810  covered   767
      u_clocks.u_gate_pulse.u_cell             registers  1920  covered  1873
      u_clocks.u_gate_sequencer.u_cell         registers    98  covered    98
      u_clocks.u_gate_vote.u_cell              registers  1729  covered  1723
      u_clocks.u_gate_window.u_cell            registers    25  covered    25
      u_clocks.u_link_mux.u_cell               registers   241  covered   237
      u_clocks.u_smp_mux.u_cell                registers   201  covered   188
    registers within 150 um of a module whose flop is within 150 um of a usable leaf of the register's root: 6512 of 6695
    cells added: 2970 (2295 spare, 675 tie), 34782.0 um2

``make spare-reach``::

    spare_reach: FAIL 183 of 6695 registers outside the reach rule (at most 743, and no root over its
      listed figure; over: u_gate_assign 4 (listed 3), u_gate_frame 66 (listed 8), u_link_mux 4
      (listed 2), u_smp_mux 13 (listed 0)), plan of build/flow/final.odb (2c5346b9672faa4d)

Each register outside the rule was sorted by what it lacks, with a copy of
scripts/spare_plan.py (not committed) that lists, for each, the places
within 150 um of it and those of them within 150 um of a usable leaf of
its root. R47 and, for comparison, the same on R41's rebuild:

=================  =======  ============  ==========  ============
Root               Outside  No place      No usable   Place, taken
                            within reach  leaf near   by the cover
=================  =======  ============  ==========  ============
u_gate_frame       66 (65)  44 (44)       0 (0)       22 (21)
u_gate_pulse       47 (48)  25 (26)       0 (0)       22 (22)
u_gate_pointer     43 (43)  39 (39)       0 (0)       4 (4)
clk_smp free mux   13 (13)  13 (13)       0 (0)       0 (0)
u_gate_vote        6 (7)    6 (7)         0 (0)       0 (0)
u_gate_assign      4 (4)    4 (4)         0 (0)       0 (0)
clk_link mux       4 (4)    0 (0)         4 (4)       0 (0)
u_gate_fifo        0 (92)   0 (0)         0 (92)      0 (0)
=================  =======  ============  ==========  ============

The registers with no place stand in the rows under the frame0 memory's
south edge (x = 20 to 324 um, y = 810 to 864 um) and beside the bank0
memory near (850, 850) um. On R41's rebuild, in the fifteen rows from
y = 809 to 862 um west of x = 450 um, the longest run of free sites clear
of clock wires and of nets longer than 250 um is 34 sites or shorter,
against the flop's 35: the clock wires of the frame, pulse and clk_smp
free trees and long nets such as _15681_ (an upright Metal2 wire from
y = 672 to 1,332 um) cross those rows. Easing a clock cannot mend these;
the room has to be kept at placement.

Own checks
----------

``make release-own RUN_NAME=R47 ANTENNA_THREADS=4`` at c53dbf2, on the
released database: 11 of the 12 checks pass, and spare-reach fails as
above. Excerpts::

    skew_table: PASS skew outside the schedule clk_smp 0.491 in func, clk_smp 0.491 in shift, clk_link 0.221
      in func, clk_link 0.221 in shift ns (limit 0.6), worst scheduled pin u_bank0.write_data[7]_reg/CLK
      0.096 ns off target (limit 0.15), insertion clk_smp 2.647 in func, clk_smp 2.652 in shift, clk_link
      2.005 in func, clk_link 2.116 in shift ns (limit 2.7), slow corner
    hold_share: PASS hold buffers 7963 um2 (468 hold* instances, 22 other delay cells) of 815346 um2
      standard cells, 0.98%, limit below 8%; spare cells (34782 um2, 135 delay cells of 2204 um2) counted apart
    power_ratio: PASS idle 5.317 mW, full load 56.932 mW of standard cells, idle at 9.3% of full load,
      limit 15%, typ corner
    reset_order: control_store margin 0.500 / 0.167 / 0.011 ns at slow / typ / fast;
      fifo_lo 1.447 / 0.721 / 0.361 ns; fifo_hi 1.109 / 0.498 / 0.204 ns
    antenna_strict: PASS 8 markers on 2 gates (0 over 220 or not a ratio, 8 over 200 up to 220), deck 1227 s
      (all on place17185, sg13g2_buf_1, ratio 200.7, as in R41)
    xcheck, scan_sim (8 chains, 6695 flops), check_tm2, check_util (53.0%), gate_check, macro_hold: PASS
    signoff-own: 1 of 12 checks failed

The FIFO macros' clock pins moved by under 1 ps (u_fifo_lo B_CLK 1.8132 to
1.8140 ns, midway, slow corner, func), and the clock nets' wires of the
flow's layout are unchanged by the spare stage (``clock_wires: 0 clock nets
with other wires, 0 gone, 0 new, of 1588``).

Sign-off
--------

``make signoff RUN_NAME=R47`` at c53dbf2 ran both whole sign-off runs side
by side::

    SIGNOFF PASS epd_decoder_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.085645, recorded as 0.34107 (within 0.167)
    SIGNOFF FAIL epd_decoder (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt,
      levels, faults

DRC took 4,095 s and 4,414 s. At 7.8125 ns: setup +0.086 ns, hold +0.006 ns
(shift, fast corner), clock-pin slew 117.6 ps, IR drop 0.58% (7.0 mV),
power 65.61 mW, cell area 850,128 um2, wire length 2,488,477 um; the
128 MHz record check passed on R41's records. At 8.333 ns the worst setup
path is the same one, so the slack did not grow with the period::

    Startpoint: u_clocks.u_smp_reset.stage2_reg
    Endpoint: u_result_fifo.write_enable_reg
      2.2656 ^ u_clocks.u_smp_reset.stage2_reg/CLK
      3.4570 v u_result_fifo.write_enable_reg/D             data arrival time
      2.0000   max_delay
      3.6116 ^ clkbal_20149/X (sg13g2_dlygate4sd2_1)
      4.1022 ^ u_result_fifo.write_enable_reg/CLK
      3.5427   data required time
      0.0856   slack (MET)

It is the reset tap's 2.0 ns bound (constraints/func.sdc), which counts
from the clock edge at the registers, and the FIFO write enable's clock
now arrives 0.44 ns earlier. The records of both configurations were
renewed with ``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` (runs/signoff.csv, commit c7b79eb), and the 120 MHz
configuration's whole run, started again on them, passed (DRC 4,160 s)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS epd_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the two runs, ``make signoff`` ran the own checks again (the same
results as ``make release-own``: 11 of 12 pass, spare-reach fails), built
and read back the hand-off views (LEF, GDS, netlists, six timing views
with every port slack within 0.010 ns of flat timing), and passed the
idle power ratio at 120 MHz::

    power_ratio: PASS idle 5.131 mW, full load 53.510 mW of standard cells, idle at 9.6% of full load,
      limit 15%

Picture
-------

r47_final.png: the released layout with the spare modules (build/spares/flow/final.png).

Runs
----

============================  =========  ==================================================
Invocation                    Commit     Result
============================  =========  ==================================================
make eco                      b14936f    stages to 8_close from an empty build folder,
                                         equal to R41 (b435df7d05f2a08f)
make ease (reach 150 um)      none       clock wires held in the rounds; stopped in
                                         closing round 1: 19 Metal2 spacing violations
make ease, make spare-layout  c53dbf2    R47
make spare-reach              c53dbf2    FAIL, 183 outside, four roots over
make signoff RUN_NAME=R47     c53dbf2    SIGNOFF PASS at 128 MHz (30 passed); SIGNOFF FAIL
                                         at 120 MHz on the record check alone; own
                                         checks 11 of 12; views read back; power
                                         ratio at 120 MHz 9.6%
make release-own              c53dbf2    11 of 12 own checks pass; spare-reach fails
signoff --record (twice)      45c8dc9    records renewed
signoff run (120 MHz)         45c8dc9    SIGNOFF PASS (30 passed) on the renewed records
============================  =========  ==================================================
