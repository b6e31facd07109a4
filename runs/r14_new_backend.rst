..
   ===========================================================================
   r14_new_backend.rst
   Rebuild with repair on global routes, one ECO round and closing rounds
   ===========================================================================

R14 New Back End
================

R14 rebuilt the layout from synthesis with the flow of commit a45b558 and the
RTL of commit 1d3fc4a, built by `make finish` with 8 threads: the outline as
fixed numbers, the corner capacitance scale in the estimates of placement and
the clock tree stage, a power grid without Metal4, repair of slew,
capacitance, setup and hold on global-route parasitics before detailed
routing, one ECO round on the route's extraction (flow/eco.tcl) and the
closing stage (flow/close.sh), which extracts after every change. It
replaces six ECO rounds. No whole sign-off run was made on R14, since the RTL
change of R15 followed at once.

Stages
------

Global routing had no overflow. The stages read as follows (slow corner,
func mode; each line's parasitics are named).

.. code-block:: none

   6_route   global routes   setup -1.528 ns  hold -0.138 ns  tns -110.367 ns
             after repair    setup -0.176 ns  hold  0.050 ns  tns   -2.231 ns
             router violations: 0, 1107 s
   7_eco     extracted       setup -0.761 ns  hold -0.168 ns  tns  -50.431 ns
             27 long leaves, 15 balance cells, 6 early and 1 late macro pin,
             7 scan ports, 32 drivers over the limits; 842 nets rerouted, 710 s
   8_close   round 1         setup -0.288 ns  hold -0.067 ns, 4 drivers over
                             the limits, 1 slow leaf; 143 nets rerouted
             round 2         setup  0.329 ns  hold  0.021 ns, 2 drivers over
                             the limits
             round 3         setup  0.332 ns  hold  0.022 ns (func),
                             hold 0.018 ns (shift): clean in both modes, 1258 s

The global-route parasitics read setup 0.59 ns better than the extraction of
the same routes, so the ECO round still had 50 ns of total negative slack to
repair. The closing stage converged in three rounds and ended with nothing
over a Liberty limit, which R12's last round could not show.

Clock targets
-------------

`make skew-table` on the finished database:

.. code-block:: none

   skew_table: FAIL 3 misses: skew outside the schedule clk_smp 0.648,
   clk_link 0.115 ns (limit 0.6), worst scheduled pin
   u_bank3.write_data[23]_reg/CLK 0.210 ns off target (limit 0.15),
   insertion clk_smp 2.710, clk_link 1.982 ns (limit 2.7)

The control-store clock pin, R12's worst, is now 0.063 ns from its target.
The spread is now set by early registers. The ECO eases balance cells above
late registers but never delays an early leaf, and the bank write-data loop
registers arrive 0.21 ns before the mean. The sequencer's gated tree still
reaches the window registers in the datapath channel.

.. list-table:: R12 against R14 (slow corner)
   :header-rows: 1

   * - Figure
     - R12
     - R14
   * - ECO stages after routing
     - 6
     - 2 (one round, three closing rounds)
   * - Slew and capacitance pins over, flow's extraction
     - 8 and 2 (sign-off)
     - 0 and 0
   * - Skew outside the schedule, clk_smp
     - 0.719 ns
     - 0.648 ns
   * - Worst scheduled pin off target
     - 0.227 ns
     - 0.210 ns
   * - Insertion delay clk_smp
     - 2.740 ns
     - 2.710 ns

Fix
---

R15 gives the window register its own root gate (design review S7) and adds
an ECO step that puts a balance cell in front of leaves with early registers.

.. figure:: r14_final.png

   R14 after finish.
