..
   ===========================================================================
   own_checks.rst
   Project checks beside the sign-off command
   ===========================================================================

=========================
epd_decoder Own Checks
=========================

1 Purpose
=========

The sign-off command judges the decoder's function, logic, timing, layout and
decks. Seven short scripts cover the targets of the specification that it does
not measure. Each one runs from make, prints one line that starts with its name
and PASS or FAIL, and exits non-zero when its check fails or cannot run. A
missing file, a missing report section, an unparsed line, a crash or a time-out
is a failure. ``make signoff-own`` runs all seven and reports how many failed.
``make signoff`` runs the full sign-off command and then the seven checks, and
passes only when the command's verdict is SIGNOFF PASS and every check passes.
Work files go to build/own_checks/ and reports to build/reports/.


2 Checks and Limits
===================

The checks, their inputs and the limits that they apply are listed in the
following table. Every limit is the specification's.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Target
     - Scripts
     - Input
     - Fails when
   * - xcheck
     - scripts/xcheck.py, tests/epd_xcheck_tb.sv
     - RTL
     - pk_ready, ro_valid or a bit of scan_out is X or Z after reset, or
       ro_data is while ro_valid is 1
   * - scan-sim
     - scripts/scan_sim.py, scripts/gate_netlist.py, tests/epd_scan_tb.sv,
       tests/sg13g2_slgcp_1.v
     - latest database with stitched chains
     - a chain does not trace from scan_in to its scan_out, or a shifted bit
       does not appear exactly its traced length later
   * - skew-table
     - scripts/corner_load.tcl, scripts/skew_table.tcl,
       scripts/skew_table.py
     - routed database, flow/clock_schedule.tsv
     - skew outside the schedule is over 0.6 ns, a scheduled pin is more
       than 0.15 ns from its target, or the insertion delay of clk_smp or
       clk_link is over 2.7 ns, all at the slow corner
   * - hold-share
     - scripts/hold_share.tcl
     - routed database
     - hold buffers take 8% or more of the standard-cell area
   * - power-ratio
     - scripts/power_ratio.py, scripts/power_ratio.tcl,
       scripts/gate_netlist.py, tests/epd_power_tb.sv
     - routed database, testbench runs
     - idle standard-cell power is over 15% of full load, or fewer than 95%
       of the pins take their activity from the runs
   * - check-tm2
     - scripts/check_tm2.py
     - GDS
     - the block draws any TopMetal2 or TopVia2 shape
   * - check-util
     - scripts/check_floorplan.tcl (its utilization item)
     - floorplan database, synthesized netlist
     - synthesized cells and macros fill the core outside 53% +- 1 point

The routed database is build/flow/final.odb, or else the newer of
6_route.odb and 5_cts.odb (make variable ROUTED_ODB). Parasitics are extracted
with the platform's OpenRCX rules, with via resistance from the technology LEF,
and capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one to
match the spread of the kit's maximum and minimum rule sets. A database before
routing uses placement estimates, and the result line says so. A SPEF that the
flow wrote can be given instead (PARASITICS=file).


3 Methods
=========

3.1 Outputs after reset
-----------------------

Icarus simulates the RTL in four states with the kit's cell models and the
SRAM models built with FUNCTIONAL. Icarus 13 cannot index a packed array
element by a loop variable and then select part of it, so epd_crossbar alone
is first elaborated to plain Verilog by Yosys (read_slang, proc). Both resets
are held for 100 ns. The inputs then stay idle for 600 clk_smp cycles with
ro_ready at 0, so that a register without reset keeps its X, and then the
tests/cases/small stream (configuration and one frame) is sent with ro_ready
at 1. The outputs are sampled at every falling edge of their clock from the
release on. The run must deliver the frame trailer, or ro_data was never
judged.

3.2 Scan shift
--------------

The netlist is written from the database by openroad. Each chain is traced
from scan_in through SCD and Q, across buffers, delay cells and lockup
latches, to its scan_out, which gives its length. Icarus then runs shift mode
(test_mode and scan_en at 1, clk_scan at 40 ns, clk_smp and clk_link at 0,
resets released) and shifts 256 random bits into every chain. Each bit must
appear at scan_out exactly its chain's length later. Cells take their function
from the typical Liberty through Yosys, so that flops update by nonblocking
assignment, and the clock gate has its own model. The kit's Verilog models
update Q at once, which loses bits behind a clock tree in a simulation without
delays.

3.3 Skew table
--------------

Each corner is timed in its own openroad session in functional mode with the
committed SDC, clocks propagated and its OCV derates. A register's arrival is
midway between its early and late clock path, which is the definition that
the port budgets use. The offset of a scheduled pin is its arrival less the
mean arrival of all registers of its clock. Skew is the spread of the
registers that no schedule row names, macros left out. Insertion delay is the
latest arrival from the port at any clock pin, macros included. The table goes
to build/reports/skew_table.tsv, one row per pin, and build/reports/skew_table.rst,
one row per schedule entry for quoting.

3.4 Hold buffers
----------------

