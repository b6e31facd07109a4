..
   ===========================================================================
   r26_spare_trials.rst
   Trials of the spare ECO stage on a scratch copy of release 1.2
   ===========================================================================

R26 Trials of the Spare Stage
=============================

R26 ran flow/spares.tcl by hand on R24's release 1.2 database
(build/grade/flow/final.odb, 0eb9587ea99a3531), writing into a scratch
folder outside the release build, at 8 threads, while the stage and the
plan were written. Each trial decided a change to the plan or the stage;
none of its databases was released.

===  ============================  ===========================================  =================================
Try  Plan and stage                Result                                       Change that followed
===  ============================  ===========================================  =================================
1    3,300 cells; each tie cell    freed-net search in Tcl over 3,300 boxes     freed nets found through 20 um
     ties the module's inputs in   did not end in 15 minutes                    buckets (near_boxes of
     order                                                                      flow/spare_procs.tcl)
2    as 1                          116 shorts between tie nets, up to 40 um     each tie cell placed among the
                                   long, and held wires after 6 iterations,     eight inputs that it ties
                                   not falling
3    3,366 cells, local ties       87 shorts left after 10 iterations; the      route stops before the router's
                                   eighth iteration (stubborn tiles) ran over   stubborn tiles; nets in
                                   40 minutes                                   violations freed and routed again
4    as 3, freed nets in the       87 shorts again: the freed nets beside new   nets beside new cells lose wire
     violations left free          cells kept their wires, since release 1.2's  and one pin before the global
                                   held nets have no routing guides             router's incremental start
5    as 4, wires destroyed and     0 violations, but the 452 nets beside new    as above: the router routes a net
     one pin reconnected after     cells were left unrouted: the global router  again only when its pin positions
     the incremental start         saw the same pins at its end and routed      changed since the start, so the
                                   none of them                                 pin goes before the start
6    as 5, pin removed before the  0 violations after 3 iterations, all 1,217   nets longer than 300 um kept
     start and restored after      nets routed; 10 freed nets of 315 to         clear like clock nets (plan);
                                   1,190 um broke the antenna rule (ratios up   violating nets routed again,
                                   to 799 against 200)                          twice at most
7    3,256 cells, nets over 300    0 violations; one freed net of 297 um        nets longer than 250 um kept
     um held                       (net16804) broke the antenna rule, and two   clear (plan)
                                   more routes of it gave the same wires
8    3,256 cells, nets over 250    0 violations after 4 iterations, no antenna  the stage as committed
     um held                       violation, 1,155 nets routed afresh, 388 s
===  ============================  ===========================================  =================================

Trial 8, from the stage's log::

    nets beside the planned cells: 415
    spare cells placed: 3256, tie nets: 740
    nets routed afresh: 1155
    route pass 1: 0 violations on 0 nets
    nets routed again for violations: 0 ()
    do-not-touch: 3108 (every spare but the flops)
    nets rerouted: 1155
    13_spares stage took 388 s

Trial 6, from the stage's log::

    nets beside the planned cells: 452
    spare cells placed: 3366, tie nets: 765
    nets routed afresh: 1217
    route pass 1: 0 violations on 0 nets
    Error: spares.tcl, 52 the tie nets' route breaks the antenna rule on 10 nets

The ten nets span 315 to 1,190 um; of the 96 freed nets longer than 150 um
in the first plan, the 54 between 150 and 300 um broke no rule.

A check of the unrouted spares on a scratch copy (the spares inserted into
release 1.2's database without routing), ``signoff run
signoff/epd_decoder_spares.toml --only
structure,equiv,crossings,constrained,frozen,goals,clocks``, passed
structure, crossings, equiv, frozen, constrained and clocks, and showed
that cells_added leaves out the cells that frozen.except lists (3,213 for
3,366 cells, 153 of them flops), so the goal was set to the plan's cells
less its flops. scan-sim and hold-share passed on the same copy.

Dev build and its sign-off run
------------------------------

``make signoff`` in the working checkout's build folder (R24's build) at
commit 10eea30 then built the stage (244 s, the same database as trial 8
by SHA-256, 4ecb8e7c147692ad), one closing round (clean in both modes:
setup +0.128 ns, hold +0.018 ns in func and +0.031 ns in shift on the
flow's extraction), the finish, the paths, the clock-wire report (0 of
1,463 clock nets with other wires) and the spare-cell map, and ran the
spare configuration's whole sign-off::

    FAIL  grid         6 of 7 items passed
            fail pins: 6216 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 43693 loaded nets have no or partial parasitics (unrouted or open?): spare_19_tie_net_1
    ERROR ir           the current of spare_147_inv4_0, ... and 3105 more cannot be counted
    ERROR record       runs/signoff.csv has no row for epd_decoder_spares
    PASS  drc, lvs, routing, antenna, equiv, rtl, frozen, goals (11 of 11), slack, electrical, clocks, ...
    SIGNOFF FAIL epd_decoder_spares (not signed off): 27 passed; failed: grid, ir, parasitics, record

Causes and fixes:

- grid and ir: the stage marked the spares do-not-touch before
  global_connect, which skips such cells, so the 3,108 marked cells had no
  supply connection. The stage now connects first (commit 63cacee).
- parasitics: spare_19_tie_net_1's wire is whole in the layout (routing and
  LVS pass), but extraction split it where two collinear Metal2 segments
  of the net overlap at a junction. Routed again alone, and with another
  router seed, it took the same wires. The stage now extracts its result
  in a session of its own, lists every net whose resistor network leaves a
  pin apart (scripts/spef_opens.py, which found exactly the net that
  sign-off named and none in release 1.2's extraction), and routes such a
  net again, moving its pins apart to another tie of the module with room
  (commit 1879a49). On the dev database the four pins moved to
  spare_19_tie_net_3 and the next extraction split no net.
- record: the configuration's rows are recorded on the rebuilt dev
  database.

make spare-rehearsal on the same build stopped at its first edit
(ODB-0370, a pin of a do-not-touch cell); the rehearsal now clears the
flag on its inverter pair first.

On the rebuilt dev database (the extraction check moved the four pins of
spare_19_tie_net_1 as above), ``make spare-own`` passed all eight own
checks (skew 0.369 and 0.190 ns, worst scheduled pin 0.084 ns, insertion
2.655 and 2.145 ns, hold share 1.21% with the spares counted apart, idle
power 9.6% of full load at 128 MHz, 8 chains of 6,695 flops, xcheck, no
TopMetal2, utilization 52.9%, gate check), ``make views`` built and read
back every view (LEF byte for byte release 1.2's), and ``make
spare-rehearsal`` passed every group that it names (frozen, equiv, lvs,
drc, antenna, routing, electrical, parasitics, clocks and slack) and the
skew table. These runs decided nothing new; the release figures are R27's.
