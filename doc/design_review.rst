.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

==========================
Blustery-ECR design review
==========================

.. sectnum::
   :suffix: .

The architecture of Blustery-ECR was reviewed before any design work by reviewers
who had no part in it and worked from the requirements and the architecture
description alone. Each finding gives a failing case worked through that
architecture. The architecture was then fixed, and the specification carries the
fixes. A second review of the architecture added five cases. The compact
outline, the respin of release 1.3 and the metal-only ECO of release 1.3.1 were
later reviewed in the same way, and the mends of release 1.4 after their RTL
was written.
Each row below names the failing case, its severity, the fix or the reason for
none, and the test or run in this repository that covers it. The testbench runs
each test once with a seed of its own, and a row names the test by its argument
(``test=workload`` stands for the run ``test=workload,seed=1``).

Review of the architecture
==========================

The findings of the first review are listed below. Severity is serious where the
case breaks a requirement in normal use, and minor where it breaks one only in a
corner or in the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Reads had priority over writes. A pass fill reads a ring every cycle for
       about 50 cycles, the write stage stalls, about 21 samples arrive meanwhile,
       and a FIFO sized for one stall overflows.
     - Writes win. A ring takes at most one write in four cycles, so a read waits
       at most one cycle, and the FIFO depth follows from the clock ratio
       (specification, sections 5.1 and 13.2).
     - ``test=workload``: four channels replayed during full-rate capture,
       ``FIFO_OVERFLOW`` 0, and the wake assertion of ``ecr_top``
   * - O2, L4
     - serious
     - Ring read-back and counter clears at idle go through the read side, whose
       gate is closed, so no result is registered, ``csr_ack`` never rises and the
       register port hangs.
     - The read-side gate opens for read-back and read-side counter access until
       the result is registered (specification, section 9.3).
     - ``test=registers``: read-back of all eight rings and clears of the
       read-side counters at idle, data and ``csr_ack`` checked
   * - O3, L1
     - serious
     - The tag was ``count[7:0]`` and the address ``count[10:0]``, so a word whole
       laps old carried the expected tag. The two rings froze different ranges,
       and a report right after a release or a one-stream reset took stale words.
     - 19-bit count, tag from bits 18 to 11 of the aligned count, one address range
       in both rings, a per-channel bound of present words, tag check on every
       replayed word (specification, sections 4.4, 5.2 and 6.2).
     - ``test=freeze`` and ``test=reset_alone``: reports just after a release
       and after a ds or us reset dropped as stale. ``test=workload``: read-back
       of each frozen window, ``TAG_MISMATCH`` 0. The bound monitor
       (``make check-release-bound``) at every release and cancel, with the
       release sweep of ``test=release`` and the capture stop sweep of
       ``test=cancel``
   * - L2
     - serious
     - Each stream started at its own first channel-0 sample, so the pairing of the
       two streams moved by one sample from start to start, and with it the offset.
     - The upstream stream starts from the downstream start event, the interval
       is reported in ``START_DELTA``, and the one-sample uncertainty is stated
       (specification, section 4.2).
     - ``test=alignment``: five capture starts at different ds and us phases,
       ``START_DELTA`` and the pairing checked
   * - L3
     - serious
     - A release 2 us into a pass let writes resume at 4.9 times the read rate, so
       window words 205 to 558 were overwritten before the pass read them.
     - A release during a pass takes effect when the pass ends, and reports for
       the channel are dropped until then (specification, section 6.4).
     - ``test=release``: release in mid-pass, every output checked, reports held
       until the pass ends and stale after it
   * - L5
     - serious
     - ``core_rst_n`` during a read cleared the read data while the acknowledge was
       crossing, and ``reg_rst_n`` during a long access left a stale acknowledge
       that completed the next request with old data.
     - Read-data holding register without reset, the core side discards a result
       that a register reset cut, no request served while either side is in reset
       (specification, section 10.2).
     - ``test=reset_handshake``: each reset in each cycle of a transfer between
       clocks. ``test=reset_alone``: an access right after each reset ends
   * - B2
     - serious
     - A partition at 78 ps of internal skew and a trunk at 24 ps of spread gave
       102 ps between regions, over the 100 ps block-wide limit.
     - 100 ps shared as 25 ps of trunk spread, 5 ps of mean mismatch and 70 ps
       inside a region (specification, section 13.5).
     - clock report of the routed top with its partitions
       (``make top-clock-report``): trunk arrival and spread, each region's
       insertion and skew, block-wide skew
   * - B3
     - serious
     - A stage of 800 ps of logic misses. After uncertainty, skew, variation,
       clock-to-output and setup, 722 ps are left inside a partition and 675 ps
       between regions.
     - Targets of 700 ps of logic inside a partition and 650 ps of logic and wire
       between regions, multipliers in at least two stages (specification,
       section 13.4).
     - placed timing at SS of both levels, recorded in the run records, then
       sign-off slack and flat timing across the hierarchy
       (``make check-flat-timing``)
   * - O5
     - minor
     - The kit's model of ``fakeram7_2048x39`` ORs each write into the stored word,
       so after one lap every word read back decodes as an ECC error.
     - The project's own model of the macro is used in every simulation
       (specification, section 14).
     - ``test=workload``: capture for more than one lap of every ring, then
       read-back and ECC counters checked
   * - L6
     - minor
     - Words that had passed the suppression check were written after the freeze,
       so a window whose oldest word was near overwrite lost it.
     - Freeze and suppression act in the same cycle, and a report whose oldest word
       is within the write pipeline of overwrite is dropped (specification,
       sections 5.3 and 6.2).
     - ``test=freeze`` and ``test=wrap``: reports one word either side of the
       overwrite limit, with the streams idle and running
   * - B4
     - minor
     - The architecture held every gap between a macro and the die edge to 12 um, but the
       ring bank leaves a band of 67 to 79 um above the south edge.
     - The 12 um rule holds for channels between macros. The band is a declared
       placement region, and the bank sits against the west edge (specification,
       section 14).
     - the top's macro placement script, which places every channel at 11.9 um
       or less and the band as a region, and the placed floorplan in the run
       records. The partition's floorplan check in CI (``make check-floorplan``).
   * - O4, B1
     - none
     - The full tree latency of about 600 ps was charged against the 500 ps
       budget of the replay link, giving -180 to -290 ps.
     - No fault. Port budgets count from the mean clock arrival at the port
       registers, so the latency cancels. Each port group's registers arrive
       within 30 ps of their mean on one leaf near their pins.
     - sign-off timing of the port budgets and of the clock arrival at port
       registers, both corners

