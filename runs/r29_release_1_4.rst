..
   ===========================================================================
   r29_release_1_4.rst
   Release 1.4: new RTL and a new layout, built and signed off
   ===========================================================================

R29 Release 1.4
===============

R29 is the layout of the RTL with the release-during-assignment and reset
fixes (design review cases S11 to S15), built for the 128 MHz grade in a
clone of the repository with an empty build folder, and signed off at
7.8125 and 8.333 ns. R30 is ``make spare-layout`` in a second clean clone
of the final layout commit, which rebuilt every database of R29 exactly.

How it ran
----------

The machine's build cache was empty at the start of the session, so every
stage ran from committed files. The build folder was filled by several make
invocations in one clone (/work/r29 in the session, build folder linked to
/var/cache):

==========================  =========  ==================================================
Invocation                  Commit     Result
==========================  =========  ==================================================
make finish                 5d87a9f    synthesis to the flow's GDS (stages 1 to 8)
make signoff                310c8bc    spare plan and spare stage, both sign-off runs,
                                       own checks and views of the first layout: five
                                       schedule misses and two record failures
make spare-layout           4145c00    the new schedule stage, then the spare plan and
                                       stage again on its result
signoff --record (twice)    4145c00    the figures of both configurations, committed
                                       at 4465195
make signoff                4465195    the released layout's sign-off (below)
==========================  =========  ==================================================

Between invocations only the make fragments, the spare plan script (an
import restored), the schedule stage and documents changed; the stage
runner reran exactly the stages whose inputs' content changed (8_schedule,
8_finish and every spare stage after the schedule stage was added).

Stage times (s): 1_synth 18, 2_floorplan 3, 3_pdn 4, 4_gpl 75, 4_place 88,
5_cts 821, 6_route 750, 7_eco 371, 8_close 1070, 8_schedule 731,
8_finish 16, 13_plan 35, 13_spares 231, 13_close 59, 13_finish 14.

First layout: schedule misses
-----------------------------

The first sign-off of the spare layout (at 310c8bc) passed every timing,
layout and deck check, failed the record check only on the figures that
the new layout changes (cell area 823,410 against release 1.2's 787,830
um2 at 128 MHz; at 120 MHz also setup slack 0.678 against 0.154 ns), and
the skew table failed five pins, all in bank 0::

    skew_table: FAIL 5 misses: skew outside the schedule clk_smp 0.447, clk_link 0.309 ns (limit 0.6),
      worst scheduled pin u_bank0.u_ram.u_macro/A_CLK 0.209 ns off target (limit 0.15),
      insertion clk_smp 2.641, clk_link 2.123 ns (limit 2.7)
    u_bank0.u_ram.u_macro/A_CLK     -0.500  -0.291  0.209  FAIL
    u_bank0.u_ram.u_macro/B_CLK     -0.500  -0.317  0.183  FAIL
    u_bank0.write_data[5]_reg/CLK    0.000   0.153  0.153  FAIL   (also [6], [9])

The trace of the tree at the slow corner showed the cause. Both bank 0
taps hang on clknet_2_1_0_clk_vote, a second-level node of the vote gate's
tree (1.778 ns), while bank 1's hang on the first level (1.490 ns). The
tree stage had estimated bank 0's A_CLK at -0.454 ns; routed through the
crowded datapath channel under bank 0 the node became 0.16 ns slower. The
closing rounds hasten a late pin only by taking out a delay cell of its
own or easing a balance cell above its tap, and these taps have neither,
so the rounds did not count them as misses (``scheduled pins early or
late: 0 and 0``). The three write_data registers sit under a sg13g2_buf_2
group buffer on the same subtree.

Fix: the schedule stage (flow/schedule.tcl, after the closing rounds)
moves the tap of a late pin with no delay cell up the tree while the net
above has room and the pin comes nearer its target, and a late loop
register's group buffer is sized up or, when no size is faster, bypassed
onto the leaf net. On R29::

    late pins without a delay cell: 2
    late loop registers:            17
    u_bank0.u_ram.u_macro/A_CLK               0.050 ns from its target, tap clktap_20226 raised 1 levels
    u_bank0.u_ram.u_macro/B_CLK               0.023 ns from its target, tap clktap_20227 raised 1 levels
    u_bank0.write_data[5]_reg/CLK             0.009 ns after the mean, driver clkgroup_20874 bypassed
    ... (8 group buffers bypassed, bank 0, 2 and 3)
    nets rerouted: 10
    close round 3: clean in both modes

A first version only sized the group buffers up, which left them as they
were (a larger buffer loads the leaf net more) and write_data[5] at
+0.146 ns, 4 ps inside the limit; the bypass was added before any release
figure was taken.

The schedule stage also moved the worst setup slack at 128 MHz from +0.157
to +0.276 ns: the bank 0 read path now launches 0.12 ns earlier, as the
schedule intends.

Spare stage on the final flow layout
------------------------------------

