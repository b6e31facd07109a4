..
   ===========================================================================
   r06_second_eco.rst
   ECO with complete clock parasitics
   ===========================================================================

R06 Second ECO
===============

The routed database of R04 was given distinct net names (the step now at
the end of flow/route.tcl), extracted again, and taken through flow/eco.tcl of
commit 19dae10: slew and capacitance repair with 20% margin, setup repair to
0.05 ns and hold repair to 0.03 ns at both corners, incremental route. It ran
in build/eco2 beside the main build and was judged with
`signoff run signoff/epd_decoder.toml -D flow=build/eco2`.

.. list-table:: R05 against R06 (sign-off, slow corner unless named)
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Setup slack, func
     - -0.297 ns (15 endpoints)
     - -0.220 ns (10 endpoints)
   * - Hold slack, worst mode and corner
     - -0.012 ns (2 endpoints)
     - met
   * - Slew / capacitance pins over
     - 15 / 20
     - 10 / 11
   * - Clock-pin slew, typical
     - 290.6 ps, 32 pins
     - 290.2 ps, 31 pins
   * - Scheduled pins beyond 0.15 ns (make skew-table)
     - 6, worst 0.355 ns
     - 5, worst 0.167 ns
   * - Skew outside the schedule, clk_smp
     - 0.433 ns
     - 0.439 ns
   * - Insertion clk_smp / clk_link
     - 2.531 / 1.762 ns
     - 2.544 / 1.979 ns
   * - Hold buffers (make hold-share)
     - 0.91%
     - 0.95%

Logic (equiv, rtl, structure, crossings), gatesim, power, routing, antenna,
grid, placement and macros pass on R06 as they did on R05. The ECO's own
report after its repair read +0.322 ns of setup slack where sign-off reads
-0.220 ns on the same database. That 0.54 ns gap between the flow's
extraction and sign-off's is the cause to find before the next ECO; the
binding path starts at u_ingest.decode_select_reg, which selects the decode
buffer for every frame read.

Not run on R06: drc and lvs (both passed on R05's GDS), and a whole sign-off
run.
