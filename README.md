# Bowline-EPD spectrum decoder

`epd_decoder` is the encoded-pulsing spectrum decoder of a multi-reflecting
time-of-flight mass spectrometer acquisition chip. It sits between the
digitizer's peak finder and the readout link framer, pairs every peak of a
frame with every pulse of the pulser's schedule, histograms the flight-time
offsets in four SRAM banks, and reports each recurring flight time as a species
record. It is one flat block on IHP SG13G2 with nine SRAM macros, clocked at
120 MHz (clk_smp) with a 100 MHz readout clock (clk_link), taken from
SystemVerilog to GDS with its own Yosys and OpenROAD Tcl flow.

![Routed layout](doc/layout.png)

The routed block, 2332.80 x 1557.36 um, from run R12: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Targets and results

Figures come from the whole sign-off run on the routed database of run R12
(RTL of commit 1d3fc4a, flow scripts of commit 4f9754b, built by `make
finish`) unless the table names another run; runs/ holds the records and
runs/signoff.csv the recorded figures. The design is **not signed off**: the
items marked open stand in signoff/pending.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Result | Run | State |
|---|---|---|---|---|
| Setup slack, func and shift, slow corner | >= 0 | +0.059 ns | R12 sign-off | met |
| Hold slack, every mode and corner | >= 0 | +0.027 ns, func and shift at slow, typical and fast | R12 sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC | 8 pins over the slew limit (worst 2.98 ns against 2.51 ns), 2 over the capacitance limit (worst 461 fF against 300 fF) | R12 sign-off | open |
| Clock-pin slew at typical | <= 150 ps | met | R12 sign-off | met |
| Skew outside the schedule | <= 0.6 ns | 0.719 ns clk_smp, 0.170 ns clk_link | R12 `make skew-table` | open |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | 1 miss, u_control A_CLK 0.227 ns late | R12 `make skew-table` | open |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.740 ns, 2.045 ns | R12 `make skew-table` | open |
| Hold buffers | < 8% of cell area | 1.28% (614 cells, 10,157 um2) | R12 `make hold-share` | met |
| Idle power over full load, standard cells | <= 15% | 10.3% (5.61 mW idle, 54.3 mW full load, typical corner) | R12 `make power-ratio` | met |
| Static IR drop per rail | <= 3% | 0.91% (10.9 mV) on VSS, 0.67% on VDD, at the chip's TopMetal2 crossings | R12 sign-off | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | bench | met |
| Schedule depth | 48 to 96 | 80 | R01 | met |
| Starting utilization | 53% | 52.9% | R12 `make check-util` | met |

The best clock figures so far came from R09b, on the RTL before the two
fixes of the last round: setup +0.142 ns, skew 0.472 ns, worst scheduled pin
0.100 ns and insertion 2.620 ns, with every sign-off timing item met. R10 to
R12 have a new placement, in which the sequencer's gated tree spans both
logic channels and detours round the macro rows. That tree sets the skew,
the insertion delay and the late control-store clock, and three ECO
approaches (swapping and removing balance cells, moving leaf buffers, and a
setup round after the leaf pass) did not bring all three within their
limits. R11, one round earlier, had 3 electrical pins over and setup 0.092 ns
short.

## Closed and open

The whole sign-off run on R12 gave SIGNOFF OPEN: 28 checks pass and the
one that fails, electrical, stands in signoff/pending. It passes lock,
design, bench (twelve runs), coverage, mutants (28 of 30 and 16 of 20),
gate-level simulation of the synthesized and final netlists, size,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, antennas, parasitics, corners, slack (setup and hold in both modes
at every corner), clocks, sdc, constrained, exceptions, power (62.4 mW on
the workload), static IR drop, DRC (the kit's main and extra rules) and LVS.
The project's own checks on R12 pass for the scan shift simulation through
all eight chains, the four-state simulation after reset, no TopMetal2 in the
GDS, the hold share, the idle power ratio and the starting utilization; the
skew table fails as listed below.

Open, each listed in signoff/pending with its figure and cause:

- Slew and capacitance: 8 pins over the slew limit and 2 over the
  capacitance limit at the slow corner, on nets that the last round rerouted
  and no later round extracted.
- Clock targets: skew 0.719 ns against 0.6 ns, insertion 2.740 ns against
  2.7 ns, and the control-store clock 0.227 ns late of its schedule.
- The power grid adds narrow Metal4 straps under the TopMetal1 pins, which
  the plan does not have, because pdngen did not finish without them.
- The locked limits count 64,000 cells where the specification plans about
  32,000, so the size check is looser than the specification.
- Six mutants of the draw stay uncaught, and no test that the
  specification supports was found for them: the FIFO write-side gate request
  stuck at 1 or with its write term inverted (idle power, or an idle trailer
  write one edge later), the assignment start losing its empty-queue term
  (the head mask is always 0 then), the clk_link-to-clk_smp synchronizer's
  first stage without reset (one cycle after reset in which nothing can write
  the FIFO), and two pointer-table faults whose effects the found flag or
  the window re-read hide.
- Weaknesses: the ECO rounds do not converge on the electrical limits and
  the clock targets together; flow/eco_fix.tcl and flow/eco_setup.tcl copy
  six procedures of flow/eco.tcl; the floorplan derives the outline from the
  synthesized area (see RTL freeze).

## RTL freeze

RTL freeze is declared at commit 1d3fc4a. Synthesis gives 42,626 standard
cells (31,952 logic cells, 6,695 flops) with 637,916 um2 of cell area. The
outline is a die of 2332.80 x 1557.36 um (3.633 mm2) with a core of
2319.36 x 1542.24 um (3.577 mm2). At 53% starting utilization the cells and
the 1,254,595 um2 of macros ask for a core of 3.571 mm2, which gives that
die; the floorplan reads 52.9%. The floorplan derives the outline from the
synthesized area, so a later RTL change that moves the area must pass
CELL_AREA=637916 to make to keep it. Later RTL changes need a reason from a
report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `epd_pkg.sv` holds the schedule depth |
| tb/ | self-checking top-level testbench (twelve runs) |
| model/ | bit-exact Python reference model, microcode assembler and microprogram, case generator |
| tests/cases/ | generated test cases (stimulus and expected records) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD Tcl, one script a stage |
| mk/ | make fragments: checks, back end, sign-off |
| scripts/ | the project's own checks and flow helpers |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records with layout pictures |

## Tools

The project needs these installed tools: Yosys 0.69 with read_slang, OpenROAD
26Q2, Verilator 5, Icarus Verilog 13, KLayout 0.30 with its Python module,
Python 3.11 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's
sign-off command `signoff` (1.6d), which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `bash .ci/run`:

    make ci

It runs `signoff run signoff/epd_decoder.toml --only lock,design,bench` with
mutants and coverage, the flow through global placement, `signoff run --early`
on the placed database, the floorplan and scan target check, and the model's
tests. `make finish` builds the layout: synthesis, floorplan, power grid,
placement with scan stitching, clock tree, routing, three functional ECO
rounds on extracted parasitics, a hold round under the shift constraints, a
last driver and clock-leaf pass, and GDS. Each stage reruns when the content
of its inputs changes. `make signoff` rebuilds every stage from a clean checkout to GDS and
runs the full sign-off and the project's own checks. `make views` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC).

On a clean clone with an empty HOME, `bash .ci/run` passed its five steps
(sign-off with bench, coverage and mutants; the flow through placement; the
early constraint check; the floorplan and scan check; the model's tests) in
about six minutes at commit 0f1f9b0.
