..
   ===========================================================================
   r13_sequencer_grid.rst
   Sequencer registers held under the control store, dropped at global route
   ===========================================================================

R13 Sequencer Register Grid
===========================

R13 was the first attempt at the clock targets that R12 missed. It rebuilt
the layout from the floorplan with three changes to the flow: the outline as
fixed numbers, the corner capacitance scale (1.12 at slow) in the wire
estimates of placement and the clock tree stage, and the sequencer's 123
registers set on a grid under the control store before global placement and
held there while the rest was placed. The run stopped at global routing.

Cause
-----

In R12 the sequencer's gated tree reached 25 window registers that the placer
had put beside the lanes in the datapath channel, 700 um from the rest of the
sequencer. Holding those registers in the north-west pulled their loads after
them. The lanes, the crossbar and part of the assignment unit moved into the
control channel (registers north of the middle macro row, R12 against R13).

.. code-block:: none

   unit            R12 control channel   R13 control channel
   g_lane[0..3]    27                    252
   u_assign        170                   348
   u_crossbar      0                     40
   u_pointer_table 666                   0

Nets that cross the middle macro row, which only the two column channels can
carry on Metal2 and Metal4, rose from 291 to 621, and global routing stopped
with overflow.

.. code-block:: none

   Metal2    222236   89636   40.33%   1 / 3 / 1521
   Metal4    534895   82099   15.35%   1 / 4 / 7899
   Total    1743617  450527   25.84%   6 / 9 / 9668
   [ERROR GRT-0116] Global routing finished with congestion.

The clock tree stage itself met its targets on placement estimates, with
the sequencer's tree compact, but the scaled estimates read the insertion
delay 0.28 ns higher than the unscaled ones of R12 at the same stage (late
3.16 ns against 2.88 ns), since most of the tree's delay is wire delay.

Fix
---

The grid was removed, and R14 keeps the free placement. Balancing the trees
on global-route parasitics before detailed routing was tried next, on the
R14 tree: every edit of a balance cell there, by replace_cell or by odb,
left the estimator with invalid nets, and the next resizer command stopped
with EST-0104 (inconsistent parasitics state). The route stage therefore
repairs only slew, capacitance, setup and hold on global routes, and the
trees are balanced on the first extraction as before. R15 moves the window
registers to a root gate of their own.

.. figure:: r13_place.png

   R13 after detailed placement: the sequencer grid under the control store
   (north-west) and the lanes drawn into the control channel.
