..
   ===========================================================================
   r05_first_signoff.rst
   First sign-off of the routed block
   ===========================================================================

R05 First sign-off
===================

The routed database of R04 (build/flow/final.odb and final.gds) was judged by
`signoff run signoff/epd_decoder.toml` in five groups run side by side
(function, logic, timing, layout, decks; three cores each), since a whole run
would not have finished in the time left. The RTL is that of commit ed86c0d.

What the first pass showed
--------------------------

Every check that reads the final netlist stopped at once:

::

    ERROR rtl   yosys exited with 1: final.v:129406: ERROR: Cannot add cell
                `\clk_link_trunk_19189' because a signal with the same name was
                already created at final.v:16699

and timing found 28 loaded nets without parasitics, all of them clock nets
(clkskew_*, clktap_*). The clock tree names some buffers and their output
nets alike. The finish stage now gives such nets a suffix (46 nets), and the
route stage does the same so that the ECO's extraction is complete (commits
d690d32 and 19dae10). The groups were run again on the renamed database.

Result
------

The verdicts below are those of the second pass, except decks, which ran on
the first GDS (its geometry is unchanged by the renaming).

::

    PASS  size, structure, equiv, crossings, rtl
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed       power_mw=59.812
    PASS  ir           2 of 2 items passed       ir_drop_pct=0.7475
    PASS  placement, antenna, grid, routing, macros
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2425 s   (density was not checked)
    PASS  parasitics, corners, constrained, exceptions, sdc
    FAIL  slack        setup/func/slow_1p08V_125C: -0.29721 ns, 15 of 14103 endpoints
                       hold/func/slow_1p08V_125C: -0.011866 ns, 2 of 14077 endpoints
    FAIL  electrical   slew 15 pins, capacitance 20 pins (slow), 8 scan ports unbuffered
    FAIL  clocks       slew/func/typ_1p20V_25C: 290.59 ps (at most 150), 32 of 6694 pins

Before the renaming, shift mode also missed output hold on ro_data by up to
0.048 ns; with complete clock parasitics that miss is gone.

The ECO of R04 had reported +0.039 ns of setup slack. Its parasitics lacked
the 28 clock nets, so it repaired against a different clock. R06 repeats the
ECO with the nets named apart.
