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
clock divided by 15 in place of 16), signed off at both frequencies, and
carries a designed set of spare cells in its base layers for fixes in the
metal layers alone.

![Routed layout](doc/layout.png)

The routed block, 2332.80 x 1557.36 um, from run R29: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Release 1.4

Release 1.4 is a new layout of new RTL. A release frame field during the
assignment now takes effect only when the assignment is neither busy nor
starting, so that a take, a pass start, a configuration word or a new frame
in that time no longer loses or corrupts the released frame's records
(design review cases S11 to S14), and the input registers of the control
store and of the FIFO write port no longer clear when rst_smp_n asserts, so
that a reset just after a write edge cannot move a macro input inside its
hold time (case S15). Release 1.1's fix (case S10) is folded into the RTL.
Interface specification section 7 gives the outcomes, and the starts that a
microprogram must not issue.

The layout is the flow's own run at 7.8125 ns, with a schedule stage after
the closing rounds and the spare modules placed on its finished layout from
a plan made at build time. The schedule stage is new: R29's first build
left bank 0's SRAM clock pins 0.21 and 0.18 ns later than their target
because their taps hung on a tree net that routing made slow, which the
closing rounds could not mend (runs/r29_release_1_4.rst).

Release 1.4 is signed off. Its layout is the one that run R29 built in a
clone with an empty build folder (several make invocations as the layout's
commits landed; the last, `make signoff` at commit 4465195, found every
stage up to date or ran it from committed files, see the record), and R30,
`make spare-layout` in a second clean clone, rebuilt the same databases:

- both sign-off runs gave **SIGNOFF PASS** (30 checks passed; frozen,
  rebuilt, levels and faults not applicable), the 128 MHz configuration
  (signoff/epd_decoder_128.toml) and the 120 MHz one
  (signoff/epd_decoder.toml), in both modes at every corner;
- all nine own checks passed on the released database (the macro hold
  check and the gate check on the RTL and the netlists among them), the
  idle power ratio also at 120 MHz, and every hand-off view was built with
  clk_smp at 7.8125 ns and read back;
- the release runs of both configurations (`--release`) on the same build
  gave **SIGNOFF PASS** (30 checks each) under the release bars.

Databases (SHA-256, first 16 digits), the same in R29 and R30: the flow's
final.odb ecfb003afb6f860f (after the schedule stage) and the released
build/spares/flow/final.odb 35c81d62bee92d2f. The two GDS files differ only
in the library and structure dates that the stream writer records.

doc/release_notes.rst, section 10, describes the release, and
doc/integration.rst, section 14, what differs for chip integration.

## Targets and results