The top's share of the IR drop could not be checked in the first review, because
the architecture gave no supply feed. The top's supply pins are now its M9 straps, fed on a
50 um grid (specification, section 14).

Second review
=============

A second review of the architecture added the cases below. Each held for it, and
each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The count from which words are present was compared as a plain number. Once
       the 19-bit count wraps, after 5.12 ms, nearly every valid report looks older
       than it and is dropped, and a signed compare fails for half of each lap.
     - The bound is compared modulo 2^19 and retires after 2048 further words in
       its stream, when every address has been rewritten (specification, section
       5.2).
     - ``test=wrap``: upstream aligned count started 1000 below the wrap, an
       active bound, then a retired one. The message model wraps a scaled count.
   * - R2
     - serious
     - The demodulator knows only raw upstream counts, while the controller froze
       aligned ones. With an offset of +200 the last 200 samples of the burst were
       missing, with no error counted. No port showed which sample was count 0.
     - Reports carry the raw count and the controller adds the channel's applied
       offset. ``usin_zero`` marks upstream sample 0 at a fixed latency
       (specification, sections 4.5 and 6.1).
     - ``test=alignment``: raw report counts with offsets of -3 to +600, counts
       taken from ``usin_zero``, every output checked
   * - R3
     - serious
     - With a large offset, a report arrived before the lagging stream had written
       the window. The freeze suppressed those words at once, so the window kept
       the previous lap and the burst was cancelled against the wrong reference.
     - Each stream closes the window once it has written count ``N``, suppression
       in a stream covers only newer words until then, and the pass waits until
       both streams close (specification, sections 5.3 and 6.5).
     - ``test=alignment``: offset +600 with a report 300 samples ahead of the
       downstream stream. The message model closes each stream on its own.
   * - R4
     - serious
     - An offset set after the start left words aligned under the old value in the
       ring. A report reaching across the change was accepted, and the canceller
       adapted on pairs 40 samples apart with correct tags.
     - The offset crosses to ``us_clk`` as one word, applies between two samples
       and travels with every word. A changed offset sets the upstream bound at
       its first word (specification, sections 4.3 and 5.2).
     - ``test=alignment``: offset changed during capture, a report across the
       change dropped as stale and the next one accepted
   * - R5
     - serious
     - The reset synchronizer's asynchronous clear reached the handshake flops in
       mid-cycle, so some took the reset at one edge and some at the next. The
       unreset read-data register could then load unrelated data that the
       register port returned as a completed read.
     - Two plain flops follow each reset synchronizer, every functional reset comes
       from the second, and the minimum reset lengths count them (specification,
       section 10).
     - ``test=reset_handshake``: ``core_rst_n`` in each ``core_clk`` cycle of a
       read, the acknowledge crossing included, read data checked

