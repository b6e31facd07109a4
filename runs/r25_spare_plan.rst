..
   ===========================================================================
   r25_spare_plan.rst
   Plan of release 1.3, the spare modules, on release 1.2's routed layout
   ===========================================================================

R25 Plan of the Spare Modules
=============================

R25 reads release 1.2's routed database (R24's build, final.odb SHA-256
0eb9587ea99a3531) and its skew table at the slow corner in func mode (R24's
own checks), and plans the spare set of release 1.3 before its ECO runs.
It is ``make spare-plan`` at commit e5a5099 plus the working changes that
this record lands with: flow/spare_plan.tcl dumps the cells, rows,
blockages, Metal1 and Metal2 wires and vias, and clock leaves, and
scripts/spare_plan.py places the modules and writes flow/spare_modules.tsv,
the table that the ECO stage places from.

Not run: any timing or routing. Wire delays are estimates from the
platform's per-micron resistance and capacitance and the slow Liberty drive
of sg13g2_inv_1; leakage is the typical Liberty's.

Reach, leaves and places
------------------------

From build/spares/plan/plan.rpt::

    reach: sg13g2_inv_1 drives 4.33 kohm at the slow corner; 311 um of wire take 0.25 ns, so the reach is 150 um (Manhattan)
    free sites: 717376, of which 420482 (58.6%) lie a micron clear of every wire on Metal1 and Metal2 and every via
    clock leaves: 1045; usable for a spare flop: 383; refused: 7 among the latest, 569 eight loads, 15 schedule tap, 71 scheduled register
    places for a module: 12432 runs of 35 free sites (the flop's width) clear of clock wires, 6718 of them clear of every wire
    registers that no place can cover: 473 (u_clocks.u_link_reset.stage1_reg, u_ingest.threshold[0]_reg, ...)
    modules on places with at most 0 sites beside signal wires: 85, registers covered 3356
    modules on places with at most 8 sites beside signal wires: 114, registers covered 4076
    modules on places with at most 35 sites beside signal wires: 150, registers covered 6226

Clear runs long enough for the flop are many (6,718) but lie mostly away
from the dense lanes, so a first try that allowed clear places only covered
3,626 registers with 84 modules, and a try on a 20 um grid with every cell
free to stand beside signal wires freed 1,051 nets. The plan takes clear
places first and admits places beside signal wires only for the registers
that clear places leave out.

Per root clock gate (registers, usable leaves, covered): assign 1112/117/1112,
fifo 93/16/93, frame 466/64/458, pointer 810/8/733, pulse 1920/8/1538,
sequencer 98/14/98, vote 1729/136/1729, window 25/4/25, clk_link mux
241/4/239, clk_smp free mux 201/12/201; 6,226 of 6,695 in all. The pulse
and pointer roots have eight usable leaves each, since their leaves were
built to eight sinks; the 469 registers outside the rule are listed as
open in the README.

Set, goals and study
--------------------

::

    cells added: 3300 (2550 spare, 750 tie), 38646.7 um2
      modules of places with at most 8 marked sites that free a net: 29, nets 51
      modules of places with at most 35 marked sites that free a net: 36, nets 421
    nets: 750 tie nets, 470 nets freed beside the new cells; nets_rerouted goal 1220
    share: 3300 of 46206 standard cells (7.1%), 38647 of 826474 um2 (4.7%)
    leakage at the typical corner: 514.8 nW added to 10728.0 nW of the standard cells (4.80%)
    release 1.1's patch and buffers, release 1.2's buffers: 38 of 110 cells absorbed within 150 um of their places

Goals written into signoff/epd_decoder_spares.toml before the ECO ran:
cells_added exactly 3,300; cells_removed, cells_resized and cells_moved 0;
nets_rerouted at most 1,220. The derivation, the module's mix and the
rules for the spare flops are in section 12 of the specification.

The mapping study shows the set's limit: release 1.1's patch was dense
around the assignment unit, and 72 of its 110 cells would have found no
spare of their type within 150 um. A patch of that size stays a base-layer
change.
