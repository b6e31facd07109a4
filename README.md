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

The routed block, 2332.80 x 1557.36 um, from run R18: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Release 1.0

Release 1.0 is the layout that `make signoff` built from a clean clone of
commit c0dbe21 (run R18, build folder empty at the start). It is signed off:
the whole sign-off run gave **SIGNOFF PASS** (30 checks passed), every own
check passed on the same database, and the release run `signoff run
signoff/epd_decoder.toml --release` on the same build gave **SIGNOFF PASS**
(runs/r18_release.rst). Later commits change only documents, run records and
the mutant proofs, none of which is an input of the layout.
doc/release_notes.rst describes the release, and doc/integration.rst gives
the notes for chip integration.

## Release 1.1 (in progress, not signed off)

Release 1.1 adds the fix of design review case S10 as a functional ECO on
release 1.0's routed database: a frame that a loaded microprogram releases
while its assignment still writes records now keeps the clocks of the units
that assignment uses, the FIFO write-side gate request and its frame memory
port until the assignment ends (doc/interface.rst, section 7). The change
is the patch eco/s10.patch, which make applies to a copy of rtl/ and tb/;
rtl/, tb/, constraints/ and the release's flow stay as they are, and
`make signoff-base` still signs off release 1.0 alone.

What is done, with the run that shows it:

- The base flow rebuilds release 1.0 exactly: final.odb SHA-256
  127ea035fb3069c3 in a fresh clone at 3c2f62b and again in R20
  (runs/r20_clean_eco.rst).
- The S10 run of the bench (config run) fails on release 1.0's RTL and
  final netlist with 0 of 12 records, and passes on the patched RTL and on
  the ECO netlist of R19 (runs/r19_eco_first.rst).
- The ECO flow (mk/eco.mk): cone comparison (32 changed endpoints, 97 new
  cells, 113 dead gates), the patch stage on release 1.0's final database
  with every start cell locked, closing rounds that never move or resize a
  start cell, GDS, the ECO configuration signoff/epd_decoder_eco.toml with
  a [frozen] table and goals on the frozen figures.
- R19, the first ECO on R18's build: 29 checks passed, among them frozen
  (ports, pins, pin order, outline, clock tree and placement unchanged; 104
  cells added, 106 removed, none moved or resized, 355 nets rerouted),
  equiv and rtl against the patched synthesis, gatesim, drc, lvs, goals;
  all 8 own checks passed, the gate check among them. It failed electrical
  (fanout on five nets, one net at 317 fF) and record (no ECO row yet).
- The mutant draw on the patched RTL leaves the same four survivors, all
  proved equivalent again on release 1.1, with a lemma in place of the S10
  rule (doc/own_checks.rst, section 5.1).

What is open:

- **Release 1.1 is not signed off.** R20, the clean `make signoff` with the
  ECO, rebuilt release 1.0 exactly but its ECO closing rounds were still
  repairing after five rounds (9, 3, 2, 2 and 1 drivers), for two patch
  cells that stood 380 um from the registers they drive. A sixth round from
  R20's own last database was clean in both modes, and a partial sign-off
  run on it passed electrical, slack, frozen, antenna and placement, with
  the frozen figures inside their goals (122 cells added, 106 removed, 399
  nets rerouted against at most 402). The stage now allows 8 rounds. The
  next clean `make signoff` and the release run are still to do.
- runs/signoff.csv has no row for the ECO configuration yet, so its record
  check fails until a `--record` run on a signed-off ECO build.
- Mutant 8 still survives the bench, since the write-side gate does not
  show at the ports; the project's gate check catches it.

The figures below are release 1.0's (R18, commit c0dbe21).

## Targets and results