Review of the compact outline
=============================

The compact outline of release 1.1 changes the floorplan, so it was reviewed as
the architecture was. The plan's own reading found rows C1 to C4 before the
outline was derived. One reviewer with only the requirements and the new
floorplan section (specification, section 14.1) then hunted budget faults and
found rows D1 to D5. The rows are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Outlines that filled the core height with partitions left the 61 east
       ports no edge beside the rows, since no horizontal signal layer crosses a
       partition.
     - An east strip of 17.28 um under the lower partition row holds the ports,
       their registers and the replay output stage (specification, section
       14.1).
     - the top's floorplan check of the compact variant (east ports under the
       lowest partition) and the sign-off timing of the port budgets of
       ``ecr_top-compact`` at both corners
   * - C2
     - serious
     - Four partitions stacked in one column need a pin channel beside each pair
       of rows, and the die falls below an aspect of 1.45.
     - Two columns of upright partitions. A column of four is 435 um tall
       against 290 um of width (specification, section 14.1).
     - the outline derivation in the specification, section 14.1
   * - C3
     - minor
     - Pooling the top's cells over the whole band hid a capture region at 73%
       utilization beside its pins.
     - Each region is sized from its own cells of release 1.0's placement at no
       more than 45%. Capture takes 3,213 um2 for 930 um2 of cells.
     - the region utilizations of the compact top's placement report and its
       global-route overflow and congestion report (runs/compact.rst)
   * - C4
     - minor
     - Example partition shapes of 6,527 and 6,552 um2 broke the partition's
       area goal of 6,513 um2.
     - The partition is 63.94 x 101.79 um (6,508 um2), snapped to sites, rows
       and M5 pitches, at 58.3% of its core with release 1.0's cells.
     - the goals ``die_area_um2`` and ``utilization`` of the
       ``ecr_canceller-compact`` sign-off
   * - D1
     - minor
     - If the partitions' inputs could reach the channel between the rows only
       through its west end, 564 input nets would need 130% of the channel's
       433 horizontal tracks.
     - No fault in the layout, because the router also brings inputs up over the
       lower row on M7 and drops them into the channel, as in release 1.0. The
       specification now says so.
     - global-route overflow, the congestion report and the routed DRC of the
       compact top (runs/compact.rst)
   * - D2
     - minor
     - The partition column at 223.88 um is not on the top's M5 track grid, so
       the text that both columns stand on the pin tracks did not hold as
       written.
     - The macro placement snaps the east column so that the partition pins stand
       on the top's M5 tracks, and the west column abuts it, since the width is a
       whole number of pitches. The channel to the bank becomes 11.55 um.
     - the macro placement log and the top's floorplan check (widest channel)
   * - D3
     - minor
     - The static drop was said to fall with the smaller die, but the feed
       points stay 50 um apart, and the top's cells are 1.5 times denser.
     - The specification now estimates the drop from the density, at most about
       1.6% of the top's 2.0% share.
     - the static IR check of the ``ecr_top-compact`` sign-off
   * - D4
     - minor
     - Figures of the derivation were off: the farthest gate is 276 um from the
       root, the read side has about 7,300 um2 outside the regions and pair
       channels, the aspect passes 1.55 below a strip of 8.6 um, and a column of
       four is 435.2 um tall.
     - Corrected in the specification, section 14.1.
     - the clock report of the compact top (gate arrivals and spread)
   * - D5
     - none
     - Balanced at the slow corner, trunk padding that is mostly cell delay could
       open the spread to about 17 ps at the fast corner.
     - No fault, 17 ps is inside 25 ps. The clock report now also gives the gate
       arrivals and their spread at the fast corner, against the same limits.
     - the clock report of the compact top and of release 1.0, fast corner

Review of the release 1.3 respin
================================

