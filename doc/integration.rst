..
   ===========================================================================
   integration.rst
   Notes for integrating the decoder block in the chip
   ===========================================================================

====================================
epd_decoder Integration Notes
====================================

1 Block
=======

The decoder is delivered as one hard block, ``epd_decoder``, of
2332.80 x 1557.36 um on IHP SG13G2. It contains nine kit SRAM macros and
42,882 standard cells besides filler cells (159,122 instances in all).
Hold buffers and delay cells (585 cells, 9,513 um2) take 1.21% of the
standard-cell area (``make hold-share``). Signals route on Metal1 to Metal5.
The block's power grid uses Metal1 rails, Metal5 straps and TopMetal1 pins,
with no Metal4 straps (section 4.1). TopMetal2 above the block belongs
to the chip.

The current layout is release 1.4's (run R29), and section 14 gives what
it changes for integration with its own figures. Every other figure in
these notes comes from the R18 database (the routed database of run R18,
SHA-256 127ea035fb3069c3) unless a figure names another run. R18 is a clean
``make signoff`` that gave SIGNOFF PASS, and what it and these notes leave
unchecked stands in section 10.

2 Views
=======

``make views`` builds every view from the final routed database
(build/flow/final.odb) into build/views, and reads each view back. Every
step runs as a stage of its own, which reruns when the content of its inputs
changes, and each read-back prints one line that starts with ``views: PASS``
or ``views: FAIL``. ``make views`` collects those lines in
build/views/readback.txt. Nothing that it builds is committed. The views are
listed in the following table.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 22 36 42

   * - File
     - Content and how it is built
     - Read back
   * - epd_decoder.gds
     - Copy of the GDS of the finish stage
     - Top cell and outline against the LEF, every SRAM instance of the DEF
       drawn from its kit layout
   * - epd_decoder.lef
     - Abstract from write_abstract_lef, with the obstructions of section 2.1
     - Read by OpenDB: class, size, every pin against the database (side,
       layer, shape, direction), supply pins, obstructions, and the chip's
       TopMetal2 crossings on their supply pins
   * - epd_decoder_pins.tsv, epd_decoder_pins.rst
     - Pin table from the database (section 3)
     - Written in the same session as the LEF check
   * - epd_decoder_slow.spef, _typ.spef, _fast.spef
     - One OpenRCX extraction with the kit's rules, written for each corner
       with its capacitance scale in ``*C_UNIT``
     - Each model session reads its corner's SPEF and fails when a net with
       a load has no parasitics
   * - epd_decoder_MODE_CORNER.lib (six)
     - Timing model from write_timing_model, one session for each mode (func,
       shift) and corner (slow, typ, fast)
     - A wrapper holding the block as one cell, placed from the LEF, is timed
       with the model and the boundary SDC. Every port must meet the flat
       setup and hold slack of the block within 0.010 ns.
   * - epd_decoder_MODE_CORNER.sdc (six)
     - Boundary constraints of each mode and corner (section 6.2)
     - Read in the same wrapper session
   * - epd_decoder.v
     - Netlist without supply pins and without filler cells
     - Linked by OpenROAD against the kit's cells and macros, instance count
       of every master against the database
   * - epd_decoder_pg.v
     - Netlist with supply pins and filler cells, for layout versus schematic
     - Every supply pin of every instance on VDD or VSS, instance count of
       every master against the database

The read-back of the R18 database, which ``make signoff`` ran after the
build, gave the following lines (abridged).

.. code-block:: none

   views: PASS LEF: BLOCK 2332.80 x 1557.36 um, 155 signal pins on their sides
     and layers, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 over the
     outline and on TopMetal1 between 30 supply pins (VDD 15, VSS 15), 240 VDD
     and 225 VSS crossings on their pins
   views: PASS SRAM test pins of 9 macros: 1359 BIST inputs tied low by
     sg13g2_tielo, 15 delay controls tied high by sg13g2_tiehi
   views: PASS GDS: top cell epd_decoder within 2332.8 x 1557.36 um,
     9 SRAM instances of 3 kit layouts as placed, 406 cells
   views: PASS netlist epd_decoder.v: links with 42891 instances of 55 masters
     as in the database, 155 ports
   views: PASS netlist epd_decoder_pg.v: 159122 instances of 59 masters as in
     the database, ports VDD and VSS, 318253 supply pins on VDD or VSS and
     none open
   views: SPEF of 43038 nets written for slow, typ and fast, *C_UNIT 1.12,
     1.00 and 0.88 PF
   views: PASS epd_decoder_func_slow: 272 port slacks within 0.010 ns of flat
     timing (worst 0.0007 ns), rst_link_n, rst_smp_n under set_max_delay not
     compared
   views: PASS epd_decoder_shift_fast: 276 port slacks within 0.010 ns of flat
     timing (worst 0.0005 ns)

The other four models passed in the same way (worst difference 0.0010 ns).

2.1 Abstract
------------

The LEF obstructs Metal1 to Metal5 over the whole outline. TopMetal1 carries
only the supply pins, so it is obstructed between them and left open over
them, because an obstruction over a pin would hide the shape on which the
chip's TopVia2 lands. Signal pins are 0.2 um wide and reach 1 um into the
block.

2.2 GDS
-------