Every figure comes from run R18 at commit c0dbe21: `make signoff` on a clean
clone (the flow, the whole sign-off run, the project's own checks and the
views), then the release run on the same build. runs/ holds the records and
runs/signoff.csv the recorded figures.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Result | Run | State |
|---|---|---|---|---|
| Setup slack, func and shift, slow corner | >= 0 | +0.154 ns (func, slow corner) | R18 sign-off | met |
| Hold slack, every mode and corner | >= 0 | +0.031 ns, func and shift at slow, typical and fast | R18 sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (19 of 19 items) | R18 sign-off | met |
| Clock-pin slew at typical | <= 150 ps | 107 ps (13 of 13 clock items) | R18 sign-off | met |
| Skew outside the schedule | <= 0.6 ns | 0.368 ns clk_smp, 0.190 ns clk_link | R18 `make skew-table` | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.086 ns (u_bank2 write-data loop register) | R18 `make skew-table` | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.653 ns, 2.144 ns | R18 `make skew-table` | met |
| Hold buffers | < 8% of cell area | 1.21% (585 cells, 9,513 um2 of 787,333 um2) | R18 `make hold-share` | met |
| Idle power over full load, standard cells | <= 15% | 9.9% (5.09 mW idle, 51.55 mW full load, typical corner; the SRAMs add 8.91 mW at full load) | R18 `make power-ratio` | met |
| Static IR drop per rail | <= 3% | 0.72% (8.7 mV) on VSS, 0.51% (6.2 mV) on VDD, at the chip's TopMetal2 crossings | R18 sign-off | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | bench | met |
| Schedule depth | 48 to 96 | 80 | R01 | met |
| Starting utilization | 53% | 53.0% | R18 `make check-util` | met |

The skew table (doc/skew_table.rst, generated by `make skew-table`) gives
every scheduled pin and both trees at the slow, typical and fast corners in
func and shift. In shift mode clk_scan reaches the clk_smp tree's latest pin
at 2.794 ns at the slow corner. The specification's insertion limit names
clk_smp and clk_link, which do not run in shift mode, so it is judged in
func; read as a limit on clk_scan too, it would be missed by 0.094 ns.

## Closed and open

Closed: the whole sign-off run of R18 gave **SIGNOFF PASS** (30 checks
passed; frozen, rebuilt, levels and faults not applicable): lock, design,
size, bench (twelve runs), coverage, mutants (29 of 30 and 17 of 20),
gate-level simulation of the synthesized and final netlists, structure,
crossings, equivalence, RTL match, placement, macros, grid, routing,
antennas, parasitics, corners, slack in both modes at every corner,
electrical (no pin over a limit), clocks, sdc, constrained, exceptions,
power (59.7 mW on the workload), static IR drop, DRC (the kit's rules, 0
violations), LVS, goals and record. The project's own checks on the same
database pass: the skew table, the hold share, the idle power ratio, the
scan shift simulation through all eight chains, the four-state simulation
after reset, no TopMetal2 in the GDS, and the starting utilization. Every
hand-off view was built and read back. signoff/pending is empty.

The first clean `make signoff` (R17, commit f2480c3) built the same layout
and failed only the record check, because runs/signoff.csv still held the
power and excepted-endpoint figures of R16, from before the fix of design
review S9. Commit c0dbe21 renewed them.

Open:

- Design review S10: in release 1.0 a loaded microprogram that releases its
  frame while assignment still writes records stops the assignment and
  loses those records, and release 1.0's interface specification does not
  allow that release. Release 1.1 fixes it by the ECO above, which is not
  signed off yet.
- Survivors of the mutant draw: mutants 8, 91, 102 and 106 are proved
  equivalent at the ports and in cycle count by tests/mutants/prove.py, each
  under assumptions taken from the specification (doc/own_checks.rst,
  section 5). The proofs cover functional mode, and the synchronizers are
  modelled without metastability.
- Weaknesses: the route stage's global-route parasitics read setup 0.26 ns
  better than the extraction of the same routes (1.3 ns in R16), so the first
  ECO round still repairs negative slack; balancing the clock trees on
  global-route parasitics stopped with EST-0104 in the resizer (runs/r13).
