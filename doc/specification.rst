..
   ===========================================================================
   specification.rst
   Block specification of the spectrum decoder
   ===========================================================================

=================================
epd_decoder Block Specification
=================================

1 Design
========

The encoded-pulsing spectrum decoder ``epd_decoder`` sits between the
digitizer's peak finder and the readout link framer. The pulser fires strings
of 64 extraction pulses at non-repeating intervals, so the spectra that follow
successive pulses overlap in time. The decoder pairs every peak of a frame with
every pulse of the schedule, counts the resulting flight-time offsets in
histograms, and reports each flight time that recurs after enough pulses as one
species record.

The block is built on IHP SG13G2 with a main clock of 120 MHz (128 MHz in the
grade of section 11). It contains nine
SRAM macros and about 32,000 standard cells (estimate). There is one level.
The design is implemented flat because it fits one OpenROAD run, and because
the scheduled clock offsets and the root clock gates are easier to build and
measure in a single tree. The top module and the sign-off level are both
``epd_decoder``. Flat timing across a hierarchy does not apply, and the whole
IR-drop limit belongs to this level.

The schedule depth D is the package parameter ``PULSE_DEPTH``. It is 80 as
built and may be set from 48 to 96 in steps of 4, with the pass time
proportional to D. Ports, word formats, configuration and every outcome seen
at the ports are given in the interface specification.

1.1 Frames
----------

Peak records and configuration words share one 64-bit valid/ready stream and
arrive in time order. Ingest writes the peaks of a frame, up to 512 of them,
into one of two frame memories while the frame in the other memory is decoded.
An end-of-frame word makes the filled memory pending, and the sequencer takes a
pending frame for decode and releases it when its frame trailer is written.
Each frame memory has its own peak count and overflow count, so that a short
frame never reads peaks left behind by a longer one.

1.2 Window pass
---------------

Decoding runs one window pass for each flight-time window. Window w starts at
lo = W0 + w x 2048 x 2^s and is 2048 x 2^s wide, where the start W0 and the bin
shift s come from the setup word. Every peak is read once from the frame memory
and paired with the D pulses in D/4 groups, one group per cycle. Offset lane j
(0 to 3) subtracts pulse 4g + j of group g from the peak time. When the offset
d = t_peak - t_pulse - lo lies inside the window, the lane sends a vote for
the eleven-bit bin d >> s. The vote passes a 4x4 crossbar to bank bin[1:0] at
address bin[10:2], where the count of the bin is increased by one and the
peak intensity is added to its sum. Votes for one bank in one cycle are served
lowest lane first, and the lane front end stalls one cycle for each extra vote
on the most loaded bank.

During the pass each lane also records, for every pulse, the first peak at or
beyond the lower edge of the window. These pointers are the starting points of
the re-read in assignment, and they only move forward.

A full frame without bank conflicts needs 512 x D/4 vote cycles, which is 8,192
at D = 64. Hardware counters sequence the pass once a single microinstruction
has started it, and the microcode only waits for the pass to end. A microcode
branch per peak would add two squashed fetches per peak (1,024 cycles at
D = 64), which the budget in section 6.4 cannot absorb.

1.3 Assignment
--------------

After the pass, assignment scans the 512 addresses of the four banks together.
Every bin is read and then cleared two cycles later through the bank's write
port, so the next window starts from empty banks. A bin whose count n reaches
the threshold is accepted, and the scan pauses while its peaks are re-read.

For each pulse, the re-read starts at the pointer of that pulse, skips peaks
whose bin for that pulse lies below the accepted bin, takes the peaks that fall
in the bin, and stops at the first peak beyond it. A taken peak that is not yet
claimed is claimed by setting the claim bit of its frame word and is counted in
the clean count c. A peak that is already claimed is dropped, because a species
with an earlier flight time (a lower window, or a lower bin of the same window)
owns it. Claims last for the whole frame.

The record reports the intensity sum of the bin scaled to its clean share, sum
x c / n, computed by a sequential divider. The clean count never exceeds the
vote count, so the value never exceeds the sum. An accepted bin whose clean
count is zero sends no record and starts no divide. The threshold is not
applied again to the clean count.

1.4 Sequencer
-------------

A horizontal-microcoded sequencer runs the passes. Each 64-bit word of its
64-word control store holds one field per unit, as in *Microprogramming*,
section 12.5.1 (Horizontal Microprogramming). Every field is encoded, because a
unit never does two things in one word. The control store is a writable SRAM
loaded in-band, in the manner of section 12.5.3 (Writable Control Store) of the
same text, and it is not cleared by reset. The microcode assembler names every
field value and packs the words into the loaded image, the approach of the
thread *Natural method for expressing horizontal microcode?*.

The word format is given in the following table.

=======  ========  ======================================================
Bits     Field     Values
=======  ========  ======================================================
[5:0]    target    branch target address
[9:6]    cond      0 never, 1 always, 2 frame not ready, 3 pass busy,
                   4 assignment busy, 5 FIFO almost full, 6 window count
                   reached, 7 to 15 never
[11:10]  ingest    1 take frame, 2 release frame, 0 and 3 no operation
[13:12]  pass      1 start window pass, others no operation
[15:14]  assign    1 start assignment, others no operation
[17:16]  fifo      1 write window trailer, 2 write frame trailer, others no
                   operation
[19:18]  window    1 clear w, 2 increment w, others no operation
[63:20]  reserved  written 0
=======  ========  ======================================================

A word is valid in the cycle after its read-data register captures it. Its
fields act in that cycle, and its branch is taken when its condition holds in
that cycle. Frame not ready is true while no frame is pending and also while
the bank clear after a reset runs. Window count reached is true when w equals
the configured window count. A busy flag is set at the edge that ends the
cycle in which its start field is valid, so the wait in the next word already
sees it.

The microprogram is listed in the following table.

