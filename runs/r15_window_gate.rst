..
   ===========================================================================
   r15_window_gate.rst
   Window register on its own root gate, early registers balanced
   ===========================================================================

R15 Window Gate and Early Registers
===================================

R15 is a full rebuild by `make finish` (8 threads) with the RTL of commit
b8f2cf4 and the ECO scripts of commits bb25369 to d728446, finished a
second time at df8b653. It brings two changes to the
clock structure and one to the ECO, each from a miss of R12 or R14:

- window_low, whose 25 flops the placer puts beside the lanes in the
  datapath channel, has a root gate of its own under the sequencer's enable
  (design review S7). The sequencer's gate now has 99 sinks under the
  control store and the window gate 25 in the datapath channel.
- The FIFO write-side gate is also requested while the almost-full flag is
  set (design review S8, found by a test written for a surviving mutant).
- The ECO round and every closing round put a balance cell in front of
  registers that arrive more than 0.50 ns before the latest register of
  their clock (loop registers: 0.10 ns before the mean), the fastest cell
  that brings them within 0.45 ns of the latest without passing a late
  limit. The closing rounds balance again on each new extraction.

Synthesis gives 42,718 standard cells (32,078 logic cells) with 639,763 um2
of cell area, 0.3% more than the frozen netlist, inside the fixed outline.

Attempts within the run
-----------------------

The ECO round was run four times on the same routed database before it
served.

.. code-block:: none

   7_eco  first    stopped by a Tcl error: the inserted cell's variable was
                   reused by the loop over balance masters
   7_eco  second   delayed level-5 buffers that carry a few registers beside
                   their buffers, which moved whole subtrees by 0.63 ns:
                   clk_smp skew 0.914 ns on the round's estimate; stopped
   7_eco  third    the slowest cell that fitted each early leaf on the
                   estimate overshot once extracted (pointer-table leaves
                   2.35 ns estimated, 2.71 ns extracted, skew 0.87 ns);
                   stopped in the first closing round
   7_eco  fourth   registers grouped by clock net, the fastest cell that
                   reaches the aim, balance repeated in the closing rounds

Stages
------

.. code-block:: none

   4_place   global-route estimate overflow 0; setup -0.654 ns (ideal clocks)
   5_cts     late arrival 2.834 ns on scaled placement estimates, 1028 s
   6_route   global routes   setup -1.591 ns  hold -0.060 ns
             after repair    setup -0.003 ns  hold  0.051 ns
             router violations: 0, 1461 s
   7_eco     extracted       setup -1.302 ns  hold -0.126 ns  tns -50.023 ns
             13 long leaves, 8 balance cells, 1 early macro pin, 5 scan
             ports, 43 drivers over the limits, 44 clock nets with early
             registers; 979 nets rerouted, 839 s
   8_close   round 1         setup -0.471 ns  hold -0.058 ns, 6 drivers
                             over the limits, 1 slow leaf, 2 late balance
                             cells, 1 early net; 145 nets rerouted
             round 2         setup  0.075 ns  hold  0.032 ns, clean in
                             both modes, 632 s

The worst path of the route's extraction ran from u_ingest.skid_count[0]
to u_ingest.skid_tail_data[12]: a buf_1 from placement drove 0.337 pF and a
nand2_2 0.301 pF, with 2.1 ns of slew, and the capture register's clock came
0.58 ns before the launch register's. The global-route parasitics had read
that path within 0.003 ns of closure, so the route's long wires, not the
repair, set the gap. The ECO strengthened 50 drivers and delayed the early
registers, which closed both.

Clock targets
-------------

.. code-block:: none

   skew_table: PASS skew outside the schedule clk_smp 0.463, clk_link
   0.271 ns (limit 0.6), worst scheduled pin
   u_result_fifo.u_fifo_lo.u_macro/B_CLK 0.137 ns off target (limit 0.15),
   insertion clk_smp 2.653, clk_link 2.225 ns (limit 2.7), func mode at the
   slow corner

.. list-table:: R12, R14 and R15 (slow corner, func)
   :header-rows: 1

   * - Figure
     - R12
     - R14
     - R15
   * - Skew outside the schedule, clk_smp
     - 0.719 ns
     - 0.648 ns
     - 0.463 ns
   * - Worst scheduled pin off target
     - 0.227 ns
     - 0.210 ns
     - 0.137 ns
   * - Insertion delay clk_smp
     - 2.740 ns
     - 2.710 ns
     - 2.653 ns

In shift mode clk_scan reaches the clk_smp tree's latest pin at 2.796 ns at
the slow corner. The specification's insertion limit names clk_smp and
clk_link, which do not run in shift mode, so the table judges it in func.

First whole run and the clock-pin slew
--------------------------------------

A whole sign-off run on this database was stopped after the clocks group
failed. Every other group that had finished passed, electrical among them
(19 of 19), which R12 had left open.

.. code-block:: none

   FAIL  clocks       11 of 13 items passed, 180 s
           fail slew/func/typ_1p20V_25C: 279.65 ps (at most 150),
           u_ingest.skid_tail_data[5]_reg/CLK; 97 of 6695 pins over

The 97 pins hung directly on the delay cells that the early-register step
had inserted, and a delay cell switches too slowly to drive clock pins. The
registers of an early group now always hang on a buf_2 (clkgroup_), with any
delay cell in front of that buffer. Rebuilt from the route (ECO round and
closing rounds, three rounds), the skew table read:

.. code-block:: none

   skew_table: FAIL 1 misses: skew outside the schedule clk_smp 0.494,
   clk_link 0.271 ns (limit 0.6), worst scheduled pin
   u_result_fifo.u_fifo_lo.u_macro/B_CLK 0.153 ns off target (limit 0.15),
   insertion clk_smp 2.683, clk_link 2.223 ns (limit 2.7)

A whole run on that database passed the 20 groups that finished before it
was stopped for R16 (lock, design, size, structure, bench, antenna,
placement, parasitics, crossings, electrical, corners, grid, slack,
coverage, equiv, macros, exceptions, constrained, clocks, sdc). The FIFO's
write clock pin had ended late because the closing rounds move the register
mean that the schedule counts from, and its tap hangs below a balance cell
that no step eased. R16 sets the schedule again in every closing round.

.. figure:: r15_cts.png

   R15 after the clock tree stage: clock buffers (cyan) and cells.

.. figure:: r15_final.png

   R15 after its first finish.