A hold buffer is an instance that repair_timing -hold inserted, which
OpenROAD 26Q2 names hold followed by a number (sg13g2_dlygate4sd3_1 on this
kit), or any other delay cell (sg13g2_dlygate*). The second part counts hold
fixes made by hand, and also the odd delay cell that synthesis maps as a
buffer. The standard-cell area leaves out macros, fill, decap and taps.

3.5 Power ratio
---------------

Verilator builds the testbench around the layout netlist, with the same cell
and clock-gate models as the scan simulation. tests/epd_power_tb.sv holds the
testbench as an instance, so the testbench itself writes no file. The idle
run (test=idle) and the workload run (test=workload) each run twice. The first
run must pass and gives the window: idle_start_ns to idle_end_ns, as the
testbench prints them, and for full load the first peak word taken to the last
frame trailer delivered. The second run dumps that window to a VCD file and
stops at its end. Verilator dumps the whole model, whatever scope is named,
so the real variables of the testbench and the SRAM models are taken out of
the file, because read_vcd stops on them. The dump names the netlist's own nets, so no mapping is
needed, and every pin of the netlist takes its activity from it (100% on the
stand-in of section 4). Instances that share their name with a net are
renamed in the simulated copy only, because Verilator refuses such names. openroad reads the dump with read_vcd at the
typical corner, and standard-cell power is the sequential, combinational and
clock rows of report_power, with the macro row left out.

3.6 TopMetal2
-------------

The TopMetal2 and TopVia2 layer numbers are read from the kit's KLayout layer
properties (134 and 133, every purpose). Any shape on them in the top cell or
below fails. The same run lists the TopMetal1 straps (shapes that span at
least half the block) in build/reports/tm1_straps.tsv and reports their width
and spacing for the integration notes.

3.7 Utilization
---------------

scripts/check_floorplan.tcl already sums the synthesized cells and macros
over the core area, so check-util runs it on build/flow/2_floorplan.odb and
takes only its utilization verdict. Its other items belong to
check-floorplan.


4 Failure on Bad Inputs
=======================

Each check was run once on a bad input, a modified copy under
build/own_checks/, and failed. xcheck, scan-sim and check-util ran on the
design's own RTL, placed database and floorplan. The routed database and GDS
did not exist yet, so skew-table, hold-share and power-ratio ran on a copy of
the placed database taken through the flow's clock tree stage, with placement
parasitics. The extraction path was run on the flow's small gcd example,
routed with its stock settings. check-tm2 ran on a GDS streamed from the power
grid database and on the gcd GDS. The bad inputs and the failures are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Target
     - Bad input
     - Failure
   * - xcheck
     - copy of rtl/ in which out_valid of epd_readout has no reset
       (``--rtl build/own_checks/xcheck_bad/rtl``)
     - ``xcheck: FAIL 500 unknown values ... first unknown ro_valid =
       000000000000000X at 108.1 ns``
   * - scan-sim
     - copy of the placed netlist in which one SCD pin of chain 3 is
       connected to test_mode (``--netlist .../real_si_reconnected.v``)
     - ``scan_sim: FAIL chain 3 breaks after 529 flops: net
       u_ingest.skid_head_data[2] reaches 0 scan inputs or scan outputs []``
   * - scan-sim
     - copy of the placed netlist in which one flop of chain 0 has SCE tied
       to 0, which the trace does not see
     - ``scan_sim: FAIL chain 0 (922 flops) 0 mismatches and 256 unknown of
       256 bits, first in shift cycle 922``
   * - skew-table
     - schedule copy with the target of u_frame0.u_macro/A_CLK moved from
       -0.50 to 0.00 ns (``CLOCK_SCHEDULE=.../schedule_bad.tsv``)
     - ``skew_table: FAIL 20 misses: ... worst scheduled pin
       u_frame0.u_macro/A_CLK 0.504 ns off target (limit 0.15)``, one miss
       more than with the committed schedule
   * - hold-share
     - database copy with 3,500 more delay cells named hold_extra
     - ``hold_share: FAIL hold buffers 65482 um2 (4010 hold* instances, 0
       other delay cells) of 811155 um2 standard cells, 8.07%, limit below
       8%``
   * - power-ratio
     - the two windows swapped (``IDLE_VCD=.../workload.vcd
       WORKLOAD_VCD=.../idle.vcd``)
     - ``power_ratio: FAIL idle 43.900 mW ..., full load 4.744 mW ..., idle
       at 925.4% of full load, limit 15%``
   * - check-tm2
     - GDS copy with one TopMetal2 box added
     - ``check_tm2: FAIL 1 TopMetal2 or TopVia2 shapes, first 134/0 at
       (100.00, 100.00) um``
   * - check-tm2
     - the gcd GDS, whose stock grid has TopMetal2 straps
     - ``check_tm2: FAIL 262 TopMetal2 or TopVia2 shapes, first 134/0 at
       (1.26, 144.80) um in gcd``
   * - check-util
     - synthesized netlist copy with two more 512x64 frame macros
       (``SYNTH_NETLIST=.../epd_decoder.v``)
     - ``check_util: FAIL utilization: 61.3% of the core, 53.0 +- 1.0%
       wanted``
