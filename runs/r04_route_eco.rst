..
   ===========================================================================
   r04_route_eco.rst
   First routed database, ECO and GDS
   ===========================================================================

R04 Routing, ECO and finish
============================

The clock-tree database of R03 was routed with flow/route.tcl (eight
threads), extracted, repaired by the scripted ECO flow/eco.tcl on the routed
database, and finished with flow/finish.tcl and flow/stream.py. The scripts
are those of commit 96061fa. Because the clock-tree stage of R03 ended on a
report error after writing its database, these stages were started by hand
in that order instead of through the stage runner; `make finish` rebuilds
them from the clock tree onwards.

.. image:: r04_final.png
   :width: 600

Figures
-------

.. list-table:: Route and ECO
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Global-route overflow
     - 0 (Metal2 39.4%, Metal3 37.2%, Metal4 8.9%, Metal5 9.3%)
     - 6_route_lead.log
   * - Antenna violations after repair
     - 0 nets, 0 pins
     - 6_route_lead.log
   * - Detailed-route violations
     - 0
     - 6_route_lead.log
   * - Signal wire length
     - 2,410,046 um
     - 6_route_lead.log
   * - Setup / hold before the ECO (extracted, both corners)
     - -1.395 / -0.122 ns
     - 7_eco_lead.log
   * - Setup / hold after the ECO
     - +0.039 / +0.032 ns
     - 7_eco_lead.log
   * - Hold buffers
     - 428, 6,989 um2 of 779,327 um2 of cells (0.90%)
     - 7_eco_lead.log

The ECO found 81 setup endpoints, the worst into u_assign.bin_sum, and
fixed them by resizing three cells; it inserted 40 hold buffers. Its
incremental detailed route ended with no violation.

The ECO's own reading of the extracted parasitics printed over 1,000
warnings of the form ``pin clkbal_19205:10 not found``: the clock tree names
some balancing buffers and their output nets alike, and the SPEF reader takes
the name as a net. The nets concerned are annotated only in part in the ECO's
own timing, so its figures are estimates; sign-off extracts afresh and is the
measure. Naming the tree's nets apart is open.

Not run in this record: sign-off (record R05).