- In shift mode the ro_data outputs miss their hold budget by up to
  0.050 ns when timed without a load, and meet it with the 50 fF of the
  block's constraints, as sign-off times them (doc/integration.rst, section
  6.3).

## Design size

Synthesis of the RTL (R18) gives 42,663 standard cells, of which 31,941 are
logic cells (without synthesis buffers and ties), with 641,421 um2 of cell
area. The floorplan stage removes the 10,720 synthesis buffers and places the
tie cells, which leaves 33,948 standard cells for placement. The routed block
of R18 holds 42,882 standard cells besides fill (311 of them antenna diodes),
with 787,333 um2 of cell area. The locked cells limit
of 64,000 bounds the synthesized count.

## Outline

The outline is a fixed design value since RTL freeze: a die of
2332.80 x 1557.36 um (3.633 mm2) with a core of 2319.36 x 1542.24 um
(3.577 mm2), derived in section 7.1 of the specification and set as numbers
in flow/settings.tcl. RTL freeze was declared at commit 1d3fc4a. Three later
RTL changes have reasons from the design review: the window register's own
root gate (S7, from the skew table) and the FIFO write-side gate held open
while almost full (S8, from a failing test), both in commit b8f2cf4, and the
read pointer's binary copy on the free-running clock (S9, from a failing
test), in commit 5887fab. Cells and macros fill 53.0% of the core.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `epd_pkg.sv` holds the schedule depth |
| tb/ | self-checking top-level testbench (twelve runs) |
| model/ | bit-exact Python reference model, microcode assembler and microprogram, case generator |
| tests/cases/ | generated test cases (stimulus and expected records) |
| tests/mutants/ | equivalence proofs of surviving mutants and the busy lemma of release 1.1 (`prove.py`) |
| eco/ | the release 1.1 patch (design review S10) that make applies to a copy of rtl/ and tb/ |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD Tcl, one script a stage |
| mk/ | make fragments: checks, back end, views, sign-off, the release 1.1 ECO |
| scripts/ | the project's own checks and flow helpers |
| signoff/ | sign-off configurations of release 1.0 and of the ECO, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, skew table, own checks, release notes |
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

It runs `signoff run signoff/epd_decoder.toml --only lock,design,bench` with
mutants and coverage, the flow through global placement, `signoff run --early`
on the placed database, the floorplan and scan target check, and the model's
tests.

`make signoff` builds release 1.0's layout, the release 1.1 ECO on it
(`make eco-layout`: patched sources, their synthesis, the changed cones, the
patch stage on release 1.0's final database, closing rounds and GDS in
build/eco/flow), then runs the ECO configuration's whole sign-off, the own
checks on the ECO database with the gate check of the early release, and
the views from it. `make signoff-base` does the same for release 1.0's
layout alone. CI also runs `signoff run signoff/epd_decoder_eco.toml --only
lock,design,bench` on the patched sources.

`make finish` builds the layout: synthesis, floorplan, power grid, placement
with scan stitching, clock tree, routing with repair on global-route
parasitics, one ECO round on the route's extraction, closing rounds that
extract after every change until nothing is over a limit in either mode, and
GDS. Each stage reruns when the content of its inputs changes.
`make views` builds the views alone (GDS, LEF, Liberty per mode and corner,
netlists, SPEF, SDC at the block boundary) into build/views.

On a clean clone with an empty HOME, `bash .ci/run` passed its six steps
(sign-off with bench, coverage and mutants; the ECO configuration's lock,
design and bench on the patched sources; the flow through placement; the
early constraint check; the floorplan and scan check; the model's tests) in
about seven minutes at commits c477306 and ef18f1b. Release 1.0's five steps passed at
495e4f0, the release commit, and at ecb9e96.

`make signoff-base` is what `make signoff` was at release 1.0: on a clean
clone at c0dbe21 (R18) it took 83 minutes on this machine, 47 for the flow,
25 for the whole sign-off run and 11 for the own checks and the views. With
the ECO, R20 spent 60 minutes on release 1.0's flow and 10 on the patch
stage before its closing rounds stopped.
