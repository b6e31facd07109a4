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

The routed block, 2331.84 x 1557.36 um, from run R04: the nine SRAM macros in
a 3x3 grid with the datapath channel between the middle and south rows and
the control channel under the north row.

## Targets and results

Figures come from the sign-off command on the routed database of run R06
(flow scripts of commit 19dae10, RTL of commit ed86c0d) unless the table
names another run; runs/ holds the records. The
design is **not signed off**: the items marked open stand in signoff/pending.

| Target (slow corner 1.08 V 125 C with OCV; hold also at fast) | Limit | Result | Run | State |
|---|---|---|---|---|
| Setup slack, func and shift, slow corner | >= 0 | -0.220 ns (10 of 14,103 endpoints, from the ingest decode select) | R06 sign-off | open |
| Hold slack, every mode and corner | >= 0 | met in func and shift at slow, typical and fast | R06 sign-off | met |
| Skew outside the schedule | <= 0.6 ns | 0.439 ns clk_smp, 0.087 ns clk_link | R06 `make skew-table` | met |
| Scheduled pins within 0.15 ns of target | <= 0.15 ns | 5 misses, worst u_control A_CLK 0.167 ns | R06 `make skew-table` | open |
| Insertion delay clk_smp, clk_link | <= 2.7 ns | 2.544 ns, 1.979 ns | R06 `make skew-table` | met |
| Hold buffers | < 8% of cell area | 0.95% (445 cells, 7,386 um2) | R06 `make hold-share` | met |
| Idle power over full load, standard cells | <= 15% | 9.8% (5.06 mW idle, 51.6 mW full load, typical corner) | R05 `make power-ratio` | met |
| Static IR drop per rail | <= 3% | 0.75% (8.97 mV) at the chip's TopMetal2 crossings | R05 sign-off | met |
| Pass cycles of a full frame, scaled to 64 pulses | <= 8,700 | 8,202 (10,253 at depth 80) | bench | met |
| Schedule depth | 48 to 96 | 80 | R01 | met |
| Starting utilization | 53% | 52.9% | R02 `make check-util` | met |

## Closed and open

Closed, with the run behind each: lock, design, bench (twelve runs), coverage,
mutants (27 of 30 and 16 of 20), in sign-off by group; gate-level simulation
on the synthesized and final netlists, size, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing (no marker), antennas
and power (59.8 mW on the workload) on R06; static IR drop, DRC (the kit's
main and extra rules, density not checked) and LVS on R05;
the project's scan shift simulation through all eight chains (R05), the
four-state simulation after reset, no TopMetal2 in the GDS (R05), the hold
share, the idle power ratio (R05) and the starting utilization. No whole
sign-off run has been made: the groups were run side by side, so the verdict
SIGNOFF PASS has not been given.

Open, each listed in signoff/pending with its figure and cause:

- Setup at the slow corner misses by 0.220 ns on 10 endpoints. The flow's
  extracted timing reads the same database 0.54 ns better than sign-off, so
  its ECO stops short; that gap is the next thing to find.
- Slew and capacitance: 10 and 11 pins over their Liberty limits at the slow
  corner, and 8 scan ports without a port buffer.
- Clock-pin slew at the typical corner: 290 ps on 31 sequencer pins against
  150 ps.
- Five scheduled clock pins lie up to 0.167 ns from their target, against
  0.15 ns.
- DRC and LVS have run on R05's GDS only; R06's ECO changed cells and wires,
  so both must run again on its GDS. The density rules were not checked.
- The power grid adds narrow Metal4 straps under the TopMetal1 pins, which
  the plan does not have, because pdngen did not finish without them.

RTL freeze is not declared yet.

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
tests. `make signoff` rebuilds every stage from a clean checkout to GDS and
runs the full sign-off and the project's own checks. `make views` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC).

On a clean clone with an empty HOME, `bash .ci/run` passed its five steps
(sign-off with bench, coverage and mutants; the flow through placement; the
early constraint check; the floorplan and scan check; the model's tests) in
about seven minutes at commit 6ed946c.
