..
   ===========================================================================
   r23_grade_eco.rst
   The 128 MHz grade's ECO developed on R21's release 1.1
   ===========================================================================

R23 Timing ECO of the 128 MHz Grade on R21's Build
==================================================

R23 runs the grade's ECO stages (mk/grade.mk: 11_repair, 12_close,
12_finish, the clock-wire report and the paths before and after) on the
build of R21: release 1.1's final database, SHA-256 c040598881b431ed, with
its last closing round's extractions. The stages ran with the commands that
make gives them (``make -n`` of the grade's targets), in a build folder
whose release 1.0 and 1.1 stages are R21's: a make there would first have
rebuilt releases 1.0 and 1.1 for the changed constraints file, which the
clean run R24 does. Each try below is one run of the stages; the scripts of
the last one are those of commit 992f490, and on its result
``signoff run signoff/epd_decoder_128.toml --only frozen,slack`` gave the
figures quoted, and the full run with ``--record`` wrote the grade's rows
of runs/signoff.csv.

Six things were decided on the way.

1. The control-store path: buffers beside the weak gates
--------------------------------------------------------

The plan (R22) put an sg13g2_buf_8 halfway along the nets of the three weak
gates on the control-store path (eco_10, eco_8, eco_7). On the first
closing round's extraction the path had gained only 0.11 ns (-0.105 ns),
since each gate still drove half of its long wire; the round added one more
buffer, and the second round found -0.076 ns with nothing left to change,
so the closing script stopped with its new error::

    eco_close: round 2 changed nothing in func mode, but setup is -0.0757 ns and hold 0.0296 ns

Release 1.1's closing rounds reported 'clean in both modes' in that case;
tests/eco_close/test_settled.sh fails on that script (2 of 4 cases) and
passes on the new one. The second try puts an sg13g2_buf_4 beside each
weak gate, so that the gate drives only the buffer's input. The repair then
makes the plan's changes (8 sizes, 3 buffers, 20 nets whose pins change),
and the first closing round finds the block clean in both modes.

2. Clock nets held while the router works
-----------------------------------------

Release 1.1's ECO routing moved the wires of 13 clock nets whose pins did
not change. The grade detaches each held net's wire while the detailed
router works, lets its shapes stand as special wires of the net, and
attaches the wire again afterwards (flow/grade_procs.tcl). Tries on release
1.1's database:

=====  ==============================================  ====================================
Try    Hold                                            Outcome
=====  ==============================================  ====================================
a      clock nets as special wires, guides kept        DRT-0218 (guide not connected) on
                                                       the held nets; stopped
b      guides cleared                                  2,019 spacing markers, each at a
                                                       held segment's end 0.1 um too long:
                                                       the router extends a special
                                                       rectangle by half its width
c      segments given centre to centre                 9 markers with nothing else
                                                       changed; DRT-0300 (preferred access
                                                       point not found) on the held nets'
                                                       pins once routing ended
d      access points computed before the hold, the     every clock wire given back
       route reusing them (-no_pin_access)             unchanged when nothing else is
                                                       routed; in the grade's repair 5
                                                       clock leaf nets rewired round the
                                                       buffer beside eco_10, and 102 nets
                                                       rerouted by the frozen check
e      as d, the cells' pins taken off the held nets   20,862 markers in the first
                                                       iteration (pins of no net against
                                                       the held wires); stopped. Taking
                                                       the ports off as well stopped the
                                                       router with signal 11
=====  ==============================================  ====================================

Try d is the hold that the grade keeps.

3. Only the nets that changed are routed
----------------------------------------

Try d's 102 rerouted nets missed the nets_rerouted goal (at most 60, set
from the plan's 20). Three tries followed, each judged by the frozen
check's figure:

- every routed net held, not only the clock nets: the router stopped
  clearing markers at 8 shorts, each where a sized buffer's new pin lay
  under a held wire of another net; stopped.
- every net held but those with a wire on Metal1 or Metal2, or a via,
  within 1 um of a changed cell (34 nets, 2 of them clock leaves): 66
  nets rerouted. The router found 87 nets without a wire when it began,
  67 more than the repair had changed: the global router's incremental
  end destroys the wires of nets that it routes again, and the detailed
  router then routed them afresh.
- as before, and every wire kept off its net through the global router's
  incremental end and put back afterwards: the router found only the 20
  changed nets to route, the markers went 56, 9, 8, 0, every one of the
  42,899 held nets came back with its wire unchanged, and the frozen check
  counted **23 nets rerouted**, the 20 and three of the nets left free
  beside changed cells.

4. New buffers clear of the clock wires
---------------------------------------

With the hold of try d, the router still rewired clkleaf_net_19616, whose
Metal2 wire ran over the pins of the buffer beside eco_10. Each new buffer
now goes to the nearest free sites, within 40 um and three rows of its
driver, whose box with a micron to spare meets no clock wire on Metal1 or
Metal2 and no clock via: gradefix_20488 stands 10.1 um from eco_10, the
other two beside their gates. The clock-wire report then gives::

    clock nets in build/grade/reports/clock_wires_1_1.tsv: 1463; in build/grade/reports/clock_wires_1_2.tsv: 1463
    clock nets whose wires differ: 0
    cells added or of another master: 11
    clock_wires: 0 clock nets with other wires, 0 gone, 0 new, of 1463 (aim: none)

5. Result of the last try
-------------------------

Repair stage (11_repair, 295 s at 8 threads): the plan's 8 sizes, the
three sg13g2_buf_4 gradefix_20486 to 20488 beside or near eco_7, eco_8 and
eco_10, 20 nets routed, 42,933 wires kept through the global route's end,
no antenna diode. Closing rounds (12_close, 67 s): round 1 clean in both
modes, setup +0.129 ns and hold +0.030 ns in func, hold +0.030 ns in shift.

Sign-off figures on this database (``--only frozen,slack``): frozen PASS
(ports, pins, pin order, outline, clock tree, placement of release 1.1)
with cells_added 3, cells_removed 0, cells_resized 8, cells_moved 0 and
nets_rerouted 23, all within the goals (6, 0, 16, 0, 60); slack PASS, 42
of 42 items, setup +0.129 ns and hold +0.030 ns.

The control-store path after the ECO (func, slow corner, last closing
extraction, ``report_checks -to u_clocks.enable[6]_reg/D``)::

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_smp (rise edge)
                                2.018    2.018   clock network delay (propagated)
                       0.084    0.000    2.018 ^ u_sequencer.u_control.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
         2    0.040    0.158    5.538    7.555 ^ u_sequencer.u_control.u_macro/A_DOUT[16] (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1    0.005    0.114    0.189    7.744 ^ eco_10/Y (sg13g2_xnor2_1)
         1    0.051    0.103    0.234    7.978 ^ gradefix_20488/X (sg13g2_buf_4)
         1    0.004    0.156    0.127    8.105 v eco_8/Y (sg13g2_o21ai_1)
         1    0.021    0.051    0.192    8.297 v gradefix_20487/X (sg13g2_buf_4)
         1    0.020    0.036    0.129    8.426 v ecofix_20475/X (sg13g2_buf_8)
         1    0.005    0.221    0.199    8.625 ^ eco_7/Y (sg13g2_nor4_2)
         1    0.035    0.084    0.267    8.893 ^ gradefix_20486/X (sg13g2_buf_4)
                       0.085    0.005    8.898 ^ u_clocks.enable[6]_reg/D (sg13g2_sdfrbpq_1)
                                         8.898   data arrival time
    
                                7.812    7.812   clock clk_smp (rise edge)
                                2.040    9.853   clock network delay (propagated)
                               -0.250    9.603   clock uncertainty
                                0.077    9.680   clock reconvergence pessimism
                                         9.680 ^ u_clocks.enable[6]_reg/CLK (sg13g2_sdfrbpq_1)
                               -0.338    9.342   library setup time
                                         9.342   data required time
    ---------------------------------------------------------------------------------
                                         9.342   data required time
                                        -8.898   data arrival time
    ---------------------------------------------------------------------------------

The plan's endpoints after the ECO (func, slow corner, last closing
extraction; before: R22)::

    u_pulse_table.lane_time[6]_reg/D     -0.321  ->  +0.426
    u_pulse_table.lane_time[1]_reg/D     -0.303  ->  +0.303
    u_pulse_table.lane_time[2]_reg/D     -0.274  ->  +0.344
    u_pulse_table.lane_time[7]_reg/D     -0.219  ->  +0.284
    u_clocks.enable[6]_reg/D             -0.218  ->  +0.444
    u_pulse_table.lane_time[3]_reg/D     -0.196  ->  +0.337
    u_pulse_table.lane_time[0]_reg/D     -0.106  ->  +0.138
    u_pulse_table.lane_time[10]_reg/D    -0.101  ->  +0.180
    u_pulse_table.lane_time[4]_reg/D     -0.094  ->  +0.418
    u_pulse_table.lane_time[16]_reg/D    -0.074  ->  +0.136
    u_pulse_table.lane_time[5]_reg/D     -0.061  ->  +0.149
    u_pulse_table.lane_time[8]_reg/D     -0.002  ->  +0.209

The control-store path gained 0.662 ns, more than the plan's estimate of
0.3 to 0.5 ns. The worst setup endpoint is now u_assign.check_skip_reg
(+0.129 ns, from u_ingest.decode_select_reg), which release 1.1 already
had at that margin at 7.8125 ns.

Worst paths before (R22) and after (flow STA on the flow's extraction, one
corner a session, ``make grade-paths``):

======  ======  =====================  =====================
Mode    Corner  Before (release 1.1)   After (R23)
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

6. Own checks and views at the grade
------------------------------------

On try d's database, before the last three changes, the eight own checks
passed with the grade's variables (``make signoff-own``: xcheck, scan_sim,
skew_table, hold_share, power_ratio with the bench at 7.8125 ns, check_tm2,
check_util, gate_check), and the views were built and read back with
clk_smp at 7.8125 ns in the SDC views (``create_clock -name clk_smp
-period 7.8125``, the reset and pointer bounds at 7.8125 ns); the LEF was
the same as release 1.1's, byte for byte. The clean run R24 runs them on
the final database.

Picture
-------

runs/r23_grade_cells.png: the 11 changed cells (the 8 sized and the 3
buffers), highlighted with every other standard cell hidden, in the box
round them with 40 um to spare; the band across the middle is the
north-west frame memory u_frame0. Two sized cells of the busy flag's tree
(place15274 and _36062_, near busy_reg) sit just under it, the other six
at the lower left by the pulse table's time registers, and the three
buffers of the control-store path above it.

.. image:: r23_grade_cells.png