The plan (build/spares/plan/plan.rpt) and the stage, from the make log::

    registers within 150 um of a module whose flop is within 150 um of a usable leaf of the register's root: 6542 of 6695
    cells added: 2904 (2244 spare, 660 tie), 34009.1 um2
    nets: 660 tie nets, 316 nets freed beside the new cells; nets_rerouted goal 976
    spare cells added: 2904
    do-not-touch: 2772 (every spare but the flops)
    nets rerouted: 976
    spef_opens: 0 of 43864 nets leave a pin apart in build/spares/flow/13_spares_check_slow.spef
    close round 1: clean in both modes
    clock_wires: 0 clock nets with other wires, 0 gone, 0 new, of 1434 (aim: none)

Sign-off
--------

The last ``make signoff`` (commit 4465195) ran both configurations' whole
sign-off side by side::

    SIGNOFF PASS epd_decoder_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epd_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  record       21 of 21 items passed, 0 s

and the release runs (``--release``) on the same build gave the same
verdicts. Slack from the 128 MHz run, both modes, worst endpoint each:

======  ======  ===================================================  ===================================================
Mode    Corner  Setup                                                Hold
======  ======  ===================================================  ===================================================
func    slow    +0.276 ns, u_bank0 A_DOUT[8] to stored[8]_reg        +0.027 ns, u_bank2 write_data[27]_reg to B_DIN[27]
func    fast    +3.086 ns, pk_data[12] to input_data[12]_reg         +0.033 ns, control_data[2]_reg to A_DIN[34]
shift   slow    +23.122 ns                                           +0.173 ns
shift   fast    +27.161 ns                                           +0.036 ns
======  ======  ===================================================  ===================================================

At 8.333 ns the func slow setup slack is +0.797 ns; hold is the same.

Own checks on build/spares/flow/final.odb::

    xcheck: PASS 0 unknown values on pk_ready, ro_valid, scan_out and ro_data while ro_valid, over 2596 clk_smp and 2164 clk_link cycles after reset
    scan_sim: PASS 8 chains of 922, 922, 922, 922, 922, 922, 922, 241 flops traced, 6695 of 6695 scan flops chained
    skew_table: PASS skew outside the schedule clk_smp 0.461, clk_link 0.309 ns (limit 0.6), worst scheduled pin
      u_result_fifo.u_fifo_hi.u_macro/A_CLK 0.096 ns off target (limit 0.15), insertion clk_smp 2.655, clk_link 2.122 ns (limit 2.7)
    hold_share: PASS hold buffers 9618 um2 (579 hold* instances, 11 other delay cells) of 789828 um2 standard cells, 1.22%
    power_ratio: PASS idle 5.064 mW, full load 54.519 mW of standard cells, idle at 9.3% of full load, limit 15%
    check_tm2: PASS no TopMetal2 or TopVia2 shape in build/spares/flow/final.gds
    check_util: PASS utilization: 52.9% of the core, 53.0 +- 1.0% wanted
    gate_check: PASS the write-side gate stays closed after the early release (RTL, layout netlist)
    macro_hold: PASS no write-port input of the control store or the FIFO changes inside its hold time after a clk_smp reset
      (RTL, build/synth/epd_decoder.v, layout netlist)
    signoff-own: 0 of 9 checks failed
    power_ratio: PASS idle 4.886 mW, full load 51.240 mW of standard cells, idle at 9.5% of full load (120 MHz)

Every view read back with PASS (11 read-backs, none failed).

Before and after the schedule stage (skew table, func slow):

==================================  ===========  ===========
Figure                              First        Released
==================================  ===========  ===========
bank 0 A_CLK off target             0.209 ns     0.086 ns
bank 0 B_CLK off target             0.183 ns     0.061 ns
worst loop register after mean      0.153 ns     0.088 ns
worst scheduled pin                 0.209 ns     0.096 ns
skew outside the schedule clk_smp   0.447 ns     0.461 ns
insertion delay clk_smp             2.641 ns     2.655 ns
setup slack at 128 MHz              +0.157 ns    +0.276 ns
hold slack (func, slow)             +0.032 ns    +0.027 ns
==================================  ===========  ===========

Reproduction
------------

R30 is ``make spare-layout RUN_NAME=R30`` in a second clone of commit
4145c00 (the last commit that changes a stage input) with an empty build
folder, run beside R29's sign-off. Its stages took 4,575 s in all (5_cts
959, 6_route 811, 8_close 1,151, 8_schedule 732, the spare stages 330).
Every database equals R29's (SHA-256, first 16 digits):

==================================  ==================  ==================
Database                            R29                 R30
==================================  ==================  ==================
build/synth/epd_decoder.v           67e5124ea6ff6fd9    67e5124ea6ff6fd9
build/flow/5_cts.odb                a33d2090d0475504    a33d2090d0475504
build/flow/8_close.odb              932170c413a73b60    932170c413a73b60
build/flow/final.odb                ecfb003afb6f860f    ecfb003afb6f860f
build/spares/plan/spare_modules.tsv f8e3d2974e6a338a    f8e3d2974e6a338a
build/spares/flow/final.odb         35c81d62bee92d2f    35c81d62bee92d2f
==================================  ==================  ==================

The GDS files differ only in the dates of their BGNLIB and BGNSTR records:
with those blanked, both flows' final.gds hash to 2ba179847899e9e0 and
both released GDS to 0c114a3ca0c8286b.

Not run or open
---------------

The spare rehearsal ran on this layout afterwards (run R31). Design review
case S16 (a reset inside the port registers' setup time) has no fix in the
logic. The README and the release notes list what else stays open.