The figures come from run R29 (runs/r29_release_1_4.rst), `make signoff`
in a clone of commit 4465195, and its release runs. runs/signoff.csv holds
the recorded figures of both configurations.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Release 1.4 at 128 MHz (R29) | At 120 MHz (R29) | State |
|---|---|---|---|---|
| clk_smp period | 7.8125 ns (grade), 8.333 ns | 7.8125 ns | 8.333 ns | met |
| Setup slack, func and shift | >= 0 | +0.276 ns (func, slow corner) | +0.797 ns | met |
| Hold slack, every mode and corner | >= 0 | +0.027 ns (func, slow corner); +0.033 ns at the fast corner | the same | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (electrical check) | no pin over | met |
| Clock-pin slew at typical | <= 150 ps | 79.1 ps | 79.1 ps | met |
| Skew outside the schedule | <= 0.6 ns | 0.461 ns clk_smp, 0.309 ns clk_link | the same tree | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.096 ns (u_result_fifo.u_fifo_hi.u_macro/A_CLK) | the same tree | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.655 ns, 2.122 ns | the same tree | met |
| Hold buffers | < 8% of cell area | 1.22% (590 cells, 9,618 um2 of 789,828 um2; the spares' 34,009 um2 counted apart) | the same layout | met |
| Idle power over full load, standard cells | <= 15% | 9.3% (5.064 mW idle, 54.519 mW full load, typical corner) | 9.5% (4.886, 51.240 mW) | met |
| Static IR drop per rail | <= 3% | 0.69% (8.3 mV) VSS, 0.49% VDD | the same layout | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | 8,202 | met |
| Schedule depth | 48 to 96 | 80 | 80 | met |
| Starting utilization | 53% | 52.9% (within 53.0 +- 1.0%) | | met |
| Macro inputs unchanged in their hold time after a write edge when rst_smp_n asserts | 1.38 ns (kit's largest hold) | 0 changes (RTL, synthesized and layout netlists) | | met |

The skew table of release 1.4 (doc/skew_table_1_4.rst, a copy of what
`make signoff` wrote to build/spares/reports/skew_table.rst in R29) gives
every scheduled pin and both trees at the slow, typical and fast corners in
func and shift. The skew tables of releases 1.0 to 1.3 stay in doc/ for
those releases.

## Closed and open

Closed, release 1.4: both whole sign-off runs of R29 gave **SIGNOFF PASS**
(30 checks each: lock, design, size, bench with the new scenarios, coverage,
mutants, gate-level simulation of the synthesized and final netlists,
structure, crossings, equivalence, RTL match, placement, macros, grid,
routing, antennas, parasitics, corners, slack in both modes at every corner,
electrical, clocks, sdc, constrained, exceptions, power, static IR drop, DRC
with the kit's rules, LVS, goals and record). The nine own checks pass, the
views read back, and design review cases S11 to S15 are closed with the
tests that failed on release 1.3's RTL. The rehearsal of a metal-only
change on release 1.4's layout (`make spare-rehearsal`, run R31) passed
frozen with the base layers kept, equiv, lvs, drc, antenna, routing,
electrical, parasitics, clocks and slack, and the skew table.
tb/pending and signoff/pending are empty, and no check is open on the
command's side ('tool:').

Open:

- A clk_smp reset that asserts inside the setup time of the control
  store's or the FIFO's port registers before the edge that registers a
  write can leave that write's address and data unresolved, since the
  reset's assertion is asynchronous by specification (design review case
  S16). The window is tens of picoseconds of each cycle, and a CSTORE load
  cut by a reset must be sent again whole.
- 153 of the 6,695 registers lie outside the spare plan's reach rule (a
  module within 150 um whose flop is within 150 um of a clock leaf of the
  register's root gate with fewer than eight loads): 67 of the pointer root
  and 36 of the clk_link mux, whose trees have 5 and 3 such leaves.
- In shift mode clk_scan reaches the clk_smp tree's latest pin at 2.805 ns
  at the slow corner. The specification's insertion limit names clk_smp and
  clk_link, which do not run in shift mode, so it is judged in func; read
  as a limit on clk_scan it would be missed by 0.105 ns.
- Mutants 8, 91, 102 and 106 survive the bench (the write-side gate and
  three redundant conditions do not show at the ports); tests/mutants/prove.py
  proves each equivalent on the current RTL, mutants 8 and 102 with the
  FIFO write port's power-up state equal in both copies (doc/own_checks.rst,
  section 5). The project's gate check catches mutant 8 in simulation.
- The closing rounds hasten a late scheduled pin only through a delay cell
  of its own; the schedule stage after them covers a tap that hangs too low
  in the tree, which R29's first layout showed at bank 0.
- In shift mode the ro_data outputs miss their hold budget by up to
  0.050 ns when timed without a load, and meet it with the 50 fF of the
  block's constraints, as sign-off times them (doc/integration.rst, section
  6.3; release 1.0's figure).

## Earlier releases

Releases 1.0 to 1.3 were layouts of the RTL before these fixes, each taken
as an ECO on the one before (1.1 the functional ECO of case S10, 1.2 the
128 MHz grade as a timing ECO, 1.3 the spare cells as a base-layer ECO).
Their make fragments (mk/eco.mk, mk/grade.mk, mk/spares.mk), ECO scripts,
patch (eco/s10.patch) and sign-off configurations stay in the tree outside
the build and CI. They build and sign off at commit 697a704, where `make
signoff` rebuilds releases 1.0 to 1.3 and signs off 1.3, and `make
signoff-grade`, `make signoff-eco` and `make signoff-base` sign off 1.2, 1.1
and 1.0 (runs/r18_release.rst, r21_release_1_1.rst, r24_release_1_2.rst,
r27_release_1_3.rst). doc/release_notes.rst describes every release.

## Design size

Synthesis of the RTL (R29) gives 42,600 standard cells (31,954 without
synthesis buffers and ties, as the sign-off size check counts them). The
routed block of R29 holds 43,093 standard cells and macros besides fill
before the spares, and 45,997 instances in the hand-off netlist with the
2,904 spare and tie cells, with 823,837 um2 of cell area (789,828 um2
without the spares). The locked cells limit of 64,000 bounds the
synthesized count.

## Outline

The outline is a fixed design value since RTL freeze: a die of
2332.80 x 1557.36 um (3.633 mm2) with a core of 2319.36 x 1542.24 um
(3.577 mm2), derived in section 7.1 of the specification and set as numbers
in flow/settings.tcl. Cells and macros fill 52.9% of the core at the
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
test of the closing rounds' stop on negative slack (tests/eco_close).

`make finish` builds the flow's layout in build/flow: synthesis, floorplan,
power grid, placement with scan stitching, clock tree, routing with repair
on global-route parasitics, one ECO round on the route's extraction,
closing rounds that extract after every change until nothing is over a
limit in either mode, the schedule stage, and GDS. `make spare-layout`
adds the spare plan (build/spares/plan), the spare stage with its
extraction check, a closing round and GDS in build/spares/flow. `make
signoff` builds all of it, then runs the 128 MHz configuration's whole
sign-off with the nine own checks and the views (build/spares/views, with
the spare-cell map), beside it the 120 MHz configuration's whole sign-off,
and then the idle power ratio at 120 MHz. Each stage reruns when the
content of its inputs changes. `make release-own` runs the own checks
alone, and `make spare-rehearsal` builds and checks a metal-only change
with one spare module on a copy of the released database.

On a clean clone with an empty HOME, `bash .ci/run` passed its seven steps
in 313 s at commit bb7c728, whose code and configurations are those of
this release (and in 316 s at 9a28f9f).

`make signoff` in R29's clone (its last invocation, every stage up to date)
took 50 minutes: the two sign-off runs side by side (drc 27 minutes of
each), the nine own checks, the views and the power ratio at 120 MHz. The
stages of a clean build took 76 minutes in R30 (71 for the flow with the
schedule stage, 5 for the spare plan and stage), beside other runs.
