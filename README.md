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

The routed block, 2332.80 x 1557.36 um, from run R47 with its spare
modules: the nine SRAM macros in a 3x3 grid with the datapath channel
between the middle and south rows and the control channel under the north
row.

## Layout at this commit

This commit's flow builds layout R47 (runs/r47_ease_stage.rst): R41's
stages up to the schedule stage, whose databases it equals, then the ease
stage, which eases the balance cell above the FIFO write side's clock
leaves so that a spare flop may hang on them, the spare plan, the spare
stage and GDS. The FIFO write side's 92 registers, which R41's spare plan
left wholly outside the reach rule, are wholly covered. R47 is not
released: the spare-reach check still fails on four roots (below).

Sign-off of R47: both configurations read SIGNOFF PASS, 30 checks each
with all 19 items of the electrical check. `make signoff RUN_NAME=R47` at
commit c53dbf2 gave SIGNOFF PASS for the 128 MHz configuration, and for
the 120 MHz configuration SIGNOFF FAIL on the record check alone: setup
slack at 8.333 ns read +0.086 ns against R41's recorded +0.341 ns, since
the worst path at both periods is now the reset tap's 2.0 ns bound into
u_result_fifo.write_enable_reg, whose clock arrives 0.44 ns earlier. With
the records renewed (runs/signoff.csv, commit c7b79eb), the 120 MHz
configuration's whole run (`signoff run signoff/epd_decoder.toml`) read
SIGNOFF PASS. In the `make signoff` run, 11 of the 12 own checks passed
and spare-reach failed, the hand-off views were built and read back, and
the idle power ratio at 120 MHz passed. `make signoff` at this commit
therefore fails on its own check spare-reach alone.

Databases (SHA-256, first 16 digits): the flow's final.odb
2c5346b9672faa4d and the released build/spares/flow/final.odb
d179dc5eb6428db6. doc/release_notes.rst, section 15, describes the layout,
and doc/integration.rst, section 19, what differs for chip integration.

The last layout whose sign-off finished is R41 (runs/r41_layout_r41.rst),
built by commit 99a86ec: `make signoff` there read SIGNOFF PASS in both
configurations (29 checks each, all 19 items of the electrical check), and
its own checks, views and power ratio at 120 MHz passed, but it is not
released, since its spare plan leaves the whole FIFO write side outside
the reach rule (release notes, section 14). Release 1.7 (run R40, commit
ea6f219) remains the last release, and it is not signed off: its sign-off
read SIGNOFF OPEN on the electrical item port_buffers, since the clk_scan
port met the two test muxes with no buffer, which R41 adds.

## Targets and results