The finish stage writes the DEF of the routed block, and flow/stream.py
streams it with KLayout. The DEF is read with the LEF views of the cells and
macros. Every cell that the LEF views created is then emptied, except the
DEF's own via cells, and the kit's GDS of the standard cells and of each of the
three SRAM macros is read into the same layout, which fills those cells by
name. Only the tree under the top cell is written. A cell left without layout
stops the stream, except the kit's SRAM bit-cell kit cells
(``RM_IHPSG13_1P_BITKIT_*`` and ``RM_IHPSG13_2P_BITKIT_*``, 16 cells), which the kit
itself ships empty. These cells are empty in the hand-off GDS too, and the
chip's tape-out flow must supply their layouts.

2.3 Timing models
-----------------

Each model carries the clock-to-output and setup and hold arcs of every port
against the clocks of its mode, and the insertion delay of each clock. The
arcs of the func models are against clk_smp and clk_link (test_mode and
scan_en at 0), and those of the shift models against clk_scan (both at 1).
write_timing_model sets the SDC's on-chip variation aside, so the models hold
nominal delays of their corner, and the chip's derates apply to their arcs.
Drivers and loads of the block's SDC are left out of the model sessions,
because the chip times its own drivers and loads against the model's pin
capacitance and output tables. VDD and VSS are pg_pins on the corner's
voltage (1.08, 1.20 and 1.32 V), and the cell area is that of the outline.

The reset ports are held to a bound (set_max_delay 8.333 ns without clock
latency, no hold) rather than a clocked budget. The model turns the bound into
a setup check against the clock pin, which reads 0.8 ns (fast) to 2.1 ns
(slow) better than flat timing, so the reset arcs of the func models must not
be used to time the reset net. The chip must meet the reset rules of section 7
instead.

3 Pins
======

Signal pins lie on the die edge by interface. The pins and their positions,
generated from the database by flow/views.tcl (``make views``, file
epd_decoder_pins.rst), are given in the following table. A bus lies in bit
order along its edge, and the file epd_decoder_pins.tsv gives every bit with
its rectangle.

=============  =========  =====  ======  ============================
Pins           Direction  Side   Layer   Centre (um)
=============  =========  =====  ======  ============================
pk_data[63:0]  input      west   Metal3  y 246.54 (bit 0) to 838.74
pk_ready       output     west   Metal3  y 847.98
pk_valid       input      west   Metal3  y 857.22
ro_data[63:0]  output     east   Metal3  y 1109.64 (bit 0) to 1310.40
ro_ready       input      east   Metal3  y 1313.34
ro_valid       output     east   Metal3  y 1316.70
clk_link       input      south  Metal2  x 797.76
clk_scan       input      south  Metal2  x 804.48
clk_smp        input      south  Metal2  x 811.20
rst_link_n     input      south  Metal2  x 818.40
rst_smp_n      input      south  Metal2  x 825.12
scan_en        input      south  Metal2  x 831.84
scan_in[7:0]   input      south  Metal2  x 838.56 (bit 0) to 886.08
test_mode      input      south  Metal2  x 892.80
scan_out[7:0]  output     south  Metal2  x 1591.20 (bit 0) to 1633.92
=============  =========  =====  ======  ============================

The peak stream faces the west edge across the datapath channel, and the
readout the east edge across the control channel. The clocks enter at the
west column channel. pk_data[59:48] belong to no field of any input word and
have no load inside the block.

4 Power
=======

4.1 Grid, supply pins and TopMetal2 crossings
---------------------------------------------

Metal1 rails run along every cell row. Horizontal Metal5 straps, 2 um wide,
lie above them with VDD and VSS alternating, each net on a pitch of 14 rows
(52.92 um). Every Metal5 strap lies midway between two rails, because a
strap over a rail would block the via stacks of that rail. Each rail reaches
every TopMetal1 pin of its net through a via stack two vias wide, and the
logic grid has no Metal4 straps. Over the macros, Metal5 straps on a 16 um
pitch join the macros' own Metal4 supply pins.

The supply pins of the block are vertical TopMetal1 straps, given in the
following table. Each strap runs up to y = 1550.02 um from y = 7.34 um,
except the five VSS straps west of x = 760 um, which start at y = 6.93 um.

=====  =====  ======  ===================================  =========
Net    Count  Width   Centre x (um)                        Spacing
=====  =====  ======  ===================================  =========
VSS    15     5 um    154.56 + 150 k, k = 0 to 14          5 um to
VDD    15     5 um    164.56 + 150 k, k = 0 to 14          its VSS
=====  =====  ======  ===================================  =========

The chip must join the pins from horizontal TopMetal2 straps, each net every
100 um: VDD at y = 25 + 100 k um (k = 0 to 15) and VSS at y = 75 + 100 k um
(k = 0 to 14), with a TopVia2 at every crossing with a pin of the same net.
These are 240 VDD and 225 VSS crossings, and the block's static IR analysis is
fed there only (signoff/epd_decoder.sources.toml, generated by
scripts/power_sources.tcl, checked against the LEF by ``make views``). The
kit's rule TM2.bR keeps TopMetal2 lines wider than 5 um at least 5 um apart
where they run side by side for over 50 um, straps included. The block draws
nothing on TopMetal2 (``make check-tm2``).

4.2 Static IR drop
------------------

The limit of the specification, 3% of 1.2 V per rail, holds for the sum of
the chip's drop up to the crossings and the block's drop behind them. The
block's drop, measured by the sign-off IR check of run R18 with ideal supplies
at the crossings and the 59.7 mW of the sign-off power analysis, and what it
leaves to the chip are given in the following table.

