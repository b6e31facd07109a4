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
decks. Ten short scripts cover the targets of the specification that it does
not measure and the three behaviours that the ports do not show (the FIFO
write-side gate after an early release, the macro inputs around a reset,
and the order in which a reset's assertion reaches the macro write ports).
An eleventh holds the spare plan to the reach that the spare set was
planned with (section 3.13), and a twelfth measures the antenna
ratios that the command's antenna check does not see, those of the gates
inside the SRAM macros and of gates whose protecting diffusion joins them
only on a higher metal (section 3.14). Each one runs from make, prints one line that starts with its name
and PASS or FAIL, and exits non-zero when its check fails or cannot run. A
missing file, a missing report section, an unparsed line, a crash or a time-out
is a failure. ``make signoff-own`` runs all twelve and reports how many failed.
``make signoff`` runs the full sign-off command and then the twelve checks on
the released layout, and passes only when the command's verdict is SIGNOFF
PASS and every check passes. Work files go to build/spares/own_checks/ and
reports to build/spares/reports/ there (build/own_checks/ and build/reports/
when a check is run alone). A run name
given as RUN_NAME (``make skew-table RUN_NAME=R12``, for example) is written
into the reports of skew-table, hold-share and power-ratio.

``make views`` reads back every hand-off view that it builds (section 3.8).
Those read-backs belong to the views and are not among the twelve checks.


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
     - routed database, flow/clock_schedule.tsv, both modes
     - skew outside the schedule is over 0.6 ns, a scheduled pin is more
       than 0.15 ns from its target, or the insertion delay of clk_smp or
       clk_link is over 2.7 ns, in either mode at the slow corner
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
   * - gate-check
     - scripts/gate_check.py, scripts/gate_netlist.py, tests/epd_gate_tb.sv
     - RTL and bench of the design description, routed database
     - the bench's config run fails, or the FIFO write-side gate passes a
       clock edge in the quiet stretch after the early release of design
       review case S10, on the RTL or on the layout netlist
   * - macro-hold
     - scripts/macro_hold.py, scripts/gate_netlist.py,
       tests/epd_macro_hold.sv, tests/epd_macro_hold_tb.sv
     - RTL, synthesized netlist, routed database where one exists
     - the bench's reset_write run fails, no clk_smp reset falls inside the
       hold time of a control-store write or of a FIFO write, or an input
       of such a write port changes after its write edge and within the
       hold time, on any of the inputs
   * - reset-order
     - scripts/reset_order.tcl, scripts/corner_load.tcl
     - routed database, func mode, slow, typical and fast corners
     - at any corner, for the control store's port A or the FIFO macros'
       port B, a clk_smp reset's assertion can change the input of a
       register that feeds the port's address, data, mask or read enable
       before it has forced the inputs of the port's enable registers to 0,
       with setup, hold and clock uncertainty counted (section 3.12)
   * - spare-reach
     - scripts/spare_reach.py, scripts/spare_reach.tsv
     - spare plan report and module table, the database planned on
     - the plan was made on another database, or more registers of any root
       lie outside the reach rule than were listed for that root when the
       spare set was first planned, or more than 743 in all (section 3.13)
   * - antenna-strict
     - scripts/antenna_strict.py
     - GDS, with the SRAM layouts
     - a gate's cumulative metal or via ratio is over 220 where no
       diffusion joins it at that metal step, or the stricter deck reports
       any other antenna marker (section 3.14)

The routed database is build/spares/flow/final.odb in ``make signoff``, and
build/flow/final.odb, or else the newest database of the ECO and routing
stages, when a check is run alone (make variable ROUTED_ODB). Parasitics are extracted
with the platform's OpenRCX rules, and capacitance is scaled by 1.12 at the
slow corner, 1.00 at the typical one and 0.88 at the fast one to match the
spread of the kit's maximum and minimum rule sets. The rules hold no via
resistance and OpenRCX does not read it from the database's cut layers (cut
layers set to 1,000 ohm gave the same SPEF), so the parasitics have none. A
database before routing uses placement estimates, and the result line says so.
A SPEF that the flow wrote can be given instead (PARASITICS=file).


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

From release 1.3 the layout holds spare flops (sg13g2_sdfrbpq_1) with every
input tied low and Q open. They stand outside the chains, and since a flop
counts as a scan flop only with SCD, SCE and Q connected, the trace neither
chains nor counts them.

