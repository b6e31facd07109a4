..
   ===========================================================================
   r18_release.rst
   Clean make signoff at c0dbe21 and the release run
   ===========================================================================

R18 Clean Sign-off and Release Run
==================================

R18 is `make signoff` from a clean clone at commit c0dbe21 (build/ an empty
folder), the commit that renewed the figures that R17's record check found
moved by the S9 fix. The layout inputs are those of R17. `make signoff` took
83 minutes (flow 47 minutes, whole sign-off run 25 minutes, own checks and
views 11 minutes) and ended with exit status 0.

Every stage database from the floorplan to final.odb has the same SHA-256 as
in R17 (final.odb 127ea035fb3069c3), with the Makefile's thread counts (4,
and 8 for routing and the stages after it), so the flow repeats exactly.
The stage lines are those of R17: the first extraction after routing 0.260
ns short, three closing rounds, clean in both modes.

Sign-off
--------

.. code-block:: none

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed     (VSS 0.721 %, VDD 0.515 %)
   PASS  mutants      2 of 2 items passed     (29 of 30, 17 of 20)
   PASS  lvs          12 of 12 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1475 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS epd_decoder: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   signoff: full run 'SIGNOFF PASS epd_decoder: 30 passed; not applicable:
   frozen, rebuilt, levels, faults', own checks passed, views built

The own checks, from the same `make signoff`:

.. code-block:: none

   xcheck: PASS 0 unknown values on pk_ready, ro_valid, scan_out and ro_data
   scan_sim: PASS 8 chains of 922, 922, 922, 922, 922, 922, 922, 241 flops,
   6695 of 6695 scan flops chained
   skew_table: PASS skew outside the schedule clk_smp 0.368, clk_link
   0.190 ns (limit 0.6), worst scheduled pin u_bank2.write_data[31]_reg/CLK
   0.086 ns off target (limit 0.15), insertion clk_smp 2.653, clk_link
   2.144 ns (limit 2.7)
   hold_share: PASS 9513 um2 (562 hold* instances, 23 other delay cells) of
   787333 um2 standard cells, 1.21%
   power_ratio: PASS idle 5.093 mW, full load 51.552 mW, 9.9% (limit 15%),
   typ corner, macros apart 0.003 and 8.906 mW
   check_tm2: PASS no TopMetal2 or TopVia2 shape
   check_util: PASS 53.0% of the core
   signoff-own: 0 of 7 checks failed

The views built and read back were the GDS (kit cell and SRAM layouts
merged), the LEF, the netlists with and without supply pins, the SPEF of
each corner, and the six timing models with their boundary SDC, each within
0.0010 ns of flat timing at every port.

Release run
-----------

The release run ``signoff run signoff/epd_decoder.toml --release -j 8`` on
the same build, from a checkout of commit bb74fb4 (which changes only
documents, run records and the mutant proofs against c0dbe21), took about
nine minutes and gave SIGNOFF PASS under the release bars. Its DRC ran 590
of the kit's rules, since the command leaves the kit's extra rules out of a
release of over 10,000 cells; the whole run of `make signoff` had run all
862 of them with 0 violations. Its figures equal those of the whole run, apart from the time of the RTL
simulation.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 433 s
   PASS  drc          3 of 3 items passed, 454 s
           note: the kit's extra rules were not run: this is a release of
           over 10,000 cells
   PASS  lvs          12 of 12 items passed, 462 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS epd_decoder: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

A whole run with ``--record`` on the same build (the command does not record
in a release run) renewed runs/signoff.csv, so that every recorded figure
is R18's:

.. code-block:: none

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS epd_decoder: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

What failed or was not checked
------------------------------

Nothing failed. Metal density was not checked by the sign-off command, and
the SRAM macros were checked as black boxes at their edges.

.. figure:: r18_final.png

   R18 after finish, the layout of the README.
