# Bowline-EPD spectrum decoder

`epd_decoder` is the encoded-pulsing spectrum decoder of a multi-reflecting
time-of-flight mass spectrometer acquisition chip. It sits between the
digitizer's peak finder and the readout link framer, pairs every peak of a
frame with every pulse of the pulser's schedule, histograms the flight-time
offsets in four SRAM banks, and reports each recurring flight time as a species
record. It is one flat block on IHP SG13G2 with nine SRAM macros, clocked at
120 MHz (clk_smp) with a 100 MHz readout clock (clk_link), taken from
SystemVerilog to GDS with its own Yosys and OpenROAD Tcl flow. The layout is
built for the 128 MHz grade (clk_smp from the digitizer's 1.92 GHz sample
clock divided by 15 in place of 16), judged by sign-off at both
frequencies, and carries a designed set of spare cells in its base layers
for fixes in the metal layers alone.

![Routed layout](doc/layout.png)

The routed block, 2332.80 x 1557.36 um, from run R40: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Release 1.7

Release 1.7 is a new layout of release 1.6's RTL with an antenna diode
beside each SRAM input and beside each cell that an SRAM output drives.
Release 1.6's GDS breaks the kit's antenna rule on four gates when the
SRAMs' own metal and gates are counted and a diffusion protects a gate
only from the metal that joins it: two inside u_result_fifo.u_fifo_lo's
macro behind its input A_ADDR[8] at a cumulative ratio of 235.3 against
200, and two of u_result_fifo.read_data[40]_reg, which an SRAM output
drives, at 200.3. The sign-off command's antenna check does not see these,
and a new own check (`make antenna-strict`, a stricter copy of the kit's
antenna deck run on the whole GDS) fails on release 1.6's GDS and passes on
release 1.7's with no marker. The closing rounds now read the constraints
again on each extraction, since the output budgets' reference pins picked
on estimated wires had hidden a hold miss of ro_data in shift mode on the
first layout with the diodes.

Sign-off: `make signoff RUN_NAME=R40` at commit ea6f219 gave SIGNOFF OPEN in both
configurations (29 checks passed; the electrical check's item port_buffers
fails on clk_scan, as in release 1.6, and stays in tb/pending as a fault of
the command), all twelve own checks passed, the views were built and read
back, and the idle power ratio at 120 MHz passed. Release 1.7 is therefore
not signed off.

Databases (SHA-256, first 16 digits): the flow's final.odb cfe2919dd11c77c8
and the released build/spares/flow/final.odb 4a1eb646fb7f5300.
runs/r38_release_1_7.rst gives the runs, doc/release_notes.rst, section 13,
describes the release, and doc/integration.rst, section 17, what differs
for chip integration.

## Targets and results

