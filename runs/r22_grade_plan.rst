..
   ===========================================================================
   r22_grade_plan.rst
   Plan of release 1.2, the 128 MHz grade, on release 1.1's routed layout
   ===========================================================================

R22 Plan of the 128 MHz Grade
=============================

R22 times release 1.1's routed database (R21's build, final.odb SHA-256
c040598881b431ed) with clk_smp at 7.8125 ns, the 1.92 GHz sample clock
divided by 15, and plans the timing ECO of release 1.2 from what fails. Run
at commit 6ca5f00 plus the working changes that this record lands with:
the func constraints read clk_smp's period from CLK_SMP_PERIOD_NS
(constraints/func.sdc), flow/grade_paths.tcl and flow/grade_repair.tcl.

What was run
------------

- ``flow/grade_paths.tcl`` four times, one corner a session as sign-off
  times it, on R21's final.odb with its last closing round's extractions
  (10_close_slow.spef, 10_close_fast.spef): func and shift at the slow and
  the fast corner, func with CLK_SMP_PERIOD_NS=7.8125 and SIGNOFF_MODE set.
  These are the commands of ``make grade-paths`` for the 'before' reports.
- ``make grade-plan``'s command: ``flow/grade_repair.tcl`` with GRADE_PLAN
  set, which sizes and buffers on release 1.1's extraction without routing
  and reports what it would change.

Not run: sign-off on release 1.1 at 7.8125 ns; the figures below are the
flow's STA on the flow's own extraction.

Release 1.1 at 7.8125 ns
------------------------

==========  ======  ==============  ===========  ===========  ===========
Mode        Corner  Setup           Setup TNS    Hold         Failing
==========  ======  ==============  ===========  ===========  ===========
func        slow    -0.321 ns       -1.968 ns    +0.034 ns    12 setup
func        fast    +3.016 ns       0            +0.030 ns    none
shift       slow    +22.716 ns      0            +0.111 ns    none
shift       fast    +27.152 ns      0            +0.030 ns    none
==========  ======  ==============  ===========  ===========  ===========

Every failing endpoint, by class (func, slow corner)::

    -0.321  u_assign.busy_reg/Q -> u_pulse_table.lane_time[6]_reg/D     class A
    -0.303  u_assign.busy_reg/Q -> u_pulse_table.lane_time[1]_reg/D     class A
    -0.274  u_assign.busy_reg/Q -> u_pulse_table.lane_time[2]_reg/D     class A
    -0.219  u_assign.busy_reg/Q -> u_pulse_table.lane_time[7]_reg/D     class A
    -0.218  u_sequencer.u_control.u_macro/A_DOUT[16] -> u_clocks.enable[6]_reg/D   class B
    -0.196  u_assign.busy_reg/Q -> u_pulse_table.lane_time[3]_reg/D     class A
    -0.106  u_assign.busy_reg/Q -> u_pulse_table.lane_time[0]_reg/D     class A
    -0.101  u_assign.busy_reg/Q -> u_pulse_table.lane_time[10]_reg/D    class A
    -0.094  u_assign.busy_reg/Q -> u_pulse_table.lane_time[4]_reg/D     class A
    -0.074  u_assign.busy_reg/Q -> u_pulse_table.lane_time[16]_reg/D    class A
    -0.061  u_assign.busy_reg/Q -> u_pulse_table.lane_time[5]_reg/D     class A
    -0.002  u_assign.busy_reg/Q -> u_pulse_table.lane_time[8]_reg/D     class A

