..
   ===========================================================================
   r07_backend_trial.rst
   Back-end stages rerun with the committed scripts
   ===========================================================================

R07 Back-end trial with the committed scripts
==============================================

The placement of R02b was taken through the committed clock-tree, route,
ECO and finish scripts (commits 630f412 and 9613a3d) in a scratch folder,
each script run directly with the environment of its make target. Sign-off
was not run on this database; the figures below are the flow's own, after
re-extraction, so they are estimates against sign-off's (R06 showed a 0.5 ns
gap in setup).

.. list-table:: Flow figures, slow corner
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Insertion clk_smp / clk_link
     - 2.7 ns
     - 2.695 / 1.942 ns
   * - Skew outside the schedule, clk_smp / clk_link
     - 0.6 ns
     - 0.534 / 0.089 ns
   * - SRAM clock pins within 0.15 ns of -0.5 ns
     - 15 pins
     - 14; u_fifo_lo A_CLK 0.155 ns late
   * - Microprogram counter against 0.00 ns
     - 0.15 ns
     - worst 0.245 ns late
   * - Hold buffers
     - 8%
     - 0.82%
   * - Setup / hold
     - 0
     - +0.216 / -0.028 ns (one endpoint, u_frame0 A_DIN[34])
   * - Global-route overflow, router and antenna violations
     - 0
     - 0, 0, 0

Against R06 the clock tree moves the gates' drivers beside their gates and
the ECO delays scheduled pins that routing left early. The insertion delay
now has no margin, and the sequencer tree arrives last, which leaves its
address registers and the FIFO read clock late. The ECO judges its result
with partly estimated parasitics, so the hold miss shows only after
re-extraction; a second ECO round is not yet a stage.