=======  =======  ==========================================================
Address  Label    Word
=======  =======  ==========================================================
0        idle     cond = frame not ready, target = idle
1                 ingest = take frame, window = clear w
2        loop     cond = window count reached, target = fend
3                 pass = start
4        wpass    cond = pass busy, target = wpass
5                 assign = start
6        wasg     cond = assignment busy, target = wasg
7        wfifo    cond = FIFO almost full, target = wfifo
8                 fifo = window trailer, window = increment w,
                  cond = always, target = loop
9        fend     cond = FIFO almost full, target = fend
10                fifo = frame trailer, ingest = release frame,
                  cond = always, target = idle
=======  =======  ==========================================================

The program waits for a pending frame, takes it, and runs a pass and an
assignment for each window, each followed by its window trailer. It then writes
the frame trailer and releases the frame. Before each trailer it waits while
the FIFO is almost full. A start word restarts the program at address 0 with an
empty fetch pipeline. The lower edge of the window is computed in the cycle
after w or the configuration changes, so at least one word must separate a
change of w from a pass start, as the word at address 2 does here. w must
not change while the pass or the assignment is busy.

1.5 Result FIFO and readout
---------------------------

Records leave through a 64-bit dual-clock FIFO of 512 entries, built from two
two-port 512x32 macros. Port B is written on clk_smp and port A is read on
clk_link. Each side keeps a 10-bit binary pointer and its Gray-coded copy, and
each Gray pointer reaches the other clock through a two-flop synchronizer. No
other signal crosses between the clocks. The read side reads only entries that
the synchronized write pointer shows as written, so the two ports never meet on
one entry.

Assignment writes no record and the sequencer writes no trailer while the
FIFO is almost full (508 of 512 entries in use, as counted on the write side),
so decode waits and no result is lost.

The readout, on clk_link, issues the FIFO reads, registers the read data at
once, and holds records in a small skid buffer behind the output register that
drives ro_data and ro_valid. ro_ready drives the load enables of the output
register and the skid buffer directly, without a register. A registered ready
would tell the readout only one cycle late whether the record presented at the
previous edge was taken, so a record would be repeated or lost.


2 Units and Pipeline
====================

The RTL has one module per file. Every SRAM, clock gate, clock multiplexer and
synchronizer stands behind a wrapper (``epd_frame_ram``, ``epd_dual_ram``,
``epd_control_ram``, ``epd_clock_gate``, ``epd_clock_mux``, ``epd_sync`` and
``epd_reset_sync``). The units are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 20

   * - Unit
     - Module
     - Function
     - Storage
   * - Clocking
     - ``epd_clocks``
     - test clock multiplexers, root clock gates, reset synchronizers
     - none
   * - Ingest
     - ``epd_ingest``
     - stream boundary and skid buffer, configuration decode, frame write,
       ping-pong control, frame statistics
     - two-entry skid buffer
   * - Frame memory
     - ``epd_frame_ram`` x2
     - peak words of one frame each
     - 1P 512x64 SRAM each
   * - Pulse table
     - ``epd_pulse_table``
     - pulse times with four read ports
     - D x 24 flops
   * - Pointer table
     - ``epd_pointer_table``
     - first peak of the window for each pulse, split by pulse index[1:0]
     - D x (9 + 1) flops
   * - Window pass
     - ``epd_pass``
     - pass counters, peak prefetch, pass-cycle and stall counts
     - counters
   * - Offset lane
     - ``epd_lane`` x4
     - offset subtract, window compare, bin, pointer events
     - pipeline registers
   * - Crossbar
     - ``epd_crossbar``
     - votes to banks by bin[1:0], conflict stall
     - output register per bank
   * - Histogram bank
     - ``epd_bank`` x4
     - read, add and forward, write back, clear, read-and-clear scan
     - 2P 512x32 SRAM each
   * - Assignment
     - ``epd_assign``
     - threshold scan, re-read, claim, rescale divider
     - claim bit in the frame word
   * - Sequencer
     - ``epd_sequencer``
     - microprogram counter, branch unit, field decode, window index
     - 1P 64x64 SRAM
   * - Result FIFO
     - ``epd_result_fifo``
     - dual-clock FIFO with Gray pointers
     - two 2P 512x32 SRAMs
   * - Readout
     - ``epd_readout``
     - FIFO reads, skid buffer, output register on clk_link
     - skid buffer

Registers drive every macro input directly, with nothing between the last
register and the macro pin but the wires of the wrapper, so that hold repair at
the macro inputs can be planned. The first element after every macro output is
a register.

2.1 Bank pipeline
-----------------

The five-cycle vote loop of the requirements fixes the bank pipeline. Edges
are clk_smp rising edges counted from the crossbar output register, which
captures the vote at edge 0, as the following table shows.

====  ===============================================================
Edge  Event
====  ===============================================================
0     crossbar output register holds the vote
1     bank input register drives A_ADDR and A_REN
2     SRAM samples the read address
3     read-data register captures count and sum
4     write-data register holds count + 1 and sum + intensity,
      both saturated
5     SRAM samples B_ADDR, B_DIN and B_WEN
====  ===============================================================

A vote reads at edge n + 2 and writes at edge n + 5, so the three votes behind
it read before its write lands. Every vote compares its address with the three
older votes in flight and uses the youngest match in place of the SRAM data.
The vote one cycle older comes from the write-data register straight into the
adder, which makes add-and-forward a one-cycle loop. A vote three cycles
younger reads at the same edge as the older vote writes, and the macro returns
undefined data for a read and a write of one address at one edge. That case is
always forwarded, and the SRAM data is never used. A vote four or more cycles
younger reads the written value. Same-bin votes on consecutive cycles therefore
never stall.

The crossbar output registers sit with the lanes at the centre of the four
banks, and each bank input register sits at the pin edge of its macro. The vote
has a whole cycle for that distance, which is at most about 0.7 mm (estimate).

2.2 Branch loop
---------------

