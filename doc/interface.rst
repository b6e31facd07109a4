..
   ===========================================================================
   interface.rst
   Ports, words, registers and outcomes of the decoder
   ===========================================================================

=======================
epd_decoder Interface
=======================

1 Ports
=======

The decoder takes peak and configuration words on the peak stream (clk_smp)
and delivers result words on the readout stream (clk_link). Its ports are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_smp
     - in
     - 1
     -
     - main clock, 120 MHz (releases 1.0 and 1.1) or 128 MHz (release
       1.2)
   * - clk_link
     - in
     - 1
     -
     - readout clock, 100 MHz, asynchronous to clk_smp
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - rst_smp_n
     - in
     - 1
     - async
     - reset of the clk_smp domain, active low
   * - rst_link_n
     - in
     - 1
     - async
     - reset of the clk_link domain, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode. Puts clk_scan on both clock trees, holds every clock
       gate open and bypasses the reset release synchronizers.
   * - scan_en
     - in
     - 1
     - clk_scan
     - scan shift enable
   * - scan_in
     - in
     - 8
     - clk_scan
     - chain inputs (chains 0 to 6 on clk_smp flops, chain 7 on clk_link
       flops)
   * - scan_out
     - out
     - 8
     - clk_scan
     - chain outputs, meaningful in shift mode only
   * - pk_data
     - in
     - 64
     - clk_smp
     - peak and configuration words
   * - pk_valid
     - in
     - 1
     - clk_smp
     - pk_data holds a word
   * - pk_ready
     - out
     - 1
     - clk_smp
     - the decoder takes a word at this edge, driven by a register
   * - ro_data
     - out
     - 64
     - clk_link
     - result words, driven by a register
   * - ro_valid
     - out
     - 1
     - clk_link
     - ro_data holds a record, driven by a register
   * - ro_ready
     - in
     - 1
     - clk_link
     - the framer takes the record at this edge, not registered inside

D is the schedule depth, 80 as built.


2 Transfers
===========

A word moves on a rising edge of the stream's clock at which valid and ready
are both 1. A word presented at any other edge is not taken, so the peak source
may change or withdraw a word while pk_ready is 0.

pk_ready comes from a register, and a two-entry skid buffer behind the input
register holds the words that arrive while ingest stops. The testbench must
not assume a fixed number of cycles between the word that ingest holds and the
fall of pk_ready. It may rely only on every word that moves being processed
exactly once and in arrival order.

Once ro_valid is 1, ro_valid and ro_data stay unchanged until the edge at
which ro_ready takes the record. Only a clk_link reset withdraws a presented
record. ro_ready may take any pattern. The latency from an input word to the
records it causes, and the rate at which records follow one another, are not
specified.


3 Input Words
=============

The kind of every input word is in bits [63:60]. The kinds are listed in the
following table.

=====  ======  ===========================================================
Kind   Name    Meaning
=====  ======  ===========================================================
0x1    PEAK    one peak record
0x2    EOF     end of frame
0x3    PULSE   one pulse time of the schedule
0x4    SETUP   threshold, window count, bin shift and window start
0x5    CSTORE  one 32-bit half of a control-store word
0x6    START   sets the configured flag and starts the microprogram
other  none    taken and ignored, never held and never counted
=====  ======  ===========================================================

The fields of each kind are given in the following table. Bits that the table
does not name are ignored. EOF and START carry no fields.

======  =======  ============================================================
Kind    Bits     Field
======  =======  ============================================================
PEAK    [23:0]   time
        [39:24]  intensity
        [47:40]  width (stored, not used by the decode)
PULSE   [23:0]   pulse time
        [38:32]  pulse index i. An index of D or more writes nothing.
SETUP   [7:0]    threshold
        [15:8]   window count
        [19:16]  bin shift s. Values above 13 are taken as 13.
        [47:24]  window start W0
CSTORE  [31:0]   data
        [37:32]  control-store address
        [40]     half, 0 for word bits 31:0 and 1 for word bits 63:32
======  =======  ============================================================

PULSE, SETUP, CSTORE and START are the configuration words. A PULSE word with
an index of D or more is still a configuration word. A CSTORE word writes its
half of the addressed word through the bit mask and leaves the other half
unchanged.


4 Configuration
===============

4.1 Registers
-------------

The configuration registers and their values after a clk_smp reset are given
in the following table. A SETUP word loads all four of its fields at once.

