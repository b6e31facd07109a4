# Bowline-EPD spectrum decoder

`epd_decoder` is the encoded-pulsing spectrum decoder of a multi-reflecting
time-of-flight mass spectrometer acquisition chip. It sits between the
digitizer's peak finder and the readout link framer, pairs every peak of a
frame with every pulse of the pulser's schedule, histograms the flight-time
offsets in four SRAM banks, and reports each recurring flight time as a species
record. It is one flat block on IHP SG13G2 with nine SRAM macros, clocked at
120 MHz (clk_smp) with a 100 MHz readout clock (clk_link), taken from
SystemVerilog to GDS with its own Yosys and OpenROAD Tcl flow. Release 1.2
is the same block signed off at 128 MHz, with clk_smp from the digitizer's
1.92 GHz sample clock divided by 15 in place of 16, and release 1.3 is
release 1.2 with a designed set of spare cells in its base layers, ready
for fixes in the metal layers alone.

![Routed layout](doc/layout.png)

The routed block, 2332.80 x 1557.36 um, from run R18: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Release 1.3, spare cells

Release 1.3 is release 1.2 (the 128 MHz grade) with 148 spare modules in
its base layers, taken as a base-layer ECO on release 1.2's routed
database: its function, outline, pins, pin order, clock tree and placement
are release 1.2's. Each module holds a scan flop, a mux, three AOI and two
OAI gates, a NAND, a NOR, an XOR, inverters and buffers at two strengths, a
delay cell and an antenna diode, with every input tied low through five
tie cells of its own (3,256 cells, 38,131 um2, 4.6% of the standard-cell
area). The modules stand where the registers are, on sites that the plan
chose on release 1.2's layout (runs/r25_spare_plan.rst, specification
section 12): 5,952 of the 6,695 registers lie within 150 um of a module
whose flop lies within 150 um of a clock leaf of the register's root gate
with room for one more load.

Release 1.3 is signed off. Its layout is the one that `make signoff` built
in a clean clone with an empty build folder, in one invocation (run R27,
started at commit 63cacee; the clone was fast-forwarded to 1879a49, 015ffd9
and 5a12ac2 during release 1.0's and 1.1's stages, before any release 1.3
stage ran, as the record explains):

- releases 1.0, 1.1 and 1.2 were rebuilt exactly (final.odb SHA-256
  127ea035fb3069c3, c040598881b431ed and 0eb9587ea99a3531), and the spare
  stage built release 1.3 (96ee3c86a661eb3b), closing in one round;
- the whole sign-off run of the spare configuration
  (signoff/epd_decoder_spares.toml) gave **SIGNOFF PASS** (31 checks
  passed, frozen and goals among them), in both modes at every corner;
- all eight own checks passed on release 1.3's database, and every
  hand-off view was built from it with clk_smp at 7.8125 ns and read back,
  with the spare-cell map;
- the release run `signoff run signoff/epd_decoder_spares.toml --release`
  on the same build gave **SIGNOFF PASS** (runs/r27_release_1_3.rst);
- the rehearsal `make spare-rehearsal`, on a copy of that build whose
  spare stage was built again to the same database, passed every group
  that it names and the skew table (runs/r28_spare_rehearsal.rst).

What changed from 1.2:

- Layout: the spare and tie cells on their planned sites; no cell of
  release 1.2 moved, changed size or went (frozen check: 3,108 cells added,
  the 148 flops listed apart, 0 removed, resized or moved); only the 740 tie
  nets and the 415 nets with a Metal1 or Metal2 wire or a via within a
  micron of a new cell were routed, and no clock net's wires differ from
  release 1.2's (clock-wire report). The stage ends with an extraction
  check that routes again any net whose extraction would split.
- Sign-off: signoff/epd_decoder_spares.toml (locked grade limits, release
  1.2's design description, release 1.1's patched synthesis, [frozen] on
  release 1.2's final database with the spare flops as the only added
  clock sinks), with goals set from the plan before the release build.
- Hand-off: the netlists and SPEF hold the spares, Liberty's leakage
  includes them, the LEF is release 1.2's, and a spare-cell map
  (build/spares/views/epd_decoder_spares.tsv) gives every spare's place,
  tie nets and, for each flop, the nearest usable clock leaf.