The figures of R47 come from the runs of commits c53dbf2 to c7b79eb
(runs/r47_ease_stage.rst),
those of R41 from its run record (runs/r41_layout_r41.rst; the hold-buffer
share and the power ratio from R46, a rebuild of R41 with equal
databases). runs/signoff.csv holds the recorded figures of both
configurations. Every clock figure holds in func and in shift mode.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | R47, this commit | R41, commit 99a86ec | State at this commit |
|---|---|---|---|---|
| clk_smp period | 7.8125 ns (grade), 8.333 ns | both timed | both timed | met |
| Setup slack, func and shift | >= 0 | +0.086 ns at 7.8125 ns and at 8.333 ns (func, the reset tap's 2.0 ns bound into u_result_fifo.write_enable_reg) | +0.141 ns at 7.8125 ns, +0.341 ns at 8.333 ns | met |
| Hold slack, every mode and corner | >= 0 | +0.006 ns (shift, fast corner) | +0.004 ns | met |
| Slew, capacitance, fanout; port buffers | Liberty and SDC; a buffer or pad at each port that switches | electrical check 19 of 19 items | electrical check 19 of 19 | met |
| Antenna ratio with the SRAMs' metal and gates | <= 200 (up to 220 may stand) | 8 markers at 200.7 on the two inputs of one sg13g2_buf_1 (place17185), none over 220 (`make antenna-strict`) | 8 markers at 200.68 on the same buffer | met |
| Skew outside the schedule | <= 0.6 ns | 0.491 ns clk_smp, 0.221 ns clk_link | 0.501, 0.221 ns | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.096 ns (u_bank0.write_data[7]_reg/CLK) | worst 0.100 ns | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | func 2.647 ns, 2.005 ns; shift 2.652 ns, 2.116 ns | func 2.656, 2.005 ns; shift 2.661, 2.116 ns | met |
| Hold buffers | < 8% of cell area | 0.98% (468 hold buffers and 22 other delay cells, 7,963 um2 of 815,346 um2; the spares' 34,782 um2 counted apart) | 0.97% | met |
| Idle power over full load, standard cells | <= 15% | 9.3% at 7.8125 ns (5.317 mW idle, 56.932 mW full load, typical corner); 9.6% at 8.333 ns (5.131, 53.510 mW) | 9.3% at 7.8125 ns | met |
| Clock-pin slew at typical, static IR drop | <= 150 ps; <= 3% per rail | 117.6 ps; 0.58% (7.0 mV) | passed (figures not kept) | met |
| Pass cycles of a full frame, scaled to 64 pulses; schedule depth | <= 8,700; 48 to 96 | 8,202 at depth 80 (bench) | the same RTL | met |
| Starting utilization | 53% | 53.0% (within 53.0 +- 1.0%) | 53.0% | met |
| Macro inputs unchanged in their hold time after a write edge when rst_smp_n asserts | 1.38 ns (kit's largest hold) | 0 changes (RTL, synthesized and layout netlists) | 0 changes | met |
| Write enables cleared before any address, data or mask input of the same port changes, when rst_smp_n asserts | margin >= 0 at every corner | control store +0.500, +0.167, +0.011 ns at slow, typical, fast; FIFO halves +0.204 ns or more | control store +0.500, +0.167, +0.011 ns; FIFO halves +0.192 ns or more | met |
| Spare reach: registers within R of a module whose flop is within R of a usable leaf of their root | each root at most its listed figure, 743 in all | 6,512 of 6,695; over: frame 66 (8), clk_smp free mux 13 (0), clk_link mux 4 (2), assignment 4 (3); FIFO write side 0 (0) | 6,419; over: FIFO 92 (0), frame 65, clk_smp free mux 13, clk_link mux 4, assignment 4 | not met |

The reset order margins count the registers' setup and hold times and the
clock uncertainties of the constraints (0.3 ns together) against the
design, so each is a bound with that much in hand rather than a measured
gap.

## Closed and open

Closed at this commit (R47): the FIFO write side's 92 registers, which R41
left outside the spare reach rule, are within it, and the ease stage that
does it settles in two closing rounds with every other cell locked.
Both whole sign-off runs pass (SIGNOFF PASS, 30 checks each: lock,
design, size, bench, coverage, mutants, gate-level simulation, structure,
crossings, equivalence, RTL match, placement, macros, grid, routing,
antennas, parasitics, corners, slack in both modes at every corner,
clocks, sdc, constrained, exceptions, electrical, power, static IR drop,
DRC with the kit's rules, LVS, goals and record), 11 of the 12 own checks
pass, the views read back, and the stricter antenna deck finds no gate
over 220 with the SRAMs' own metal and gates counted. Only spare-reach
keeps R47 from release.

Open:

- Spare reach (specification, section 12.3): four roots stay over their
  listed figures, so `make spare-reach` fails and R47 is not released. The
  frame root (66 outside, 8 listed; 44 with no place within reach and 22
  whose places the greedy cover gave to earlier modules), the clk_smp
  free mux (13, 0 listed) and the assignment root (4, 3 listed) have
  registers in the rows under the frame0 memory and beside the bank0
  memory where no run of 35 free sites clear of clock wires and long nets
  lies within 150 um: that needs room kept for the modules at placement,
  which no edit of the routed layout gives. The clk_link mux's four
  synchronizers (4, 2 listed) hold their clock's latest arrival on a leaf
  of their own with no balance cell above it, and their root's usable
  leaves lie 547 um and more away.
- Each edit after routing adds about 100 diodes beside macro pins whose
  diodes legalization had pushed past the 30 um reach (the ease stage's
  two edits added 127 and 107); R41's released layout had 130 of 2,718
  macro inputs with their nearest diode 30.0 to 50.7 um away.
- Mutants 8, 91, 102 and 106 survive the bench (the write-side gate and
  three redundant conditions do not show at the ports); tests/mutants/prove.py
  proves each equivalent on the current RTL, mutants 8 and 102 with the
  FIFO write port's power-up state equal in both copies (doc/own_checks.rst,
  section 5). The project's gate check catches mutant 8 in simulation.
- The reset order check times the race statically from the constraints'
  setup and hold checks. No gate-level simulation with the layout's delays
  sweeps the assertion across a write cycle.
- In shift mode the ro_data outputs miss their hold budget by up to
  0.050 ns when timed without a load, and meet it with the 50 fF of the
  block's constraints, as sign-off times them (doc/integration.rst, section
  6.3; release 1.0's figure).
- The spare rehearsal was not run on releases 1.6 and 1.7 nor on layouts
  R41 and R47.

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
its GDS fails `make antenna-strict` (run R38). Release 1.7 builds with
`make signoff` at commit ea6f219 (runs/r38_release_1_7.rst), and layout
R41 at commit 99a86ec (runs/r41_layout_r41.rst). doc/release_notes.rst
describes every release and layout R41.

## Design size

Synthesis of the RTL (R32) gives 42,621 standard cells (31,968 without
synthesis buffers and ties, as the sign-off size check counts them). The
flow's routed block of R47 holds 46,844 standard cells and macros besides
fill (3,756 of them antenna diodes; 46,590 and 3,509 in R41), with
815,346 um2 of standard-cell area, and the spare stage adds 2,970 spare and
tie cells (34,782 um2). The locked cells limit of 64,000 bounds the
synthesized count.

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
| tests/spare_reach/ | test of the spare-reach check on plan reports with known verdicts |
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
test of the closing rounds' stop on negative slack (tests/eco_close) and
the test of the spare-reach check (tests/spare_reach). The reset order
check is not among them: at placement the tap is not yet
buffered, since the flow repairs its bound after the clock tree.

`make finish` builds the flow's layout in build/flow: synthesis, floorplan,
power grid, placement with scan stitching, clock tree, routing with repair
on global-route parasitics, one ECO round on the route's extraction,
closing rounds that extract after every change until nothing is over a
limit in either mode, the schedule stage, the ease stage, and GDS. `make spare-layout`
adds the spare plan (build/spares/plan), the spare stage with its
extraction check, a closing round and GDS in build/spares/flow. `make
signoff` builds all of it, then runs the 128 MHz configuration's whole
sign-off with the twelve own checks and the views (build/spares/views, with
the spare-cell map), beside it the 120 MHz configuration's whole sign-off,
and then the idle power ratio at 120 MHz. Each stage reruns when the
content of its inputs changes. `make release-own` runs the own checks
alone, and `make spare-rehearsal` builds and checks a metal-only change
with one spare module on a copy of the released database.

On a clean clone with an empty HOME, `bash .ci/run` passed its eight steps
in about 660 s at commit 45c8dc9, which holds this layout's flow, checks
and tests; the later commits change only documents, run records and the
recorded figures.

On this machine R47's stages from an empty build folder took about 2 hours
50 minutes (5_cts 26 minutes, 6_route 42, 7_eco 17, 8_close 39, 8_ease
23, the spare plan, stage and finish about 15), about twice R41's. In
`make signoff RUN_NAME=R47` the two whole sign-off runs took 69 and 75
minutes side by side, DRC most of each. `make release-own`, run beside
them, took about an hour, the stricter antenna deck 20 minutes of it on
four threads.