The figures come from run R40 (runs/r38_release_1_7.rst). runs/signoff.csv
holds the recorded figures of both configurations. Every clock figure holds
in func and in shift mode.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Release 1.7 at 128 MHz (R40) | At 120 MHz (R40) | State |
|---|---|---|---|---|
| clk_smp period | 7.8125 ns (grade), 8.333 ns | 7.8125 ns | 8.333 ns | met |
| Setup slack, func and shift | >= 0 | +0.009 ns (func, u_ingest.configured_reg to u_assign.queue_words[235]_reg) | +0.021 ns (the reset tap's 2.0 ns bound) | met |
| Hold slack, every mode and corner | >= 0 | +0.015 ns (ro_data[56] output hold, shift, fast corner) | the same | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (electrical check) | no pin over | met |
| Port buffers | a buffer or pad at each port that switches | every port but clk_scan, which meets the test muxes as clk_smp and clk_link do | the same | open ('tool:', release 1.6's item) |
| Antenna ratio with the SRAMs' metal and gates | <= 200 (up to 220 may stand) | no gate over 200 (`make antenna-strict`) | the same layout | met |
| Clock-pin slew at typical | <= 150 ps | 112.5 ps | 112.5 ps | met |
| Skew outside the schedule | <= 0.6 ns | 0.402 ns clk_smp, 0.205 ns clk_link, both modes | the same tree | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.083 ns (u_bank0.write_data[4]_reg/CLK) | the same tree | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | func 2.642 ns, 1.942 ns; shift (clk_scan) 2.645 ns, 1.923 ns | the same tree | met |
| Hold buffers | < 8% of cell area | 0.88% (425 cells and 11 other delay cells, 7,103 um2 of 806,782 um2; the spares' 33,751 um2 counted apart) | the same layout | met |
| Idle power over full load, standard cells | <= 15% | 9.4% (5.110 mW idle, 54.365 mW full load, typical corner) | 9.7% (4.931, 51.098 mW) | met |
| Static IR drop per rail | <= 3% | 0.73% (8.7 mV), VSS | the same layout | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | 8,202 | met |
| Schedule depth | 48 to 96 | 80 | 80 | met |
| Starting utilization | 53% | 53.0% (within 53.0 +- 1.0%) | | met |
| Macro inputs unchanged in their hold time after a write edge when rst_smp_n asserts | 1.38 ns (kit's largest hold) | 0 changes (RTL, synthesized and layout netlists) | | met |
| Write enables cleared before any address, data or mask input of the same port changes, when rst_smp_n asserts | margin >= 0 at every corner | control store +0.716, +0.284, +0.075 ns at slow, typical, fast; FIFO halves +0.286 ns or more | | met |

The reset order margins count the registers' setup and hold times and the
clock uncertainties of the constraints (0.3 ns together) against the
design, so the smallest of them, the control store's at the fast corner, is
a bound with that much in hand rather than a measured gap.

The skew table of release 1.7 (doc/skew_table_1_7.rst, a copy of what
`make signoff` wrote to build/spares/reports/skew_table.rst in R40) gives
every scheduled pin and both trees at the slow, typical and fast corners in
func and shift. The skew tables of releases 1.0 to 1.6 stay in doc/.

## Closed and open

Closed, release 1.7 (R40): every target of the specification holds in both
modes, and no gate of the GDS is over the antenna limit with the SRAMs'
own metal and gates counted. Both whole sign-off runs passed 29 checks
(lock, design, size, bench, coverage, mutants, gate-level simulation of the
synthesized and final netlists, structure, crossings, equivalence, RTL
match, placement, macros, grid, routing, antennas, parasitics, corners,
slack in both modes at every corner, clocks, sdc, constrained, exceptions,
power, static IR drop, DRC with the kit's rules, LVS, goals and record),
and 18 of the 19 items of the electrical check. The twelve own checks pass
and the views read back.

Open:

- The sign-off command's electrical item port_buffers on clk_scan, held in
  tb/pending as a fault of the command; tried again in R40, it still fails.
  Until the command judges the clock of shift mode as it judges those of
  func, the release is not signed off. `make port-buffers` stands in.
- The sign-off command's antenna check does not see the SRAMs' own metal
  and gates; `make antenna-strict` measures them (own check 12).
- Each edit after routing adds about 100 diodes beside macro pins whose
  diode legalization had pushed past the 30 um reach; in the released
  layout 143 of 2,718 macro inputs have their nearest diode 30.1 to 56.1 um
  away, and the stricter deck passes on the result.
- 952 of the 6,695 registers lie outside the spare plan's reach rule (796
  in release 1.6): all 810 of the pointer root, whose tree has no usable
  leaf left, and 142 assignment, frame, pulse, vote, clk_smp-mux and
  clk_link registers (specification, section 12.3).
- Setup at 7.8125 ns holds by +0.009 ns (+0.051 ns in release 1.6).
- Mutants 8, 91, 102 and 106 survive the bench (the write-side gate and
  three redundant conditions do not show at the ports); tests/mutants/prove.py
  proves each equivalent on the current RTL, mutants 8 and 102 with the
  FIFO write port's power-up state equal in both copies (doc/own_checks.rst,
  section 5). The project's gate check catches mutant 8 in simulation.
- The reset order check times the race statically from the constraints'
  setup and hold checks. No gate-level simulation with the layout's delays
  sweeps the assertion across a write cycle.
- The closing rounds hasten a late scheduled pin only through a delay cell
  of its own; the schedule stage after them covers a tap that hangs too low
  in the tree.
- In shift mode the ro_data outputs miss their hold budget by up to
  0.050 ns when timed without a load, and meet it with the 50 fF of the
  block's constraints, as sign-off times them (doc/integration.rst, section
  6.3; release 1.0's figure).
- The spare rehearsal was not run on releases 1.6 and 1.7.

## Earlier releases

Releases 1.0 to 1.3 were layouts of the RTL before the fixes of release
1.4, each taken as an ECO on the one before (1.1 the functional ECO of case
S10, 1.2 the 128 MHz grade as a timing ECO, 1.3 the spare cells as a
base-layer ECO). Their make fragments (mk/eco.mk, mk/grade.mk,
mk/spares.mk), ECO scripts, patch (eco/s10.patch) and sign-off
configurations stay in the tree outside the build and CI. They build and
sign off at commit 697a704, where `make signoff` rebuilds releases 1.0 to
1.3 and signs off 1.3, and `make signoff-grade`, `make signoff-eco` and
`make signoff-base` sign off 1.2, 1.1 and 1.0 (runs/r18_release.rst,
r21_release_1_1.rst, r24_release_1_2.rst, r27_release_1_3.rst). Releases
1.4 and 1.5, new layouts like this one, build with `make signoff` at
commits 263a50b and ed84a09 (runs/r29_release_1_4.rst,
r32_release_1_5.rst). Every one of them misses clk_smp's insertion limit
in shift mode (2.792 to 2.844 ns), which the skew table then judged in func
only. Release 1.6, the layout of release 1.7 without the macro diodes,
builds with `make signoff` at commit be1c4af (runs/r36_release_1_6.rst);
its sign-off read SIGNOFF OPEN on the port-buffer item of clk_scan, and
its GDS fails `make antenna-strict` (run R38). doc/release_notes.rst
describes every release.

## Design size

Synthesis of the RTL (R32) gives 42,621 standard cells (31,968 without
synthesis buffers and ties, as the sign-off size check counts them). The
routed block of R40 holds 46,448 standard cells and macros besides fill
before the spares (43,090 in R36; 3,693 of them are antenna diodes, 397 in
R36), and 49,330 instances in the hand-off netlist with the 2,882 spare
and tie cells, with 840,534 um2 of cell area (806,783 um2 without the
spares). The locked cells limit of 64,000 bounds the synthesized count.

## Outline

The outline is a fixed design value since RTL freeze: a die of
2332.80 x 1557.36 um (3.633 mm2) with a core of 2319.36 x 1542.24 um
(3.577 mm2), derived in section 7.1 of the specification and set as numbers
in flow/settings.tcl. Cells and macros fill 53.0% of the core at the
floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `epd_pkg.sv` holds the schedule depth |
| tb/ | self-checking top-level testbench (twelve runs) and the pending list |
| model/ | bit-exact Python reference model, microcode assembler and microprogram, case generator |
| tests/cases/ | generated test cases (stimulus and expected records) |
| tests/mutants/ | equivalence proofs of surviving mutants and the busy lemma (`prove.py`) |
| tests/ | benches of the own checks (scan, four-state, power, gate, macro hold) |
| tests/eco_close/ | test of the closing rounds' stop on negative slack with nothing left to change |
| eco/ | release 1.1's patch, built at commit 697a704 |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD Tcl, one script a stage |
| mk/ | make fragments: checks, back end, views, sign-off, the released layout (release.mk); eco.mk, grade.mk and spares.mk of releases 1.1 to 1.3 are not included |
| scripts/ | the project's own checks and flow helpers |
| signoff/ | sign-off configurations at 120 MHz (epd_decoder.toml) and 128 MHz (epd_decoder_128.toml), those of releases 1.1 and 1.3 and the spare rehearsal, and the locked limits |
| doc/ | specification, interface, design review, integration notes, skew tables, own checks, release notes |
| runs/ | run table and run records with layout pictures |

## Tools

The project needs these installed tools: Yosys 0.69 with read_slang, OpenROAD
26Q2, Verilator 5, Icarus Verilog 13, KLayout 0.30 with its Python module,
Python 3.11 with pytest, SBY with Z3 for the mutant proofs, the IHP SG13G2
kit in `$PDK_ROOT`, and the machine's sign-off command `signoff` (1.6d),
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs through `bash .ci/run`:

    make ci

It runs `signoff run signoff/epd_decoder.toml --only
lock,design,bench,coverage,mutants`, `signoff run
signoff/epd_decoder_128.toml --only lock,design` for the 128 MHz grade, the
flow through global placement, `signoff run --early` on the placed
database, the floorplan and scan target check, the model's tests, and the
test of the closing rounds' stop on negative slack (tests/eco_close). The
reset order check is not among them: at placement the tap is not yet
buffered, since the flow repairs its bound after the clock tree.

`make finish` builds the flow's layout in build/flow: synthesis, floorplan,
power grid, placement with scan stitching, clock tree, routing with repair
on global-route parasitics, one ECO round on the route's extraction,
closing rounds that extract after every change until nothing is over a
limit in either mode, the schedule stage, and GDS. `make spare-layout`
adds the spare plan (build/spares/plan), the spare stage with its
extraction check, a closing round and GDS in build/spares/flow. `make
signoff` builds all of it, then runs the 128 MHz configuration's whole
sign-off with the twelve own checks and the views (build/spares/views, with
the spare-cell map), beside it the 120 MHz configuration's whole sign-off,
and then the idle power ratio at 120 MHz. Each stage reruns when the
content of its inputs changes. `make release-own` runs the own checks
alone, and `make spare-rehearsal` builds and checks a metal-only change
with one spare module on a copy of the released database.

On a clean clone with an empty HOME, `bash .ci/run` passed its seven steps
in about 600 s at commit ea6f219, which holds this release's code,
configurations and records; the later commits change only documents and
run records.

`make signoff RUN_NAME=R40` (every stage up to date) took 2 hours 5
minutes, the two sign-off runs side by side with DRC about an hour in
each, then the twelve own checks (the stricter antenna deck 16 minutes of
them), the views and the power ratio at 120 MHz. R36's `make signoff` took
59 minutes, and R37's stages from an empty build folder 74 minutes.