- Rehearsal, not released: `make spare-rehearsal` splices a module's
  inverter pair into a signal net and hangs its flop on a clock leaf as a
  metal-only change, and runs the groups that such a change must pass.

runs/r25_spare_plan.rst is the plan, runs/r26_spare_trials.rst the trials
that decided the stage, and runs/r27_release_1_3.rst the release run.
doc/release_notes.rst, section 9, describes the release, and
doc/integration.rst, section 13, what differs for chip integration.

## Release 1.2, the 128 MHz grade

Release 1.2 is release 1.1's function, outline, pins and pin order, signed
off with clk_smp at 7.8125 ns as a timing ECO on release 1.1's routed
database. Its RTL and bench are release 1.1's (eco/s10.patch); the bench
takes the period as +period_ns from the grade's design description.

Release 1.2 is signed off. Its layout is the one that `make signoff` built
in a clean clone with an empty build folder (run R24, started at commit
303fd81; the grade's stages ran after fast-forwards to 992f490 and 15c558b,
and the sign-off ran in a second invocation at b9e8604, as the record
explains):

- release 1.0's and 1.1's stages rebuilt both releases exactly (final.odb
  SHA-256 127ea035fb3069c3 and c040598881b431ed), and the grade's stages
  built release 1.2 (0eb9587ea99a3531), closing in one round;
- the whole sign-off run of the grade configuration
  (signoff/epd_decoder_128.toml) gave **SIGNOFF PASS** (31 checks passed,
  frozen and goals among them), in both modes at every corner;
- all eight own checks passed on the grade's database, and every hand-off
  view was built from it with clk_smp at 7.8125 ns and read back;
- the release run `signoff run signoff/epd_decoder_128.toml --release` on
  the same build gave **SIGNOFF PASS** (runs/r24_release_1_2.rst).

What changed from 1.1:

- Constraints: constraints/func.sdc takes clk_smp's period from
  CLK_SMP_PERIOD_NS (8.333 ns when unset), and the scan ports' quarter of
  it and the crossing and reset bound follow. Only the grade's stages and
  its configuration's func mode set it. Release 1.0's constraints as read
  are unchanged, and R24 rebuilt release 1.0 (127ea035fb3069c3) and 1.1
  (c040598881b431ed) exactly.
- Layout: 8 buffers and inverters of the busy flag's tree one size up in
  place, and 3 sg13g2_buf_4 beside the weak gates of release 1.1's patch on
  the control-store path; nothing else. The frozen check gives 3 cells
  added, 8 resized, none moved or removed and 23 nets rerouted, within the
  goals set from the plan before the ECO ran (6, 16, 0, 0, 60). Every net
  but those beside a changed cell keeps its wires while the ECO routes, and
  no clock net's wires differ from release 1.1's (clock-wire report). The
  12 endpoints that failed setup at 7.8125 ns on release 1.1's layout
  (worst -0.321 ns, runs/r22_grade_plan.rst) pass; the worst setup slack is
  +0.129 ns.