=====  ===========================  ==================  =====================
Rail   Block drop (R18 sign-off)    Worst point         Left to the chip
=====  ===========================  ==================  =====================
VDD    0.51% (6.18 mV)              (695.8, 865.1) um   2.49% (29.8 mV)
VSS    0.72% (8.65 mV)              (718.3, 861.5) um   2.28% (27.3 mV)
=====  ===========================  ==================  =====================

The chip's TopMetal2 grid must therefore keep its own static drop at every
crossing within 29.8 mV on VDD and 27.3 mV on VSS.

4.3 Power figures
-----------------

Standard-cell power comes from ``make power-ratio``. The testbench's idle run
(no frame pending, 8 us after a small frame) and its workload run (from the
first peak word taken to the last frame trailer delivered) simulate the
netlist of the routed database. Their activity is read with OpenRCX
parasitics at the typical corner (1.20 V, 25 C). Macro power is reported
apart and rests on the kit's SRAM Liberty power tables at typ_1p20V_25C:
an energy per clock edge by the state of the enable pins, an energy per
input pin toggle, and cell leakage. The figures are given in the following
table.

=========================  ==========  ==========  ==================
Figure (typical corner)    Idle        Full load   Run
=========================  ==========  ==========  ==================
standard cells             5.093 mW    51.552 mW   R18 power-ratio
of which clock tree        3.009 mW    27.195 mW   R18 power-ratio
SRAM macros                0.003 mW    8.906 mW    R18 power-ratio
=========================  ==========  ==========  ==================

Idle standard-cell power is 9.9% of full load, within the specification's
15%. The idle macro power is the leakage of the nine macros. The activity
comes from a simulation without cell delays, so glitch power is left out.

5 Clocks and Modes
==================

The clocks and the two modes are given in the following table. clk_smp and
clk_link are asynchronous and cross inside the block only through the
result FIFO macros and their Gray-coded pointers. test_mode is static.

=========  ========  ===========  ======  =========================================
Clock      Period    Uncertainty  Mode    Condition
                     setup, hold
=========  ========  ===========  ======  =========================================
clk_smp    8.333 ns  0.25, 0.05   func    test_mode = 0, scan_en = 0
clk_link   10.0 ns   0.30, 0.05   func    test_mode = 0, scan_en = 0
clk_scan   40.0 ns   0.30, 0.05   shift   test_mode = 1, scan_en = 1, clk_scan
                                          on both trees, every clock gate open
=========  ========  ===========  ======  =========================================

The insertion delay (latest arrival at any clock pin, macros included) and
the mean register arrival of each tree, from ``make skew-table`` on the R18
database, are given in the following table in ns. In shift mode both trees
run on clk_scan.

========  ======  ===========================  =====  =====  =====
Tree      Mode    Figure                       Slow   Typ    Fast
========  ======  ===========================  =====  =====  =====
clk_smp   func    insertion delay              2.653  1.724  1.204
clk_smp   func    mean register arrival        2.355  1.498  1.017
clk_link  func    insertion delay              2.144  1.375  0.949
clk_link  func    mean register arrival        1.926  1.232  0.850
clk_smp   shift   insertion delay (clk_scan)   2.794  1.808  1.261
clk_link  shift   insertion delay (clk_scan)   2.279  1.455  1.004
========  ======  ===========================  =====  =====  =====

The insertion delays of clk_smp and clk_link at the slow corner in func are
within the specification's 2.7 ns. The limit holds in both modes, and in shift
mode clk_scan reached the latest pin of this clk_smp tree at 2.794 ns, over
it. Release 1.6 (section 16) is the first layout that meets it in shift
mode. The scheduled offsets of the SRAM
and loop-register clock pins, with their reasons, and the skew of each tree
stand in the Skew Table document, which ``make skew-table`` generates.

6 Port Budgets
==============

6.1 Budgets and the neighbour
-----------------------------

Port budgets count from the clock arrival at a reference register of the
block, the register whose arrival lies nearest the mean register arrival of
its clock. The chip's clock tree must therefore clock the neighbour's
registers at the arrival of that register after the block's clock pin, which
section 6.2 gives for each clock and corner. On R18 it lies within 0.08 ns of
the mean register arrival of section 5 (clk_smp, slow corner: 2.279 ns
against a mean of 2.355 ns). The budgets of constraints/func.sdc
and constraints/shift.sdc and what they ask of the neighbour are given in the
following table.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 20 10 16 20 34

   * - Ports
     - Clock
     - Delay outside (max, min)
     - Driver, load
     - The neighbour must
   * - pk_data, pk_valid (in), pk_ready (out)
     - clk_smp
     - 3.8 ns, 0
     - sg13g2_buf_4, 10 fF
     - deliver pk_data and pk_valid within 3.8 ns of its clock edge and hold
       them to the edge, and capture pk_ready with at most 3.8 ns of wire
       and setup and no hold requirement
   * - ro_data, ro_valid (out), ro_ready (in)
     - clk_link
     - 5.0 ns, 0
     - sg13g2_buf_4, 50 fF
     - capture ro_data and ro_valid with at most 5.0 ns of wire and setup,
       and deliver ro_ready within 5.0 ns. ro_ready is not registered
       inside and drives the readout's load enables directly.
   * - scan_in[6:0], scan_out[6:0] in func
     - clk_smp
     - 2.083 ns, 0
     - sg13g2_buf_4, 10 fF
     - keep the scan pins within a quarter of the period while scan_en is 0
   * - scan_in[7], scan_out[7] in func
     - clk_link
     - 2.5 ns, 0
     - sg13g2_buf_4, 10 fF
     - as above, on the clk_link chain
   * - rst_smp_n, rst_link_n
     - none
     - within 8.333 ns, no hold
     - sg13g2_buf_4
     - follow the reset rules of section 7
   * - every port in shift
     - clk_scan
     - 10.0 ns, 0
     - sg13g2_buf_4, 10 or 50 fF
     - the tester's shift timing at 25 MHz
   * - clk_smp, clk_link, clk_scan
     -
     -
     - sg13g2_buf_8
     -

