..
   ===========================================================================
   r16_schedule_in_close.rst
   Clock schedule set again in every closing round; whole sign-off run
   ===========================================================================

R16 Schedule in the Closing Rounds
==================================

R16 rebuilds the stages after routing of R15 at commit ef50260 (RTL of
commit b8f2cf4) with `make finish`, 8 threads. Two changes, both from the
FIFO write clock pin that R15 left 0.153 ns late of its target:

- Each closing round checks the macro clock schedule on its extraction, after
  its early-register step, since delaying early registers moves the mean that
  the schedule counts from.
- A late macro pin whose tap buffer hangs below a balance cell has that cell
  swapped for a faster one, as long as no register below it then arrives
  more than 0.35 ns before the mean.

Stages
------

.. code-block:: none

   7_eco     extracted   setup -1.302 ns  hold -0.126 ns  tns -50.023 ns
             1002 nets rerouted; after (estimate) setup 0.292 ns, 513 s
   8_close   round 1     setup -0.555 ns  hold -0.013 ns, 6 drivers over the
                         limits, 2 late balance cells, 1 early net, 3 late
                         macro pins (then within -0.028 to 0.073 ns)
                         178 nets rerouted
             round 2     setup -0.532 ns  hold  0.032 ns, 2 late macro pins
                         (then -0.035 and -0.091 ns); 9 nets rerouted
             round 3     setup  0.041 ns  hold  0.032 ns (func),
                         hold 0.035 ns (shift): clean in both modes

Results
-------

The whole run `signoff run signoff/epd_decoder.toml -j 10 --record` on the
finished database gave SIGNOFF PASS. Its lines for the groups that R12 left
open or that bind, and its last lines:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        42 of 42 items passed, 78 s
   PASS  clocks       13 of 13 items passed, 132 s
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed, 278 s   (61.33 mW, workload, typical)
   PASS  ir           2 of 2 items passed, 395 s   (VSS 0.716 %, 8.59 mV;
                                                    VDD 0.544 %, 6.53 mV)
   PASS  lvs          12 of 12 items passed, 520 s
   PASS  drc          3 of 3 items passed, 1791 s  (862 KLayout rules, 0)
   figures: ... synth_cells=42663 die_area_um2=3.633e+06 cell_area_um2=7.8938e+05
   power_mw=61.334 setup_slack_ns=0.040823 hold_slack_ns=0.031998 ...
   SIGNOFF PASS epd_decoder: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The binding setup path runs from u_ingest.configured_reg to
u_assign.context_high[10] (+0.041 ns), and the binding hold path from
u_ingest.ram_word[10] to the frame memory's A_DIN[10].

The project's own checks on the same database:

.. code-block:: none

   skew_table: PASS skew outside the schedule clk_smp 0.493, clk_link
   0.271 ns (limit 0.6), worst scheduled pin u_bank0.write_data[9]_reg/CLK
   0.088 ns off target (limit 0.15), insertion clk_smp 2.682, clk_link
   2.223 ns (limit 2.7), func mode at the slow corner
   hold_share: PASS 0.97% (472 cells, 7,675 um2 of 789,376 um2), limit 8%
   power_ratio: PASS idle 5.431 mW, full load 53.163 mW, 10.2% (limit 15%),
   typical corner; SRAM macros 8.906 mW at full load, 0.003 mW idle
   scan_sim: PASS 8 chains of 922 (seven) and 241 flops, 6695 of 6695 chained
   xcheck: PASS 0 unknown values after reset
   check_tm2: PASS no TopMetal2 or TopVia2 shape in the GDS
   check_util: PASS 53.0% of the core

.. list-table:: R12 against R16 (slow corner, func)
   :header-rows: 1

   * - Figure
     - R12
     - R16
   * - ECO stages after routing
     - 6
     - 2 (one round, three closing rounds)
   * - Slew and capacitance pins over (sign-off)
     - 8 and 2
     - 0 and 0
   * - Setup slack (sign-off)
     - +0.059 ns
     - +0.041 ns
   * - Hold slack (sign-off, worst mode and corner)
     - +0.027 ns
     - +0.032 ns
   * - Skew outside the schedule, clk_smp
     - 0.719 ns
     - 0.493 ns
   * - Worst scheduled pin off target
     - 0.227 ns
     - 0.088 ns
   * - Insertion delay clk_smp
     - 2.740 ns
     - 2.682 ns

What was not checked
--------------------

The stale read-pointer fault of design review S9 was found after this run
began, and the bench scenario that shows it was added afterwards, so the
bench group of this run passed without it. `make signoff` has not been run
on a clean checkout; the database comes from a build folder that started
empty, with stages rebuilt as the scripts changed.

.. figure:: r16_final.png

   R16 after finish, the layout of the README.
