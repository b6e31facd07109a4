..
   ===========================================================================
   r12_setup_round.rst
   Setup round after the clock-leaf pass, and the whole sign-off run on it
   ===========================================================================

R12 Setup Round
===============

R12 adds the stage 12_setup (flow/eco_setup.tcl) after R11's clock-leaf pass,
built by `make finish` at commit 4f9754b from the RTL of commit 1d3fc4a.
The stage repairs setup and hold on R11's extraction and then mends the
drivers that the repair leaves over 90% of their slew or capacitance limit.
It was judged by one whole run:

.. code-block:: none

   signoff run signoff/epd_decoder.toml -j 10 --record

Cause and fix
-------------

R11 missed setup by 0.092 ns on 8 endpoints after its leaf pass moved clock
arrivals. The round resized one cell to close setup, added two hold buffers,
and upsized or buffered 35 drivers. Its reroute of 371 nets met timing, but
the new wires were never extracted inside the flow, and some ended over the
slew and capacitance limits.

Results
-------

The run passed every check but electrical, which its pending row covers, and
recorded its figures in runs/signoff.csv. Its lines for the open check and
the last checks follow.

.. code-block:: none

   OPEN  electrical   11 of 19 items passed, 66 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst _46467_/A1
           2.977 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
           _46377_/Y 461.1 fF (at most 300), u_ingest.word_data[13]_reg/Q
           376.2 fF (at most 300)
   PASS  slack        42 of 42 items passed, 67 s
   PASS  clocks       13 of 13 items passed, 117 s
   PASS  ir           2 of 2 items passed, 391 s
   PASS  lvs          12 of 12 items passed, 505 s
   PASS  drc          3 of 3 items passed, 1704 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=62.435 period_ns=8.333 setup_slack_ns=0.059147
   hold_slack_ns=0.027317 ...
   SIGNOFF OPEN epd_decoder (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same database:

.. code-block:: none

   skew_table: FAIL 3 misses: skew outside the schedule clk_link 0.170,
   clk_smp 0.719 ns (limit 0.6), worst scheduled pin
   u_sequencer.u_control.u_macro/A_CLK 0.227 ns off target (limit 0.15),
   insertion clk_smp 2.740, clk_link 2.045 ns (limit 2.7)
   hold_share: PASS 1.28%, limit below 8%
   power_ratio: PASS idle 5.614 mW, full load 54.340 mW, 10.3%, limit 15%
   scan_sim: PASS 8 chains, 6695 of 6695 scan flops chained
   xcheck, check_tm2, check_util: PASS

The figures of R11 and R12 are compared in the following table.

.. list-table:: R11 against R12 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Setup slack, func
     - -0.092 ns (8 endpoints)
     - +0.059 ns
   * - Hold slack, worst mode and corner
     - +0.024 ns
     - +0.027 ns
   * - Slew and capacitance pins over
     - 2 and 1
     - 8 and 2
   * - Clock-pin slew over 150 ps at typical
     - none
     - none
   * - Skew outside the schedule, clk_smp
     - 0.684 ns
     - 0.719 ns
   * - Worst scheduled pin off target
     - 0.250 ns
     - 0.227 ns
   * - Insertion delay clk_smp
     - 2.703 ns
     - 2.740 ns

What limits the result
----------------------

Every round that inserts cells reroutes a few hundred nets on estimates, and
the next extraction finds some of them long again. The rounds converge on
timing but trade one electrical miss for another, and the clock targets are
set by the sequencer's tree, which only a tree built on detour-aware
parasitics, or a placement region for the sequencer, can shorten. Both are
the next steps.

.. figure:: r12_final.png

   R12 after finish, the layout of the README.