6.2 Boundary constraints
------------------------

The block's SDC names a register of the block as the reference of each
budget, which the chip cannot see. The boundary SDC of each mode and corner
therefore counts every budget from the clock edge at the block's clock pin.
An input delay gains the arrival of that reference register, and an output
delay loses it, since the neighbour's registers are clocked at that arrival.
The arrivals are given in the following table in ns.

==========  ======  ======  ======  =====================================
Clock       Slow    Typ     Fast    Reference register (slow)
==========  ======  ======  ======  =====================================
clk_smp     2.279   1.451   0.985   u_assign.base_high[24]_reg
clk_link    1.923   1.228   0.849   u_result_fifo.read_data[28]_reg
clk_scan    2.493   1.584   1.043   u_ingest.ram_word[39]_reg
==========  ======  ======  ======  =====================================

The boundary SDC holds clocks, uncertainties, the mode's constants, port
delays and the reset bound. It leaves out derates, drivers and loads, and the
block's internal exceptions, which are two: the Gray pointers into the first
synchronizer stage of each FIFO side carry set_max_delay 8.333 ns without
clock latency and no hold check. A chip that times the block flat from
epd_decoder.v and the SPEF must apply both under the block instance.

6.3 Slack at the ports
----------------------

The worst slack of each port group at the block boundary, without on-chip
variation and without drivers or loads, as the views' flat timing gives it
on the R18 database, is given in the following table in ns. It is what the
neighbour can take beyond its budget.

========================  ============  ===========  ============  ===========
Ports                     Func setup,   Func hold,   Shift setup,  Shift hold,
                          slow          fast         slow          fast
========================  ============  ===========  ============  ===========
pk_data                   2.784         0.246        28.120        0.249
pk_valid                  2.657         0.502        27.993        0.504
pk_ready                  3.867         0.170        29.364        0.167
ro_data                   4.044         0.138        29.481        -0.001
ro_valid                  3.967         0.218        29.404        0.079
ro_ready                  2.197         0.192        26.760        0.331
scan_in                   4.727         0.138        28.346        0.140
scan_out                  3.985         0.217        27.765        0.162
rst_smp_n, rst_link_n     5.379, 5.504               23.444        0.230
========================  ============  ===========  ============  ===========

Every port meets its budget without load in func, and the smallest margin
there is the hold of ro_data and scan_in at the fast corner (0.138 ns). In
shift, ro_data misses its hold budget without load by up to 0.001 ns at the
fast corner (3 bits) and 0.050 ns at the slow corner (ro_data[55], 10 bits),
because clk_scan reaches the readout registers on the clk_link tree about
0.44 ns before the reference register, which is on the clk_smp tree. With the
50 fF load of the block's SDC the sign-off run of R18 met every port check,
and the worst output hold in shift was 0.062 ns (ro_data[58], fast corner).

7 Resets
========

Each clock domain has its own asynchronous, active-low reset, given in the
following table. Assertion takes effect at once. Release passes a two-flop
synchronizer on the clock of the domain, and each domain also receives the
other domain's reset through a two-flop synchronizer for both edges.

==========  ========  ===========  ====================================================
Reset       Domain    Minimum      While asserted
==========  ========  ===========  ====================================================
rst_smp_n   clk_smp   50 ns        pk_ready is 0 until two clk_smp edges after release
rst_link_n  clk_link  50 ns        ro_valid is 0
==========  ========  ===========  ====================================================

Both clocks must run during a reset pulse. The minimum length of 50 ns is
derived in the Block Specification, section 5, and the outcome of each reset
at the ports is given in the Interface specification, section 8. In test mode
the release synchronizers are bypassed, and the tester drives both resets
directly against clk_scan.

8 Test
======

test_mode is 1 in shift mode and 0 in functional operation. It puts clk_scan
on both clock trees, holds every clock gate open and bypasses the reset
synchronizers. scan_en selects the scan inputs of every flop and holds the
SRAM enables off. It is a constant in both modes and is timed in neither, so
the chip's test controller must change scan_en only while clk_scan is stopped
low, and keep it stable for a whole clk_scan period (40 ns) before the next
rising edge. The chains are stitched by placement and are given in the
following table, with lengths from ``make scan-sim`` on the R18 database.

======  =============================  ==============  ======
Chain   Ports                          Flops (func)    Length
======  =============================  ==============  ======
0 to 6  scan_in[k] to scan_out[k]      clk_smp         922
7       scan_in[7] to scan_out[7]      clk_link        241
======  =============================  ==============  ======