3.3 Skew table
--------------

Each mode (func and shift) at each corner (slow, typical and fast) is timed in
its own openroad session with the committed SDC as sign-off reads it, clocks
propagated and the SDC's derates. The shift session of a corner reads the
parasitics that the func session extracted. Every register and macro clock pin
is listed with its arrival midway between the early and the late clock path,
which is the definition that the port budgets use, and with its late arrival.
Clock gates are no sinks.

scripts/skew_table.py then groups the pins by tree. In func a tree is the
clock that reaches the pin. In shift every pin runs on clk_scan, and a pin
keeps the tree that carries it in func at the same corner. The offset of a
scheduled pin is its arrival less the mean arrival of the registers of its
tree. Skew is the spread of the registers that no schedule row names, macros
left out. Insertion delay is the latest late arrival at any clock pin of the
tree, macros included. The limits apply at the slow corner in both modes, and
the typical and fast columns are given for integration. The table goes to
build/reports/skew_table.tsv, one row per pin, and build/reports/skew_table.rst,
one row per schedule entry. The latter is a whole document, which names the
database, its SHA-256 and the run, and is committed as the Skew Table document
after a run on the database that the README quotes.

3.4 Hold buffers
----------------

A hold buffer is an instance that repair_timing -hold inserted, which
OpenROAD 26Q2 names hold followed by a number (sg13g2_dlygate4sd3_1 on this
kit), or any other delay cell (sg13g2_dlygate*). The second part counts hold
fixes made by hand, and also the odd delay cell that synthesis maps as a
buffer. The standard-cell area leaves out macros, fill, decap and taps. The
figures go to build/reports/hold_share.tsv.

