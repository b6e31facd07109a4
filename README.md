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

## Release 1.1

Release 1.1 is release 1.0 with the fix of design review case S10, taken as
a functional ECO on release 1.0's routed database: a frame that a loaded
microprogram releases while its assignment still writes records now keeps
the clocks of the units that assignment uses, the FIFO write-side gate
request and its frame memory port until the assignment ends (doc/interface.rst,
section 7). The change is the patch eco/s10.patch, which make applies to a
copy of rtl/ and tb/; rtl/, tb/, constraints/ and the release's flow stay as
they are, and `make signoff-base` still signs off release 1.0 alone.

Release 1.1 is signed off. Its layout is the one that `make signoff` built
in a clean clone of commit 7269671 (run R21, build folder empty at the start;
the clone was fast-forwarded to 5248e61, which changes only
runs/signoff.csv, before its sign-off run began):

- release 1.0's stages rebuilt release 1.0 exactly (final.odb SHA-256
  127ea035fb3069c3, as in R17, R18 and R20);
- the ECO stages brought the changed logic into it (9_patch.odb 014a3ecc6d05b7f8
  as in R20; six closing rounds, the sixth clean in both modes);
- the whole sign-off run of the ECO configuration
  (signoff/epd_decoder_eco.toml) gave **SIGNOFF PASS** (31 checks passed,
  frozen and goals among them);
- all eight own checks passed on the ECO database, the gate check of the
  early release among them, and every hand-off view was built from it and
  read back;
- the release run `signoff run signoff/epd_decoder_eco.toml --release` on
  the same build gave **SIGNOFF PASS** (runs/r21_release_1_1.rst).

What changed from 1.0:

- RTL (patch): the assignment's busy flag joins the decode request of the
  clock gates of the pointer table, the banks, assignment and the frame
  memories and of the FIFO write-side gate, and the frame memory that
  assignment reads keeps its port until the flag clears.
- Bench: the config run adds the S10 scenario, a microprogram that releases
  its frame in the word after the assignment start, with every record
  checked in order. It fails on release 1.0's RTL and final netlist with
  0 of 12 records (runs/r19_eco_first.rst) and passes on the patched RTL
  and on the ECO netlist.
- Layout: 122 cells added (97 patch cells, 10 fanout buffers, 15 repair
  buffers), 106 removed, none moved or resized, 399 nets rerouted; ports,
  pins, pin order, outline, clock tree cells and the placement of every
  remaining cell are those of release 1.0 (frozen check, R21). Worst setup
  slack went from 0.154 to 0.200 ns.
- Sign-off: signoff/epd_decoder_eco.toml with a [frozen] table and goals
  on the frozen figures, the project's gate check (scripts/gate_check.py),
  and the mutant proofs with a lemma on assignment in place of release
  1.0's rule (doc/own_checks.rst, section 5.1).

doc/release_notes.rst, section 7, describes the release, and
doc/integration.rst, section 11, the views of 1.1. What stays open, among
it the wires of 13 clock nets that the ECO's routing rerouted, is listed
under Closed and open below.

## Release 1.0

Release 1.0 is the layout that `make signoff` built from a clean clone of
commit c0dbe21 (run R18, build folder empty at the start). It is signed off:
the whole sign-off run gave **SIGNOFF PASS** (30 checks passed), every own
check passed on the same database, and the release run `signoff run
signoff/epd_decoder.toml --release` on the same build gave **SIGNOFF PASS**
(runs/r18_release.rst). Later commits add release 1.1's ECO (eco/, mk/eco.mk,
flow/eco_*) and change documents, run records and the mutant proofs; none
of them is an input of release 1.0's layout, which R20 and R21 rebuilt
exactly (final.odb SHA-256 127ea035fb3069c3).
doc/release_notes.rst describes the release, and doc/integration.rst gives
the notes for chip integration.

## Targets and results

