..
   ===========================================================================
   r32_release_1_5.rst
   Release 1.5: reset order at the macro write ports
   ===========================================================================

R32 and R33 Release 1.5
=======================

R32 is the first layout of the RTL in which the control-store and FIFO
write enables clear from a tap of the clk_smp release synchronizer (design
review case S16), built for the 128 MHz grade from committed files in an
empty build folder. It failed sign-off's electrical check on one pin that
the closing rounds had skipped. R33 is the same RTL after the closing
rounds' fix, built on a copy of R32's stages up to routing, and signed off
at 7.8125 and 8.333 ns; it is release 1.5.

Cause
-----

Release 1.4 took the reset off the macro port registers, so that a reset
just after a write edge holds the macro's inputs, but their inputs come
from registers that the reset tree clears. The new own check
(``make reset-order``) times the assertion through the clear arcs at every
corner. On release 1.4's databases the control-store enable cleared
through ingest's write request long after the address inputs had changed::

    reset_order: control_store: FAIL enable cleared by 6.243 ns (u_sequencer.control_enable_reg through _71294_/Y),
      earliest port change u_sequencer.address[1]_reg/D from 3.611 ns, margin -2.632 ns
    reset_order: fifo_lo: PASS enable cleared by 2.080 ns (u_result_fifo.write_enable_reg through _71545_/Y),
      earliest port change u_result_fifo.write_word[14]_reg/D from 3.646 ns, margin 1.566 ns

(placed database of the R29 build, slow corner, ideal clocks). The FIFO's
enable cleared from a leaf of the reset tree and passed by chance; on the
released database its margin at the fast corner was 0.030 ns.

Fix
---

The enables now clear at the next edge under smp_write_rst_n, a second
driver of the synchronized reset on a kit mux that drives only the three
clears, and the func constraints hold the tap's path to 2.0 ns. A first
build without that bound (stopped after the tree stage) left the tap on one
sg13g2_inv_1 across 840 um of the core, 0.88 ns, and the check at placement
failed at the typical and fast corners (FIFO high half -0.048 and -0.187
ns). With the bound the flow buffered it, and after the tree stage every
port passed at every corner.

R32: first layout
-----------------

R32 ran in a clone with an empty build folder (/work/main in the session,
build folder linked to /var/cache).

==========================  =========  ==================================================
Invocation                  Commit     Result
==========================  =========  ==================================================
make spare-layout           347a586    synthesis to the spare layout; a first start
                                       without the tap's bound was stopped in routing
signoff --record (twice)    224e5af    the figures of both configurations, committed
                                       at bf86fb8
make signoff                bf86fb8    both sign-off runs, the ten own checks and views
==========================  =========  ==================================================

Stage times (s): 1_synth 18, 2_floorplan 3, 4_gpl 87, 4_place 83, 5_cts
802, 6_route 806, 7_eco 482, 8_close 577, 8_schedule 208, 8_finish 16,
13_plan 34, 13_spares 391, 13_close 63, 13_finish 16.

Both sign-off runs passed 29 checks and failed electrical on one pin::

    FAIL  electrical   15 of 19 items passed, 86 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ingest.ram_addr[9]_reg/Q 336.1 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_ingest.ram_addr[9]_reg/Q 301.4 fF (at most 300)

The ten own checks passed and every view read back. The reset order check
on the released database::

    reset_order: control_store: PASS enable cleared by 0.068 ns (u_sequencer.control_enable_reg through _71366_/Y),
      earliest port change u_sequencer.control_data[25]_reg/D from 0.118 ns, margin 0.050 ns
    reset_order: fifo_hi: PASS enable cleared by 0.073 ns (u_result_fifo.write_enable_reg through _71366_/Y),
      earliest port change u_result_fifo.write_word[54]_reg/D from 0.478 ns, margin 0.405 ns

(fast corner; the control store passed by 0.664 ns at slow and 0.247 ns at
typical).

Every closing round had reported no driver over the limits. The rounds
find such drivers from the timer's report and look them up in the
database, which keeps the escapes of bracketed names, so
u_ingest.ram_addr[9]_reg came back empty and was skipped. The lookup now
escapes the name, and a name that the database lacks stops the round
(4b9cecb).

R33: released layout
--------------------