Spare cells (instances named spare_*, release 1.3) are counted apart, their
delay cells among them, and left out of both the hold area and the
standard-cell area, so that the share is that of the working logic. The
report gives the spare area and the number and area of the spare delay
cells.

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
the file, because read_vcd stops on them. The dump names the netlist's own
nets, so no mapping is needed, and every pin of the netlist takes its activity
from it. Instances that share their name with a net are renamed in the
simulated copy only, because Verilator refuses such names. openroad reads
the dump with read_vcd at the typical corner (sg13g2_stdcell_typ_1p20V_25C and
the kit's SRAM views at typ_1p20V_25C) with extracted parasitics. Standard-cell
power is the sequential, combinational and clock rows of report_power. The
macro row is reported apart. It rests on the kit's SRAM Liberty power tables:
an energy per clock edge by the state of the enables, an energy per input pin
toggle, and leakage. Every row of both windows goes to
build/reports/power_ratio.tsv.

At the 128 MHz grade the check runs with ``POWER_DESIGN`` set to the
grade's design description (``--design``): the bench then runs with
+period_ns at 7.8125 ns, and the report_power session reads the func
constraints at that period. ``make signoff`` runs it at both periods.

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


3.8 View read-backs
-------------------

``make views`` writes each view from the routed database and reads it back
in a second step, as the Integration Notes list. The LEF is read by OpenDB and
compared pin by pin with the database, and its obstructions and supply pins
are checked, together with the chip's TopMetal2 crossings of
signoff/epd_decoder.sources.toml. The same session checks that every SRAM
BIST input is tied low and every delay control high. Each timing model and
its boundary SDC time a wrapper that holds the block as one cell, and every
port must meet the flat slack of its session within 0.010 ns. The model
session fails when a net with a load has no parasitics in the SPEF. The
netlist without supply pins is linked again, and in the one with supply pins
every supply pin must reach VDD or VSS. Both must hold every master as often
as the database. The GDS copy must have one top cell inside the LEF's outline
and draw every SRAM instance of the DEF from its kit layout.


3.9 Gate after an early release
-------------------------------

The bench sees only the ports, and the FIFO write-side gate does not show
there: mutant 8, which holds the gate open, is equivalent at the ports.
tests/epd_gate_tb.sv wraps the bench and counts the edges of the gate
cell's output (u_clocks.u_gate_fifo.u_cell, GCLK) while the bench's
after_early_release flag is set, a stretch of 2 us after the last record of
the frame that the config run releases during its assignment, with no frame
pending or in decode and no word sent. The check runs the config run on the
RTL and, with GATE_NETLIST defined, on the netlist written from the routed
database, with the same cell and SRAM models as the power check. It passes
only when both runs pass the bench and the stretch holds clk_smp edges and
no gate edge.

3.10 Macro write-port hold around a reset
-----------------------------------------

Every SRAM input is driven by a register, and a register that clears at
the assertion of rst_smp_n would change the macro's address, data, mask or
enables inside their hold time when the reset falls just after a write
edge. The write could then land at another address or with other data.
The ports do not show this in a simulation without delays, so
tests/epd_macro_hold_tb.sv wraps the bench and binds a checker to the
control store's port A and to port B of the 2P macros, where it watches
only the two FIFO instances. After every edge at which the port writes
(MEN and WEN at 1), any change of A_ADDR, A_DIN, A_BM, A_MEN or A_WEN
(B_ADDR, B_DIN, B_BM, B_MEN or B_WEN) later than the edge and within
1.3801 ns of it fails. That figure is the largest hold_rising value of
the write-port inputs (the address pins) in the kit's SRAM Liberty at the
slow corner, in the libraries RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C
and RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C. A change at the edge
itself, in the same time step, is the register's normal update.

The bench's reset_write run asserts rst_smp_n 0.3 ns after each of the 16
clk_smp edges that follow the take of a START, under a program that writes
a frame trailer at once, and after each of the 8 edges that follow the take
of a CSTORE half for address 45. The port does not show the macro's write
edge, so the sweep covers it, and the check requires at least one reset
inside the hold time of a write to the control store and to each FIFO
macro. The run then decodes a frame under the specified microprogram,
loaded before the CSTORE sweep, which shows at the ports that no word of it
changed. The check runs on the RTL, on the synthesized netlist and, once a
routed database exists, on its netlist, with the cell and SRAM models of
the power check.

3.11 Clock wires of the timing ECO
----------------------------------

Not a check of the requirements but a figure of the 128 MHz grade's run
record, whose aim is zero. flow/clock_wires.tcl writes, for a routed
database, every clock net (signal type CLOCK) with its shape count and a
SHA-1 of its shapes in order, and every cell but fill with its master,
origin and orientation; scripts/clock_wires.py compares release 1.1's table
with the grade's and counts the clock nets whose shapes differ, are gone
or are new (build/grade/reports/clock_wires.rpt), and lists the cells that
are new or of another master for the picture of the changed cells. A
table it cannot read fails. The counts of cells are for the picture only:
the sign-off run's frozen check gives the ECO's figures.


3.12 Reset order at the macro write ports
-----------------------------------------

The control store and the FIFO macros keep their contents through a
clk_smp reset, so a write that a reset cuts must land whole on its own word
or not at all. The assertion is asynchronous, and it reaches the inputs of
the port registers along paths of different delay: the enables through the
synchronizer's tap, the address, data and mask registers through the reset
tree and the registers that it clears. A simulation without delays cannot
show the race, so scripts/reset_order.tcl times it in OpenSTA, one session
for each of the slow, typical and fast corners, in func mode.

For each port (u_sequencer.u_control.u_macro port A, and port B of
u_result_fifo.u_fifo_lo.u_macro and u_result_fifo.u_fifo_hi.u_macro) the
script finds the registers behind the MEN and WEN pins (the enables) and
the registers behind the ADDR, DIN, BM and REN pins (the others). It reads
the func constraints without the raw-reset bound and hold exception, whose
checks it replaces, lets rst_smp_n fall at the clk_smp edge, and times
paths through the registers' clear arcs (OpenSTA's preset and clear arcs
switched on).

- Enables: an enable's D input counts as cleared once a net that forces it
  to 0 on its own has settled. A net forces D when its value in the reset
  state (rst_smp_n low and every register with a connected RESET_B at 0),
  set by case analysis with every other input unknown, makes the logic
  simulation give 0 at D. Settling at 0 in three-valued simulation with the
  other inputs unknown also shows that D cannot pulse while they change.
  Through each such net the latest arrival at D is timed; paths that leave
  the net through the clear arc of a register that feeds D again are cut,
  since they arrive after D is held. The enable's time is T minus the
  setup slack of its earliest forcing net, the latest register counts.
- Others: the earliest change is the smallest hold slack over every path
  from the assertion to the D inputs of the other registers.