- Sign-off: signoff/epd_decoder_128.toml (locked grade limits, release
  1.1's design description with clk_smp at 7.8125 ns, release 1.1's patched
  synthesis, [frozen] on release 1.1's final database), and the closing
  rounds stop with an error when a round changes nothing while slack is
  negative.

runs/r22_grade_plan.rst is the plan, runs/r23_grade_eco.rst the tries that
decided the ECO, and runs/r24_release_1_2.rst the release run.
doc/release_notes.rst, section 8, describes the release, and
doc/integration.rst, section 12, what differs for chip integration.

## Release 1.1

Release 1.1 is release 1.0 with the fix of design review case S10, taken as
a functional ECO on release 1.0's routed database: a frame that a loaded
microprogram releases while its assignment still writes records now keeps
the clocks of the units that assignment uses, the FIFO write-side gate
request and its frame memory port until the assignment ends (doc/interface.rst,
section 7). The change is the patch eco/s10.patch, which make applies to a
copy of rtl/ and tb/; rtl/, tb/, constraints/ and the release's flow stay as
they are, and `make signoff-base` still signs off release 1.0 alone.

Release 1.1 is signed off. Its layout is the one that `make signoff` (now
`make signoff-eco`) built in a clean clone of commit 7269671 (run R21, build folder empty at the start;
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

Release 1.3's figures come from run R27, `make signoff` on a clean clone
(started at 63cacee, fast-forwarded to 5a12ac2 before its release 1.3
stages, see the record), and the release run on the same build; release
1.2's from run R24 (started at 303fd81). Release 1.1's figures (R21) are in
doc/release_notes.rst, section 7, and release 1.0's (R18) in section 2.
runs/ holds the records and runs/signoff.csv the recorded figures of all
four configurations.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Release 1.3, spares (R27) | Release 1.2, 128 MHz (R24) | State 1.3 |
|---|---|---|---|---|
| clk_smp period | 7.8125 ns | 7.8125 ns | 7.8125 ns | met |
| Setup slack, func and shift, slow corner | >= 0 | +0.128 ns (func, slow corner) | +0.129 ns | met |
| Hold slack, every mode and corner | >= 0 | +0.018 ns (func, slow corner); +0.031 ns at the fast corner | +0.030 ns | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over (19 of 19 items) | no pin over | met |
| Clock-pin slew at typical | <= 150 ps | 129.8 ps | 129.2 ps | met |
| Skew outside the schedule | <= 0.6 ns | 0.369 ns clk_smp, 0.190 ns clk_link | 0.367, 0.190 ns | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | worst 0.084 ns (u_bank2.write_data[31]_reg/CLK) | 0.083 ns | met |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.655 ns, 2.145 ns | 2.651, 2.145 ns | met |
| Hold buffers | < 8% of cell area | 1.21% (585 cells, 9,513 um2 of 787,827 um2; the spares' 38,131 um2 counted apart) | 1.21% | met |
| Idle power over full load, standard cells, clk_smp at 7.8125 ns | <= 15% | 9.6% (5.281 mW idle, 54.876 mW full load, typical corner; SRAMs 9.501 mW at full load) | 9.6% (5.277, 54.858 mW) | met |
| Static IR drop per rail | <= 3% | 0.77% (9.2 mV), worst rail | 0.77%, 0.55% | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80; 80.1 us at 7.8125 ns) | 8,202 | met |
| Schedule depth | 48 to 96 | 80 | 80 | met |
| Starting utilization | 53% | 52.9% (within 53.0 +- 1.0%) | 52.9% | met |
| ECO frozen goals | set from the plan | 3,108 added (exactly 3,108), 0 removed, 0 resized, 0 moved, 1,084 nets rerouted (<= 1,155) | 3, 0, 8, 0, 23 | met |
| Clock nets whose wires differ from the start | aim 0 | 0 of 1,463 | 0 of 1,463 | met |
| Registers within reach of a spare module with a usable clock leaf | plan's rule, no limit | 5,952 of 6,695 | no spares | open, see below |

The skew table of release 1.3 (doc/skew_table_1_3.rst, a copy of what
`make signoff` wrote to build/spares/reports/skew_table.rst in R27) gives
every scheduled pin and both trees at the slow, typical and fast corners in
func and shift. The spares left the tree's cells and wires as release 1.2
had them; the arrivals moved by a few picoseconds where rerouted nets
beside the clock wires changed their coupling.
The skew table of release 1.2 (doc/skew_table_1_2.rst, a copy of what
`make signoff` wrote to build/grade/reports/skew_table.rst in R24) gives
the grade's scheduled pins and trees; the grade left the clock tree's
cells and wires as release 1.1 had them, and its figures equal release
1.1's. The skew table of release 1.1 (doc/skew_table_1_1.rst, which `make
signoff` wrote to build/eco/reports/skew_table.rst in R21) gives every
scheduled pin and both trees at the slow, typical and fast corners in func
and shift; doc/skew_table.rst is release 1.0's. In shift mode clk_scan
reaches the clk_smp tree's latest pin at 2.792 ns at the slow corner
(2.796 ns in release 1.3). The specification's insertion limit names
clk_smp and clk_link, which do not run in shift mode, so it is judged in
func; read as a limit on clk_scan too, it would be missed by 0.092 ns
(0.096 ns in release 1.3).

## Closed and open

Closed, release 1.3: the whole sign-off run of R27 on the spare
configuration gave **SIGNOFF PASS** (31 checks passed; rebuilt, levels and
faults not applicable), in both modes at every corner, with frozen
(ports, pins, pin order, outline, clock tree and placement of release 1.2,
the 148 spare flops listed as the only added clock sinks) and the goals
set from the plan. The eight own checks pass on release 1.3's database,
every hand-off view was built from it and read back, and the release run
on the same build gave **SIGNOFF PASS** (31 checks). The rehearsal of a
metal-only change passed frozen (base layers kept), equiv, lvs, drc,
antenna, routing, electrical, parasitics, clocks and slack, and the skew
table (R28). tb/pending is empty.

Open, release 1.3:

- 743 of the 6,695 registers lie outside the plan's reach rule (a module
  within 150 um whose flop is within 150 um of a clock leaf of the
  register's root gate with fewer than eight loads): 572 of the pulse root
  and 136 of the pointer root, whose leaves were built to eight sinks, so
  that only eight leaves of each have room, and whose lanes are crossed by
  long nets that the plan keeps clear. A fix there clocks a spare flop from
  a farther leaf, or from a branch net above the leaves, with its own skew
  check.
- The mapping study absorbs 36 of the 110 cells of release 1.1's patch and
  its buffers: a patch as dense as that one stays a base-layer change.
- Nets beside new cells are routed afresh, so the spares changed the wires
  of 1,084 nets, and the clock arrivals moved by up to a few picoseconds
  through coupling (insertion 2.651 to 2.655 ns, worst hold at the slow
  corner +0.034 to +0.018 ns). A net longer than 250 um is kept clear,
  since such a net, routed afresh, broke the antenna rule in the trials.
- The extraction check of the spare stage mends a net that the extractor
  splits by moving pins to another tie of the module; the one case seen
  (spare_19_tie_net_1) has a whole wire in the layout, and why the
  extractor split it was not found.
- R27's clone was fast-forwarded three times during release 1.0's and
  1.1's stages, and its spare stage ran an older make recipe with newer
  scripts; its log was replaced by a stopped rehearsal make (the record
  gives the details, and R28 built the stage again to the same database).

Closed, release 1.2: the whole sign-off run of R24 on the grade
configuration gave **SIGNOFF PASS** (31 checks passed; rebuilt, levels and
faults not applicable): lock, design,
size, bench (twelve runs at 7.8125 ns), coverage, mutants, gate-level
simulation, structure, crossings, equivalence and RTL match against release
1.1's patched synthesis, frozen (ports, pins, pin order, outline, clock tree
and placement of release 1.1), placement, macros, grid, routing, antennas,
parasitics, corners, slack in both modes at every corner, electrical,
clocks, sdc, constrained, exceptions, power, static IR drop, DRC (862
rules of the kit, 0 violations), LVS, goals and record. The eight own checks
pass on the grade's database: the skew table, the hold share, the idle
power ratio at 128 MHz, the scan shift simulation through all eight chains,
the four-state simulation, no TopMetal2, the starting utilization and the
gate check. Every hand-off view was built from the grade's database and
read back (22 read-backs passed). The release run on the same build
gave **SIGNOFF PASS** (31 checks). tb/pending is empty.

Open, release 1.2:

- The holding of wires rests on how the detailed router treats special
  nets: it still routes a held net of signal type CLOCK where it must, so
  the grade leaves free the 34 nets with a wire within 1 um of a changed
  cell (2 of them clock leaves, which it did not move) and places new
  buffers clear of clock wires; 3 of the free nets were rerouted. With the
  clock nets held alone it rewired 5 of them and rerouted 102 nets
  (runs/r23_grade_eco.rst).
- The worst setup path, +0.129 ns, is release 1.1's own
  u_ingest.decode_select_reg to u_assign.check_skip_reg, which the grade
  did not touch; the clock-pin slew at the typical corner, 129.2 ps at
  u_clocks.enable[0]_reg, is release 1.1's.
- The four-state simulation (xcheck) runs release 1.1's patched RTL without
  delays at the bench's 8.333 ns clock; a zero-delay run does not depend on
  the period, and the grade's gate-level runs (sign-off gatesim, power
  ratio, gate check) run at 7.8125 ns.
- Release 1.1's open items below stand for release 1.2, apart from the 13
  rerouted clock nets, which the grade did not add to.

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
besides fill (316 of them antenna diodes), with 787,762 um2 of cell area. Release 1.2 (R24) keeps release 1.1's
synthesis; its routed block holds 42,906 standard cells besides fill, with
787,827 um2 of cell area. Release 1.3 (R27) adds 3,256 spare and tie
cells with 38,131 um2 on free sites: 46,162 standard cells besides fill,
with 825,958 um2 of cell area.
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
| mk/ | make fragments: checks, back end, views, sign-off, the release 1.1 ECO, the 128 MHz grade, the spare cells |
| scripts/ | the project's own checks and flow helpers |
| signoff/ | sign-off configurations of release 1.0, of the ECO (1.1), of the 128 MHz grade (1.2) and of the spare cells (1.3), the scratch configuration of the spare rehearsal, and the locked limits |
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
(whose bench is release 1.1's), the same for the spare configuration of
release 1.3, the flow through global placement, `signoff
run --early` on the placed database, the floorplan and scan target check,
the model's tests, and the test of the closing rounds' stop on negative
slack (tests/eco_close).

`make signoff` builds release 1.0's layout, the release 1.1 ECO on it
(`make eco-layout`: patched sources, their synthesis, the changed cones, the
patch stage on release 1.0's final database, closing rounds and GDS in
build/eco/flow), and the 128 MHz grade's timing ECO on release 1.1's layout
(`make grade-layout`: the repair stage, closing rounds and GDS in
build/grade/flow, with the clock-wire report and the worst paths before and
after in build/grade/reports), and release 1.3's spare cells on release
1.2's layout (`make spare-layout`: the spare stage with its extraction
check, a closing round and GDS in build/spares/flow, with the clock-wire
report, the worst paths and the spare-cell map). It then runs the spare
configuration's whole sign-off, the own checks on release 1.3's database
with clk_smp at 7.8125 ns, and the views from it. `make signoff-grade` does
the same for release 1.2's layout, `make signoff-eco` for release 1.1's and
`make signoff-base` for release 1.0's. `make grade-plan` reports what the
grade's repair would change on release 1.1's extraction without routing.
`make spare-plan` writes the spare table (flow/spare_modules.tsv) from
release 1.2's layout and its skew table, and `make spare-rehearsal` builds
and checks the metal-only rehearsal on release 1.3's layout.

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

On a clean clone with an empty HOME, `bash .ci/run` passed its nine steps
(sign-off with bench, coverage and mutants; the ECO configuration's lock,
design and bench; the grade's and the spare configuration's lock and
design; the flow through placement; the early constraint check; the
floorplan and scan check; the model's tests; the closing rounds' stop
test) in 424 s at commit f67ffe9, whose code and configurations are those
of the commit that declares release 1.3 (4ccf5ec). Its eight steps before
the spares passed in 441 s at ef45fb0 (release 1.2), its six steps before
the grade in about six to seven minutes at c477306, ef18f1b and e9782b7,
and release 1.0's five steps at 495e4f0 and ecb9e96.

`make signoff` on a clean clone (R27, release 1.3) took 2 hours 57
minutes beside other runs: 127 minutes of stages (67 for release 1.0, 42
for release 1.1's ECO, 5 for the grade and 13 for the spare stage, its
closing round, finish and reports), 38 for the whole sign-off run and 11
for the own checks and the views; the release run beside it took 16
minutes. `make signoff` on a clean clone (R24, release 1.2) took 111 minutes of
stages up to the grade's layout (71 for release 1.0, 35 for release 1.1's
ECO, 6 for the grade's stages and reports), then in the second invocation (16:53 to 17:51) 10 minutes for the patch stage that its first sign-off sub-make had started again, 34 for the whole sign-off run and 14 for the own checks and the views; the release run beside it took 12 minutes. `make signoff` at release 1.1
(R21, commit 7269671) took 160 minutes on
this machine: 67 for release 1.0's flow (with another run beside it), 10
for the ECO's synthesis, cone comparison and patch stage, 37 for its six
closing rounds, 30 for the whole sign-off run and 14 for the own checks and
the views. The release run on that build took 12 minutes.
`make signoff-base` is what `make signoff` was at release 1.0: on a clean
clone at c0dbe21 (R18) it took 83 minutes, 47 for the flow, 25 for the
whole sign-off run and 11 for the own checks and the views.