Class A, 11 endpoints: the assignment's busy flag into the pulse table's
time registers. busy_reg (sg13g2_sdfrbpq_1) drives 164 fF at 1.04 ns of
slew, then a buffer tree of the release's placement (sg13g2_buf_1 and
_2, place15235 to place15274, and fanout20355 at 0.59 ns of slew) spreads
it to each register's two-level select logic, whose last gate before D has
a buf_2 (place13494 to place13510) in front. The launch clock arrives at
2.357 ns, the capture clock at 2.211 ns: the pulse table sits on a gated
branch that the release's schedule keeps early. The worst path::

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_smp (rise edge)
                                2.357    2.357   clock network delay (propagated)
                       0.105    0.000    2.357 ^ u_assign.busy_reg/CLK (sg13g2_sdfrbpq_1)
         7    0.164    1.039    1.068    3.426 ^ u_assign.busy_reg/Q (sg13g2_sdfrbpq_1)
         8    0.039    0.257    0.522    3.948 ^ place17130/X (sg13g2_buf_1)
         6    0.056    0.315    0.399    4.347 v _36062_/Y (sg13g2_inv_1)
         1    0.005    0.115    0.210    4.557 ^ _56771_/Y (sg13g2_a21oi_1)
         7    0.058    0.192    0.279    4.836 ^ place15274/X (sg13g2_buf_2)
         6    0.051    0.331    0.396    5.232 ^ place15256/X (sg13g2_buf_1)
         4    0.093    0.101    0.279    5.511 ^ place15255/X (sg13g2_buf_8)
         8    0.093    0.594    0.563    6.073 ^ fanout20355/X (sg13g2_buf_1)
         4    0.024    0.165    0.398    6.471 ^ place15242/X (sg13g2_buf_1)
         7    0.035    0.228    0.308    6.780 ^ place15241/X (sg13g2_buf_1)
         6    0.054    0.346    0.414    7.194 ^ place15240/X (sg13g2_buf_1)
         7    0.031    0.207    0.357    7.551 ^ place15239/X (sg13g2_buf_1)
         6    0.036    0.235    0.327    7.879 ^ place15238/X (sg13g2_buf_1)
         5    0.026    0.172    0.292    8.171 ^ place15236/X (sg13g2_buf_1)
         8    0.032    0.212    0.299    8.470 ^ place15235/X (sg13g2_buf_1)
         1    0.004    0.097    0.161    8.631 v _57646_/Y (sg13g2_a21oi_1)
         1    0.009    0.189    0.117    8.748 ^ _57647_/Y (sg13g2_o21ai_1)
         1    0.012    0.154    0.231    8.979 v _57648_/Y (sg13g2_a21oi_1)
         1    0.004    0.119    0.192    9.171 ^ _57675_/Y (sg13g2_o21ai_1)
         1    0.128    0.415    0.421    9.592 ^ place13500/X (sg13g2_buf_2)
         1    0.004    0.154    0.227    9.819 v _57676_/Y (sg13g2_a22oi_1)
                       0.154    0.000    9.819 v u_pulse_table.lane_time[6]_reg/D (sg13g2_sdfrbpq_1)
                                         9.819   data arrival time
    
                                7.812    7.812   clock clk_smp (rise edge)
                                2.211   10.023   clock network delay (propagated)
                               -0.250    9.773   clock uncertainty
                                0.107    9.880   clock reconvergence pessimism
                                         9.880 ^ u_pulse_table.lane_time[6]_reg/CLK (sg13g2_sdfrbpq_1)
                               -0.381    9.499   library setup time
                                         9.499   data required time
    ---------------------------------------------------------------------------------
                                         9.499   data required time
                                        -9.819   data arrival time
    ---------------------------------------------------------------------------------
                                        -0.321   slack (VIOLATED)

Class B, 1 endpoint: a control-store read into the clock-gate enable
register of group 6. The control store's clock to output is 5.538 ns at the
slow corner, and the four cells after it are release 1.1's patch and its
repair (eco_10, eco_8, ecofix_20475, eco_7), two of them at 0.58 and 0.60 ns
of slew, which also raises the register's setup time to 0.500 ns::

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_smp (rise edge)
                                2.018    2.018   clock network delay (propagated)
                       0.084    0.000    2.018 ^ u_sequencer.u_control.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
         2    0.040    0.158    5.538    7.555 ^ u_sequencer.u_control.u_macro/A_DOUT[16] (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1    0.043    0.575    0.536    8.091 ^ eco_10/Y (sg13g2_xnor2_1)
         1    0.030    0.412    0.510    8.601 v eco_8/Y (sg13g2_o21ai_1)
         1    0.020    0.053    0.268    8.869 v ecofix_20475/X (sg13g2_buf_8)
         1    0.038    0.602    0.524    9.393 ^ eco_7/Y (sg13g2_nor4_2)
                       0.602    0.005    9.398 ^ u_clocks.enable[6]_reg/D (sg13g2_sdfrbpq_1)
                                         9.398   data arrival time
    
                                7.812    7.812   clock clk_smp (rise edge)
                                2.040    9.853   clock network delay (propagated)
                               -0.250    9.603   clock uncertainty
                                0.077    9.679   clock reconvergence pessimism
                                         9.679 ^ u_clocks.enable[6]_reg/CLK (sg13g2_sdfrbpq_1)
                               -0.500    9.180   library setup time
                                         9.180   data required time
    ---------------------------------------------------------------------------------
                                         9.180   data required time
                                        -9.398   data arrival time
    ---------------------------------------------------------------------------------
                                        -0.218   slack (VIOLATED)

The memory read paths at 7.8125 ns (worst setup path out of each macro,
func, slow corner) all pass: banks +0.515 to +0.744 ns, frame memories
+0.844 and +0.850 ns, FIFO read port (clk_link) +1.711 and +2.443 ns. The
control store's worst path is class B.

Fixes and expected gains
------------------------

The fixes are in the data path; the clock tree's cells and wires stay as in
release 1.1. The grade's repair (flow/grade_repair.tcl with
flow/grade_procs.tcl) tries each cell on a path within 0.08 ns of failing
at its next size, on release 1.1's extraction (a size change keeps every
net's wire), where the larger cell fits in the row without moving, and
keeps the size if the endpoints' shortfall shrinks and no hold slack falls
below 0.03 ns. Registers keep their size, since a register of another size
has its clock pin elsewhere and its leaf net would be routed again; that
also leaves busy_reg as it is (it has no room either).

