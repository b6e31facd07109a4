..
   ===========================================================================
   r01_first_synthesis.rst
   First synthesis and the choice of schedule depth
   ===========================================================================

R01 First synthesis and schedule depth
=======================================

The full RTL was synthesized with the block's own script (Yosys, slow-corner
library, delay-oriented ABC script) at commit 82c21bd plus the depth change.
The specification counts logic cells without the synthesis buffers and ties,
and asks for the depth, from 48 to 96 in steps of 4, that comes nearest
32,000 cells. The count was taken at five depths, with the nine macros left
out. Figures come from build/synth/reports/stat_logic.txt of each run.

.. list-table:: Logic cells by schedule depth
   :header-rows: 1

   * - PULSE_DEPTH
     - Logic cells
     - All cells, buffers included
     - Cell area (um2, macros excluded)
   * - 64
     - 26,823
     - 29,666
     - 467,000
   * - 80
     - 31,919
     - 42,534
     - 545,000
   * - 84
     - 32,704
     - 43,606
     - 565,000
   * - 88
     - 33,294
     - 44,408
     - 575,000
   * - 96
     - 34,863
     - 46,431
     - 595,000

Each step of four pulses adds 600 to 1,300 cells, mostly in the pulse table
(24 flops a pulse, each with a load-enable mux), the pointer table and the
wider group read muxes. Cell areas are rounded from the synthesis report. The
depth was set to 80, which is 81 cells short of 32,000. The pass budget grows
with the depth: 8,700 x 80/64 = 10,875 cycles. The testbench's workload at
depth 80 measured 10,253 cycles, which scales to 8,202 at 64 pulses.

The synthesis buffers grow from 2,800 at depth 64 to 10,600 at depth 80, where
the pulse-table read muxes are no longer a power of two. They are not logic
and are counted out, but they reach placement unless the flow removes them.

What was not run: timing of the depth-80 netlist beyond ABC's own estimate.