Release 1.3 changes the scan chains of both levels, adds spare cells and folds
release 1.2's change into the RTL, so it was reviewed as the architecture was.
One reviewer with only the requirements and the architecture's section on the
respin hunted faults before that section was filed, and found the rows below.
Their numbers R1 to R5 are this section's own and do not refer to the second
review.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Chains that crossed clock domains (``ds_clk``, ``us_clk`` and
       ``reg_clk`` flops on one port) shift correctly only while the clocks run
       in phase. A chip built for release 1.2 may drive ``ds_clk`` and
       ``us_clk`` in shift from separate sources. With the ``us_clk`` edge late
       by more than the hold margin, the first ``us_clk`` flop takes the value
       launched in the same cycle, the chain loses a stage and every pattern
       is off by one bit. A lockup latch only narrows the failing phase range.
     - Every chain stays inside one clock domain, with the shift clocking of
       release 1.2. The top's ``core_clk`` flops go in segments of about 166
       in front of the 16 partition chains and the rest, about 1,347, on port
       16, so the longest chain stays under 1,400 flops (specification,
       section 12).
     - scan flush through every chain (``make check-scan``), with the chain
       lengths from the stitched netlist, and shift-mode hold at the fast
       corner in the sign-off of both levels (run release-1.3)
   * - R2
     - minor
     - The spare mix named a multiplexer, and the kit has no mux cell at any
       threshold voltage.
     - An ``AO22x1`` with an inverter of the mix stands in (specification,
       section 13.11).
     - the spare list of each level in the hand-off views, and the record of
       run release-1.3
   * - R3
     - minor
     - Spare flops sit on no chain. The scan rule puts every flop but the
       reset synchronizers, the first synchronizer stages and the rings on a
       chain, and the CI chain check fails on every other flop.
     - Spare instances carry the prefix ``spare_g`` and their group number,
       and the chain checks exempt that prefix and no other name
       (specification, sections 12 and 13.11).
     - the CI floorplan and scan check, with its failing cases
       ``make check-floorplan-spare-fails`` (a functional flop off a chain
       fails and a spare flop does not) and ``make check-scan-fails``
   * - R4
     - minor
     - The plan said that releases 1.1 and 1.2 share one base layout, but
       release 1.2's ECO placed 361 cells in free sites, so it changed the
       base layers.
     - Release 1.2 is stated as an all-layer ECO on release 1.1's routed top
       (specification, section 14.2).
     - the record of run release-1.2 (cells added, every layer)
   * - R5
     - minor
     - A lockup latch transparent low in the top before a partition's
       ``scan_in`` releases its data after the falling edge, past the
       partition's shift input budget of 4 ns. One inside the partition on its
       own clock is open in the low phase and does not stop a value from the
       top that arrives before a late partition edge.
     - No latch is used. Every crossing of a clock region on a chain, the top
       into a partition above all, is closed by hold margin proved at the fast
       corner in mode ``shift``, and the specification no longer claims
       latches (specification, section 12).
     - shift-mode sign-off of both levels at the fast corner, and flat timing
       in mode ``shift`` across the boundary (``make check-flat-timing``)

Review of the metal-only ECO of release 1.3.1
=============================================

Release 1.3.1 builds a register-map change from the top's spare cells on
release 1.3's routed top, so it was reviewed as the architecture was. One
reviewer with only the requirements and the architecture's section on the ECO
hunted faults before that section was filed, and found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The ``[frozen]`` layers of the sign-off configuration named the layers
       that the ECO changes (M1 to M4, V1 to V3). The check holds unchanged
       the layers that it names, so it would fail on the rewired layers and
       never compare M5 to M9, which carry the metal-only claim.
     - The list names the layers that must stay unchanged (V0, V4 to V8, M5
       to M9). The changed layers and masks are stated in the specification,
       section 14.4, and in the record of the ECO.
     - the ``[frozen]`` check of the release 1.3.1 sign-off against release
       1.3's final top (19 of 19 items in run release-1.3.1), and the ECO route
       record (touched nets, their layers and the layers changed)
   * - E2
     - serious
     - Clock nets route on M4 and up (M4 horizontal, M5 vertical), so the
       leaf that takes the spare flop has M5 wiring. Ripping it up and routing
       it again, as the architecture's ECO steps did for a changed net,
       changes M5 and V4, and so does a touched signal net already on M5. The
       architecture treated this as a matter of routing capacity.
     - Every touched net is named with its layers before routing. A net that
       gains a pin keeps its wiring and gains wire on M2 to M4, and every
       untouched net is held. The leaf keeps all 87 of its wiring statements
       and gains 8, so M5 and V4 stay as in release 1.3 (specification,
       section 14.4).
     - the ``[frozen]`` check of the release 1.3.1 sign-off (V4 and M5
       held), and the ECO route record
   * - E3
     - serious
     - The spare check fails every spare whose inputs are off its tie net,
       whose output drives a net or whose flop clock is off a tie, and the
       views stop on it, so release 1.3.1 would get no views. It would also
       still count the used cells as spares.
     - The check reads the ECO's list of used spare pins, counts and spaces
       only the unused spares, confirms that each used one is wired as
       listed, and reports what each group still holds.
     - the spare check of release 1.3.1's top with the list (368 of 374
       unused, each used spare wired as listed, in run release-1.3.1), and its
       failing cases in CI, ``make check-spares-fails`` (a used spare left off
       the list, a used spare wired otherwise than listed, a listed spare that
       the layout lacks)
   * - E4
     - minor
     - An OR of the 16 count bits, with only QN at hand, takes about eight
       first-level gates from four groups and five or six levels, about 500
       to 800 ps before the read multiplexer by the library tables, and
       leaves the register bank's region almost without spares.
     - The RTL builds a sticky flag that equals "count not 0", from six
       spares of group g07 (a flop, AOI22, NOR2, AO22, OAI22 and an
       inverter).
     - the assertion ``pass_ended_is_count`` in every cycle of the patched
       bench, ``test=registers`` (a ``STATUS`` read with each clear timed
       against a pass end) and ``test=pass_ended`` (passes on all four
       channels between two ``STATUS`` reads, ``core_rst_n`` during a write
       to ``PASS_DONE``)