The port passes when the others' earliest change is no earlier than the
enables' clear (margin >= 0). Both times are counted from the assertion
relative to the clock edge as it reaches the registers, with setup or hold
time, clock uncertainty (0.25 ns setup, 0.05 ns hold) and the 5% derates on
the side that they tighten, which makes the figure pessimistic by at least
0.3 ns. A database without a clock tree is timed with ideal clocks and
placement estimates, and the result line says so. Results go to
build/spares/reports/reset_order.tsv.

The check does not simulate. It times the order for the three ports that
it names; the frame and bank macros are rewritten after every reset and are
not checked. Forcing is tested one net at a time, which can only leave an
enable's clear later than it is, never earlier.


3.13 Spare reach
----------------

Specification section 12.3 states the reach rule for every register, and
the misses were listed when the spare set was first planned (run record
R25): 743 registers in all, each root with its own count. A listed miss
stands only at the figure it was listed with, so a later layout may leave
no more registers of any root outside the rule than that root's listed
count, and no more than 743 in all.

scripts/spare_reach.py reads the plan report (build/spares/plan/plan.rpt)
and the module table written with it. The table's second line holds the
hash of the database that the plan was made on, and it must equal the hash
of the flow's final database (make variable SPARE_PLAN_ODB). The report's
per-root lines of registers and registers covered must add up to its total
line, every root in the report must have a listed count in
scripts/spare_reach.tsv and every listed root must be in the report. The
check prints each root with its registers outside the rule and its listed
count, and fails on any root over its count or on more than their sum
outside in all. tests/spare_reach/test_plans.sh (``make
spare-reach-test``, a CI step) runs it on six plan reports with known
verdicts.

3.14 Antennas with the macros
-----------------------------

The router's antenna check reads the SRAM macros as abstracts, and the
kit's antenna deck counts any contacted diffusion on a net as protection for
all of its metal, even a driver that only a higher metal joins. A gate
inside an SRAM takes up to 41% of the limit of 200 from the macro's own
wire, and a gate that a macro output drives sees its lower wires with no
diffusion, since the output driver joins the net only on Metal2. The flow
therefore puts a diode beside each macro input and beside each cell that a
macro output drives (Specification, section 7.4), and this check measures
the result.

scripts/antenna_strict.py writes a copy of the kit's antenna deck to the
work folder with three edits: no net counts as holding a protection diode,
so the limit without one applies everywhere, and at each metal step a
layer's area counts only where no diffusion of over 0.16 um2 joins the
gate through the layers made so far. An edit that finds nothing to change
in the kit's deck fails the check. klayout runs the copy on the whole GDS
with eight threads (make variable ANTENNA_THREADS), which took 16 minutes
in runs R38 and R39. Each marker is listed with its step, its cumulative ratio and
the instance under it, named from the DEF. A cumulative ratio over 200 and
up to 220 may stand, the tolerance that goes with this stricter reading, and
is listed; any other marker fails.

4 Failure on Bad Inputs
=======================