=====================  ======  =============================  ==============
Register               Bits    Loaded by                      Reset value
=====================  ======  =============================  ==============
threshold th           8       SETUP                          0
window count W         8       SETUP                          0
bin shift s            4       SETUP                          0
window start W0        24      SETUP                          0
pulse time T[i]        24      PULSE, for i = 0 to D - 1      0
configured flag        1       set by START, cleared by any   0
                               CSTORE
control store          64x64   CSTORE                         not reset
frame sequence number  12      counts frame trailers          0
=====================  ======  =============================  ==============

The control store is an SRAM. Its contents are undefined after power-up and
survive a reset, so it must be loaded before the first START. A scan test
leaves them undefined, so the program is loaded again after one. A CSTORE word
that is held or not yet written when rst_smp_n falls is lost, so a load cut
by a reset is sent again. Whatever the time of the assertion, the half that
a CSTORE word writes is written whole or not at all, and no other word or
half changes.

4.2 Normal configuration
------------------------

After a reset the configured flag is clear. The source sends the CSTORE words
of the microprogram (two for each address used), a SETUP word and D PULSE
words in any order, and then START. START sets the flag and runs the
microprogram from address 0. Frames follow as PEAK words closed by an EOF.

4.3 Word handling
-----------------

How each word is handled depends on the configured flag and on the frames held
by ingest, as given in the following table. A frame is open when at least one
peak has been taken since the last EOF and no EOF has closed it yet. Pending
means closed and waiting for decode.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Word
     - Flag clear
     - Flag set, no frame open
     - Flag set, frame open
   * - PEAK
     - taken, discarded and counted
     - opens a frame, or is held while one frame is in decode and another
       is pending
     - stored, or counted as overflow beyond the 512th peak
   * - EOF
     - taken, discarded and counted
     - an empty frame, held like a PEAK while both frame memories are busy
     - closes the frame, which becomes pending
   * - PULSE, SETUP, CSTORE, START
     - applied at once
     - held until no frame is pending or in decode, then applied
     - closes the frame as truncated, then as in the middle column,
       after which PEAK and EOF are discarded and counted up to and
       including the next EOF
   * - other kinds
     - ignored
     - ignored
     - ignored

While a word is held, pk_ready is 0 and the words behind it wait. Frames that
are pending or in decode when a configuration word is held are decoded with the
configuration in force before that word. During the discard that follows a
truncation, PEAK and EOF words are discarded in every column of the table up to
and including the next EOF, whatever configuration words come in between.
Discarded words are reported in the trailer of the next frame to close.

While the flag is clear the sequencer fetches nothing and every microcode
field acts as no operation, and configuration owns the control-store port.


5 Results
=========

5.1 Output words
----------------

Every output word has its kind in bits [63:60] and 0 in every bit that the
tables below do not name. The species record is given in the following table.

=======  ==========================================================
Bits     Field
=======  ==========================================================
[23:0]   rescaled intensity
[31:24]  vote count n
[39:32]  clean count c
[50:40]  bin
[58:51]  window index w
[63:60]  0x8
=======  ==========================================================

The window trailer is given in the following table.

=======  ==========================================================
Bits     Field
=======  ==========================================================
[15:0]   pass cycles, saturating
[31:16]  conflict stall cycles, saturating
[43:32]  accepted bins, including those that sent no record
[51:44]  window index w
[63:60]  0x9
=======  ==========================================================

The frame trailer is given in the following table.

=======  ==========================================================
Bits     Field
=======  ==========================================================
[9:0]    stored peaks N (0 to 512)
[25:10]  overflow peaks beyond the 512th, saturating
[41:26]  discarded PEAK and EOF words, saturating
[42]     overflow flag, 1 when the overflow count is not 0
[43]     truncated flag, 1 when a configuration word closed the frame
[55:44]  frame sequence number, wrapping
[63:60]  0xA
=======  ==========================================================

A frame closes at its EOF or at its truncation. The discarded count of a frame
covers the words discarded after the close of the previous frame, or after the
reset, and before its own close. The frame sequence number is 0 in the first
frame trailer after a clk_smp reset and increases by one with every frame
trailer.

A window pass issues the pulse groups of the stored peaks in frame order, one
group after another, and group g of peak p is issue j = p x D/4 + g. Conflict
stall cycles are summed over the issues of the pass. An issue whose in-window
votes target one bank at most k times adds k - 1 when k is 2 or more.

