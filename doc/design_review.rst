..
   ===========================================================================
   design_review.rst
   Failing cases found against the architecture
   ===========================================================================

===========================
epd_decoder Design Review
===========================

1 Scope
=======

Before design work the architecture was checked against the requirements by
working concrete cases through it. The checks covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the hazards of the design itself. Only faults that could
be shown with a failing case were kept. Cases R1 to R11 come from that check.
Cases S1 to S4 were found when the micro-architecture was worked out in detail,
cases S5 and S6 when the testbench was checked against the RTL, case S7 from
the skew table of the routed layout, cases S8 to S10 from tests and
proofs written for surviving mutants, cases S11 to S16 from cases worked
against the interface specification with legal inputs, case S17 from the
skew table's shift-mode columns, and case S18 from a stricter antenna deck
run on the GDS. They were treated
the same way. Every fix is part of the
specification.

Severity is high where the case gives wrong or lost results, a hang, or a
missed target, and medium where a budget or figure was wrong in a way that the
flow would have exposed late.


2 Cases
=======

The cases are listed in the following table with the run that covers each.
Runs named ``test=...`` are testbench runs selected by plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ro_ready is registered. With ro_ready high, the readout learns at
       edge k only whether the record presented at edge k - 1 was taken.
       It either holds a record that was taken, which sends it twice, or
       moves past one that was not, which loses it.
     - high
     - ro_ready drives the load enables of the output register and the skid
       buffer directly, with a 4.7 ns path (10 - 5.0 - 0.3).
     - test=backpressure, with random ro_ready patterns and every record
       checked once against the model
   * - R2
     - The ingest clock gate is closed while idle and pk_ready is high. A
       word sent at edge k counts as taken at the source but is not
       captured, because the gate opens at edge k + 1 at the earliest. The
       first word after every idle period is lost.
     - high
     - The stream boundary of ingest (input register, skid buffer and
       pk_ready) runs on the ungated clk_smp, and the clk_link tree has no
       gate.
     - test=idle, which sends a frame after the idle period with every gap
       from 0 to 4 cycles between words
   * - R3
     - The window trailer counted the 512-cycle threshold scan as part of
       the pass, so 8,192 + 512 = 8,704 cycles were over 8,700 before any
       overhead. A fixed overhead of 508 cycles also fails the proportional
       budget at D = 48, where 6,144 vote cycles leave 381 under 6,525.
     - high
     - The pass runs from its first frame read to its last bank write, is
       counted by the sequencer and must stay within 8,700 x D/64 cycles,
       with the overhead under 7.9 x D. Assignment has a budget of its own.
     - test=workload, whose pass-cycle and depth figures are checked against
       the testbench's own cycle count
   * - R4
     - After power-up the control store holds random words and fetch starts
       at address 0 at once. A random fifo field can emit a record, and
       every field is unknown in four-state simulation. Peaks sent before
       configuration start a decode with threshold 0 that never ends, the
       configuration behind them is refused, and the stream deadlocks. A
       reload can be fetched half-written.
     - high
     - A configured flag, cleared by reset and by every CSTORE word and set
       by START. While it is clear the sequencer fetches nothing, every field
       acts as no operation, configuration owns the control-store port, and
       PEAK and EOF words are discarded and counted.
     - test=config, with peaks before configuration and a reload between
       frames, and ``make xcheck``
   * - R5
     - The banks hold random counts after power-up or after a reset in the
       middle of a pass. With a threshold of 32 about 1,790 of the 2,048
       bins pass at once, which gives false species, many of them with no
       clean peak at all.
     - high
     - Every bank is cleared through port B in 512 cycles after each clk_smp
       reset release, and no frame is taken before the clear ends. A zero
       clean count is defined (S3).
     - test=reset_smp, with a reset while frames decode, followed by a frame
       checked against the model
   * - R6
     - The other domain's copy of a reset was asserted asynchronously.
       rst_link_n falling 0.1 ns before the clk_smp edge that writes result R
       changes the write pointer and the full flag inside the setup window
       of assignment, so R is counted but not written, or decode hangs.
     - high
     - Each domain sees the other reset through a two-flop synchronizer for
       both edges and uses it as a synchronous clear that also holds its
       FIFO enables off. The minimum reset length of 50 ns covers it.
     - test=reset_smp, test=reset_link and test=reset_both, each at 50 ns in
       every cycle of a FIFO transfer, with an access in the first cycle
       after the release
   * - R7
     - Making the macro clocks 0.5 ns early by delaying every register leaf
       adds 0.5 ns to branches that already need 2.1 to 2.4 ns at the slow
       corner. Insertion delay becomes 2.6 to 3.0 ns with on-chip
       variation, over the 2.7 ns limit.
     - high
     - An early pin takes its clock from a shorter branch above the register
       leaves, and leaf buffers serve late offsets only. The insertion
       budget is set per stage at about 2.3 ns.
     - ``make skew-table``
   * - R8
     - Macro input hold was taken as 0.7 to 0.85 ns at slow and 0.34 ns at
       fast, while the kit gives 0.85 to 1.06 ns and 0.34 to 0.45 ns. A
       0.5 ns early offset built from cells is only about 0.25 ns at fast,
       so slow hold still fails by about 0.24 ns on some 550 macro inputs.
       The fast SRAM view is at -55 C and the fast cells at -40 C.
     - medium
     - The figures are corrected, and hold repair is planned at every macro
       input (about 8,000 um2, 1.3% of the cell area). The corner pairing is
       recorded in the specification.
     - ``make hold-share``, and sign-off hold at the slow and fast corners
       in both modes
   * - R9
     - Signals were allowed to cross the macros on Metal4. The LEFs obstruct
       Metal4 over 95% of each footprint with no gap wide enough for a
       wire, so about 200 north-south nets had no routing budget.
     - medium
     - Only Metal5 crosses a macro. The north-south nets are counted per
       column channel (west about 80 um, east about 40 um), and each channel
       uses at most 60% of its Metal2 and Metal4 tracks.
     - ``make check-floorplan``, and the global-route overflow per channel
       in the routing stage
   * - R10
     - A pass sequenced by one microcode branch per peak adds two squashed
       fetches per peak, 1,024 cycles at D = 64, and misses the pass budget.
     - high
     - Hardware counters run the pass after a single microinstruction starts
       it, and the microcode only waits for the pass to end.
     - test=workload
   * - R11
     - With one peak count for both frame memories, a short frame is decoded
       over the peaks that a longer earlier frame left in its memory.
     - high
     - Each frame memory keeps its own peak count and overflow count.
     - test=random, with frame lengths that change from frame to frame, and
       test=overflow, with an empty frame after a frame over 512 peaks
   * - S1
     - A clk_link reset arrives while no frame is in decode, so the FIFO
       write-side gate is closed and the synchronous clear of the write
       pointer gets no clock edge. With both pointers at 300 before the
       reset, the read pointer returns to 0 and the write pointer stays at
       300, and the readout then sends 300 stale records.
     - high
     - The write-side gate is forced open while the clear is active and for
       one cycle after it.
     - test=reset_link, with the reset applied while idle after a frame has
       left the pointers nonzero
   * - S2
     - With the configured flag set, a SETUP word arrives after some peaks
       of a frame and before its EOF. The word may not be applied while the
       frame is open, and the EOF that would close the frame waits behind
       it, so the stream hangs.
     - high
     - The open frame is closed as truncated with the peaks so far. The word
       waits until that frame is decoded and is then applied, and PEAK and
       EOF words are discarded and counted up to and including the next EOF.
     - test=config, with a configuration word inside an open frame
   * - S3
     - Every peak of an accepted bin was already claimed by an earlier
       flight time, so its clean count is 0. The bin would report a species
       built only from peaks that belong to others, and its rescale would
       have no clean share to work on.
     - high
     - The bin sends no record and starts no divide, and it still counts as
       accepted in the window trailer. The threshold is not applied again to
       the clean count.
     - test=claim, in which one accepted bin holds only peaks claimed by
       lower bins
   * - S4
     - A clk_smp reset alone also cleared the readout, so a record presented
       while ro_ready was low was withdrawn, against the valid/ready rule of
       the framer.
     - high
     - A presented record stays until ro_ready takes it. The skid buffer,
       the reads in flight and the FIFO are cleared, so nothing else is sent.
     - test=reset_smp, with the reset applied while a record is presented
       and ro_ready is low
   * - S5
     - The microprogram writes a trailer while no frame is pending or in
       decode, for example after a release and a wait that a SETUP ends. The
       FIFO write-side gate was requested by the write itself, so it opened
       only for the edge after the one that takes the write, and the trailer
       was lost.
     - high
     - The sequencer requests the gate from the control-store read data of
       a word that writes a trailer, one cycle before the word is valid. The
       gate enable is still a register, and the gate closes again when
       nothing is written.
     - test=config, with frame trailers written at the start of a
       microprogram and after a wait for a changed window count
   * - S6
     - A START arrives while the configured flag is set, with the program
       parked in its frame wait or running in a wait loop. The flag was
       already set, so the word changed nothing and the program went on
       where it was instead of restarting at address 0.
     - high
     - An applied START also holds the sequencer for one cycle, which empties
       the fetch pipeline and sets the address to 0, and it requests the
       sequencer clock so that a parked sequencer takes that edge.
     - test=config, with a START in the parked frame wait and one in a
       window count loop, each followed by the trailer of address 1

   * - S7
     - The sequencer's gated clock tree reaches the window start register,
       whose 25 flops the placer puts beside the lanes in the datapath
       channel, 700 um from the rest of the sequencer under the control
       store. The routed tree (R12) missed the skew outside the schedule
       (0.719 ns against 0.6 ns), the insertion delay (2.740 ns against
       2.7 ns) and the control-store clock pin (0.227 ns late of its target
       against 0.15 ns).
     - medium
     - window_low has a root clock gate of its own under the sequencer's
       enable, placed at the centre of its registers like every root gate.
       The gating, and so the idle power, is unchanged.
     - make skew-table on the routed database (run R16: skew 0.493 ns,
       insertion 2.682 ns, control-store pin 0.05 ns from its target)
   * - S8
     - A microprogram waits for the FIFO's almost-full flag to clear while no
       frame is in decode, and the word after the wait is not a trailer
       write. The flag is a register behind the FIFO write-side gate, which
       closes when nothing is written, so the flag keeps its value after the
       link has drained the FIFO and the wait never ends. The specified
       microprogram does not meet the case, but a loaded one can.
     - high
     - The write-side gate is also requested while the flag is set.
     - test=backpressure, whose second scenario fills the FIFO with empty
       frames, lets it drain with no frame in decode, and runs a program that
       waits for the flag before its trailer

   * - S9
     - The FIFO write side keeps its copy of the read pointer in a register
       behind the write-side gate. A loaded microprogram writes a trailer
       outside decode after the gate closed at a count of 507 and the link
       drained the FIFO. The first edge after the gate reopens computes the
       almost-full flag from the stale copy, so the flag is set for one cycle
       with one entry in the FIFO, and a branch on it takes the wrong way.
       The specified microprogram writes only inside decode and does not meet
       the case.
     - high
     - The binary copy of the read pointer runs on the free-running clock,
       like the synchronizer that feeds it.
     - test=backpressure, whose third scenario fills the FIFO, drains it
       slowly past the flag and then fully with no frame in decode, writes a
       trailer and branches on the flag (it failed before the fix)

   * - S10
     - A loaded microprogram releases its frame while assignment still writes
       records, and no other frame is pending. Decode ends with the release,
       and with it the requests of the clock gates of the pointer table,
       the banks, assignment, the frame memories and the FIFO write side.
       Assignment stops with its busy flag set, its records are lost, and a
       microprogram that then waits on the busy flag never goes on. The
       specified microprogram waits for assignment in its wasg word before
       every trailer and does not meet the case.
     - medium
     - The release takes effect only once assignment is neither busy nor
       starting (case S11), so the frame stays in decode and every request
       that decode makes stays up until the assignment ends. The interface
       specification gives the outcome (section 7).
     - test=config, whose early-release scenario loads a microprogram that
       releases its frame in the word after the assignment start and checks
       every record, in order, and both trailers; the project's gate check
       (scripts/gate_check.py) then counts the write-side gate's edges in a
       quiet stretch after the assignment, on the RTL and on the layout
       netlist.

   * - S11
     - A loaded microprogram releases frame A in the word after its
       assignment start and branches to the take, while frame B is pending.
       The take of B flips the decode select, so A's remaining re-reads read
       B's memory, A's peak count and stats follow B, and A's claim writes
       land in B's words. A's records are lost and B's can be.
     - high
     - The release takes effect in the first cycle in which assignment is
       neither busy nor starting. Until then the frame stays in decode, frame
       not ready stays true, so the take waits, and configuration words and
       new frames are held as with a frame in decode (interface
       specification, section 7).
     - test=release_take, run inside test=config (fails before the fix with
       frame B's record first)

   * - S12
     - As S11, with B's pass started a few cycles after its take. B's votes
       enter the banks that A's scan still reads and clears, and its pass
       rewrites the pointer table from which A's re-reads start, so records
       with several votes appear where every bin has one.
     - high
     - The take of B waits for A's assignment (S11). A pass start while
       assignment is busy and an assignment start while the pass is busy
       are not allowed (interface specification, section 7), so no start is
       held by the logic.
     - test=release_pass, run inside test=config (fails before the fix with
       a record of n = 9)

   * - S13
     - A released frame's assignment still runs when a PULSE word arrives.
       With no frame pending or in decode the word is applied at once, and
       the assignment's re-reads use the new pulse time, so the rest of the
       window's records are lost.
     - high
     - The released frame stays in decode until its assignment ends (S11),
       so the word is held and applies to later frames.
     - test=release_pulse, run inside test=config (fails before the fix with
       the window trailer in place of the fourth record)

   * - S14
     - Three frames sent back to back under a program that releases each
       frame before its assignment ends. The released memory is filled
       again by the third frame while the first frame's assignment re-reads
       it, so the re-reads see the new peaks and the claims mark them.
     - high
     - The released memory stays in decode until the assignment ends (S11),
       so the third frame waits for it.
     - test=release_frames, run inside test=config (fails before the fix
       with A's window trailer and none of A's records)

   * - S15
     - rst_smp_n asserts a fraction of a nanosecond after the clk_smp edge
       at which the control store or the FIFO takes a write. Its port
       registers clear asynchronously and drive the macro's address, data,
       mask and enable inside the macro's hold time (up to 1.38 ns at slow),
       while the macro clocks run in reset, so the write can land on another
       address or corrupt the words that it touches. Timing checks do not
       cover reset-to-macro paths, and the macro models check no hold.
     - high
     - The control store's port registers and the FIFO write address and
       data have no reset, and the FIFO write enable clears synchronously.
       In reset the configured flag and the write request are clear, so
       both ports go idle at the next edge (specification, section 5).
     - test=reset_write, run inside test=reset_smp, which asserts the reset
       0.3 ns after write edges of both macros and then decodes a frame under
       the program loaded before; the project's macro hold check
       (scripts/macro_hold.py) watches the write-port inputs for 1.38 ns
       after every write edge on the RTL and the netlists (fails before the
       fix at 0.300 ns on all three macros)

   * - S16
     - rst_smp_n asserts a few nanoseconds before the clk_smp edge that
       registers a control-store write. The port registers have no
       reset, but their address, data and mask inputs come from registers
       that the reset tree clears, along paths of other delays than the
       write enable's. On release 1.4's placed database at the slow corner
       an address input changed 3.4 ns after the assertion and the write
       enable's input only 5.3 ns after it, so an assertion in the span
       between, before the edge, registered the write with some address,
       data or mask bits already cleared, and it landed on another word or
       half. The FIFO write port is built the same way and kept the order
       only through its placement.
     - high
     - The control store's enable and write enable and the FIFO write
       enable clear at the next edge under the tap of the clk_smp release
       synchronizer, a second driver of the synchronized reset on a kit
       cell that drives only those clears; each clear is the last gate
       ahead of its register. The func constraints bound the tap's path to
       2.0 ns from the synchronizer, so that the flow buffers it
       (specification, section 5).
     - the project's reset order check (scripts/reset_order.tcl), which
       times the latest clear of each port's enables against the earliest
       change of its other registers' inputs from the assertion at the
       slow, typical and fast corners; it fails on release 1.4's placed and
       final databases (control store) and passes on release 1.5's final
       layout
   * - S17
     - In shift mode clk_scan reaches both trees through the test muxes.
       The flow gave the clk_scan port a size-1 buffer, since func defines
       no clock on it, and the trunk's last buffer stood beside the tree
       builder's root buffer. Release 1.5's clk_smp tree was reached by
       clk_scan at 2.844 ns at the slow corner, over the 2.7 ns limit that
       holds in both modes, while the skew table judged func only
       (2.696 ns). Releases 1.0 to 1.4 missed it the same way.
     - high
     - The tree stage removes the clk_scan port buffer and ends each trunk
       in the buffer before its tap (specification, section 6.6).
     - the skew-table check, which judges both modes and fails on release
       1.5's database; run R36 (2.629 ns in func, 2.633 ns in shift)
   * - S18
     - The router's antenna check reads the SRAMs as abstracts, and the
       kit's deck counts a driver's diffusion for metal that only a higher
       layer joins. Measured on the GDS with the SRAM layouts, two gates
       inside the FIFO's low macro behind A_ADDR[8] reached a cumulative
       ratio of 235.3, and two gates that an SRAM output drives 200.3,
       against 200. Releases 1.0 to 1.6 were not measured so.
     - high
     - A diode beside each SRAM input and beside each cell that an SRAM
       output drives, kept by every later edit (specification, section
       7.4).
     - the antenna-strict check, which fails on release 1.6's GDS; run R40
       (no gate over 200)

   * - H1
     - The frozen goal of release 1.3 counts only the tie nets. The ECO
       frees every net with a Metal1 or Metal2 wire or a via within a
       micron of a new cell, so the router changes more nets than the goal
       allows, and the check fails on a sound ECO, or a goal with a margin
       hides nets that the router moved without cause.
     - medium
     - The plan counts the freed nets on release 1.2's database by the
       stage's own rule and sets nets_rerouted to the tie nets plus those
       (740 + 415 = 1,155); the stage routes exactly those nets afresh and
       holds every other wire (Specification, section 12.5).
     - frozen and goals checks of run R27's sign-off run, which also
       print the figure

   * - H2
     - A spare flop with its clock pin tied low is a new sink of the clock
       tree, so the frozen clock_tree check fails release 1.3 although no
       clock cell, place or wire changed; listing the whole spare set as an
       exception would hide a spare gate that lands on a clock net.
     - medium
     - One pattern, spare_*_dff, names the flops alone under
       frozen.except. cells_added then leaves the flops out, and its goal is
       the plan's cells less the 148 flops (3,108).
     - frozen check of run R27 (clock_tree: the exception allows the 148
       flops); the clock-wire report of R27 (no clock net's wires differ)

   * - H3
     - A rehearsal that legalizes, refills or adds a diode changes the base
       layers, so it cannot show that the spares serve a metal-only fix,
       and a rehearsal on a net without slack fails for its own reasons.
     - medium
     - flow/spare_rehearsal.tcl moves, sizes and adds nothing, keeps the
       fill, splices the inverter pair into a two-pin net with at least 2 ns
       of setup slack near the module and stops on any antenna violation;
       the scratch configuration keeps base_layers.
     - make spare-rehearsal on R27's build (run R28)

   * - H4
     - A later fix that hangs a spare flop on a full leaf breaks the fanout
       limit of 8, on a schedule tap it takes the skew outside the schedule
       from 0.461 ns to about 0.8 ns, and on one of the latest leaves it
       raises the insertion delay, now 2.655 of 2.7 ns (run R29).
     - high
     - Only leaves with fewer than eight loads, no tap or scheduled
       register, and a latest arrival 50 ps below their clock's latest
       count as usable; the spare-cell map gives each flop's nearest usable
       leaf and the roots within reach (Specification, section 12.2).
     - the rehearsal's skew table and clocks check (run R28), with the flop
       on its mapped leaf

Later changes to the architecture are checked the same way and added to this
table.