Every figure is release 1.1's and comes from run R21 at commit 7269671
(5248e61 for the sign-off run, which changes only runs/signoff.csv): `make
signoff` on a clean clone (release 1.0's flow, the ECO, the whole sign-off
run of the ECO configuration, the project's own checks and the views), then
the release run on the same build. Release 1.0's figures (R18, commit
c0dbe21) are in doc/release_notes.rst, section 2. runs/ holds the records
and runs/signoff.csv the recorded figures of both configurations.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Result | Run | State |
|---|---|---|---|---|
| Setup slack, func and shift, slow corner | >= 0 | +0.200 ns (func, slow corner) | R21 sign-off | met |
| Hold slack, every mode and corner | >= 0 | +0.030 ns, func and shift at the fast corner | R21 sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (19 of 19 items) | R21 sign-off | met |
| Clock-pin slew at typical | <= 150 ps | 129 ps (13 of 13 clock items; 107 ps in release 1.0, see Open) | R21 sign-off | met |
| Skew outside the schedule | <= 0.6 ns | 0.367 ns clk_smp, 0.190 ns clk_link | R21 `make skew-table` | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.083 ns (u_bank2 write-data loop register) | R21 `make skew-table` | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.651 ns, 2.145 ns | R21 `make skew-table` | met |
| Hold buffers | < 8% of cell area | 1.21% (585 cells, 9,513 um2 of 787,762 um2) | R21 `make hold-share` | met |
| Idle power over full load, standard cells | <= 15% | 9.9% (5.09 mW idle, 51.56 mW full load, typical corner; the SRAMs add 8.91 mW at full load) | R21 `make power-ratio` | met |
| Static IR drop per rail | <= 3% | 0.72% (8.7 mV) on VSS, 0.52% (6.2 mV) on VDD, at the chip's TopMetal2 crossings | R21 sign-off | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | R21 bench | met |
| Schedule depth | 48 to 96 | 80 | R01 | met |
| Starting utilization | 53% | 52.9% (within 53.0 +- 1.0%) | R21 `make check-util` | met |
| ECO frozen goals | set from the patch | 122 cells added (<= 129), 106 removed (88 to 176), 0 moved, 0 resized, 399 nets rerouted (<= 402) | R21 sign-off | met |

The skew table of release 1.1 (doc/skew_table_1_1.rst, which `make
signoff` wrote to build/eco/reports/skew_table.rst in R21) gives every
scheduled pin and both trees at the slow, typical and fast corners in func
and shift; doc/skew_table.rst is release 1.0's. In shift mode clk_scan
reaches the clk_smp tree's latest pin at 2.792 ns at the slow corner. The
specification's insertion limit names clk_smp and clk_link, which do not
run in shift mode, so it is judged in func; read as a limit on clk_scan
too, it would be missed by 0.092 ns.

## Closed and open

Closed, release 1.1: the whole sign-off run of R21 on the ECO configuration
gave **SIGNOFF PASS** (31 checks passed; rebuilt, levels and faults not
applicable): lock, design, size, bench (twelve runs, the S10 scenario in the
config run), coverage, mutants, gate-level simulation of the synthesized and
final netlists, structure, crossings, equivalence and RTL match against the
patched synthesis, frozen (ports, pins, pin order, outline, clock tree and
placement of release 1.0, the 106 removed cells excepted with their reason),
placement, macros, grid, routing, antennas, parasitics, corners, slack in
both modes at every corner, electrical (no pin over a limit), clocks, sdc,
constrained, exceptions, power (59.8 mW on the workload), static IR drop,
DRC (the kit's rules, 0 violations), LVS, goals (the frozen goals among
them) and record. The project's eight own checks on the ECO database pass:
the skew table, the hold share, the idle power ratio, the scan shift
simulation through all eight chains, the four-state simulation after reset,
no TopMetal2 in the GDS, the starting utilization, and the gate check of the
early release. Every hand-off view was built from the ECO database and read
back. The release run on the same build gave **SIGNOFF PASS**.
signoff/pending is empty. Design review S10 is closed by release 1.1
(doc/design_review.rst).

Closed, release 1.0: R18, as described above and in runs/r18_release.rst.

Open:

- The ECO's detailed routing rerouted the wires of 13 clock nets whose pins
  did not change, among them the root net clknet_0_clk_smp_free_regs and
  the leaf net of u_clocks.enable[0]_reg. The frozen check keeps the clock
  tree's cells and connections, not its wires. The clock checks and the skew
  table pass after the ECO, but the clock-pin slew at the typical corner
  rose from 107 to 129 ps (limit 150) at u_clocks.enable[0]_reg, whose leaf
  wire now jogs in the channel beside the north-west frame memory, where
  the router also took a rewired signal net (runs/r21_release_1_1.rst).
  Keeping clock wires fixed in the ECO's routing was not tried.
- The ECO needed six closing rounds (8 allowed): two patch cells were
  legalized 380 um from the registers they drive, because their placement
  estimate, the mean of their connections, fell inside a macro
  (runs/r20_clean_eco.rst).
- The nets-rerouted figure (399) lies 3 under its goal (402).
- Mutant 8 (u_clocks.request_fifo stuck at 1) survives the bench, since the
  write-side gate does not show at the ports; the project's gate check
  catches it. Mutants 8, 91, 102 and 106 are proved equivalent at the ports
  and in cycle count by tests/mutants/prove.py, each under assumptions taken
  from the specification (doc/own_checks.rst, section 5; on release 1.1 with
  the busy lemma, section 5.1). The proofs cover functional mode, and the
  synchronizers are modelled without metastability.