Each check was run once on a bad input, a modified copy under
build/own_checks/, and failed. xcheck, scan-sim and check-util ran on the
design's own RTL, placed database and floorplan. The routed database and GDS
did not exist yet, so skew-table, hold-share and power-ratio ran on a copy of
the placed database taken through the flow's clock tree stage, with placement
parasitics. The extraction path was run on the flow's small gcd example,
routed with its stock settings. check-tm2 ran on a GDS streamed from the power
grid database and on the gcd GDS. Once the R12 database existed, the skew
table of six sessions, the new reports of hold-share and power-ratio and
every view read-back were run again on bad copies of that database, of its
views or of their inputs. The bad inputs and the failures are listed in the
following table.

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
   * - skew-table, six sessions
     - R12 database with the schedule copy above
     - ``skew_table: FAIL 4 misses: ... worst scheduled pin
       u_frame0.u_macro/A_CLK 0.384 ns off target (limit 0.15)``, one miss
       more than with the committed schedule
   * - hold-share, with its report
     - R12 database with the limit set to 1% (``OWN_LIMIT_PCT=1``)
     - ``hold_share: FAIL hold buffers 10157 um2 (614 hold* instances, 9
       other delay cells) of 792853 um2 standard cells, 1.28%, limit below
       1%``
   * - power-ratio, with its report
     - the R12 windows swapped
     - ``power_ratio: FAIL idle 54.277 mW ..., full load 5.615 mW ..., idle
       at 966.6% of full load, limit 15%``
   * - skew-table, shift mode
     - the six sessions of run R34, release 1.5's routed database, whose
       shift-mode insertion the check did not judge before
     - ``skew_table: FAIL 1 misses: ... insertion clk_smp 2.696 in func,
       clk_smp 2.844 in shift, clk_link 2.005 in func, clk_link 2.151 in
       shift ns (limit 2.7), slow corner``
   * - views, LEF
     - R12 database copy with pk_data[0] moved to the east edge
     - ``views: FAIL abstract: 1 pins off their side or layer, first
       pk_data[0] on Metal3 at the east side``
   * - views, crossings
     - sources copy with the first VDD crossing moved onto a VSS pin
     - ``views: FAIL abstract: 1 differences in .../epd_decoder.lef, first 1
       crossings of .../sources_bad.toml miss their supply pins``
   * - views, SRAM test pins
     - R12 database copy with A_BIST_EN of u_frame0 on test_mode
     - ``views: FAIL abstract: 1 SRAM test pins not tied as required, first
       u_frame0.u_macro/A_BIST_EN``
   * - views, SPEF
     - slow SPEF copy without the net of one A_MEN pin
     - ``views: FAIL model: 1 loaded nets have no parasitics in
       .../epd_decoder_slow.spef``
   * - views, timing model
     - boundary SDC copy with the pk_data[0] input delay 0.1 ns later
     - ``views: FAIL check_model: epd_decoder_func_slow: 1 port figures off
       the flat timing by over 0.010 ns, first pk_data[0] setup 2.724680 in
       the model, 2.824331 flat``
   * - views, netlist
     - netlist copy without one sg13g2_nand2_1
     - ``views: FAIL check_netlist: .../epd_decoder.v holds 5871 instances of
       sg13g2_nand2_1, the database 5872``
   * - views, netlist with supply pins
     - copy with the VDD connection of one cell removed
     - ``views: FAIL check_netlist: .../epd_decoder_pg.v leaves 1 supply pins
       open, first _35786_/VDD``
   * - views, GDS
     - GDS copy without the control-store SRAM instance
     - ``views: FAIL gds: SRAM instances {... 'RM_IHPSG13_1P_512x64_c2_bm_bist':
       2} against {..., 'RM_IHPSG13_1P_64x64_c2_bm_bist': 1} in the DEF``
   * - check-util
     - synthesized netlist copy with two more 512x64 frame macros
       (``SYNTH_NETLIST=.../epd_decoder.v``)
     - ``check_util: FAIL utilization: 61.3% of the core, 53.0 +- 1.0%
       wanted``
   * - gate-check
     - patched RTL with mutant 8 applied by hand (``enable <= {1'b1, ...}``
       in epd_clocks in place of request_fifo), RTL run
       (``--only rtl``)
     - ``gate_check: FAIL the write-side gate passed 240 edges after the
       assignment ended on the rtl``
   * - gate-check
     - release 1.0 RTL with the release 1.1 bench
     - ``gate_check: FAIL the config run fails on the rtl: BENCH ERROR at
       348963.1 ns: records of a frame released during its assignment: 922
       of 922 words taken, 0 of 12 records seen after 200000 ns``
   * - reset-order
     - release 1.4's placed database (build of R29's layout, placement
       estimates, ideal clocks), whose control-store enables clear only
       through the registers that the reset tree clears
     - ``reset_order: control_store: FAIL enable cleared by 6.243 ns
       (u_sequencer.control_enable_reg through _71294_/Y), earliest port
       change u_sequencer.address[1]_reg/D from 3.611 ns, margin -2.632
       ns`` at the slow corner, -1.748 ns at typical and -1.263 ns at fast
   * - reset-order
     - release 1.4's released database (R29), extracted
     - ``reset_order: control_store: FAIL ... earliest port change
       u_sequencer.address[4]_reg/D from 0.317 ns, margin -2.625 ns`` at
       the slow corner, -1.705 ns at typical and -1.216 ns at fast; its
       FIFO ports pass, by 0.030 and 0.089 ns at fast
   * - spare-reach
     - the plan of run R41 (tests/cases/spare_reach/r41.rpt, an excerpt of
       its report), whose FIFO root has no usable leaf
     - ``spare_reach: FAIL 276 of 6695 registers outside the reach rule (at
       most 743, and no root over its listed figure; over: u_gate_assign 4
       (listed 3), u_gate_fifo 92 (listed 0), u_gate_frame 65 (listed 8),
       u_link_mux 4 (listed 2), u_smp_mux 13 (listed 0))``
   * - antenna-strict
     - release 1.6's GDS (run R38, a clean rebuild of R36's databases)
     - ``antenna_strict: FAIL 18 markers on 4 gates ... (8 over 220 or not
       a ratio, 10 over 200 up to 220)``: two gates inside
       u_result_fifo.u_fifo_lo.u_macro, 51 um above the pin of its input
       A_ADDR[8] (net18804), at a cumulative ratio of 235.3 from Metal4 up,
       and two of u_result_fifo.read_data[40]_reg, whose D input
       u_result_fifo.u_fifo_hi.u_macro/A_DOUT[8] drives, at 200.3 from
       Metal3 up
   * - closing rounds' stop (tests/eco_close)
     - release 1.1's flow/eco_close.sh, which reports a round that changes
       nothing as clean whatever the slack
     - ``test_settled: FAIL setup_missed: expected fail, exit 0: close round
       1: clean in both modes`` and the same for shift_hold; 2 of 4 cases
       failed (the new script passes all four)
   * - clock-wire report
     - a table whose first row is not a net or cell row
     - ``clock_wires: FAIL .../bad.tsv line 1 is not a net or cell row``
   * - clock-wire report
     - release 1.0's final database against release 1.1's (R21), whose ECO
       is known to have rerouted 13 clock nets
     - ``clock_wires: 13 clock nets with other wires, 0 gone, 0 new, of
       1463 (aim: none)``, the 13 of the release 1.1 record


