..
   ===========================================================================
   r19_eco_first.rst
   First functional ECO of release 1.1 on the layout of release 1.0
   ===========================================================================

R19 First ECO of Release 1.1
============================

R19 is `make signoff RUN_NAME=R19` at commit be7ded0 in the working checkout,
whose build folder held the R18 build of release 1.0. Every stage of release
1.0 was up to date (its inputs' content unchanged), so the run built only the
ECO: patched sources, their synthesis, the cone comparison, the patch stage
on R18's final.odb (SHA-256 127ea035fb3069c3), closing rounds and finish,
then the whole sign-off of signoff/epd_decoder_eco.toml, the own checks on
the ECO database and the views.

Release 1.0 rebuilt
-------------------

Before R19, `make build/flow/final.gds` in a fresh clone at commit 3c2f62b
with an empty build folder rebuilt release 1.0's final.odb with SHA-256
127ea035fb3069c3, the same as R17 and R18, at the Makefile's thread counts.
Its stages took 59 minutes (CTS 935 s, route 1141 s, ECO 640 s, closing
rounds 617 s). The GDS differs from R18's only in its header's date.

S10 bench scenario
------------------

The release 1.1 bench adds to the config run a microprogram that releases
its frame in the word after the assignment start, with no other frame
pending, and checks every record in order and both trailers. On release
1.0's RTL (Verilator, as sign-off's bench) and on R18's final netlist
(scripts/gate_check.py --only netlist) the run fails:

.. code-block:: none

   BENCH ERROR at 348963.1 ns: records of a frame released during its
   assignment: 922 of 922 words taken, 0 of 12 records seen after 200000 ns

The release's clock gates of assignment, pointer table, banks and frame
memories close with decode, so assignment stops with its busy flag set and
the microprogram's wait on the flag never ends. With only the FIFO
write-side gate request held on the busy flag, the run fails in the same
way. With the clock requests held but not the frame memory port, the run
fails on its first record (bin 0x72d with 10 votes seen for bin 0x04d with
1), since ingest disconnects the released memory from assignment. With the
full patch every run passes, and on R19's ECO netlist too (sign-off's
gatesim and the gate check).

Patch
-----

From build/eco/patch/cones.rpt (4,096 random patterns on 7,168 register,
macro and port bits):

.. code-block:: none

   changed endpoints: 32
     u_clocks.enable[2], [3], [4], [6] (clock requests; enable[1] is merged
     with enable[3] by synthesis), u_ingest.ram_addr[0..17],
     ram_claim[0..1], ram_enable[0..1], ram_read[0..1], ram_whole[0..1],
     ram_write[0..1]
   patch cells: 97 (no buffers: the synthesis's buffers are left to repair)
   base nets the patch reads: 72
   base gates left without a load: 113 (25 synthesis buffers, which the
   layout no longer has)

The ECO targets were set from these figures before the ECO ran: cells added
at most 97 + 32 = 129 (one repair cell for each changed endpoint), cells
removed between 88 and 176 (each of the 88 dead logic gates with at most one
of the release's buffers), no cell moved or resized, nets rerouted at most
2 x (97 + 72 + 32) = 402.

Stages
------

.. code-block:: none

   9_patch: done in 529 s
     cells removed as dead logic: 114 (106 cells and 8 antenna diodes)
     nets rerouted: 196; antenna rounds: 6 and 1 pins given a diode
   10_close: done in 662 s
     round 1: setup -0.363 ns on the first extraction, 5 drivers over the
              limits; 12 drivers strengthened, 58 nets rerouted, 2 diodes
     round 2: 1 driver strengthened, 7 nets rerouted
     round 3: clean in both modes (setup 0.424 ns, hold 0.033 ns)

Worst paths (build/eco/reports/paths_*.rpt, slow corner, extracted):

.. code-block:: none

   before (R18):  setup 0.154 ns (u_assign.check_stop_reg/D), hold 0.031 ns
   after  (R19):  setup 0.424 ns (u_pulse_table.lane_time[6]_reg/D, then
                  u_clocks.enable[6]_reg/D at 0.44 ns), hold 0.033 ns
   shift:         setup 22.737 / 22.740 ns, hold 0.031 / 0.033 ns

The patch removed load from nets of u_assign's check path, whose dead
branches fed the replaced cones.

Sign-off
--------

.. code-block:: none

   PASS  frozen       7 of 7 items passed   (ports, pins, pin_order, outline,
                                             clock_tree, placement with the
                                             106 removed cells excepted)
   figures: cells_added=104 cells_removed=106 cells_resized=0 cells_moved=0
            nets_rerouted=355
   PASS  equiv        6 of 6 items passed   (ECO netlist against the patched
                                             synthesis)
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   PASS  lvs, drc, routing, antenna, slack, clocks, ir, power, ...
   FAIL  electrical   11 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_ingest.ram_whole[1]_reg/Q 317.4 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst _47339_/Y 21
              (at most 8), _47261_/Y 16 (at most 8)
   ERROR record       runs/signoff.csv has no row for epd_decoder_eco
   SIGNOFF FAIL epd_decoder_eco (not signed off): 29 passed; failed:
   electrical, record

Own checks on the ECO database: all 8 passed (xcheck, scan-sim, skew table
with skew 0.365 ns and insertion 2.651 / 2.146 ns, hold share 1.21%, power
ratio 9.9% with idle 5.093 and full load 51.555 mW typical, no TopMetal2,
utilization 52.9%, gate check on RTL and netlist).

Causes and fixes
----------------

- Fanout: the five nets are release 1.0 nets whose other loads were the
  replaced logic; the patch's ram_addr multiplexers read them 15 to 20 times.
  The closing rounds judged slew and capacitance only. The patch stage now
  puts the ECO's loads of such a net behind buffers in groups of at most 8,
  and the closing rounds count fanout (commit e1e9952).
- Capacitance: the flow's extraction read the register's rerouted net under
  300 fF and sign-off's at 317. The closing rounds now use limits 10%
  inside the cells' own on the ECO's nets, as the release's ECO stage does.
- A validation of those fixes (build/eco2) showed the rounds finding two or
  three drivers again in every round: a strong buffer beside the driver left
  a long net long, or the legalizer moved it away from locked neighbours.
  Repair buffers now stand halfway between the driver and its loads (commit
  e06e700).
- Two more faults showed in a rerun of the ECO on the same build after
  those commits (build/eco, started by the views step of R19's make once
  the ECO's inputs had changed): the rounds never saw a start register with
  brackets in its name, since the release's limit_drivers looks the
  timer's name up in the database without its escapes, which is why
  u_ingest.ram_whole[1]_reg reached sign-off at 317 fF; the ECO's rounds now
  use frozen_limit_drivers, which finds it (commit 31f179b). That rerun then
  stopped at the end of its third round with ``invalid command name "ds"``, because
  eco_close.tcl was edited while the round read it; it gives no result.
- record: the ECO configuration has no row yet; a --record run on the
  signed-off build adds it.

Pictures: runs/r19_final.png (the routed ECO layout) and
runs/r19_eco_cells.png (the ECO's cells highlighted in green, most of them
beside the frame memory port registers of ingest, left of the top-left
frame memory).