- Weaknesses of the base flow: the route stage's global-route parasitics read
  setup 0.26 ns better than the extraction of the same routes (1.3 ns in
  R16), so the first ECO round still repairs negative slack; balancing the
  clock trees on global-route parasitics stopped with EST-0104 in the
  resizer (runs/r13).
- In shift mode the ro_data outputs miss their hold budget by up to
  0.050 ns when timed without a load, and meet it with the 50 fF of the
  block's constraints, as sign-off times them (doc/integration.rst, section
  6.3; release 1.0's figure).

## Design size

Synthesis of the RTL (R18) gives 42,663 standard cells, of which 31,941 are
logic cells (without synthesis buffers and ties), with 641,421 um2 of cell
area. The floorplan stage removes the 10,720 synthesis buffers and places the
tie cells, which leaves 33,948 standard cells for placement. The routed block
of R18 holds 42,882 standard cells besides fill (311 of them antenna diodes),
with 787,333 um2 of cell area. Release 1.1 (R21) synthesizes the patched
RTL to 42,580 standard cells; its routed block holds 42,903 standard cells
besides fill (316 of them antenna diodes), with 787,762 um2 of cell area.
The locked cells limit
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
| tb/ | self-checking top-level testbench (twelve runs, locked) and the pending list |
| model/ | bit-exact Python reference model, microcode assembler and microprogram, case generator |
| tests/cases/ | generated test cases (stimulus and expected records) |
| tests/mutants/ | equivalence proofs of surviving mutants and the busy lemma of release 1.1 (`prove.py`) |
| tests/eco_close/ | test of the closing rounds' stop on negative slack with nothing left to change |
| eco/ | the release 1.1 patch (design review S10) that make applies to a copy of rtl/ and tb/ |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD Tcl, one script a stage |
| mk/ | make fragments: checks, back end, views, sign-off, the release 1.1 ECO, the 128 MHz grade |
| scripts/ | the project's own checks and flow helpers |
| signoff/ | sign-off configurations of release 1.0, of the ECO (1.1) and of the 128 MHz grade (1.2), and the locked limits |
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
mutants and coverage, `signoff run signoff/epd_decoder_eco.toml --only
lock,design,bench` on release 1.1's patched sources, `signoff run
signoff/epd_decoder_128.toml --only lock,design` for the 128 MHz grade
(whose bench is release 1.1's), the flow through global placement, `signoff
run --early` on the placed database, the floorplan and scan target check,
the model's tests, and the test of the closing rounds' stop on negative
slack (tests/eco_close).

`make signoff` builds release 1.0's layout, the release 1.1 ECO on it
(`make eco-layout`: patched sources, their synthesis, the changed cones, the
patch stage on release 1.0's final database, closing rounds and GDS in
build/eco/flow), and the 128 MHz grade's timing ECO on release 1.1's layout
(`make grade-layout`: the repair stage, closing rounds and GDS in
build/grade/flow, with the clock-wire report and the worst paths before and
after in build/grade/reports). It then runs the grade configuration's
whole sign-off, the own checks on the grade's database with clk_smp at
7.8125 ns, and the views from it. `make signoff-eco` does the same for
release 1.1's layout and `make signoff-base` for release 1.0's. `make
grade-plan` reports what the grade's repair would change on release 1.1's
extraction without routing.

The func constraints time clk_smp at 8.333 ns unless CLK_SMP_PERIOD_NS is
set. Only the grade's stages and its configuration's func mode set it
(7.8125 ns); the Makefile unexports it, so that the stages of releases 1.0
and 1.1 never see a value from the caller's environment.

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
about six to seven minutes at commits c477306, ef18f1b and e9782b7 (the commit that declares release 1.1; 371 s). Release 1.0's five steps passed at
495e4f0, the release commit, and at ecb9e96.

`make signoff` on a clean clone (R21, commit 7269671) took 160 minutes on
this machine: 67 for release 1.0's flow (with another run beside it), 10
for the ECO's synthesis, cone comparison and patch stage, 37 for its six
closing rounds, 30 for the whole sign-off run and 14 for the own checks and
the views. The release run on that build took 12 minutes.
`make signoff-base` is what `make signoff` was at release 1.0: on a clean
clone at c0dbe21 (R18) it took 83 minutes, 47 for the flow, 25 for the
whole sign-off run and 11 for the own checks and the views.