5 Surviving Mutants
===================

The mutant check of the sign-off command leaves a mutant that no testbench
run catches as a survivor. The draw on the current RTL leaves mutants 8, 91,
102 and 106, as the following table lists with the result for each.
``tests/mutants/prove.py NUMBER`` first checks that the line that the command
names still holds the mutated text, applies the change to a copy of the RTL
under build/mutant_proofs/, builds a miter of the original module against the
copy and runs SBY on it. Mutant 8 changes a port connection of the top level,
so its miter ties the gate request of the copy high instead. A proof in two
parts passes only when both pass. SBY stops at the script's time-out
(``--timeout``, 1,800 s by default), and the script then fails. With
``--bad`` the script drops one restriction of the miter, and each such run
fails.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Change
     - Result
     - Run
   * - 8
     - FIFO write-side gate request stuck at 1
     - equivalent while every FIFO write is requested one cycle ahead
       (specification, section 4) and records are written only while their
       frame is in decode
     - k-induction, depth 2, smtbmc z3 in two parts: the FIFO contents and
       every output but almost_full in 5 s, almost_full in 7.1 min.
       ``--bad`` allows a write without the request and fails at step 25
       in 94 s, where the copy takes a write that the closed gate of the RTL
       drops.
   * - 91
     - assignment starts a bin without its empty-queue term
     - equivalent while no start meets a busy assignment (interface
       specification, section 7)
     - k-induction, depth 6, smtbmc z3, 27 s. ``--bad`` allows the start
       and fails on accepted_bins at step 9.
   * - 102
     - first stage of the clk_link-to-clk_smp reset synchronizer without
       reset
     - equivalent in functional mode from the fifth cycle after a clk_smp
       reset (interface specification, sections 4.3 and 8)
     - k-induction, depth 2, smtbmc z3, 3 s. ``--bad`` compares almost_full
       in the first four cycles after the release and fails at step 17
       in 12 s.
   * - 106
     - pointer table writes the pointer in the clear cycle
     - equivalent
     - abc pdr, 6 s. ``--bad`` compares the pointer while the found flag is
       clear and fails at step 3.
   * - 107
     - lane event of pointer entry 4 stuck at 1
     - caught
     - claim run, re-read cost of peaks before the window

The proofs of mutants 8 and 102 with abc pdr and without invariants gave no
verdict, as the following table lists. The runs were made side by side, each
with a limit of 45 min.