Pass cycles run from the cycle of the first frame-memory read request of the
pass to the cycle of its last bank write, both included. Let j be the last
issue of the pass with at least one in-window vote, and S the conflict stall
cycles of issues 0 to j. The pass cycles are then 14 + j + S, saturating at
65,535. A pass without an in-window vote counts 0, and so does every pass of
an empty frame. For example a full frame at D = 80 whose last issue votes and
that has no conflict counts 14 + 10,239 = 10,253.

5.2 Result values
-----------------

A frame holds the stored peaks p = 0 to N - 1 in arrival order, each with time
t[p] and intensity a[p]. The design assumes that they arrive in time order and
does not check it. A frame that is out of order gives the results of the rules
below all the same.

For each window w = 0 to W - 1 the window has width 2048 x 2^s and lower edge
lo = W0 + w x 2048 x 2^s, both exact with no wrap. For each peak p and pulse i
the distance d = t[p] - T[i] - lo is exact and signed. The pair is in the
window when 0 <= d < width, and then it votes for bin d >> s (0 to 2047). The
vote count n of a bin is the number of its votes, saturating at 255, and its
sum is the total of a[p] over its votes, saturating at 2^24 - 1. The pointer
of pulse i is the first peak p with d >= 0, or none.

Bins are then visited in ascending order. A bin is accepted when n >= th and
n >= 1, so a threshold of 0 accepts only bins with a vote. For an accepted bin
b each pulse i with a pointer is taken in ascending order, and its peaks are
walked from the pointer. A peak with d < 0 or a bin below b is skipped. A peak
in bin b is taken. The walk stops at the first peak in a bin above b or with
d >= width, and the pointer is left there for the next accepted bin, or becomes
none when the walk passes the last peak.

A taken peak that is not yet claimed becomes claimed and adds one to the
clean count c, which saturates at 255. A taken peak that is already claimed
adds nothing, so a peak taken for two pulses in one bin counts once. Claims
hold for the rest of the frame, across bins and windows. When c >= 1 the bin
sends a species record with the value floor(sum x c / n). Because c never
exceeds n, the value never exceeds the sum and fits its 24 bits. When c = 0
the bin sends no record but is still counted as accepted. The threshold is not
applied to c.

5.3 Output order
----------------

Frames are reported in the order in which they became pending. For each frame
the windows follow in ascending order, and each window gives its species
records in ascending bin order followed by its window trailer. The frame
trailer comes last. With a window count of 0 a frame gives its frame trailer
only.


6 Frames
========

A frame holds up to 512 peaks. Further PEAK words of the same frame are taken,
dropped and counted as overflow, and the frame is decoded from its first 512
peaks. An EOF with no frame open makes an empty frame (N = 0), which is decoded
like any other. Each of its windows gives a window trailer with no records, and
its frame trailer follows.

Ingest fills one frame memory while the other is in decode. A PEAK that would
open a frame, or an EOF that would make an empty frame, is held while one frame
is in decode and another is pending. The hold ends when the decoded frame is
released with its frame trailer.

A configuration word that meets an open frame closes it as truncated with the
peaks taken so far (section 4.3). An open frame never holds zero peaks, so no
empty truncated frame exists. PEAK and EOF words discarded while the flag is
clear or after a truncation are counted in the trailer of the next frame to
close.


7 Shared Resources
==================

