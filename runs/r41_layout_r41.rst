..
   ===========================================================================
   r41_layout_r41.rst
   Layout R41: seven-sink leaves and the scan clock buffer, and the tries
   to leave no root's leaves among the latest
   ===========================================================================

R41 to R45 Layout R41
=====================

R41 is a new layout of release 1.7's RTL with clock leaves of at most seven
sinks and a buffer at the clk_scan port before the clk_link test mux, and
it is the layout that the flow builds. Its sign-off passed, but the
spare-reach check, made to hold each root to its listed figure, fails on
its plan. R42 to R45 tried a schedule stage that eases the balance cells
above a root whose leaves all lie among its clock's latest arrivals; none
of them finished a layout.

R41: seven-sink leaves and the scan clock buffer
------------------------------------------------

R41 is ``make spare-layout`` of 6f3df93 from an empty build folder, rebuilt
from an empty folder again at 99a86ec with the same databases (flow final
b435df7d05f2a08f, released bf99acddb59c5a20, GDS 20634a2f2dbbbd21).
Stage times of the rebuild (s): 5_cts 894, 6_route 1313, 6_route_extract
24, 7_eco 460, 8_close 1269, 8_schedule 134, 8_finish 22.

Both whole sign-off runs read SIGNOFF PASS with 29 checks each, the
electrical check passes its 19 items (port_buffers: "0 ports meet logic
with no buffer or pad between"), and the own checks, views and power ratio
passed. Figures at the slow corner with the derates: insertion clk_smp
2.656 ns in func and 2.661 ns in shift, clk_link 2.005 and 2.116 ns; skew
outside the schedule 0.501 and 0.221 ns; worst scheduled pin 0.100 ns off;
hold +0.004 ns; setup +0.141 ns at 7.8125 ns; reset order at the control
store +0.500, +0.167 and +0.011 ns at slow, typical and fast. The stricter
antenna deck finds 8 markers on the two inputs of one sg13g2_buf_1
(place17185) at 200.68, under the 220 that may stand.

Cause
-----

R41's spare plan covers 6,419 of the 6,695 registers, but none of the FIFO
write side's 92. At the slow corner in func, the latest register arrival of
clk_smp belongs to that root (u_result_fifo.write_enable_reg), and all 16 of
its leaves arrive within 50 ps of it: the FIFO registers hang below one
balance cell (an sg13g2_dlygate4sd3_1) under the root's drive buffer, which
keeps the gate early for the FIFO macros' clock taps above it. Specification
12.2 lets a spare flop hang only on a leaf 50 ps below its clock's latest
register, so the root has no usable leaf. The frame root's tail leaves
(below two sg13g2_dlygate4sd1_1) are refused for the same reason, and 65 of
its 467 registers lie outside the rule (8 listed). The clk_smp free mux,
the clk_link mux and the assignment root have all their leaves usable; their
misses come from places, not leaves.

R42 and R43: the first tries of the easing
------------------------------------------

The schedule stage (flow/schedule.tcl) takes each register whose root has no
usable leaf within reach, and eases the balance cell nearest above that
root's leaves to the next faster cell of the balance set, while no register
below falls before the closing rounds' early floor.

- R42 took a reach of 300 um. It eased only the FIFO root's balance cell
  (clkbal_20149, sd3 to sd2; the earliest FIFO register then arrives at
  2.184 ns). The closing rounds repaired hold in round 1 (-0.213 to
  +0.031 ns); in round 2 two drivers over the slew limit started a
  design-wide repair_design, which inserted 40 buffers in 36 nets, among
  them a chain of sg13g2_buf_1 from u_ingest.ram_whole[0] to u_frame0's
  A_BM[1], and setup read -0.559 ns before round 3. It was stopped there.
- R43 took the reach of 150 um (the rule's R). It eased clkbal_20168 and
  clkbal_20171 (frame root, sd1 to sg13g2_buf_2, 124 and 23 registers) and
  clkbal_20149. Its closing rounds ran as R42's until the machine stopped
  during round 2.

R44 and R45: this flow's rebuild, and the closing rounds
--------------------------------------------------------

R44 is ``make eco`` from an empty build folder at c9e3fd2 with R43's
schedule stage, then ``make spare-layout``. Its 8_close.odb equals R41's
(b435df7d05f2a08f); stage times (s): 5_cts 913, 7_eco 487, 8_close 1490.
The schedule stage eased the same three cells as R43::

    registers whose leaves lie among the latest: 103, balance cells above them: 3
    clkbal_20168  sg13g2_dlygate4sd1_1  eased to sg13g2_buf_2, 124 registers, earliest 2.177 ns
    clkbal_20171  sg13g2_dlygate4sd1_1  eased to sg13g2_buf_2, 23 registers, earliest 2.309 ns
    clkbal_20149  sg13g2_dlygate4sd3_1  eased to sg13g2_dlygate4sd2_1, 92 registers, earliest 2.184 ns
    pass 1: 3 balance cells eased, registers among the latest: 4

Round 1 repaired hold (-0.212 to +0.031 ns, 14 hold buffers). In round 2
two drivers over the slew limit (u_frame0's A_BM[15] to [21] read 0.61 ns
against 0.60) started repair_design on the whole design, which had no
estimate of the routed wires ("no estimated parasitics. Using wire load
models") and found 34 fanout violations: buffers of earlier repairs whose
nets carry 9 to 15 loads once the antenna diodes beside the macro pins are
counted, which the limit leaves aside. It inserted 40 buffers in 36 nets,
and the next extractions read setup -0.604 ns (round 3) and -1.810 ns
(round 4, 43 such nets). The run was stopped there.

R45 made the closing rounds (flow/close.tcl) strengthen only the drivers
that the extraction puts over a limit, and ran from 8_close on. 8_close
settled in three rounds (setup +0.157 ns, hold +0.032 ns, flow's figures;
1,016 s). The schedule stage's rounds held timing, but did not settle::

    round  drivers over a limit  nets rerouted  setup before (ns)  hold before (ns)
    1      0 (hold missed)       413            +0.091             -0.212
    2      1                     403            +0.091             +0.031
    3      2                     456            +0.086             +0.031
    4      3                     516            +0.087             +0.013
    5      1                     551            +0.087             +0.031
    6      3                     577            +0.084             +0.031
    7      11                    660            +0.086             +0.030
    8      14                    700            +0.134             -0.010
    close: still repairing after 8 rounds
    8_schedule: FAILED after 5520 s

Each edit reroutes every net that its legalization and macro diodes touch,
400 to 700 nets, and the new wires put other drivers just over the slew
limit. The code of R42 to R45 is commit f878ab8; commit e822635 takes it
out, so that the flow builds R41's layout again.

R46: own checks on R41's rebuild
--------------------------------

R46 is ``make spare-layout`` at b14936f on R44's stages, then ``make
release-own``. Its flow and released databases equal R41's (b435df7d05f2a08f
and bf99acddb59c5a20). The own checks gave: a hold-buffer share of 0.97%
(468 hold buffers and 15 other delay cells, 7,864 um2 of 813,902 um2), an
idle power ratio of 9.3% at 7.8125 ns (5.316 mW idle, 56.928 mW full load,
typical corner), 53.0% starting utilization, the skew table as R41's, the
reset order as R41's (FIFO halves +0.192 ns or more), and the spare-reach
failure above. The run was ended before the stricter antenna deck
finished.

r41_final.png is the flow's final layout of the same stages rebuilt again
in run R47 (build/flow/final.png, without the spare modules).

Runs
----

============================  =========  ==================================================
Invocation                    Commit     Result
============================  =========  ==================================================
make spare-layout             6f3df93    R41 from an empty build folder
signoff --record (twice)      6f3df93+   R41's figures, committed as 99a86ec
make signoff                  99a86ec    SIGNOFF PASS in both configurations (29 checks
                                         each), own checks, views, power ratio passed
make spare-layout             99a86ec    R41 again from an empty build folder, same hashes
make spare-layout (8_sched.)  none       R42 (300 um reach): stopped before closing round 3
make spare-layout (8_sched.)  none       R43 (150 um reach): ended by the machine's stop
make eco, make spare-layout   c9e3fd2    R44: stages to 8_close equal to R41; schedule
                                         with R43's code stopped in closing round 4
make spare-layout             f878ab8    R45: 8_close and 8_schedule; 8_schedule
                                         failed after 8 closing rounds
make spare-layout, own        b14936f    R46: databases equal to R41's; own checks as
                                         above, the stricter antenna deck not finished
============================  =========  ==================================================

The spare-reach check on R41's plan (own check 11, case r41 of
tests/spare_reach/test_plans.sh)::

    spare_reach: FAIL 276 of 6695 registers outside the reach rule (at most 743, and no root over
      its listed figure; over: u_gate_assign 4 (listed 3), u_gate_fifo 92 (listed 0), u_gate_frame 65
      (listed 8), u_link_mux 4 (listed 2), u_smp_mux 13 (listed 0))

Not run
-------

- The whole sign-off was not run again at e822635 or later; the flow there
  builds R41's databases, and R41's sign-off at 99a86ec stands for them.
- The spare rehearsal was not run on R41.