=======  ==========  ==========  ===========================================
Mutant   Engine      Time        Result
=======  ==========  ==========  ===========================================
8        abc pdr     45 min      no verdict. The reset and gate outputs were
                                 proved in 1 s and the FIFO contents in
                                 2 min, while almost_full, ro_valid and
                                 ro_data stayed open.
102      abc pdr     45 min      no verdict. The reset and gate outputs were
                                 proved in 1 s, and every other output
                                 stayed open.
=======  ==========  ==========  ===========================================

The proofs therefore state invariants as assertions of the miter, which are
proved with the outputs. The two copies hold equal state except where the
mutant acts, and the invariants name those registers and the cycles in which
they may differ. tests/mutants/fifo_order.sv states for the original how each
reset clears the pointers, the synchronizer stages and both FIFO sides within
a fixed count of edges of the other clock. The miter counts those edges from
the assertion of the reset. With these invariants the induction step of
depth 2 holds, so no deeper trace is needed.

The registers of the FIFO write port (write_enable, write_address and
write_word) have no reset. They power up unknown, and a clk_smp reset leaves
them idle at the next write-side edge (specification, section 5). Both copies
of a miter start with equal values in them, because a miter compares one chip
with and without the mutation. fifo_order.sv states the port idle in a
clk_smp reset, and its address equal to the write pointer, from the second
clk_smp edge that the miter counts in the reset. In the model the first
counted edge can fall in the step in which the reset asserts, and it then
samples the inputs from before the reset. Every other register of the
mutant 8 miter has a reset that its first step asserts and starts at 0,
which spares the solver the free initial values. Without the equal start
both proofs fail at step 1. The ``--bad`` runs start the same way and fail
at steps 17 and 25, so the equal start leaves traces well past the reset.

Mutant 8 keeps the FIFO write-side gate open in every cycle. The write side
then updates its registers at edges where the RTL holds them. Every write is
requested one cycle ahead, so the RTL's gate is open at the edge of each
write. A held register is then one that would not change, apart from the
first cycle of a clk_link reset, in which the copy clears a cycle before the
RTL while the read side is held in reset. The almost-full flag of the copy
is recomputed at those edges, and it stays clear because without a write the
count can only fall. Since the binary copy of the read pointer runs on the
free-running clock (design review case S9), the count that the first edge
after a closed gate computes from is current. The stale copy, and with it the
one-cycle glitch of almost_full that set the RTL apart from the mutant after
a trailer outside decode, is gone. The miter therefore no longer restricts
writes to decode. It assumes that each write is requested in the cycle before
it, by decode for a record and by the trailer request for a trailer, which
the sequencer raises from the control-store read data (specification, section
4). It also assumes that a write is decided in the cycle before it while
almost_full is clear (specification, section 1.5) and that these inputs
change only at clk_smp edges, as register outputs do. It compares
almost_full, the readout outputs, the other gate clocks and the FIFO contents
in every step, so the proof also covers the cycle count of decode.

Records are written by assignment. The lemma ``prove.py busy`` shows on
epd_assign alone, with every input free, that its busy flag is set in the
cycle before every record write. An assignment start with no frame in decode
is not allowed, and a release frame field during assignment takes effect only
in the first cycle in which assignment is neither busy nor starting
(interface specification, section 7). The frame therefore stays in decode
until its assignment has written its last record, and the request assumption
holds for every allowed microprogram. A frame released while its assignment
still wrote records would make a difference, since with no other frame
pending such a record would meet a closed gate in the RTL but not in the
mutant. In release 1.1 the block wires decode or the busy flag to the gate
request, and the miter's decode input stands for that (section 5.1).

The first part of mutant 8 proves the FIFO contents, every output but
almost_full and every invariant of the copies by k-induction in 5 s.
almost_full also needs the count to stay below 508 while the flag is clear,
and that needs the order of the pointers. Each synchronizer stage and the
binary copy of the read pointer must lie between the read pointer and the
write pointer, within 509 entries. fifo_order.sv states this order on binary
shadow registers of the Gray stages, so that no invariant decodes a Gray
value. The second part assumes what the first part proves and asserts the
order and almost_full. smtbmc z3 proves it in 7.1 min, while smtbmc yices
gave no verdict in 15 min and abc pdr none in 18 min. With every invariant
asserted in one run, neither smtbmc z3 nor smtbmc yices gave a verdict in
10 min.