Where two requests meet on one address or resource, the outcome is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - votes for one bin on consecutive cycles (forwarding distance 1)
     - Counted as if applied one after the other. No stall.
   * - votes for one bin at forwarding distances 2 and 3
     - Counted as if applied one after the other. No stall. At distance 3
       the read of the younger vote and the write of the older one meet at
       one edge, and the SRAM data is not used.
   * - votes for one bin four or more cycles apart
     - The younger vote reads the value that the older one wrote.
   * - order of the votes of one bin
     - Free. Saturating sums of values that are never negative do not
       depend on it, so neither the count nor the sum does.
   * - two or more lanes on one bank in one cycle, for one bin or several
     - Served lowest lane first. The front end stalls k - 1 cycles for k
       votes on the most loaded bank, as counted in the window trailer. The
       results are unchanged. For example four lanes on one bank give 3
       stall cycles, and two pairs on two banks give 1.
   * - a read and a write of one bank address at one edge
     - The vote takes the forwarded value and never the SRAM data.
   * - the scan read of a bank address and its clear
     - The clear lands two cycles after the read and is not visible.
   * - ingest and decode on the frame memories
     - Never meet. Ingest writes only the memory that is not in decode.
   * - a claim and a later re-read of the same peak
     - The re-read sees the claim, so the peak counts once.
   * - lanes and assignment on the pulse table and pointer table
     - Never meet. Assignment uses them only after the pass.
   * - configuration write and fetch on the control store
     - Never meet. CSTORE clears the configured flag, and nothing is fetched
       until START, so a reload is never fetched half-written.
   * - a pass or assignment start field while that unit is busy, a pass
       start while assignment is busy, an assignment start while the pass is
       busy, a take frame field while frame not ready holds or a frame is in
       decode, a pass or assignment start with no frame in decode, and a
       release frame field while the pass is busy
     - Not allowed. A loaded microprogram must wait until the busy flags of
       both units are clear before it starts either, as the wait words of
       the specified microprogram do. The outcome is not defined.
   * - a release frame field while assignment is busy
     - Allowed. The release takes effect in the first cycle in which
       assignment is neither busy nor starting. Until then the frame stays
       in decode, so configuration words and new frames are held as with a
       frame in decode (section 4.3), frame not ready stays true and a take
       waits, and assignment keeps the frame memory, its peak count and the
       configuration. Every record of the window reaches the FIFO in bin
       order, and the FIFO write-side gate closes once the assignment has
       ended and nothing else requests it.
   * - a frame trailer field with no frame in decode
     - A frame trailer is written and the sequence number advances. N, the
       counts and the flags are not defined.
   * - configuration word during decode
     - Held until no frame is pending or in decode (section 4.3).
   * - configuration word inside an open frame
     - The frame is closed as truncated, decoded and reported, then the word
       is applied and the discard through the next EOF begins.
   * - control-store reload between frames
     - CSTORE words, then START. Peaks and EOF in between are discarded and
       counted. Halves that are not rewritten keep their old contents.
   * - FIFO almost full (508 of 512 entries in use, write-side count)
     - No record or trailer is written until the count falls below 508.
       Decode waits and nothing is lost. If ro_ready stays low, pk_ready
       falls once both frame memories are busy.
   * - FIFO empty
     - ro_valid stays 0.
   * - FIFO write and read of one entry
     - Never meet. The read side reads only entries that its synchronized
       copy of the write pointer shows as written.
   * - back-pressure on ro_ready, any pattern
     - Every record is delivered exactly once and in order, and a presented
       record stays unchanged until taken.


8 Resets
========

No port takes or offers a word while the logic behind it is in reset. Each
reset is asserted asynchronously and must last at least 50 ns with both clocks
running. The outcome of each reset is given in the following table. It
does not depend on the state before the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome at the ports
   * - rst_smp_n alone
     - pk_ready is 0 from the assertion until after the release has passed
       two clk_smp edges. Every word taken before the reset and every frame
       held are lost. The configuration returns to its reset values and the
       configured flag is clear. The FIFO is emptied. After the release the
       banks are cleared in 512 cycles before the first frame is taken.
       Records already read by the readout may still be sent in the first
       four clk_link edges after the assertion.
   * - rst_smp_n while a record is presented and ro_ready is 0
     - ro_valid stays 1 and ro_data unchanged until ro_ready takes the
       record. Then ro_valid falls, and no other record from before the reset
       is sent.
   * - rst_link_n alone
     - ro_valid is 0 from the assertion until a record written after the
       release is available. The records held in the FIFO and the readout
       are lost. Decode goes on, and assignment waits until the write side
       of the FIFO leaves its clear. The delivered stream is the expected
       stream with one run of consecutive records missing. The peak stream
       is not affected.
   * - rst_link_n while idle with nonzero FIFO pointers
     - Both pointers return to 0. No record appears until the next frame,
       whose records all arrive in order.
   * - both resets together
     - Both outcomes above apply, and ro_valid is 0 during the reset even if
       a record was presented.
   * - first access after rst_smp_n
     - A word held valid from the first cycle after the release is taken at
       the first edge at which pk_ready is 1, exactly once.
   * - first access after rst_link_n
     - ro_ready at 1 from the first cycle after the release takes nothing
       until ro_valid rises.

The number of cycles from a release to the rise of pk_ready is not specified
beyond the two edges of the release synchronizer. In test mode the release
synchronizers are bypassed, and the resets act directly.