No chain crosses from one tree to the other. In shift every chain runs on
clk_scan at 25 MHz. The SRAMs are not scanned.

9 SRAM Test Pins
================

The kit's SRAM macros have a BIST port and delay controls that the block
does not bring out. The ties, as found in the R18 database, are given in the
following table.

=================================================  ==========  ==============
Pins (every macro)                                 Tied to     Cell
=================================================  ==========  ==============
A_BIST_EN, B_BIST_EN                               0           sg13g2_tielo
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN     0           sg13g2_tielo
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, port B alike   0           sg13g2_tielo
A_DLY, B_DLY                                       1           sg13g2_tiehi
=================================================  ==========  ==============

``make views`` checks these ties on the database and found 1,359 BIST inputs
tied low and 15 delay controls tied high on the nine macros of R18. With
BIST_EN at 0 every macro takes its functional inputs. The chip cannot run
the kit's SRAM BIST on these macros, so they are tested only through the
peak stream. The control store is not cleared by reset and must be loaded
before the first START.

10 Not Run or Not Checked
=========================

The following was not run or not checked for these notes.

- R18 is a clean ``make signoff`` at commit c0dbe21. Every stage was built
  from an empty build folder, the whole sign-off run gave SIGNOFF PASS with
  30 checks passed, and the project's own checks (scan shift simulation,
  four-state simulation after reset, skew table, hold share, power ratio, no
  TopMetal2, starting utilization) and the views passed in the same run. The
  first clean build, R17 at commit f2480c3, gave the same database and
  failed only the record check, whose figures were then renewed.
- The timing models were compared with flat timing at the ports only, in a
  wrapper and without on-chip variation. No chip-level run with the models
  was made, and the reset arcs were not compared (section 2.3).
- The SPEF scales wire capacitance by corner and keeps one resistance. It
  carries no via resistance, because OpenRCX takes resistance from the
  platform's rules, which hold no via values, and does not read the cut
  layers of the database. It was read back for annotation and not compared
  with sign-off's own extraction.
- DRC and LVS were run by sign-off on the GDS of the finish stage, of which
  the view is a copy. The empty SRAM bit-cell kit cells were not checked, and
  metal density was not checked, so the chip's fill and density check must
  cover the block.
- The chip's TopMetal2 grid, its drop and rule TM2.bR are the chip's and were
  not checked here.
- The fast SRAM views of the kit are at -55 C while the fast cell library is at
  -40 C. Sign-off and the fast models pair them as one corner.

11 Release 1.1
==============

Release 1.1 is release 1.0 with the fix of design review case S10, taken as
a functional ECO on release 1.0's routed database (Release Notes, section
7). ``make signoff`` builds its views from the ECO's final database
(build/eco/flow/final.odb, SHA-256 c040598881b431ed, run R21) into
build/eco/views, with the same steps and read-backs as section 2, and all
of them passed in R21. The block's outline, ports, pins and pin order and
the clock tree's cells are those of release 1.0, as the sign-off run's
frozen check requires, and the placement of every cell that release 1.0
kept is unchanged.

Against the R18 views of sections 2 to 9, the views of R21 differ as
follows; every other figure of these notes holds for release 1.1 as
measured on R18, and was not measured again unless listed here.

- The LEF and the pin table are the same apart from the header line that
  names the database.
- The netlist has 42,912 instances (159,090 with fill and decap); the ECO
  added 122 cells and 13 antenna diodes and removed 106 cells and 8
  diodes.
- The reference arrivals of the boundary constraints moved by at most
  7.2 ps (clk_scan at the slow corner, 2.5000 ns for 2.4928 ns); those of
  clk_smp and clk_link by at most 0.3 ps. The ECO's routing rerouted the
  wires of 13 clock nets whose pins did not change (Release Notes, section
  7.4).
- Static IR drop of the block (R21 sign-off): 0.72% (8.7 mV) on VSS and
  0.52% (6.2 mV) on VDD, at the same worst points as section 4; what is
  left to the chip stays 29.8 mV on VDD and 27.3 mV on VSS.
- Power at the typical corner (R21 power-ratio): standard cells 5.093 mW
  idle and 51.564 mW at full load, of which the clock tree 3.009 and
  27.205 mW; SRAM macros 0.003 and 8.906 mW.
- Clock insertion at the slow corner in func (R21 skew table): clk_smp
  2.651 ns, clk_link 2.145 ns; in shift, clk_scan reaches the clk_smp
  tree's latest pin at 2.792 ns.
- Scan chains (R21 scan-sim): the same eight chains of 922 and 241 flops;
  the SRAM test pins: the same 1,359 BIST inputs tied low and 15 delay
  controls tied high.


12 Release 1.2, the 128 MHz Grade
=================================

Release 1.2 is release 1.1 timed and signed off with clk_smp at 7.8125 ns
(the sample clock divided by 15), as a timing ECO on release 1.1's routed
database (Release Notes, section 8). ``make signoff`` builds its views from
the grade's final database (build/grade/flow/final.odb, run R24) into
build/grade/views, with the same steps and read-backs as section 2, with
clk_smp at 7.8125 ns wherever the func constraints are read.

What differs for chip integration:

