..
   ===========================================================================
   r20_clean_eco.rst
   Clean make signoff with the release 1.1 ECO
   ===========================================================================

R20 Clean Sign-off with the ECO
===============================

R20 is `make signoff RUN_NAME=R20` in a fresh clone with an empty build
folder, started at 01:28 on commit c477306. At 02:07, while its route stage
ran and before any ECO stage had started, the clone was fast-forwarded to
commit 31f179b, which changes only flow/eco_frozen.tcl and
flow/eco_close.tcl (the closing rounds' driver search, see below). Every
stage ran once, in the empty folder; the ECO stages read 31f179b. The run
ended after 101 minutes with exit status 2: the ECO's closing rounds did not
finish within their five rounds, so no ECO layout, sign-off run, own check
or view came out of it.

Release 1.0 rebuilt
-------------------

Release 1.0's stages gave final.odb with SHA-256 127ea035fb3069c3 again, the
database of R17 and R18, in 60 minutes (CTS 1009 s, route 1279 s, ECO 656 s,
closing rounds 531 s, with another run beside it). The patch stage's output
9_patch.odb (SHA-256 014a3ecc6d05b7f8) equals that of a run of the same
code on R18's build, so the ECO repeats too.

Patch stage
-----------

.. code-block:: none

   9_patch: done in 571 s
     cells removed as dead logic: 114 (106 cells and 8 antenna diodes)
     fanout buffers: 10
     nets rerouted: 206; antenna rounds: 8 and 1 pins given a diode
     cells added: 116 (97 patch cells, 10 fanout buffers, 9 diodes)

Closing rounds
--------------

.. code-block:: none

   round 1: setup -0.190 ns, 9 drivers over the limits, 16 strengthened,
            50 nets rerouted, 3 diodes                   -> setup -0.149 ns
   round 2: setup 0.219 ns, 3 drivers, 8 nets rerouted
   round 3: setup 0.215 ns, 2 drivers, 30 nets rerouted, 1 diode
   round 4: setup 0.230 ns, 2 drivers, 19 nets rerouted
   round 5: setup 0.211 ns, hold 0.030 ns, 1 driver, 2 nets rerouted
   eco_close: still repairing after 5 rounds
   10_close: FAILED after 1677 s

Timing was met from round 2 on; the rounds went on for the slew of two
patch cells. Both drive frame memory port registers of u_ingest
(ram_whole[1], ram_write[1]) that stand above the south-west frame memory
at y = 310 um. The patch stage placed each new cell at the mean of the cells
it connects to; for these two that mean fell inside the north-west frame
memory macro, and the legalizer put them 380 um away, above it, at
y = 1,081 um (runs/r20_eco_cells.png: the cluster of highlighted cells above
u_frame0). Their output wires of about 0.8 mm then needed a repair buffer
halfway in each round, and one o21ai_1 with no stronger twin was still over
its slew limit in round 5.

Tries after R20
---------------

- Anchored placement, on R18's build (build/eco3): the patch stage placed
  every cell that drives a rewired register at that register and moved
  estimates out of the macros. The input wires of those cells then became
  long instead: the patch stage needed 27 antenna diodes (9 before), and the
  first extraction read setup -5.413 ns with 23 drivers over the limits;
  after the first round the estimate was still -2.849 ns. The try was
  stopped and the change taken back.
- More rounds: R20's rounds converged, one driver fewer or a shorter wire
  in each, and the stage's limit of 5 rounds, taken from the release's
  closing stage, stopped them. Rounds 6 to 8 were run from R20's own
  close_5_func.odb with R20's code (FLOW_DIR=/work/dev/r20cont), which is
  what ECO_ROUNDS = 8 does next in a clean run; their result is below.

Rounds 6 to 8 from R20's close_5_func.odb (round 6 ran; it was clean):

.. code-block:: none

   close round 1: clean in both modes
     func:  setup 0.200 ns, hold 0.030 ns, 0 drivers over the limits
     shift: setup 22.727 ns, hold 0.030 ns

`signoff run signoff/epd_decoder_eco.toml --only
electrical,frozen,goals,slack,antenna,placement -D flow=/work/dev/r20cont`
on that database after the finish stage (no GDS was streamed, so no check
that reads it ran):

.. code-block:: none

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed   (setup 0.200 ns, hold 0.030 ns)
   PASS  frozen       7 of 7 items passed     (106 removed cells excepted)
   ERROR goals        8 of 10 items passed    (the two bench figures: the
                                               bench did not run)
   figures: cells_added=122 (goal at most 129) cells_removed=106 (88 to
            176) cells_resized=0 cells_moved=0 nets_rerouted=399 (at most
            402)

This is no sign-off: it is a partial run on a database that no single
make run built. The stage limit is now 8 rounds (mk/eco.mk), and the next
clean `make signoff` builds that database in one run. The nets rerouted
figure lies 3 under its goal: each closing round rewires the nets of its
repair buffers, which the goal's derivation left out.