Mutant 91 differs only after a start field meets a busy assignment, which
the interface specification does not allow. The miter assumes that
restriction and proves the whole state of both copies equal.

Mutant 102 lets the first stage of the clk_link-to-clk_smp reset
synchronizer follow rst_link_n through a clk_smp reset, so link_reset_smp
falls one edge early after the release. The difference passes on to
clear_after, the write-side gate enable and its latch, one edge after
another, while the FIFO is empty and idle, and by the sixth edge after the
release every register agrees again. The miter holds the resets to their
minimum length (specification, section 5) and assumes what the sequencer,
assignment and ingest guarantee after their own reset. For four cycles there
is no FIFO write, trailer request or decode, because the configured flag is
clear and nothing is fetched or decoded until a START has been taken
(interface specification, sections 4.3 and 8). Every write is requested one
cycle ahead as for mutant 8, and the inputs change only at clk_smp edges. The
miter compares the FIFO contents at one free address, almost_full from the
fifth cycle on, and every other output. In test mode link_reset_smp bypasses
the synchronizer, so the mutated stage drives nothing. The earlier miter
took the write request in the cycle of the write instead of the one before.

Mutants 8 and 102 share the clock cell and macro models
(tests/mutants/fifo_cells.sv), the block wiring with every root gate
(tests/mutants/fifo_side.sv) and the reset and order invariants
(tests/mutants/fifo_order.sv).

The draw before the almost-full term was added to the gate request also left
a mutant 11, which inverted the write term of that request. The expression
has changed since, so the draw no longer makes that mutant. Mutant 11 of the
current draw inverts one bit of the read side's empty compare, and the idle
run catches it. The almost-full term itself is checked by the backpressure
run, which ends with a FIFO-full wait outside decode after the FIFO has been
filled with empty frames and drained, and which fails on RTL without the term.


5.1 Release 1.1
---------------

The mutant draw and the coverage run of the sign-off command on release
1.1's patched RTL and bench (``signoff run signoff/epd_decoder_eco.toml
--only coverage,mutants``, on the cached build of R18 before run R19) passed
both checks with the same four survivors as release 1.0: 8 (now
epd_decoder.sv line 73), 91, 102 and 106. The patch changes none of the
files that their miters read except by the wiring that the miters' free
inputs stand for, so the same proofs apply to the patched copy
(``prove.py N --release 1.1``, which reads build/eco/src/rtl). What changes is
the reason for the request assumption of mutants 8 and 102: it no longer
rests on release 1.0's rule against a release during assignment, but on the
lemma ``prove.py busy`` (tests/mutants/assign_busy.sv). The lemma states, on
epd_assign with every input free, that the busy flag is set in the cycle
before every record write, with invariants that the bin under re-read and the
divider run only while busy, that the divider's step count stays in range,
and that the issued bank reads equal the popped, queued and arriving ones.
It keeps one assumption from the interface specification that release 1.1
still has: a start field meets an idle assignment (section 7).

The runs on release 1.1, one at a time on this machine, gave the following
results.

=======  ==========  ==================================  ======================
Proof    Engine      Result                              ``--bad``
=======  ==========  ==================================  ======================
busy     smtbmc z3   PASS in 1 s (induction depth 10)    FAIL in 1 s
                                                         (NEVER_BUSY)
8        smtbmc z3   PASS, ports in 3 s and almost_full  FAIL in 65 s
                     in 294 s                            (ANY_WRITE)
91       smtbmc z3   PASS in 26 s                        FAIL in 2 s (ANY_START)
102      smtbmc z3   PASS in 4 s                         FAIL in 5 s (RAW_FULL)
106      abc pdr     PASS in 5 s                         FAIL in 1 s
                                                         (RAW_POINTER)
=======  ==========  ==================================  ======================

The lemma's ``--bad`` run only shows that assignment becomes busy: a trace to
a record write takes over 100 cycles, since a bin is re-read over all 80
pulses, and a bounded run to that depth had not ended after 6 min. The
bench writes records in every run.

Mutant 8 holds the write-side gate open with no frame pending, which costs
idle power, and it still survives the bench: the gate does not show at the
ports, and the proof above shows that no port tells the mutant apart. The
project's gate check (section 3.9) does see it, and fails on the patched RTL
with the mutant applied (section 4), but the sign-off command's mutant runs
use the bench alone, which may not reach inside the design.