- Timing views: the six Liberty models, the boundary SDC and the SPEF are
  the grade's. The func SDC views create clk_smp with a period of 7.8125
  ns, give the scan ports of chains 0 to 6 a quarter of it (1.953 ns), and
  bound the Gray pointers into their synchronizers and the raw resets by
  7.8125 ns. The port budgets of section 6 stand as numbers (pk_* 3.8 ns,
  ro_* 5.0 ns, 10 ns in shift); inside the block pk_data and pk_valid now
  have 7.8125 - 3.8 - 0.25 = 3.76 ns (Specification, section 11.1). The
  shift views are release 1.1's timing, since shift mode does not read the
  period. Use the grade's views, not release 1.1's, for a chip that runs
  clk_smp at 128 MHz.
- Changed cells: 8 cells of release 1.1 changed size in place
  (place13500 and place15274 sg13g2_buf_2 to _4; place13501, place15236,
  place15238, place15240 and place15241 sg13g2_buf_1 to _2; _36062_
  sg13g2_inv_1 to _2), and 3 cells were added (gradefix_20486 to
  gradefix_20488, sg13g2_buf_4). No cell moved or went, and 23 nets were
  routed again; no clock net's wires differ from release 1.1's.
- The LEF is the same as release 1.1's, byte for byte, and so are the
  pins, the pin order, the outline, the supply pins and the TopMetal2
  crossings (frozen check of the sign-off run).
- The netlist has 42,915 instances (159,093 with fill and decap).

Other figures of the grade's database (R24):

- Static IR drop of the block (sign-off): 0.77% (9.3 mV) on VSS and 0.55%
  (6.6 mV) on VDD.
- Power at the typical corner with clk_smp at 7.8125 ns (power-ratio):
  standard cells 5.277 mW idle and 54.858 mW at full load; SRAM macros
  0.003 and 9.501 mW. The sign-off run's workload power is 63.55 mW.
- Clock insertion at the slow corner in func (skew table): clk_smp
  2.651 ns, clk_link 2.145 ns; skew outside the schedule 0.367 and
  0.190 ns. The clock tree's cells and wires are release 1.1's.
- Scan chains (scan-sim): the same 8 chains of 922, 922, 922, 922, 922, 922, 922, 241 flops; the SRAM test pins as in
  release 1.1.
- View read-back (R24): 22 lines ``views: PASS``, among them::

    views: PASS LEF build/grade/views/epd_decoder.lef: BLOCK 2332.80 x 1557.36 um, 155 signal pins on their sides and layers, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 over the outline and on TopMetal1 between 30 supply pins (VDD 15, VSS 15), 240 VDD and 225 VSS crossings on their pins



13 Release 1.3, Spare Cells
===========================

Release 1.3 is release 1.2 with 3,256 spare and tie cells in its base
layers (Release Notes, section 9). ``make signoff`` builds its views from
release 1.3's final database (build/spares/flow/final.odb) into
build/spares/views, with the same steps and read-backs as section 2 and
clk_smp at 7.8125 ns.

What differs for chip integration:

- Netlist: the two netlists hold the spare cells with their tie nets
  (46,171 instances in epd_decoder.v, run R27). A spare gate's output has
  no net, so 2,368 of the 2,662 drivers without a load are spare outputs,
  and every input is on a tie net driven by an sg13g2_tielo of its own
  module.
- SPEF: the tie nets and the 415 nets routed afresh beside new cells carry
  new parasitics; every other net's wires are release 1.2's.
- Liberty: the models' leakage includes the spare set, 0.51 uW at the
  typical corner (Liberty figures); the timing arcs are release 1.2's
  within the variation that the rerouted nets give.
- LEF: the same pins, pin order, outline, supply pins and obstructions as
  release 1.2 (frozen check of the sign-off run).
- Spare-cell map: build/spares/views/epd_decoder_spares.tsv lists every
  spare and tie cell with its master, its lower-left corner in um, its
  orientation and its tie nets, and for each flop the nearest clock leaf
  with room for one more load on the tree, that leaf's root clock gate, its
  loads, its distance in um, and the root gates with such a leaf within
  150 um.

A metal-only fix takes spares from the module nearest the logic that it
changes, cuts the used inputs from their tie net, and clears the
do-not-touch flag of each cell that it uses. A spare flop is clocked from
the leaf that the map gives for the right root gate, never from a leaf
with eight loads, a schedule tap or a leaf of a scheduled register
(Specification, section 12.2), and its RESET_B then moves to the
domain's reset. The spares need no legalization, fill change or new
diode: each module has its own sg13g2_antennanp. The rehearsal of such a
change is ``make spare-rehearsal`` (Release Notes, section 9).


14 Release 1.4
==============

Release 1.4 is a new layout of new RTL (Release Notes, section 10), built
for the 128 MHz grade and signed off at 7.8125 and 8.333 ns. ``make
signoff`` builds its views from release 1.4's final database
(build/spares/flow/final.odb) into build/spares/views, with the same steps
and read-backs as section 2 and clk_smp at 7.8125 ns. Figures in this
section come from run R29.

What differs for chip integration:

- Function: a release frame field during the assignment takes effect when
  the assignment ends. When rst_smp_n asserts, no input of the control
  store or of the FIFO write port changes inside the macro's hold time
  after an edge. A reset a few nanoseconds before the edge that registers
  a control-store write can still land it on another word (Design Review,
  case S16), which release 1.5 mends (section 15). A CSTORE load cut by a
  reset is sent again whole.