Review of the mends of release 1.4
==================================

Release 1.4 mends two faults of the RTL of releases 1.3 and 1.3.1 in a new
layout of the top (specification, section 14.5). One reviewer with the
requirements, the architecture, the specification's sections on report
acceptance, tap access, gate enables and resets, and the patch of the RTL
worked cases through the mends after the patch was written, and ran some of
them in a simulation of the changed units of its own. It found no fault in
the mends' logic and the rows below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The testbench patch of release 1.4 was still release 1.3.1's, so
       nothing reached the new wait of the sequencer, its two exits on a
       cut or the reset history of the report decision.
     - The patch gains a case for each fault, each seen to fail on release
       1.3.1's RTL.
     - ``test=reset_alone`` (``reg_rst_n`` while a ``TAP_IM`` read waits
       for a pass, with ``rp_ready`` low and high) and ``test=start_reset``
       (a report one edge before ``ds_rst_n`` and one before ``us_rst_n``
       falls, replayed after the restart)
   * - F2
     - minor
     - With a cut ``TAP_IM`` read outstanding on channel 0, a read of
       ``MU[1]``, whose channel runs no pass, waits until channel 0's pass
       ends, while the interface gave every access to a partition without a
       pass 20 ``reg_clk`` cycles and the next request after a reset normal
       service.
     - Release 1.4 gave the wait in its documents. Release 1.5 gives each
       partition its own request registers (specification, section 14.6),
       so only an access to the partition that holds the cut one waits.
     - ``test=reset_alone`` (``test_tap_wait_others``) from release 1.5 on
   * - F3
     - minor
     - The copy of the channel's presence ANDed the stream state of one cycle
       back, and the decision ANDs that of two cycles back. The copy is made
       only in the cycle before the decision, so both terms stand for the
       same cycle and the first gate served no function.
     - The copy takes the presence alone.
     - equivalence and the rtl check in the sign-off of release 1.4
   * - F4
     - minor
     - The specification said the second mend alone fits one spare set, but
       a set holds one flop and the mend needs two.
     - It names two sets in two groups.
     - none, a figure of the text

Review of the mend of release 1.5
=================================

Release 1.5 gives each partition its own set of request registers
(specification, section 14.6). One reviewer with the requirements, the
architecture, the interface's sections on the register port, partition
accesses and resets, the specification's sections 10.2, 14.5 and 14.6 and the
patch of the RTL worked cases through the mend after it was written. It ran
them in a testbench of its own around ``ecr_regs`` and four partitions, which
checks the partition's port rules in every cycle: cuts held on three
partitions at once, cuts in both wait states, an access to the held
partition swept across its pass end, ``core_rst_n`` among the cuts, and eight
random runs of 1,500 accesses. It found no fault in the mend's logic and the
rows below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 32 30 22

   * - ID
     - Sev.
     - Failing case
     - Fix
     - Covered by
   * - F5
     - minor
     - The testbench patch had no case that fails on release 1.4's RTL. Its
       20-cycle check skips every partition access, so a return to the
       shared registers would pass the bench.
     - The patch gains a case with a bound on each access to another
       channel after the cut, seen to fail on release 1.4's RTL.
     - ``test=reset_alone`` (``test_tap_wait_others``)
   * - F6
     - minor
     - The specification said that after the cut an access to any other
       partition is served at once, which is false where that partition
       runs a pass of its own (a read of ``MU[3]`` waited 2,858 ``reg_clk``
       cycles in a random run).
     - Section 14.6 says such an access is served as if the cut request
       were not there, as the interface does.
     - none, a sentence of the text