The microprogram counter drives the control-store address during cycle 0, the
SRAM samples it at edge 1, and the read-data register captures the word at
edge 2. For a taken branch the branch unit loads the target into the counter
at edge 3, which closes the three-cycle loop of the requirements. The two
words fetched behind a taken branch are squashed in hardware by a valid bit.
Otherwise the counter increments every cycle. A wait loop therefore reacts to
its condition within three cycles.


3 Memories
==========

Every macro is a kit SRAM with A_DLY and B_DLY tied to 1 and every BIST input
tied to 0, as its datasheet requires. The instances are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 17 17

   * - Instance
     - Macro
     - Size (um)
     - Port A
     - Port B
   * - u_frame0, u_frame1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - ingest write, pass and re-read, claim write
     - none
   * - u_bank0 to u_bank3 (macro u_ram in each)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - vote read, scan read
     - vote write, clear
   * - u_fifo_lo, u_fifo_hi
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - read on clk_link
     - write on clk_smp
   * - u_control
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - sequencer read, control-store write
     - none

The word layouts are given in the following table.

=============  ========  ====================================================
Memory         Bits      Content
=============  ========  ====================================================
frame word     [23:0]    peak time
               [39:24]   intensity
               [47:40]   width
               [48]      claim flag, written 0 by ingest
               [63:49]   0
bank word      [7:0]     vote count, saturating at 255
               [31:8]    intensity sum, saturating at 2^24 - 1
u_fifo_lo      [31:0]    output word bits 31:0
u_fifo_hi      [31:0]    output word bits 63:32
control store  [63:0]    microcode word (section 1.4), written in halves
=============  ========  ====================================================

After every release of the clk_smp reset, each bank writes 0 to all 512 words
through port B, which takes 512 cycles from the synchronized release. No frame
is taken for decode before that clear ends.

The kit figures that set the memory timing are given in the following table.
Slow is 1.08 V and 125 C, and fast is 1.32 V.

=========================================  ===============  ===============
Figure                                     Slow             Fast
=========================================  ===============  ===============
clock to output, 512-word macros           6.4 to 6.7 ns
clock to output, 64-word macro             5.2 ns
input hold, all inputs                     0.85 to 1.06 ns  0.34 to 0.45 ns
input hold, data and mask                  0.98 to 1.06 ns
=========================================  ===============  ===============

The hold figures are those at the design's input and clock slews. The kit's
tables reach 1.38 ns at the slow corner at their largest slews (address
pins), which is the figure that the project's macro hold check takes. The
setup time of the macro inputs is negative. The kit provides its fast SRAM
view at -55 C while the fast cell library is at -40 C. Sign-off pairs the two
as one fast corner by role, since the kit offers no closer pair.


4 Clocks and Modes
==================

The clocks are listed in the following table.

=========  ========  ===========  ===========  ==================================
Clock      Period    Setup        Hold         Drives
                     uncertainty  uncertainty
=========  ========  ===========  ===========  ==================================
clk_smp    8.333 ns  0.25 ns      0.05 ns      everything except the FIFO read
                                               side
clk_link   10.0 ns   0.30 ns      0.05 ns      FIFO read port, read pointer,
                                               readout
clk_scan   40.0 ns   0.30 ns      0.05 ns      every flop in shift mode
clk_smp,   7.8125    0.25 ns      0.05 ns      as clk_smp
128 MHz    ns
grade
=========  ========  ===========  ===========  ==================================

clk_smp (120 MHz) is the 1.92 GHz sample clock divided by 16 in the
digitizer before it reaches the block, so it is defined on its port. clk_link
(100 MHz) comes from the framer and is asynchronous to clk_smp. clk_scan
(25 MHz) comes from the test pad. The two Gray pointers are the only signals
that cross, and each crossing path carries a maximum delay with the hold check
removed, with its reason written beside it. Generated clocks keep
their master's name as a prefix (clk_smp_gated, for example). Outside a reset
either clock may stop, and the block goes on without loss when it runs again.

The 128 MHz grade takes clk_smp from the sample clock divided by 15,
7.8125 ns, with the same uncertainties, and the layout is built for it. Every other clock, mode and
limit stays, and section 11 gives what the shorter period changes.

The two modes are given in the following table.

======  =========  =======  ================================================
Mode    test_mode  scan_en  Clocks
======  =========  =======  ================================================
func    0          0        clk_smp and clk_link on their own trees
shift   1          1        clk_scan on both trees, every clock gate open
======  =========  =======  ================================================

Each tree starts at its port and passes a test multiplexer
(``epd_clock_mux``), which selects clk_scan when test_mode is 1. The clk_smp
tree then reaches root clock gates (``epd_clock_gate``), each placed at the
centre of the sinks it feeds, and the scheduled subtrees hang below them. Every
gate has test_mode on its test enable, which holds it open in shift mode.
There is one gate for each of these groups: the pulse table (open only while it
is written), the pointer table, the vote path (pass, lanes, crossbar and
banks), assignment, the frame logic of ingest, the sequencer, and the FIFO
write side. The sequencer's window start register (window_low) has a gate of
its own under the sequencer's enable, because its loads are the lanes in the
datapath channel while the rest of the sequencer sits under the control store
in the control channel. One gate for both would spread its tree over both
channels (design review case S7).

Every gate enable is a register on the free-running clock, so a request made
in one cycle opens its gate for the second edge after it. The sequencer
therefore requests the FIFO write-side gate from the control-store read data of
a word that writes a trailer, one cycle before the word is valid. The
write-side gate is also requested while the FIFO's almost-full flag is set,
since the flag is a write-side register. A microprogram that waits for the
flag to clear therefore sees it clear once the link drains the FIFO, with or
without a frame in decode (design review case S8). The following
clk_smp logic runs on the ungated clock: the stream boundary of
ingest (input register, skid buffer and pk_ready), the reset synchronizers,
the gate-enable registers, and the synchronizer of the FIFO read pointer
with its binary copy. A
word that arrives while the ingest gate is closed is therefore never lost. The
clk_link tree has no gate.