- Pins, pin order and outline: those of the earlier releases (the same
  floorplan script and settings); the read-back of the LEF gives the same
  155 signal pins and 30 supply pins on their sides and layers.
- Netlist: new, with the spare set of 132 modules (2,904 spare and tie
  cells) on new sites; the spare-cell map lists them as in section 13.
- Liberty and SPEF: new; every arc and parasitic comes from release 1.4's
  layout.
- Clock insertion at the slow corner in func (skew table): clk_smp
  2.655 ns, clk_link 2.122 ns; skew outside the schedule 0.461 and 0.309
  ns; worst scheduled pin 0.096 ns from its target. The clock-pin slew at
  the typical corner is 79.1 ps.
- Hold buffers: 590 cells, 9,618 um2, 1.22% of the standard-cell area
  without the spares.
- Power at the typical corner (power-ratio): standard cells 5.064 mW idle
  and 54.519 mW at full load at 7.8125 ns (4.886 and 51.240 mW at 8.333
  ns); SRAM macros 0.003 and 9.501 mW. The sign-off runs' workload power is
  63.23 mW at 7.8125 ns and 59.44 mW at 8.333 ns. Static IR drop: 0.69% (8.3 mV) on VSS, 0.49% on VDD.
- Scan chains (scan-sim): 8 chains of 922, 922, 922, 922, 922, 922, 922 and
  241 flops, 6,695 scan flops.

A metal-only fix uses the spares as in section 13; the rehearsal on
release 1.4's layout is run R31.


15 Release 1.5
==============

Release 1.5 is a new layout of new RTL (Release Notes, section 11), built
for the 128 MHz grade and signed off at 7.8125 and 8.333 ns. ``make
signoff`` builds its views from release 1.5's final database
(build/spares/flow/final.odb) into build/spares/views, with the same steps
and read-backs as section 2 and clk_smp at 7.8125 ns. Figures in this
section come from run R34.

What differs for chip integration:

- Function: when rst_smp_n asserts, the control store and the FIFO take a
  write whole on its own word or not at all, whatever the time of the
  assertion, and no macro input changes inside its hold time after an
  edge. A CSTORE load cut by a reset is sent again whole.
- Constraints: constraints/func.sdc holds the reset tap's path from the
  synchronizer to the three write enables to 2.0 ns. The chip's timing of
  the block needs no change: the path is inside the block.
- Pins, pin order and outline: those of the earlier releases; the read-back
  of the LEF gives the same 155 signal pins and 30 supply pins on their
  sides and layers.
- Netlist: new, with the spare set of 141 modules (3,102 spare
  and tie cells) on new sites; the spare-cell map lists them as in
  section 13.
- Liberty and SPEF: new; every arc and parasitic comes from release 1.5's
  layout.
- Clock insertion at the slow corner in func (skew table): clk_smp 2.696 ns, clk_link 2.005 ns;
  skew outside the schedule 0.458 and 0.222
  ns; worst scheduled pin 0.104 ns
  from its target. The clock-pin slew at the typical corner is 125.6 ps.
- Hold buffers: 578 cells and 14 other delay cells, 9,644 um2, 1.22% of the
  standard-cell area without the spares.
- Power at the typical corner (power-ratio): standard cells 5.176 mW idle and 54.381 mW at full load at
  7.8125 ns (4.995 and 51.115 mW at 8.333 ns); SRAM macros 0.003 and 9.501 mW. The sign-off
  runs' workload power is 63.10 mW at 7.8125 ns and 59.32 mW at 8.333 ns. Static IR drop: 0.52% (6.3 mV) on the worse rail.
- Scan chains (scan-sim): 8 chains of 922, 922, 922, 922, 922, 922, 922 and
  241 flops, 6,695 scan flops.

A metal-only fix uses the spares as in section 13.


16 Release 1.6
==============

Release 1.6 is a new layout of release 1.5's RTL (Release Notes, section
12), built for the 128 MHz grade. Both sign-off runs pass every check but the
electrical item port_buffers, which wants a buffer at the clk_scan port,
where this layout has none, so release 1.6 is not signed off.
``make signoff`` builds its views from release 1.6's final database
(build/spares/flow/final.odb) into build/spares/views, with the same steps
and read-backs as section 2 and clk_smp at 7.8125 ns. Figures in this
section come from run R36.

What differs for chip integration:

- clk_scan: the port drives the two test muxes directly, with no port
  buffer, so its pin capacitance and the shift-mode latency of both trees
  in the timing views change. In shift mode clk_scan now reaches each tree
  at most 5 ps later than clk_smp and clk_link do in func.
- Clock insertion at the slow corner (skew table): clk_smp 2.629 ns in func
  and 2.633 ns in shift, clk_link 1.944 and 1.945 ns; skew outside the
  schedule 0.373 and 0.233 ns; worst scheduled pin 0.098 ns from its
  target. The clock-pin slew at the typical corner is 118.1 ps.
- Function, constraints, pins, pin order and outline: those of release
  1.5; the read-back of the LEF gives the same 155 signal pins and 30
  supply pins on their sides and layers.
- Netlist: new, with the spare set of 139 modules (3,058 spare and tie
  cells) on new sites; the spare-cell map lists them as in section 13.
- Liberty and SPEF: new; every arc and parasitic comes from release 1.6's
  layout.
- Hold buffers: 494 cells and 10 other delay cells, 8,216 um2, 1.04% of the
  standard-cell area without the spares.