Class A, by sizing in place (the plan's sizes, each kept because the
shortfall fell)::

    place13500   sg13g2_buf_2 -> sg13g2_buf_4
    place15236   sg13g2_buf_1 -> sg13g2_buf_2
    place15238   sg13g2_buf_1 -> sg13g2_buf_2
    place15240   sg13g2_buf_1 -> sg13g2_buf_2
    place15241   sg13g2_buf_1 -> sg13g2_buf_2
    place15274   sg13g2_buf_2 -> sg13g2_buf_4
    _36062_      sg13g2_inv_1 -> sg13g2_inv_2
    place13501   sg13g2_buf_1 -> sg13g2_buf_2

Slack on release 1.1's extraction before and after these sizes::

    u_pulse_table.lane_time[6]_reg/D     -0.321  +0.403
    u_pulse_table.lane_time[1]_reg/D     -0.303  +0.279
    u_pulse_table.lane_time[2]_reg/D     -0.274  +0.315
    u_pulse_table.lane_time[7]_reg/D     -0.219  +0.234
    u_pulse_table.lane_time[3]_reg/D     -0.196  +0.313
    u_pulse_table.lane_time[0]_reg/D     -0.106  +0.114
    u_pulse_table.lane_time[10]_reg/D    -0.101  +0.085
    u_pulse_table.lane_time[4]_reg/D     -0.094  +0.393
    u_pulse_table.lane_time[16]_reg/D    -0.074  +0.111
    u_pulse_table.lane_time[5]_reg/D     -0.061  +0.125
    u_pulse_table.lane_time[8]_reg/D     -0.002  +0.184

The gain is 0.19 to 0.72 ns an endpoint, most of it from _36062_ (the
shortfall against 0.08 ns fell from 1.04 to 0.41 ns with it) and the buf_1
chain. Eleven other cells on these paths had no room for their next size
(fanout20355, place15256, place17130, busy_reg among them). Hold stayed at
+0.030 ns.

Class B, by buffers: no cell on the path has a next size that serves
(sg13g2_xnor2 and sg13g2_o21ai come in one size here, eco_7 is already
sg13g2_nor4_2 and ecofix_20475 sg13g2_buf_8), so each driver over 0.45 ns
of slew gets an sg13g2_buf_8 halfway to its loads (eco_frozen.tcl's
insert): eco_10, eco_8 and eco_7. Expected gain 0.3 to 0.5 ns (estimate:
the new nets have no extraction until the first closing round, which
repairs again if the path still misses).

ECO goals
---------

Set in signoff/epd_decoder_128.toml from this plan before the ECO ran:

- cells_added at most 6: the plan's 3 buffers, and as many again for the
  closing rounds and their antenna diodes.
- cells_removed at most 0: the timing ECO removes nothing.
- cells_resized at most 16: the plan's 8 sizes, and as many again for the
  closing rounds.
- cells_moved at most 0: no cell of release 1.1 moves.
- nets_rerouted at most 60: the plan changes the pins of 20 nets (the 8
  sized cells' nets and the 3 buffered nets with their 3 new ones). Release
  1.1's routing counted 399 rerouted nets for 201 that its patch touched (97
  new, 72 read, 32 left by the endpoints), a ratio of 2.0, since the router
  rips up neighbours while it repairs; that gives 40, and a third again
  covers the closing rounds. The clock nets are held while the grade routes
  (flow/grade_procs.tcl), so none of them should count.

After the plan
--------------

The ECO (run record R23) kept the plan's sizes and its counts, and changed
one fix: the control-store path's buffers stand beside the weak gates
(sg13g2_buf_4) in place of sg13g2_buf_8 halfway along their nets, which
gained 0.11 ns where the plan expected 0.3 to 0.5. The goals above were not
changed.