5 Resets
========

Each clock domain has its own asynchronous, active-low reset (rst_smp_n,
rst_link_n). Assertion takes effect at once, and release passes a two-flop
synchronizer on the clock of the domain. Each domain also receives the reset of
the other domain through a two-flop synchronizer for both edges, and uses it as
a synchronous clear of its own side of the FIFO with its FIFO enables held off.
A reset therefore never changes the state of a running domain inside the setup
window of that domain, and the two FIFO pointers never disagree.

A clk_smp reset alone clears ingest, the configuration (the configured flag,
the setup values and the pulse times), the sequencer, any decode and the FIFO.
The control store and the two FIFO macros keep their contents through it:
the program survives, and no FIFO word that the readout may still read
(below) is overwritten. The input registers of their write ports are not
cleared by the assertion, so a reset never moves a macro input inside the
macro's hold time after an edge. Their enables (the control store's enable
and write enable, the FIFO's write enable) clear at the next clk_smp edge,
which runs during a reset because the gate enables reset open. They clear
under the tap of the clk_smp release synchronizer, a second driver of the
synchronized reset on a cell of its own that drives only those three
clears. The address, data and mask registers have no reset and follow the
logic that the reset tree clears. At every corner the assertion reaches the
enables' inputs through the tap before the reset tree reaches the input of
any register that feeds the address, data or mask of the same port, with
the registers' setup and hold times and the clock uncertainties between
(the project's reset order check, which times both from the assertion).
Whatever the time of the assertion, a write edge of these macros therefore
sees either its enables cleared or the address, data and mask of the word
being written. The half that a CSTORE word writes, or the record being
written, is written whole or not at all, and no other word or half changes.
The bank clear runs after the release. The readout learns of the reset
through its two-flop synchronizer, so records that it has already read may
still be sent in the first four clk_link edges after the assertion. It keeps
a record that it presents until ro_ready takes it, and clears its skid
buffer and its reads in flight, so nothing read later is sent.

A clk_link reset alone clears the readout and empties the FIFO, setting both
pointers to 0. The FIFO write-side clock gate is forced open while the clear
is active and for one cycle after, because the write pointer sits behind that
gate and would otherwise keep its value when no frame is in decode. Assignment
treats the FIFO as full until the write side leaves its clear, and then goes
on.

No port accepts a transfer while the logic behind it is in reset. pk_ready is
0 from the assertion of rst_smp_n until after its synchronized release, and
ro_valid is 0 while clk_link is in reset.

Both resets have the same minimum length. A synchronizer with clock period T
sees a pulse of length L for at least ceil(L/T) - 1 full cycles, because the
edges next to either end of the pulse can resolve either way. To act on a
clk_link reset the clk_smp side needs two cycles of clear, because its write
pointer sits behind the FIFO write-side gate, which the clear opens for the
second edge after it appears. The clk_link side has no gate and needs one
cycle. A pulse of 50 ns is exactly 6 clk_smp and 5 clk_link periods, so it
gives the clk_smp side at least 5 cycles of clear and the clk_link side at
least 4. The minimum length of either reset is therefore 50 ns, which leaves
three cycles of margin on each side. Both clocks must run during the pulse.

In test mode the release synchronizers are bypassed, so that the tester holds
the resets directly.


6 Timing Budgets
================

6.1 Ports
---------

Data and valid inputs and every output are registered at the boundary. The
budgets left inside the block are derived in the following table.

==================  ========  =========  ==========  ===========  ===========
Path                Period    External   Inside      Uncertainty  Remaining
==================  ========  =========  ==========  ===========  ===========
pk_data, pk_valid   8.333 ns  3.8 ns     4.5 ns      0.25 ns      4.28 ns
pk_ready            8.333 ns  3.8 ns     4.5 ns      0.25 ns      4.28 ns
ro_data, ro_valid   10.0 ns   5.0 ns     5.0 ns      0.30 ns      4.7 ns
ro_ready            10.0 ns   5.0 ns     5.0 ns      0.30 ns      4.7 ns
==================  ========  =========  ==========  ===========  ===========

ro_ready is the one input that is not registered first. Its 4.7 ns
(10 - 5.0 - 0.3) must carry it to the load enables of the output register and
the skid buffer. In shift mode every port has a 10 ns input and output delay
against clk_scan.

6.2 Memory read paths
---------------------

At the slow corner the 512-word macros use 6.4 to 6.7 ns of the 8.333 ns
clk_smp period, which leaves about 0.6 ns of slack at zero skew (estimate) for
the read-data register. The schedule in section 6.6 moves the SRAM clock pins
0.5 ns early and raises this to about 1.1 ns. The control store needs 5.2 ns,
which leaves about 3.1 ns before the read-data register, so the branch loop is
not limited by the macro. On clk_link the FIFO read port has 10 - 6.7 = 3.3 ns.

6.3 Loops
---------

The two loops fixed by the requirements each close in one cycle of logic. The
bank loop runs from the write-data register through the forwarding multiplexer
and the saturating adder back to the write-data register. The branch loop runs
from the control-store read-data register through the condition multiplexer to
the microprogram counter.

6.4 Window pass
---------------

The pass runs from the cycle of its first frame-memory read request to the
cycle of its last bank write, both included. The sequencer counts that span and
reports it in the window trailer, as defined in the interface specification
(section 5.1). The pass budget is derived in the following table.

=======  ================  =====================  ==================
D        Vote cycles       Budget                 Overhead allowed
         (512 x D/4)       (8,700 x D/64)         (under 7.9 x D)
=======  ================  =====================  ==================
48       6,144             6,525                  381
64       8,192             8,700                  508
80       10,240            10,875                 635
96       12,288            13,050                 762
=======  ================  =====================  ==================

A single idle cycle per peak would cost 512 cycles, more than the overhead
allowed at D = 64 and below. The peak reads are therefore prefetched so that
the lanes take a new group every cycle, and only the fill and drain of the
pipeline remain as overhead. A vote of the first group is written in the 14th
cycle of the pass, so a frame without conflicts takes at most
512 x D/4 + 13 cycles, an overhead of 13 cycles at every depth.

6.5 Assignment
--------------

Assignment has its own budget, outside the pass count. The scan takes 512
cycles plus 5, so with no accepted bin the busy flag is set for 517 cycles.
Each accepted bin adds at most 2 x D + 50 cycles, which include the rescale
divide, plus at most 5 cycles for each frame read of its re-read. The pointers
only move forward, so the re-reads of one window take at most D x (N + A)
frame reads for N stored peaks and A accepted bins. Time spent waiting while
the FIFO is almost full is not part of the budget.

6.6 Skew schedule and insertion delay
-------------------------------------

Skew may be scheduled on macro and loop-register clock pins. Every offset is
set from placed timing and recorded with its pin, target and reason in the
skew table, which ``make skew-table`` writes from the routed database with the
achieved offset at every corner. The starting schedule is given in the
following table.

=======================  ============  ==========================================
Pins                     Start (slow)  Reason
=======================  ============  ==========================================
SRAM A_CLK and B_CLK     -0.5 ns       read path slack, hold at the macro inputs
loop registers           0             bank write-data register and microprogram
                                       counter, set from placed timing
every other sink         0             kept within 0.6 ns of each other
=======================  ============  ==========================================

An early pin takes its clock from a shorter branch, one or two levels above the
register leaves. Delaying every register leaf instead would push insertion
delay over its limit. Buffers inserted on leaf nets after clock tree synthesis
serve late offsets only. An offset built from cells scales with the corner, so
0.5 ns at slow is about 0.25 ns at fast.

The tree is balanced on placement estimates, which carry the slow corner's
wire capacitance scale of 1.12 but not the detours round the macro rows. A
subtree whose wires detour can therefore arrive later than the rest. After
global routing, and again on the first extraction, the flow swaps or removes
the balance cells above registers that arrive more than 0.2 ns after the mean
(0.1 ns for the loop registers) or past 2.55 ns midway between early and late
arrival, which is the 2.7 ns limit less the 5% derate. Easing the late subtrees leaves the
spread to the earliest registers. Registers more than 0.5 ns before the
latest register of their clock, or loop registers more than 0.1 ns before
the mean, get a balance cell in front of them on their clock net, the
fastest that brings them within 0.45 ns of the latest (0.05 ns of the mean)
while none passes its late limit. The wire of a new cell is only estimated
until the next extraction, so the closing rounds repeat both steps on each
extraction until neither changes anything. A scheduled macro
pin that ends up early gets delay cells on its own leaf, and one that ends up
late loses some. A late pin with no delay cell of its own has its tap moved
up the tree, one level at a time while the net above has room under the
fanout limit, and a loop register that arrives more than 0.10 ns after the
mean under a group buffer of its own moves to the net above that buffer
(the schedule stage, after the closing rounds).

An early macro clock also eases hold at the macro inputs by the same amount.
Against a hold requirement of up to 1.06 ns this still leaves every
macro data, mask and address input short by about 0.24 ns at the slow corner,
so hold repair is planned at all of them. That is about 550 inputs and some
8,000 um2 of delay cells, 1.3% of the cell area (estimates).

The first insertion budget at the slow corner, an estimate made before clock
tree synthesis, is given in the following table.

==========================================  ===========
Stage                                       Delay
==========================================  ===========
test clock multiplexer                      0.26 ns
trunk                                       0.50 ns
root clock gate stage                       0.33 ns
four fanout-8 levels at 0.3 ns              1.20 ns
total at the registers                      about 2.3 ns
total at the SRAM clock pins                about 1.8 ns
==========================================  ===========

The limit of 2.7 ns leaves 0.4 ns for on-chip variation (5% of 2.3 ns is
0.12 ns) and for late offsets. Skew outside the schedule must stay at or below
0.6 ns, and each scheduled pin must land within 0.15 ns of its target at the
slow corner. The limits hold in both modes.

In shift mode clk_scan reaches both trees through the multiplexers' test
inputs. The port drives the clk_smp multiplexer directly, since that tree
has the least room under the insertion limit, so the clk_smp tree is later
in shift than in func only by the difference between the multiplexer's two
input arcs (about 0.02 ns at the slow corner). An sg13g2_buf_4 one row above
the clk_link multiplexer drives that multiplexer's test input, so that a
buffer stands at the port, and the clk_link tree is later in shift by that
buffer and its wire: 2.116 ns in shift against 2.005 ns in func at the
slow corner (run R41). Each trunk ends in the buffer before its tap,
whose wire reaches the root buffers of the tree, so that no trunk buffer
stands beside a root buffer.


7 Floorplan
===========

7.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, sized so that the cells and
macros fill 53% of the core. It was fixed at RTL freeze from the frozen
netlist, and the flow's settings hold it as numbers. The macro area is
derived from the macro sizes of the kit in the following table.

=============================  =====  ===================  ============
Macro                          Count  Size (um)            Area (mm2)
=============================  =====  ===================  ============
1P 512x64                      2      784.48 x 191.34      0.300
2P 512x32                      6      685.49 x 219.77      0.904
1P 64x64                       1      784.48 x 64.36       0.050
total                          9                           1.255
=============================  =====  ===================  ============

The frozen netlist holds 0.638 mm2 of standard cells (637,916 um2), so the
core must be (1.255 + 0.638) / 0.53 = 3.571 mm2. The core sits inside margins
of 6.72 um (14 sites) east and west and 7.56 um (two rows) north and south.
A 3:2 die with such a core is 2,332.6 um wide, which gives a core of
2,319.2 x 1,540.0 um. Rounded up to whole sites of 0.48 um and rows of
3.78 um, the core is 2,319.36 x 1,542.24 um (4,832 sites by 408 rows,
3.577 mm2), and the die is 2,332.80 x 1,557.36 um (3.633 mm2). The cells and
macros fill 52.9% of that core. Outside the macros 2.32 mm2 remains for the
cells, a local density of 27% before the tree and repair.

The outline is given in the following table.

=========  ======================  ===========
Outline    Size (um)               Area (mm2)
=========  ======================  ===========
die        2,332.80 x 1,557.36     3.633
core       2,319.36 x 1,542.24     3.577
=========  ======================  ===========

7.2 Macro grid and channels
---------------------------

The macros stand in a grid of three rows and three columns, in the
orientations R0 and MX only, so that their Metal4 supply pins cross the Metal5
straps. Their signal pins lie on one long edge, and each faces a logic channel.
The grid is given in the following table, north row first.

=============  ============  ============  ============  =========================
Row            West column   Middle        East column   Pins face
               (784 um)      (685 um)      (685 um)
=============  ============  ============  ============  =========================
north, R0      u_control     u_fifo_lo     u_fifo_hi     south, control channel
middle, R0     u_frame0      u_bank0       u_bank1       south, datapath channel
south, MX      u_frame1      u_bank2       u_bank3       north, datapath channel
=============  ============  ============  ============  =========================

The datapath channel, about 500 um high, holds ingest and the pulse and pointer
tables in the west between the two frame memories, the lanes and the crossbar
at the centre of the four banks, and the pipeline of each bank along the pin
edge of its macro. The control channel, about 230 um high, holds the sequencer
under the control store, the FIFO write side, and the clk_link readout at its
east end.

The macro LEFs obstruct Metal1 to Metal4 over their footprints, so only Metal5
crosses a macro, running east and west. Every north-south net passes through a
column channel, where Metal2 and Metal4 run north and south at a pitch of
0.48 um. Each channel may fill no more than 60% of those tracks, as the
following table checks (net counts are estimates).

=================  ========  ======  ===========  ============================
Column channel     Width     Tracks  60% of them  Nets
=================  ========  ======  ===========  ============================
west               80 um     333     200          about 100 (sequencer fields
                                                  and status, control-store
                                                  writes), plus clock trunks
                                                  and resets
east               40 um     166     100          about 70 (result path to
                                                  the FIFO)
=================  ========  ======  ===========  ============================

Across the die the macro columns take 784.48 + 2 x 685.49 = 2,155 um and the
column channels 120 um, which leaves 34 um for the west and east edges.
Vertically the three macro rows take 3 x 219.77 = 659 um and the two row
channels 730 um, which leaves 150 um for the north and south edges.

7.3 Pins
--------

The peak stream pins (pk_data, pk_valid, pk_ready) lie on the west edge across
the datapath channel. The readout pins (ro_data, ro_valid, ro_ready) lie on the
east edge across the control channel. Clocks, resets, test_mode and the scan
pins lie on the south edge. The clock pins enter at the west column channel,
and the clk_smp trunk runs north in that channel.

7.4 Antenna diodes at the macros
--------------------------------

The router's antenna check reads the SRAMs as abstracts and does not see
their own wire and gates. Each signal input of a macro therefore has an
sg13g2_antennanp beside its pin, just outside the 10 um halo, and each cell
input that a macro output drives has one beside its cell, since the output
driver joins its net only on Metal2. The routing stage places them before
the first global route, and every later edit of the routed block gives a
diode to a macro pin or driven cell that lacks one within reach (30 um of a
macro pin, 15 um of a cell), such as a hold buffer put in front of a macro
input. The nine macros have 2,718 connected signal inputs, 1,997 of them tied,
and one diode serves the pins of a net that lie within reach of it, so the
routing stage places 2,634 diodes at the macros and 294 at the cells that
their outputs drive. Each diode adds about 1.1 fF (Liberty) to its net.


8 Power
=======

Signals route on Metal1 to Metal5. The power grid uses the layers given in the
following table.

===========  ===========  ==================================================
Layer        Direction    Use
===========  ===========  ==================================================
Metal1       horizontal   standard-cell rails
Metal5       horizontal   straps over the logic and over every macro,
                          joining the macro pins VDD!, VDDARRAY! and VSS!
TopMetal1    vertical     straps that are the power pins of the block
TopMetal2    none         belongs to the chip, nothing drawn
===========  ===========  ==================================================

The chip joins the TopMetal1 pins from its own TopMetal2 straps, and the static
IR analysis is fed at those crossings only. Static IR drop must stay at or
below 3% on each rail.

Idle standard-cell power, with no frame pending, must be at most 15% of the
power at full load. With every root gate closed, only the ungated clk_smp logic
of section 4, the clock trunk above the gates and the clk_link domain still
toggle. ``make power-ratio`` takes both figures from the idle and workload
runs of the testbench on the routed netlist with parasitics.


9 Test
======

The flow replaces every flop by its scan equivalent and stitches eight chains
by placement, as given in the following table.

======  ============================  ==========  ==========================
Chain   Ports                         Clock tree  Flops
======  ============================  ==========  ==========================
0 to 6  scan_in[6:0], scan_out[6:0]   clk_smp     clk_smp flops, balanced
7       scan_in[7], scan_out[7]       clk_link    clk_link flops
======  ============================  ==========  ==========================

No chain crosses from one tree to the other. A register with a scheduled offset
is placed at the end of its chain, or the chain order is checked for shift hold
at the fast corner. The SRAMs are not scanned, and their enables are held off
in shift mode. Hold buffers must stay under 8% of the standard-cell area, and
the planned macro-input repair of section 6.6 uses about 1.3%. The scan
shift simulation (``make scan-sim``) shifts a pattern through every chain.


10 Targets
==========

The targets hold at the slow corner (1.08 V, 125 C) with on-chip variation, in
both modes, with hold also checked at the fast corner. They are listed in the
following table.

==========================================  =====================  ====================
Target                                      Limit                  Measured by
==========================================  =====================  ====================
skew outside the schedule                   at most 0.6 ns         ``make skew-table``
scheduled pins against their target         within 0.15 ns         ``make skew-table``
insertion delay, clk_smp and clk_link       at most 2.7 ns         ``make skew-table``
hold buffers                                under 8% of cell area  ``make hold-share``
standard-cell power, no frame pending       at most 15% of full    ``make power-ratio``
                                            load
static IR drop                              at most 3% per rail    sign-off IR check
==========================================  =====================  ====================


11 The 128 MHz Grade
====================

The digitizer can also divide its 1.92 GHz sample clock by 15, which gives
clk_smp at 128 MHz (7.8125 ns) and shortens every window pass by 6.25% at
the same cycle count. The layout is built for this grade: synthesis,
placement, the clock tree and every repair time clk_smp at 7.8125 ns
(flow/settings.tcl), and the finished layout is signed off at 7.8125 ns and
at 8.333 ns. The constraints take clk_smp's period from one setting, and the
figures below follow from it.

11.1 Budgets at 7.8125 ns
-------------------------

The port budgets at this period are given in the following table.

==================  =========  =========  ==========  ===========  ===========
Path                Period     External   Inside      Uncertainty  Remaining
==================  =========  =========  ==========  ===========  ===========
pk_data, pk_valid   7.8125 ns  3.8 ns     4.01 ns     0.25 ns      3.76 ns
pk_ready            7.8125 ns  3.8 ns     4.01 ns     0.25 ns      3.76 ns
ro_data, ro_valid   10.0 ns    5.0 ns     5.0 ns      0.30 ns      4.7 ns
ro_ready            10.0 ns    5.0 ns     5.0 ns      0.30 ns      4.7 ns
==================  =========  =========  ==========  ===========  ===========

The scan ports of chains 0 to 6 keep a quarter of their clock's period in
func mode, 1.953 ns at 7.8125 ns; shift mode keeps its 10 ns of 40 ns.

Memory read paths: a 512-word macro's 6.4 to 6.7 ns of clock to output at
the slow corner becomes 6.72 to 7.04 ns with the 5% late derate, against the
7.56 ns that the period leaves after the setup uncertainty. That leaves 0.52
to 0.84 ns for the wire and the read-data register's setup at zero skew
(estimate), and the schedule of section 6.6 moves the SRAM clock pins 0.5 ns
early. The control store's 5.5 ns leaves 2.0 ns; the FIFO read port stays
on clk_link.

Crossings and resets: the maximum delay on the Gray pointers into their
synchronizers and on the raw resets is the shorter clock period, 7.8125 ns
in this grade. A 50 ns reset is 6.4 clk_smp periods, so the clk_smp side
sees at least ceil(6.4) - 1 = 6 cycles of clear (it needs two), and the
clk_link side still sees 4: the minimum reset length stays 50 ns.


12 Spare Modules
================

The block carries a designed set of spare cells in its base layers, so
that a later fix, functional or timing, can be made in the metal and via
layers alone. The spare stage places the set on free sites of the flow's
finished, routed layout, moving no cell of it and routing only the tie nets
and the nets beside new cells. The plan (``make spare-plan``) is made from
that layout and its clock arrivals at the slow corner, and the figures of
this section come from the plan of run R36.

12.1 Module
-----------

A module is a cluster of spare cells within about 40 um of its flop. Its
mix follows the project's own ECOs. Release 1.1's functional patch took 97
cells, of which 38 were sg13g2_a21oi_1, 15 sg13g2_o21ai_1, 13 sg13g2_inv_1,
13 sg13g2_a21o_1 and 7 sg13g2_nor2_1, with ten sg13g2_buf_4 for fanout.
Release 1.2 sized eight buffers and inverters and added three
sg13g2_buf_4. A metal-only change cannot size a cell, so a stronger buffer
or inverter must already stand nearby, and it cannot add a diode. The
module's cells are listed in the following table.

======================  =====  ======  ==============================================
Cell                    Count  Inputs  Use
======================  =====  ======  ==============================================
sg13g2_sdfrbpq_1        1      5       register, the design's own scan flop
sg13g2_mux2_1           1      3       select, enable with hold
sg13g2_a21oi_1          3      3       AOI, the patch's commonest gate
sg13g2_o21ai_1          2      3       OAI
sg13g2_nand2_1          1      2       NAND
sg13g2_nor2_1           1      2       NOR
sg13g2_xor2_1           1      2       XOR, XNOR with an inverter
sg13g2_inv_1            2      1       inversion, an inverter pair as a delay
sg13g2_inv_4            1      1       inversion of a loaded net
sg13g2_buf_1            1      1       buffer
sg13g2_buf_4            1      1       buffer of a long or loaded net
sg13g2_dlygate4sd3_1    1      1       hold delay
sg13g2_antennanp        1      1       antenna diode
sg13g2_tielo            5      0       ties
======================  =====  ======  ==============================================

12.2 Ties and spare flops
-------------------------

Every spare input is tied low through the module's own sg13g2_tielo cells,
at most eight inputs on each, the Liberty fanout limit. Each tie cell stands
among the inputs that it ties, so that every tie net is a few microns long. No input floats and
every output is open. Inputs held low give each gate a fixed state, and the
flop with its reset held low keeps Q at 0. The spare gates and tie cells
are marked do-not-touch, so that no repair resizes or removes them. The
flops are not, because a do-not-touch register stops the clock tree
builder once it is clocked.

The spare flop is sg13g2_sdfrbpq_1, the design's only register type, so a
fix that adds state keeps the cell of its neighbours and can join a scan
chain by a metal change. CLK, RESET_B, D, SCD and SCE are all tied low. The
flops stand outside the eight scan chains, and the scan shift check traces
the chains from their ports, so it does not see them. Static timing sees a
register whose clock is constant and checks none of its pins.

A later fix clocks a spare flop from a leaf of the root clock gate that
enables the logic the flop joins (the clk_smp free clock behind its scan
mux and the clk_link mux count as roots). The leaf must have fewer than
eight loads, so that the fanout limit holds. It must be neither a schedule
tap nor a leaf of a scheduled register, since the taps drive the SRAM clock
pins 0.40 to 0.54 ns early and a flop there would widen the skew outside the
schedule from 0.373 ns to about 0.7 ns (estimate). Its latest arrival must
lie at least 50 ps below the latest register arrival of its clock at the
slow corner, so that the flop's load cannot raise the latest arrival. The
reset is then moved to the domain's reset net, and D and Q to the fix's
logic.

The tree stage builds leaves of at most seven sinks, so that every leaf
has room for a spare flop under the fanout limit. A root whose leaves all
arrive within the 50 ps of its clock's latest register, as a small root
that holds the latest arrival does, has no leaf for a spare flop. The ease
stage, after the schedule stage on the routed tree, therefore takes every
register whose root has no usable leaf within 2R of it (section 12.3),
since no module can then serve it, and eases the balance cell nearest
above that root's leaves to the next faster cell of the balance set, while
no register below falls more than 0.35 ns before the mean of its clock or
0.45 ns before its latest register. Every other cell stays in place, and
the closing rounds that follow add only hold buffers and diodes of their
own. In run R47 the stage eased the FIFO write side's balance cell
(sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1): its 92 registers then
arrive from 2.184 ns midway between early and late at the slow corner,
against 2.620 to 2.655 ns before, and all 16 of its leaves are usable.
The clk_link synchronizers' four registers hold their clock's latest
arrival on a leaf of their own with no balance cell above it, and stay
without a usable leaf.

12.3 Reach and places
---------------------

A spare gate at distance R from the signal that it joins adds up to 2R of
wire. The wire budget is 0.25 ns at the slow corner, the setup uncertainty
of clk_smp, driven by the set's weakest cell (sg13g2_inv_1, 4.33 kohm).
With 0.173 fF and 2.07 ohm per um, 311 um of wire take 0.25 ns, so R is
150 um, Manhattan.

The reach rule is stated per root clock gate. Every register of a root
must lie within R of a module's centre, and that module's flop within R of
a usable leaf of the same root. The modules are placed by a greedy cover
of the registers. Each place is a run of 35 free sites (the flop's width)
a micron clear of clock wires and of the wires of nets longer than 250 um. A
place must first stand clear of every Metal1 and Metal2 wire and every via
by a micron, then may touch at most eight sites beside signal wires, and
then any number. The other gates of a module take the nearest clear sites
around the flop, and each tie cell stands among the inputs that it ties.
So the modules are densest where the registers are, in the datapath and
control channels.

A net beside a new cell is routed afresh by the spare stage, and a long one
can then break the antenna rule, which the stage may not mend with a diode.
In the trials of run record R26 ten freed nets of 315 to 1,190 um did, and
one of 297 um once longer nets were kept clear, but none shorter. So the
1,686 nets longer than 250 um are kept clear like clock nets. The plan of
run R47, the layout that the flow builds, is given in the following table,
with the registers outside the rule that were listed for each root when
the set was first planned (run record R25).

===================  =========  ===============  =========  ==============
Root                 Registers  Usable leaves    Covered    Outside listed
===================  =========  ===============  =========  ==============
u_gate_assign        1112       193              1108       3
u_gate_fifo          92         16               92         0
u_gate_frame         467        66               401        8
u_gate_pointer       810        146              767        136
u_gate_pulse         1920       299              1873       572
u_gate_sequencer     98         13               98         0
u_gate_vote          1729       256              1723       22
u_gate_window        25         4                25         0
clk_link mux         241        34               237        2
clk_smp free mux     201        37               188        0
all                  6695       1064             6512       743
===================  =========  ===============  =========  ==============

Of the tree's 1,199 leaves, 1,064 are usable: none is refused for eight
loads, 15 are schedule taps, 71 hold scheduled registers and 49 lie among
the latest. 183 registers lie outside the rule, fewer than the 743 listed,
but four roots are over their listed figures, and the spare-reach check
(``make spare-reach``) fails on this plan. The FIFO write side, wholly
outside the rule in run R41, is wholly covered. The other misses are of
two kinds:

- No place: a module's flop needs 35 free sites a micron clear of clock
  wires and long nets, and none lies within 150 um of the ingest registers
  in the rows under the south edge of the frame0 memory (x = 20 to 324 um,
  y = 810 to 864 um), where the clock wires of several roots cross, nor of
  the assignment root's record_bin registers between the frame0 and bank0
  memories near (850, 850) um. 44 of the frame root's 66 misses, all 13
  of the clk_smp free mux, all 4 of the assignment root and all 6 of the
  vote root are of this kind; the frame root's other 22 have a place
  within reach, which the greedy cover gave to earlier modules.
- No leaf: the clk_link synchronizers' four registers hold the latest
  arrival of clk_link, and the usable leaves of their root lie 547 um and
  more from them.

Easing a clock does not mend the first kind: those registers need free
room that the placement keeps for the modules.

12.4 Leakage and size of a fix
------------------------------

The set's leakage at the typical corner is 477.0 nW, 4.4% of the 10.75 uW
of the standard cells (Liberty figures, an estimate).

A module holds 17 gates, so the set serves fixes of up to a few dozen gates
near one unit. Release 1.1's functional patch, 97 cells around the
assignment unit, matched to an earlier set of this kind by type and reach,
would have found spares for 36 of its 110 cells and buffers (run record
R25), so a patch of that size is a base-layer change.

12.5 Nets routed by the stage
-----------------------------

The stage routes the 695 tie nets and the 421 nets with a Metal1 or Metal2
wire or a via within a micron of a new cell, 1,116 in all, and every other
net keeps its wires. The 81 modules on clear places free no net, the next
26 (at most eight marked sites) free 43, and the last 32, in the dense
lanes, free 379.