- Power at the typical corner (power-ratio): standard cells 5.113 mW idle
  and 54.263 mW at full load at 7.8125 ns (4.934 and 51.003 mW at
  8.333 ns); SRAM macros 0.003 and 9.501 mW (8.906 mW at 8.333 ns). The
  sign-off runs' workload power is 62.98 mW at 7.8125 ns and 59.21 mW at
  8.333 ns. Static IR drop: 0.71% (8.5 mV) on the worse rail.
- Scan chains (scan-sim): 8 chains of 922, 922, 922, 922, 922, 922, 922 and
  241 flops, 6,695 scan flops.

A metal-only fix uses the spares as in section 13.

17 Release 1.7
==============

Release 1.7 is a new layout of release 1.6's RTL (Release Notes, section
13), built for the 128 MHz grade, with an antenna diode beside each SRAM
input and beside each cell that an SRAM output drives. Both sign-off runs read SIGNOFF OPEN (29 checks passed; the electrical item
port_buffers fails on clk_scan, which has no buffer at the port, as in
release 1.6), so release 1.7 is not signed off.
``make signoff`` builds its views from release 1.7's final database
(build/spares/flow/final.odb) into build/spares/views, with the same steps
and read-backs as section 2 and clk_smp at 7.8125 ns. Figures in this
section come from run R40.

What differs for chip integration:

- Antennas: measured on the block's GDS with the SRAM layouts and a
  stricter copy of the kit's antenna deck (``make antenna-strict``), no
  gate is over the ratio of 200. The block's own ports are unchanged, so
  the chip's antenna check at the block's pins sees the same pin diffusion
  and gate areas as in release 1.6.
- Netlist: new, with 3,693 sg13g2_antennanp (397 in release 1.6) and a
  spare set of 131 modules (2,882 spare and tie cells) on new sites; the
  spare-cell map lists them as in section 13.
- Liberty and SPEF: new; every arc and parasitic comes from release 1.7's
  layout. The ro_data outputs' hold in shift mode is +0.015 ns or more with
  the constraints' 50 fF load at the fast corner.
- Clock insertion at the slow corner (skew table): clk_smp 2.642 ns in func
  and 2.645 ns in shift, clk_link 1.942 and 1.923 ns; skew outside the
  schedule 0.402 and 0.205 ns; worst scheduled pin 0.083 ns from its
  target. The clock-pin slew at the typical corner is 112.5 ps.
- Hold buffers: 425 cells and 11 other delay cells, 7,103 um2, 0.88% of the
  standard-cell area without the spares.
- Power at the typical corner (power-ratio): standard cells 5.110 mW idle
  and 54.365 mW at full load at 7.8125 ns (4.931 and 51.098 mW at
  8.333 ns); SRAM macros 0.003 and 9.501 mW (8.906 mW at 8.333 ns). The
  sign-off runs' workload power is 63.08 mW at 7.8125 ns and 59.31 mW at
  8.333 ns. Static IR drop: 0.73% (8.7 mV) on the worse rail.
- Scan chains (scan-sim): 8 chains of 922, 922, 922, 922, 922, 922, 922 and
  241 flops, 6,695 scan flops.
- Function, constraints, pins, pin order, outline and clock tree: those of
  release 1.6.

A metal-only fix uses the spares as in section 13.



18 Layout R41, Not Released
===========================

Run R41 is the layout that the flow builds (Release Notes, section 14). Its
sign-off read SIGNOFF PASS in both configurations, but the spare-reach
check fails on its spare plan, so it is not released, and release 1.7's
views (section 17) remain the last released ones. What differs from
release 1.7 for chip integration, should R41 be taken:

- clk_scan: the port drives the clk_smp test mux and an sg13g2_buf_4 beside
  the clk_link test mux, so its pin capacitance and the shift-mode latency
  of the clk_link tree in the timing views change: clk_link 2.116 ns in
  shift against 2.005 ns in func at the slow corner; clk_smp 2.656 and
  2.661 ns.
- Clock tree: leaves of at most seven sinks; skew outside the schedule
  0.501 ns on clk_smp and 0.221 ns on clk_link.
- Netlist, Liberty and SPEF: new; cell area 848,941 um2.
- Spare-cell map: the FIFO write side has no leaf that a spare flop may
  use, so a metal-only fix that adds a register there has no spare flop
  within the rule (Specification, section 12.3).
- Function, constraints, pins, pin order and outline: those of release 1.7.


19 Layout R47, Not Released
===========================

Run R47 is the layout that the flow builds at this commit (Release Notes,
section 15). It is not released, and release 1.7's views (section 17)
remain the last released ones. What differs from R41 (section 18) for
chip integration, should R47 be taken:

- Clock tree: the FIFO write side's registers arrive earlier, from
  2.184 ns midway between early and late at the slow corner against
  2.620 to 2.655 ns in R41, behind a faster balance cell; 7 hold buffers
  more. The FIFO macros' clock pins move by under 1 ps at the slow
  corner; skew outside the schedule is 0.491 ns on clk_smp and insertion
  2.647 ns in func and 2.652 ns in shift (R41: 0.501, 2.656 and 2.661 ns).
- Netlist, Liberty and SPEF: new.
- Spare-cell map: a new plan of 135 modules; the FIFO write side has usable
  leaves for a spare flop (Specification, section 12.3).
- Function, constraints, pins, pin order and outline: those of R41.
