..
   ===========================================================================
   r02_placement.rst
   First placement on the designed floorplan
   ===========================================================================

R02 Placement on the designed floorplan
========================================

The depth-80 netlist (31,919 logic cells, 42,598 cells with the synthesis
buffers) was placed at commit 0794512 with `make place`, four threads. The
core is 2318.40 x 1542.24 um at 53% of the synthesized area, with the 3x3 grid
of the plan: R0 in the north and middle rows, MX in the south row, every macro
pin edge facing a logic channel.

.. image:: r02_place.png
   :width: 600

Cause and fix
-------------

The first floorplan split the spare core height between the datapath and
control channels in the plan's proportion. The pointer table then spilled
into the control channel, and global routing gave 6,125 overflows over the
middle row. The datapath channel now takes all the spare height and the
control channel keeps its planned 230 um; global routing after placement has
no overflow. Channel fences around the datapath were tried and dropped, since
they cost 4 to 8 ns of setup slack.

pdngen did not finish in 30 minutes with the Metal1-to-TopMetal1 via stacks
beside the Metal5 logic straps. Narrow Metal4 straps under each TopMetal1 pin
were added, and the grid builds in 5 s. This departs from the plan, which keeps
Metal4 out of the grid, and is listed as open.

Figures
-------

The figures below are from build/flow/reports of that run (slow corner, func
mode, ideal clocks, placement parasitics).

.. list-table:: Placement figures
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -0.555 ns
   * - Total negative slack
     - -49.9 ns
   * - Global-route overflow
     - 0 (Metal2 38.7%, Metal3 35.4%, Metal4 7.7%, Metal5 7.0%)
   * - Scan chains
     - 922, 922, 922, 921, 922, 922, 922 (clk_smp), 241 (clk_link)
   * - Static IR drop (vectorless estimate)
     - 0.82% VDD, 0.69% VSS
   * - Slew misses
     - 1 (u_control A_MEN, 0.64 ns against 0.60)

What binds:

::

    -0.555  scan_en                    u_result_fifo.u_fifo_lo.u_macro/B_MEN
    -0.523  u_bank3.older_hit_reg/Q    u_assign.queue_mask[11]_reg/D
    -0.507  u_bank3.older_hit_reg/Q    u_assign.queue_words[362]_reg/D

The scan_en path exists only in the flow, which leaves scan_en free so that
shift paths get hold repair; sign-off holds it at 0 in func mode. The first
functional path is the bank's forwarded scan word crossing from the
south-east bank to the assignment queue, about 24 logic levels with the accept
compare and queue select. It is 0.10 ns beyond the -0.42 ns aim for this
stage. The fix is an arrival register in assignment ahead of the accept
compare, which costs a queue entry; it was not made in this run.

Not run: timing repair at this stage, hold, the clock tree.

Follow-up
---------

The assignment queue change (commit ed86c0d) took the accept compare off the
512 queue-word enables, and the flow's constraints stopped timing scan_en's
setup against clk_smp (commit 284e5b2). Placement was run again:

::

    Setup timing after placement, slow corner
    worst slack               0.493 ns
    total negative slack      0.000 ns

The same database with scan_en held at 0, as sign-off's func mode does,
gives the same +0.49 ns, so the -0.42 ns aim for this stage is met.
