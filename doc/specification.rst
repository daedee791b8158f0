.. ============================================================================
.. specification.rst : design, floorplan and clocking of the block
.. ============================================================================

==========================
Blustery-ECR specification
==========================

.. sectnum::
   :suffix: .

Blustery-ECR is the echo capture and replay engine of a full-duplex cable node
receiver. It captures the downstream reference and the upstream receive samples
of the four upstream channels into rings protected by SEC-DED. When the
demodulator reports a failed burst, the block freezes the window of samples that
ends at the burst's last sample in both rings of that channel. On command it
replays the window through a delayed-LMS echo canceller, one per channel, and
sends the cancelled samples out on one replay link. The block is built in ASAP7
at 1.0 GHz.

The ports and registers are specified in the interface description. The clocks,
resets, port budgets, supply and views seen by the chip are given in the
integration notes.

Main figures
============

The figures below are the block's targets. Every later section derives from them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Core clock
     - ``core_clk``, 1.0 GHz, from the node PLL
   * - Stream clocks
     - ``ds_clk`` (downstream DSP) and ``us_clk`` (upstream ADC front end, its
       own PLL), 409.6 MHz each, four channels time-multiplexed
   * - Register clock
     - ``reg_clk``, 100 MHz
   * - Channels
     - four upstream OFDMA channels of 96 MHz, 102.4 Msps each
   * - Rings
     - eight, one per channel and stream, 2048 words of 39 bits, 20 us each
   * - Window
     - 512 outputs from ``511 + TAPS`` words (567 at 56 taps)
   * - Canceller
     - ``TAPS`` complex taps per channel, 40 to 56 accepted, set to 56
   * - Pass
     - ``512 * TAPS`` cycles plus fill, four channels in parallel
   * - Cells
     - about 124,000: 27,000 per partition and 16,000 in the top
   * - Corners
     - setup at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - Idle power
     - standard-cell power with capture running and no pass at most 15% of
       full load

The block keeps two invariants. Words at one ring address carry the same
timestamp once the channel's alignment offset applies. A frozen window survives
until it is released.

Units and data flow
===================

The design has two levels. The top ``ecr_top`` holds capture, the rings and their
control, and four instances (``u_canceller_0`` to ``u_canceller_3``) of the
partition ``ecr_canceller``, which is hardened once. The sizes and word widths
are set in the package ``ecr_pkg``.

The units of the top are listed below in the order of the data flow, from west
to east.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Clock
     - Function
   * - ``ecr_capture`` x2
     - ``ds_clk`` or ``us_clk``, then ``core_clk``
     - input register, per-channel 19-bit count, upstream alignment, Gray-pointer
       FIFO into ``core_clk``
   * - ``ecr_secded_enc`` x2
     - ``core_clk``
     - (39,32) SEC-DED over ``{tag, I, Q}``
   * - ``ecr_ring_write``
     - ``core_clk``
     - ring address and tag, write suppression in frozen windows, ring port
       arbitration
   * - ``ecr_ring`` x8
     - ``core_clk``
     - wrapper of ``fakeram7_2048x39``, one per channel and stream
   * - ``ecr_secded_dec`` x8
     - ``core_clk``, read side
     - correction of one bit, detection of two
   * - ``ecr_replay_ctrl``
     - ``core_clk``
     - burst reports, freeze, release, replay, the five regional gate enables
   * - ``ecr_read_seq``
     - ``core_clk``, read side
     - window reads, tag check, pairs to the partitions, ring read-back
   * - ``ecr_regs``, ``ecr_regs_port``
     - ``core_clk`` and ``reg_clk``
     - register port handshake, configuration, status, counters, tap access, ECC
       error injection, offset transfer
   * - ``ecr_replay_out``
     - ``core_clk``, read side
     - round-robin merge of the four canceller outputs onto the replay link
   * - ``ecr_canceller`` x4
     - ``core_clk``, gated per partition
     - delayed-LMS canceller of one channel
   * - ``ecr_reset_sync``, ``ecr_sync``, ``ecr_clock_gate``,
       ``ecr_ctrl_counter``
     - each domain
     - reset synchronizers, data synchronizers, regional clock gates, saturating
       counters

Each stream arrives on its own clock with the four channels interleaved. The
capture unit counts every channel's samples and passes each sample with its count
through an asynchronous FIFO into ``core_clk``. The upstream unit first adds the
channel's alignment offset to the count. In ``core_clk`` the word is encoded,
given its ring address and tag from the aligned count, and written into the ring
of its channel and stream. Both streams write without stopping.

A burst-fail report names a channel and the raw upstream count of the burst's last
sample. The controller turns it into a window of aligned counts and freezes that
address range in both rings of the channel. A replay command starts a pass, which
reads the window from both rings in order, decodes and checks every word, and
feeds the pairs to the channel's canceller. The canceller's outputs from the four
channels are merged onto the replay link.

Word formats
============

Sample
------

A sample is ``{I[11:0], Q[11:0]}``, 24 bits, each part in two's complement. The
same format is used on ``dsin_data``, ``usin_data`` and in every word below.

FIFO words
----------

Each capture FIFO holds eight words. The downstream word has 46 bits and the
upstream word 57, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Field
     - Downstream bits
     - Upstream bits
     - Meaning
   * - ``data``
     - 23:0
     - 23:0
     - sample
   * - ``count``
     - 42:24
     - 42:24
     - count of the sample, aligned in the upstream word
   * - ``chan``
     - 44:43
     - 44:43
     - channel
   * - ``offset``
     - none
     - 55:45
     - offset that aligned this word
   * - ``first``
     - 45
     - 56
     - 1 on the first word of the channel after a capture start

Inside ``core_clk`` both words are handled in the upstream layout, with the
downstream word's ``offset`` field zero.

Ring word
---------

A ring word has 39 bits. Its low 32 bits (``data32``) are the data that the code
protects.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - ``Q``
     - 11:0
     - sample, quadrature part
   * - ``I``
     - 23:12
     - sample, in-phase part
   * - ``tag``
     - 31:24
     - bits 18 to 11 of the aligned count
   * - ``check``
     - 38:32
     - SEC-DED check bits ``c[6:0]``

SEC-DED code
------------

The code is an extended Hamming (39,32) code over ``d[31:0] = data32``. Data bit
``j`` (0 to 31) takes Hamming position ``pos(j)``, the ``(j+1)``-th integer from
3 upward that is not a power of two. The positions are therefore 3, 5, 6, 7, 9 to
15, 17 to 31 and 33 to 38.

Check bit ``c[i]``, for ``i`` from 0 to 5, is the XOR of every ``d[j]`` whose
position has bit ``i`` set. Check bit ``c[6]`` is the XOR of ``d[31:0]`` and
``c[5:0]``, so the whole 39-bit word has even parity. The data bits in each check
bit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check bit
     - Data bits
   * - ``c[0]``
     - 0, 1, 3, 4, 6, 8, 10, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30
   * - ``c[1]``
     - 0, 2, 3, 5, 6, 9, 10, 12, 13, 16, 17, 20, 21, 24, 25, 27, 28, 31
   * - ``c[2]``
     - 1, 2, 3, 7, 8, 9, 10, 14, 15, 16, 17, 22, 23, 24, 25, 29, 30, 31
   * - ``c[3]``
     - 4, 5, 6, 7, 8, 9, 10, 18, 19, 20, 21, 22, 23, 24, 25
   * - ``c[4]``
     - 11 to 25
   * - ``c[5]``
     - 26 to 31
   * - ``c[6]``
     - all 32 data bits and ``c[5:0]``

A word ``{c', d'}`` read from a ring is decoded with the syndrome
``s[5:0] = c'[5:0] XOR check(d')`` and the parity ``p``, the XOR of all 39 bits.
The outcomes are given in the next table. Single errors, including those in a
check bit, count in ``ECC_CORR``, and double errors in ``ECC_UNCORR``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - ``p``
     - ``s``
     - Outcome
   * - 0
     - 0
     - clean, data passed as read
   * - 1
     - 0
     - single error in ``c[6]``, data passed as read
   * - 1
     - 1, 2, 4, 8, 16 or 32
     - single error in check bit ``c[log2 s]``, data passed as read
   * - 1
     - ``pos(j)`` for some ``j``
     - single error in ``d[j]``, which is inverted
   * - 1
     - 39 to 63
     - double error, data passed as read
   * - 0
     - not 0
     - double error, data passed as read

Burst report and replay word
----------------------------

A burst-fail report on ``bf_report`` is ``{chan[1:0], 11'b0, raw_count[18:0]}``,
with the channel in bits 31:30. The count is the raw upstream count of the burst's
last sample, the count that the demodulator sees from ``usin_zero`` onward (section
4.5).

A word on the replay link, ``rp_data``, is ``{chan[1:0], I[11:0], Q[11:0]}`` of one
cancelled sample.

Capture
=======

Sample order and counts
-----------------------

Each stream carries one sample per valid cycle, with the channels in the order 0,
1, 2, 3, 0 and so on. At full rate the valid is high in every cycle of
``ds_clk`` or ``us_clk``, and idle cycles may come between samples. The order is
assumed and not checked.

Each stream keeps a raw 19-bit count per channel, the number of that channel's
samples since the stream's capture start. The first sample of channel ``c`` after
the start has count 0. The count wraps modulo 2^19, every 5.12 ms.

Capture start and pairing
-------------------------

Capture is enabled by ``CTRL.capture_en`` in ``core_clk``. The downstream stream
runs while its synchronized copies of ``capture_en``, of the upstream domain's
reset state and of the core's reset state all allow it. It starts at the first
channel-0 sample that it accepts while running. That sample is count 0 of channel
0, and channels 1 to 3 start at their next sample.

The downstream stream signals its start by the level ``ds_started``, which is
synchronized into ``us_clk``. The upstream stream starts at its first channel-0
sample after it sees ``ds_started`` and stops as soon as the level falls. Either
stream stops when its run condition drops. A later start counts from 0 again.

The two streams are asynchronous, and ``ds_started`` reaches ``us_clk`` through a
two-flop synchronizer whose delay varies by one ``us_clk`` period with the phase
of the clocks. An upstream channel-0 sample that arrives near that boundary is
count 0 after one start and is skipped after another. The upstream sample paired
with downstream count 0 is therefore uncertain by one channel sample (9.77 ns)
from one capture start to the next. The alignment offset is set after the start,
for the pairing that occurred. Two figures show that pairing. ``START_DELTA`` holds
the ``core_clk`` interval between the two streams' first words at the write stage,
and ``usin_zero`` marks upstream count 0 at the port.

Alignment offset
----------------

Each channel has a signed 11-bit offset in ``OFFSET[c]``, held in ``core_clk``. The
upstream stream adds it to the raw count: ``aligned = raw + sext(offset)`` modulo
2^19. The downstream aligned count is its raw count. A downstream sample with
count ``m`` is then paired with the upstream sample of raw count ``m - offset``.

A write to ``OFFSET[c]`` marks the channel dirty. A transfer unit sends
``{chan, value}`` to ``us_clk`` by a toggle request and acknowledge, one channel
at a time, and holds the channel and value stable while the transfer is in flight.
The upstream side applies the 11-bit value as one word at one edge, between two
samples of that channel, so every word before that edge carries the old offset and
every word after it the new one. Every upstream FIFO word carries the offset that
aligned it.

A channel written again while its transfer is in flight stays dirty and is sent
again with the newest value. After a reset of ``us_clk`` or of ``core_clk`` every
channel is marked dirty, so the upstream side receives the values held in
``OFFSET`` again. ``core_rst_n`` sets every ``OFFSET`` to 0.

Tag and address
---------------

Every word goes to the ring of its channel and stream at address
``aligned[10:0]``, with tag ``aligned[18:11]``. Words at one address carry the
same tag when they belong to the same lap of the ring. A word one or more laps old
therefore shows a wrong tag, unless it is a multiple of 256 laps (5.12 ms) old,
which the bound of section 5.2 rules out. Because the upstream count is aligned
before it is split, the downstream and upstream words at one address carry the
same timestamp within a lap.

Upstream count zero
-------------------

``usin_zero`` is a registered pulse of one ``us_clk`` cycle. It is high from edge
``k + 3`` to edge ``k + 4``, where edge ``k`` is the ``us_clk`` edge that took
upstream sample 0 (the first channel-0 sample of a capture start) from
``usin_data``. The demodulator counts the raw upstream count of every later sample
from it, and reports bursts in those counts.

Ring write
==========

Write pipeline and arbitration
------------------------------

The core side of each FIFO is popped whenever it holds a word, because the write
pipeline never stalls. A popped word passes the SEC-DED encoder and reaches the
write stage, where the suppression rule of section 5.3 is applied and the ring is
written. The controller records the word's count twice, as ``H`` at the pop and as
``W`` at the write stage.

Each ring has one port. A write has priority over a read in the same cycle, and
the read waits. Because the channels arrive interleaved and a FIFO releases at most
one word per ``core_clk`` cycle, one ring receives at most one write in four
cycles. A read therefore waits at most one cycle for its own ring. A pass reads the
two rings of its channel independently, each waiting only for its own writes, and
forms each pair behind the decoders. The two rings' writes therefore never add up
to a wait of two cycles.

A pass read has priority over a read-back read of the register port. A read-back
waits for a cycle in which its ring is neither written nor read by a pass.

Per-channel state
-----------------

For each stream ``s`` (downstream or upstream) and channel ``c`` the write side
keeps the following state. All counts are aligned counts, compared modulo 2^19,
and ``signed(a - b)`` is the 19-bit difference read in two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - ``H_s``
     - count of the newest word of the channel that entered the write pipeline
   * - ``W_s``
     - count of the newest word of the channel that passed the write stage,
       written or dropped
   * - ``present_s``
     - the stream's ``first`` word of the channel has reached the write stage
       since capture started. Cleared in both streams while capture is stopped,
       that is while ``capture_en`` is clear or the core's copy of ``ds_rst_n``,
       ``us_rst_n`` or ``core_rst_n`` is asserted.
   * - ``B_s``
     - bound, the count from which every later word of the channel is present,
       with an active flag and a count of the words passed since it was set
   * - ``applied_offset``
     - upstream only, the offset carried by the newest upstream word of the
       channel that reached the write stage

The bound is set, made active and its word count cleared in three cases:

- when a stream's ``first`` word of the channel reaches the write stage, with
  ``B_s`` equal to its count,
- at a release or a cancel of the channel's window, with ``B_s = W_s + 1`` for each
  stream, where ``W_s`` includes the word at the write stage in that cycle,
- upstream only, when a word's offset differs from that of the previous word of
  the channel, with ``B_s`` equal to that word's aligned count.

When a stream's ``first`` word or an upstream word with a new offset reaches the
write stage in the cycle of a cancel, that stream's bound is the word's own count,
because a cancel drops no word. In the cycle of a release that is not a cancel it
is one past the word, because the window may still drop it.

The word count counts the channel's words of that stream that reach the write stage
after the cycle in which the bound is set. A bound is therefore still compared 2047
words later and retires with the 2048th, because every address of the ring has then
been rewritten since it was set. A bound is never compared across the wrap of the
count.

Write suppression
-----------------

While channel ``c`` is frozen, a word of that channel with count ``X`` at the write
stage of stream ``s`` is dropped, and the counts still advance, when both of the
following hold:

- ``X[10:0]`` lies in the window's address range, from ``O[10:0]`` up to
  ``N[10:0]``, wrapping from 2047 to 0,
- ``closed_s`` is set, or ``signed(X - N) > 0``.

``closed_s`` is set when a word of the channel with ``signed(X - N) >= 0`` passes
the write stage of stream ``s`` while the channel is frozen. A stream that has not
yet written the window's own words therefore still writes them, and the words of
the next lap are dropped. A stream's ``first`` word is written even past ``N``
while ``closed_s`` is clear, because it cancels the window (section 6.3).

The freeze is seen by the first word at the write stage after the cycle in which
the report is accepted. ``W_s`` as used at acceptance includes the word at the
write stage in that cycle. The freeze and the suppression thus act in the same
cycle, and no word that passed the check before the freeze is written after it.

Freeze, release and replay
==========================

Window
------

A report for channel ``c`` with raw count ``N_raw`` gives the aligned end count
``N = N_raw + applied_offset`` of the channel. The window holds ``L = 511 + TAPS``
words, from ``O = N - (L - 1)`` to ``N``, at ring addresses ``O[10:0]`` to
``N[10:0]``. The range may wrap from address 2047 to 0. All arithmetic is modulo
2^19. One window per channel can be held.

Report acceptance
-----------------

At most one report is taken per ``core_clk`` cycle. It is checked in the cycle in
which it is taken, against the state at the start of that cycle, by the rules
below in this order. That cycle begins two edges after the edge that samples
``bf_valid``. From release 1.4 on the reset state of the streams (the core's
copies of ``ds_rst_n`` and ``us_rst_n``) counts as it stood in the cycle that
begins at the sampling edge, and ``capture_en`` as it stands in the checking
cycle (section 14.5). The word at the write stage in that cycle counts as passed,
with the presence and bound that it sets, because the freeze reaches only the
words after it. The first rule that matches drops the report and counts it in its
counter.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Report dropped when
   * - ``DROP_HELD``
     - the channel holds a window, or a release of the channel is pending
   * - ``DROP_STALE``
     - for either stream, ``present_s`` is clear, or the bound is active and
       ``signed(O - B_s) < 0``
   * - ``DROP_OVERRUN``
     - for either stream, with ``a = signed(N - H_s)``, ``a >= 2048`` (the end
       lies more than a ring ahead of the stream) or ``a <= L - 1 - 2048`` (the
       oldest word is within the write pipeline of being overwritten)

A report that no rule drops freezes the channel. ``N`` and ``O`` are stored, and
``closed_s = (signed(W_s - N) >= 0)`` is set for each stream. A stream whose write
stage has not yet reached ``N`` goes on writing the window's words until it does
(section 5.3).

Window cancel
-------------

A window that a stream has not closed can no longer fill in three cases:

- a stream's ``first`` word of the channel, which starts a new capture epoch,
  reaches the write stage of stream ``s`` while ``closed_s`` is clear,
- an upstream word of the channel whose offset differs from the offset that
  aligned the report reaches the write stage while the upstream stream has not
  closed the window,
- ``CTRL.capture_en`` is cleared, which stops both streams.

The window is then freed, any pending replay of the channel is dropped, the bounds
are set as at a release, because words of the next lap were dropped while it was
frozen, and ``WINDOW_CANCEL`` counts it. No word of the channel, in either stream,
is suppressed in the cycle of the cancel, because the bound set in that cycle
already counts it as written. A window closed in both streams survives
all three. A running pass is never cancelled, because a pass starts only on a
window closed in both streams.

Release
-------

``CMD.release[c]`` frees the window of channel ``c``. When no pass runs on the
channel the window is freed at once and the bounds are set as in section 5.2.
When a pass runs, ``release_pending[c]`` is set and the release takes effect in the
cycle in which the pass ends. Until then reports for the channel are dropped as
``DROP_HELD`` and replays of it are rejected. A release for a channel that holds no
window is ignored and not counted. ``core_rst_n`` releases every window.

Replay
------

``CMD.replay[c]`` asks for a pass on channel ``c``. It is accepted when the channel
is frozen and has no pass running, no release pending and no replay pending.
Otherwise ``REPLAY_REJECT`` counts one for each channel rejected. An accepted
replay whose window is closed in both streams starts the pass at once. Otherwise
``replay_pending[c]`` is set and the pass starts in the cycle after both
``closed_s`` are set. In one write of ``CMD`` the releases are applied before the
replays, so a replay of a channel released in the same write is rejected.

The states of one channel are summed up below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - State
     - Entered by
     - Left by
   * - free
     - reset, release, cancel
     - accepted report
   * - frozen, open
     - accepted report with a stream not closed
     - both streams closed, cancel, release
   * - frozen, closed
     - accepted report with both streams closed, both streams closed, pass end
     - replay, release
   * - replay pending
     - replay accepted on an open window
     - both streams closed (pass starts), cancel, release
   * - pass running
     - replay on a closed window, or from replay pending
     - pass end
   * - release pending
     - release during a pass
     - pass end, to free

A release of a channel in replay pending frees it at once, because no pass runs,
and drops the pending replay.

Pass
----

A pass on channel ``c`` reads addresses ``O`` to ``N`` in order from both rings of
the channel. Each word is decoded, and its tag is compared with the expected tag
``(O + i)[18:11]`` of window word ``i``. Each mismatching word, downstream and
upstream separately, counts in ``TAG_MISMATCH``. The pairs ``{ref, rx}``, the
downstream sample as ``ref`` and the upstream sample as ``rx``, go in order to the
channel's partition on ``smp_``, after a ``pass_start`` pulse. The partition accepts
exactly ``L`` pairs and sends exactly 512 outputs on ``out_``. The pass ends when
the replay merge takes the partition's last output, and the partition then pulses
``pass_done``. While ``rp_ready`` is low, up to two samples of the pass can still
wait in the merge's output stage (section 8) after the pass has ended, its
``pass_running`` bit has cleared, ``PASS_DONE`` has counted it and a release that
waited for it has taken effect. The window stays frozen after the pass. It can be
read back or replayed again until it is released.

The canceller
=============

Structure
---------

Each partition is a delayed-LMS canceller for one channel. It holds ``TAPS``
complex taps of 2 x 18 bits in a register file with two read ports and one write
port, one complex filter MAC and one complex update MAC, each at one tap per
cycle, an error stage, and a register delay line of ``TAPS + 2`` reference samples.
The update revisits a tap ``TAPS`` cycles after the filter read it, so the
read-modify-write loop holds no hazard while the update pipeline is shorter than
40 cycles. The filter reads tap ``k`` of slot ``j`` after the update of slot
``j - 1`` has written it.

The partition is pipelined to the stage budgets of section 13.4. The tap read
mux takes one stage, each complex multiplier at least two, and the accumulator,
rounding, error and saturation stages follow.

Arithmetic
----------

The arithmetic below is exact to the bit. The reference model of the testbench
implements it as written.

Within a pass the window samples are ``i = 0`` to ``L - 1``, with ``x_i`` the
reference and ``d_i`` the receive sample, complex, real part ``I`` and imaginary
part ``Q``, 12 bits signed each. The taps ``w[k]``, ``k = 0`` to ``T - 1`` with
``T = TAPS``, are complex with 18 bits signed per part. They persist from pass to
pass, are 0 after reset, and can be read and written through the register port.
Output slot ``j = 0`` to 511 uses ``n = j + T - 1``::

    acc_j = sum over k = 0 .. T-1 of  w_j[k] * x_(n-k)      exact complex product and sum
    y_j   = (acc_j + 2^15) >>> 16                            per part, arithmetic shift
    e_j   = sat12(d_n - y_j)                                 per part, to [-2048, 2047]
    output j = e_j

The update uses the delay ``D = 2`` and the shift ``s`` of the partition's
``MU`` register::

    for j < D:   w_(j+1) = w_j
    for j >= D:  for every k:
                   g     = e_(j-D) * conj(x_(n-D-k))
                           gre = er*xr + ei*xi,  gim = ei*xr - er*xi   (exact)
                   delta = (g + (s > 0 ? 2^(s-1) : 0)) >>> s          per part
                   w_(j+1)[k] = sat18(w_j[k] + delta)                  per part, to [-2^17, 2^17 - 1]

The taps at the end of the pass are ``w_512``. The errors ``e_510`` and ``e_511``
update nothing. A signed accumulator of 36 bits holds every sum exactly at 56 taps,
because each complex part of a product is below 2^29 in magnitude.

Tap and step-size access
------------------------

The register port reaches the taps and the step-size shift through the partition's
``cfg_`` port. A partition serves a ``cfg_`` request only while no pass runs, and
defers it until the pass ends otherwise. An access to a tap index of ``TAPS`` or
more reads 0 and writes nothing. The shift resets to 16.

Replay link
===========

The four partitions' outputs are merged round-robin onto the replay link. After
each grant the priority moves to the channel after the one granted. Each channel's
outputs appear in order, and the interleaving of the channels is not fixed. The
merge has a registered output stage. ``rp_data`` and ``rp_valid`` hold while
``rp_valid`` is high and ``rp_ready`` is low, and a partition stalls while its
output is not taken. With ``rp_ready`` high the link carries four outputs in
``TAPS`` cycles at most, so it never slows a pass.

Clocks, gating and wake
=======================

Clocks
------

The four clocks are mutually asynchronous. Their periods and uncertainties are
listed below. In mode ``shift`` every clock runs at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Clock
     - Period
     - Setup unc.
     - Hold unc.
     - Insertion
     - Skew
   * - ``core_clk``
     - 1.000 ns
     - 30 ps
     - 8 ps
     - 600 ps
     - 80 ps in a partition, 100 ps block-wide
   * - ``ds_clk``
     - 2.441 ns
     - 73.3 ps
     - 8 ps
     - 350 ps
     - 80 ps
   * - ``us_clk``
     - 2.441 ns
     - 73.3 ps
     - 8 ps
     - 350 ps
     - 80 ps
   * - ``reg_clk``
     - 10.000 ns
     - 300 ps
     - 8 ps
     -
     -
   * - all in ``shift``
     - 10.000 ns
     - 300 ps
     - 8 ps
     -
     -

Trunk and regions
-----------------

``core_clk`` enters at the middle of the south edge. A buffered trunk, built by
the project's own script, runs from the pin to five regional clock gates, one at
the entry of each partition and one for the top's read side (decoders, read
sequencing, tag check and ``ecr_replay_out``). The trunk reaches every gate within
200 ps, with at most 25 ps of spread between the gates. The always-on region
(capture core sides, ring write, rings, controller, registers) is a sixth branch
of the trunk, and the rings' clock pins hang on its register tree. The standard
tree synthesis runs only below the gates and on the always-on branch, and is
given the partitions' internal latency so that the block-wide skew holds.

Each gate is an ``ICGx2_ASAP7_75t_R`` behind the wrapper ``ecr_clock_gate`` and is
kept from optimization. Its test-enable pin is driven by ``scan_en``, so every gate
is open in ``shift``. The always-on region gates its register banks by their
write enables.

Gate enables
------------

Each gate's enable comes from one register placed beside the gate, through at most
four cells, within one cycle. The enables open as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Open while
   * - partition ``c``
     - a pass on channel ``c`` runs or is about to start, a ``cfg_`` access to the
       partition is in flight, or the core's synchronous reset is asserted
   * - read side
     - any pass runs or is about to start, a ring read-back or an access that
       reads or clears a read-side counter is in flight until its result is
       registered in ``ecr_regs``, or the core's synchronous reset is asserted

``pass_done`` and ``cfg_ack`` are one-cycle register pulses, so a partition's gate
passes at least one edge after each of them, and the partition can drop them. The
``cfg_`` enable opens one cycle before ``cfg_req`` rises. The partition registers
``core_srst_n`` once, so its flops take the reset one gated edge after the top's
flops. The gate is open for every edge of the reset, at least two, and because the
enable register lags the reset by one cycle, the partition also sees one gated edge
with the reset released.

Wake
----

Wake is the time from the ``core_clk`` edge at which a replay command is written
in the core domain to the edge at which the partition registers the first pair
(``smp_valid`` and ``smp_ready`` high at that edge), for a window already closed
in both streams. It is at most nine ``core_clk`` cycles, and it is checked by an
assertion in ``ecr_top``. The path takes the edges listed below, seven when the
first read meets no ring write and eight when it does, which leaves one cycle of the
limit spare.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 1
     - gate enable register set
   * - 2
     - first gated edge of the read side and of the partition
   * - 3
     - first ring address registered
   * - 4
     - read waits one cycle for a ring write, only when one is under way
   * - 5
     - SRAM read
   * - 6
     - read data registered
   * - 7
     - decoder output registered
   * - 8
     - first pair registered at the partition input

Resets
======

Synchronizers
-------------

The resets ``core_rst_n``, ``ds_rst_n``, ``us_rst_n`` and ``reg_rst_n`` are active
low and asserted asynchronously. Each is released in its own domain by
``ecr_reset_sync``, two flops with asynchronous clear followed by two plain flops.
The second plain flop drives ``srst_n``, the synchronous reset of every functional
flop of the domain. No functional flop sees the asynchronous edge, so a reset
asserted at any point of a cycle reaches all of a domain's state at one edge.
``srst_n`` falls at the second edge after the reset input falls and rises four or
five edges after it rises. ``core_clk`` has its own ``ecr_reset_sync`` of each of
the other three resets, and ``ds_clk``, ``us_clk`` and ``reg_clk`` each have one
of ``core_rst_n``. The two stream domains have no synchronizer of each other's
reset. ``ds_clk`` learns of ``us_rst_n`` from the synchronized reset of ``us_clk``
(``us_srst_n``) through a two-flop data synchronizer, and ``us_clk`` learns of
``ds_rst_n`` from the fall of ``ds_started``. Both stream domains also take the
synchronized reset of ``core_clk`` (``core_srst_n``) into their run condition
through a two-flop data synchronizer. Functional flops have synchronous resets
only, because no ASAP7 scan flop has an asynchronous reset.

A reset of one domain alone
---------------------------

The effect of each reset asserted alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``ds_rst_n``
     - Capture stops in both streams, because the upstream stream follows
       ``ds_started``. Both sides of the downstream FIFO are flushed, the core side
       from the core's copy of the reset. Words that the core side had already
       popped from the FIFO are still written. ``present`` is cleared in both
       streams and every channel. Frozen windows survive, and a running pass
       continues. When the reset ends with ``capture_en`` still set, capture
       restarts with a new start event and counts from 0.
   * - ``us_rst_n``
     - Capture stops in both streams, because the downstream run condition
       includes the upstream reset state. Both sides of the upstream FIFO are
       flushed as for ``ds_rst_n``, ``present`` is cleared in both streams, and
       the upstream offsets are lost. Every channel is marked dirty, and the
       offsets are sent again. Frozen windows survive. Capture restarts as above.
   * - ``reg_rst_n``
     - The register handshake in flight is aborted. Configuration held in
       ``core_clk`` survives. The core side discards the result of the request
       that the reset cut, and never completes a later request with it. No request
       is served while either side of the handshake is in reset. A cut partition
       access that waits for a pass is left to its partition, and from release
       1.5 on the core side serves every later request as if it were not there,
       except an access to that partition, which waits until the cut one is
       answered (sections 14.5 and 14.6).
   * - ``core_rst_n``
     - Every core register, counter, tap and step size takes its reset value, every
       window is released and ``capture_en`` clears, so capture stops and both FIFOs
       are flushed. The partitions are reset through their open gates. The register
       read-data holding register has no reset, so a completed result survives
       while its acknowledge is still crossing.

Every port ignores transfers while the logic behind it is in reset. The outcome at
each port is given in the interface description, section 6.

Minimum reset lengths
---------------------

A reset must stay asserted until every domain that acts on it has its
``srst_n`` asserted and has taken its reset state, so that the two sides of every
FIFO and handshake are in reset together. Each observing domain needs four edges
while the input is still low: two for the plain flops to take the asserted level,
one at which its flops reset, and one for the recovery of the first synchronizer
stage. A stream domain that learns of a reset through a data synchronizer (section
10.1) needs the edges of the source domain first, three for that domain's
``srst_n`` to fall and in ``ds_clk`` one more for ``ds_started`` to fall. It then needs four edges of
its own, two for the synchronizer, one at which its stream stops and one for a
level that changes just before an edge. The edges of the release are not counted,
so the lengths hold even when the first stage resolves late. In ``core_clk`` the
reset must also pass the gate enable register and the first gated edge to reach
the partitions (six edges), and sixteen are asked to cover the partitions' reset
distribution.

The lengths follow in the table below. The binding term is the longest entry of
each reset, which for the stream resets is the path through the other stream
domain.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Reset
     - Edges needed in each observing domain
     - Longest
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk`` 16 (16 ns), ``ds_clk`` 4 (9.8 ns) and through
       ``core_srst_n`` ``core_clk`` 3 + ``ds_clk`` 4 (12.8 ns), ``us_clk`` the
       same as ``ds_clk``, ``reg_clk`` 4 (40 ns)
     - 40 ns
     - 40 ns
   * - ``ds_rst_n``
     - ``ds_clk`` 4 (9.8 ns), ``core_clk`` 4 (4 ns), ``us_clk`` through
       ``ds_started`` ``ds_clk`` 4 + ``us_clk`` 4 (19.5 ns)
     - 19.5 ns
     - 20 ns
   * - ``us_rst_n``
     - ``us_clk`` 4 (9.8 ns), ``core_clk`` 4 (4 ns), ``ds_clk`` through
       ``us_srst_n`` ``us_clk`` 3 + ``ds_clk`` 4 (17.1 ns)
     - 17.1 ns
     - 20 ns
   * - ``reg_rst_n``
     - ``reg_clk`` 4 (40 ns), ``core_clk`` 4 (4 ns)
     - 40 ns
     - 40 ns

The resets may be asserted and released in any order and may overlap. A reset
shorter than its minimum still asserts every synchronizer, but the two sides of a
crossing are then not guaranteed to be in reset together.

Assertions after a random start
-------------------------------

A simulation may start every register at a random value. The chain from
``core_rst_n`` to a partition's checks holds three plain flops, ``settle`` and
``srst_n`` of the top's ``ecr_reset_sync`` and the partition's own ``srst_n``
register. The first release stage adds its start value when the reset input is low
from time zero without a falling edge. Before the real reset arrives, these start
values can show the partition's registered reset low on at most three consecutive
edges followed by a high (two lows and a high when the first stage is cleared at
time zero), and the top's ``core_srst_n`` low on at most two.

Every assertion of the design (``start_when_idle``, ``taps_written_before_done``,
``no_overflow``, ``no_underflow``, ``access_when_empty``, ``wake_limit`` and
``cancel_keeps_word``) is therefore guarded in one form. A counter of the level's
registered reset counts consecutive edges with the reset low and arms the checks
at the fourth. From then on every check runs at each edge at which that reset is
high. The guard stays armed, so no check loses a cycle after the first reset ends.
Its registers are read only by the assertions, and synthesis removes them.

With ``core_rst_n`` low from time zero the top's guard arms at edge 4 to 7 and the
partition's at edge 4 to 8, when every edge reaches the partition. The partition
counts its own clock's edges, and a gate that its random start shuts removes some
of the first ones. That can delay the partition's guard to the ninth edge, but it
cannot arm it early, because only the first three edges at the pin can carry a
start value. In mid-traffic the partition's ``srst_n`` is low at the latest four
edges after ``core_rst_n`` falls (two synchronizer edges, the gate's enable
register and the first gated edge), and the guard arms four edges later. Every
guard is therefore armed well inside the minimum length of 40 ns.
``make check-guard-arming`` simulates the arming from all sixteen start values
of the chain, and ``make check-guard-fails`` holds the failing cases of the
guarded assertions.

Clock-domain crossings
======================

Every signal that crosses between two clocks is listed below. Each crossing is
bounded in timing by ``set_max_delay -ignore_clock_latency`` at the shorter period
of its two clocks, with ``set_false_path -hold``, and each is listed as a crossing
in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - From, to
     - Method
   * - sample FIFO write pointer
     - ``ds_clk``, ``us_clk`` to ``core_clk``
     - Gray code, two-flop synchronizer
   * - sample FIFO read pointer
     - ``core_clk`` to ``ds_clk``, ``us_clk``
     - Gray code, two-flop synchronizer
   * - FIFO storage
     - stream clock to ``core_clk``
     - read only after its pointer has crossed
   * - FIFO overflow
     - stream clock to ``core_clk``
     - toggle per dropped word, two-flop synchronizer. At the stream rate each
       toggle lasts over two ``core_clk`` periods, so none is lost.
   * - ``capture_en``
     - ``core_clk`` to ``ds_clk``
     - level, two-flop synchronizer
   * - ``ds_started``
     - ``ds_clk`` to ``us_clk``
     - level, two-flop synchronizer
   * - ``us_srst_n`` (``u_rst_us.srst_n``)
     - ``us_clk`` to ``ds_clk``
     - level, two-flop synchronizer into the downstream run condition
   * - ``core_srst_n`` (``u_rst_core.srst_n``)
     - ``core_clk`` to ``ds_clk``
     - level, two-flop synchronizer into the downstream run condition
   * - ``core_srst_n`` (``u_rst_core.srst_n``)
     - ``core_clk`` to ``us_clk``
     - level, two-flop synchronizer into the upstream run condition
   * - ``ds_running``, ``us_running``
     - stream clocks to ``core_clk``
     - levels, two-flop synchronizers, status only
   * - offset transfer
     - ``core_clk`` to ``us_clk`` and back
     - toggle request and acknowledge, channel and value held while in flight
   * - register request
     - ``reg_clk`` to ``core_clk``
     - four-phase level, address, write data and write flag held while high
   * - register acknowledge
     - ``core_clk`` to ``reg_clk``
     - four-phase level, read data held in an unreset holding register
   * - reset inputs
     - each reset to each domain that synchronizes it (section 10.1)
     - ``ecr_reset_sync`` in that domain

Scan
====

The block has 20 scan chains at the top, on ``scan_in[19:0]`` and
``scan_out[19:0]``, shifted at 100 MHz with every regional gate held open by
``scan_en``. Every chain stays inside one clock domain, because the chip may
drive the four clock pins in shift from separate sources at any phase between
them, and a chain that passed from one clock to another would then gain or lose
a stage. Every flop is on a chain except the reset synchronizers, the first
stages of the data synchronizers, the ring macros and the spare flops of
section 13.11. The chain checks recognize a spare flop by the prefix
``spare_g`` and the group number that start its instance name
(``spare_g07_sdfh_0``), and by no other name.

``scan_out`` is tied low in the RTL until the chains are stitched.

Chains
------

Each partition has four chains of its own, balanced to one flop, so its 4,715
scan flops give chains of 1,178 or 1,179 flops. In release 1.5 the top has
4,138 scan flops on ``core_clk``, the 19 of ``PASS_DONE`` and the 176 partition
request registers included, 540 on ``ds_clk``, 758 on ``us_clk`` and 70 on
``reg_clk``. The 24,366 scan flops of the block average 1,218 a port, and
shift time per pattern is set by the longest chain, which must hold at most
1,400 flops.

The top's ``core_clk`` flops are shared out by location. Port ``k`` (0 to 15)
runs from ``scan_in[k]`` through a segment of ``s`` top flops to the
``scan_in`` pin of partition chain ``k`` (chain ``i`` of partition ``p``, for
``k = 4p + i``), then through that chain to ``scan_out[k]``. The rest of the
top's ``core_clk`` flops form the chain of port 16. The segment balances the
partition ports against port 16::

   1,179 + s = 4,138 - 16 s      s = 2,959 / 17 = 174.1

With ``s`` = 174 the partition ports hold 1,352 or 1,353 flops and port 16
holds 4,138 - 16 x 174 = 1,354, the longest chain, 46 flops under the limit.
Ports 17, 18 and 19 hold the ``ds_clk``, ``us_clk`` and ``reg_clk`` flops, one
chain each.

The 1,354 westmost ``core_clk`` flops, farthest from the partitions, stay on
port 16. The other 2,784 are halved along the longer side of their spread
until 16 groups of 174 remain, and each group goes to the nearest free
partition chain input, the closest pairs first. A segment runs through its
flops in bands of four rows, in the direction that ends nearer the partition
pin. Its last flop drives no functional pin of the partition that it enters,
directly or through buffers and inverters, because the partition's timing
model would then see two of its pins switch as one. Where the order gives
such a flop, the nearest flop before it that drives none takes the end.
Most of the top's flops lie in the band under the ring bank, so a
segment may end far from its pin (up to 289 um in run release-1.5). In shift
that wire has the whole 10 ns period, and the flow repairs its slew like any
other net. The chains are mapped with their stitched lengths in the integration notes,
section 7.

Crossings between clock regions
-------------------------------

A chain stays on one clock but passes between its clock regions. Inside the top
port 16 runs from the always-on region into the read side, and each of ports 0
to 15 runs from a top segment into a partition. Common-path credit ends at the
trunk split, so such a crossing sees the skew between two regions, up to the
block-wide 100 ps, against the clock-to-output and wire of its launch flop.

No lockup latch is used. A latch that is transparent low, in the top before a
partition's ``scan_in``, releases its data after the falling edge, past the
partition's shift input budget. A latch inside the partition on its own clock
is open in the low phase and does not stop a value from the top that arrives
before a late partition edge. Every crossing is therefore closed by hold
margin, proved at the fast corner in mode ``shift`` at three places:

- the partition's shift constraints give ``scan_in`` a minimum input delay of
  0 and a maximum of 4 ns from the mean clock arrival at its registers, which
  is its own shift budget (section 13.10),
- the top's sign-off times the top's last segment flop into the partition's
  timing view,
- the flat timing check times the same paths across the hierarchy in mode
  ``shift`` at the fast corner, and gives +53.5 ps of hold slack at the
  partition boundary in run release-1.3.

Sizes and margins
=================

Ring depth, count and offset
----------------------------

A ring of 2048 words holds 20.0 us of one channel at 102.4 Msps. The window of
``511 + TAPS`` words (567 at 56 taps) takes 5.54 us of it. The count has 11 address
bits and an 8-bit tag, 19 bits in all, and wraps every 5.12 ms. The 11-bit offset
covers -1024 to +1023 samples, about 10 us either way.

A report must reach the block before the window's oldest word is overwritten,
that is within ``2048 - L`` samples of the burst's last sample, less the write
pipeline, in whichever stream is further ahead. This gives the demodulator about
14.4 us at 56 taps. A report may also arrive before a stream has written the
window, by up to 2047 samples.

FIFO depth
----------

The write pipeline pops every word at once, so a FIFO only has to cover the round
trip of its pointers. The worst case, with one extra cycle in each synchronizer, is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - write pointer update, one stream cycle
     - 2.44 ns
   * - write pointer into ``core_clk``, three cycles
     - 3.00 ns
   * - pop and read pointer update, one cycle
     - 1.00 ns
   * - read pointer into the stream clock, three cycles
     - 7.32 ns
   * - total
     - 13.76 ns

At one word per 2.441 ns the write side sees at most six words in the FIFO, so a
depth of eight leaves two words of margin. Overflow drops the word and counts it in
``FIFO_OVERFLOW``, which must stay 0 in all normal traffic.

Pass time
---------

A pass produces 512 outputs at ``TAPS`` cycles each, 28,672 cycles at 56 taps,
plus a fill. The throughput goal allows the whole pass at most 1% over
``512 * TAPS``, measured from the register request of the replay command to the
last cancelled sample of the last channel on the link. The fill may thus take 204
cycles at 40 taps, 245 at 48 and 286 at 56. The estimate below uses less than a
third of that. The workload run (``test=workload``) measured 28,790 cycles at 56
taps, a fill of 118 cycles or 0.4%.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the fill
     - Cycles at 56 taps
   * - register request into ``core_clk`` and command write
     - 5
   * - wake
     - 9
   * - first ``TAPS`` pairs into the delay line, with waits for ring writes
     - 70
   * - filter, error and saturation pipeline
     - 13
   * - output register and merge onto the link
     - 4
   * - total
     - 101

Stage budgets
-------------

A register-to-register stage at the slow corner leaves the logic time below. The
clock-to-output and setup times are those of an ASAP7 scan flop at SS. On-chip
variation is 5% on each side of the clock path below the last common point, about
300 ps inside a partition and 570 ps below the trunk split between regions.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item (ps)
     - Inside a partition
     - Between regions
   * - period
     - 1000
     - 1000
   * - setup uncertainty
     - -30
     - -30
   * - skew
     - -80
     - -100
   * - on-chip variation
     - -30
     - -57
   * - clock to output
     - -118
     - -118
   * - setup
     - -20
     - -20
   * - left for logic
     - 722
     - 675
   * - target
     - 700 logic
     - 650 logic and wire

Skew split
----------

Common-path credit ends where the trunk splits, so the trunk's spread is charged
in full between regions. The block-wide skew of 100 ps is therefore shared as 25 ps
of trunk spread, 5 ps of mismatch between the regions' mean latencies and 70 ps
inside any region. Each partition is built to 70 ps of internal skew, tighter than
its own 80 ps limit. With the trunk at most 200 ps, a region's tree below its gate
has at most 400 ps of the 600 ps insertion.

Gate enable path
----------------

The enable register hangs on the always-on tree at up to 600 ps, while its gate sits
at about 200 ps. The path is timed with propagated clocks, launched late and
captured early, so it loses that difference. Of the 1000 ps period, 400 ps go to
the clock difference, 30 ps to uncertainty, about 40 ps to on-chip variation and
118 ps to clock-to-output. About 400 ps remain for at most four cells, the wire and
the gate's own setup.

Static IR drop
--------------

The drop of 3% per rail is shared between the levels, because their drops add:
1.0% inside a partition and 2.0% from the top's supply pins to the partition pins
and the top's cells. At 0.63 V that is 6.3 mV and 12.6 mV. Each active ring counts
4 mW, and during capture all eight rings are active, which puts 32 mW at the ring
bank in the north-west of the top.

Cells and area
--------------

The estimates use 0.135 um2 a cell, flops included, and 15% growth from synthesis
to routing. The resulting areas are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Part
     - Cells
     - Cell area
     - Utilization
     - Area
   * - partition, each
     - 27,000
     - 4,192 um2
     - 60%
     - about 7,000 um2
   * - top logic
     - 16,000
     - 2,484 um2
     - placement region
     - about 2,500 um2 of cells
   * - ring, each
     - macro
     -
     -
     - 20.33 x 166.6 = 3,387 um2
   * - block
     - 124,000
     -
     -
     - 370 x 246 um, first estimate

``TAPS`` is set within 40 to 56 from the first cell count, so that the total comes
nearest to 124,000 cells, and the pass time follows in proportion. The first
synthesis, recorded in the run records, gave 16,646 cells per partition at 48 taps
and 20,008 at 56, with about 23,000 in the top. ``TAPS`` is therefore 56, and the
block of about 103,000 cells stays some 21,000 cells under the estimate. Nothing is
added to reach it.

The frozen design measures as follows beside the estimates. Cells are counted
after synthesis, and cell area and utilization on the routed layout, taps and
tree and repair buffers included, as the sign-off reports them (run closure-2,
the same figures as run rebuild-2).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Part
     - Cells, estimate
     - Cells, measured
     - Cell area, estimate
     - Cell area, measured
     - Area, estimate
     - Area, measured
   * - partition, each
     - 27,000
     - 19,295
     - 4,192 um2
     - 3,385 um2
     - 7,000 um2
     - 6,513 um2 at 58.5%
   * - top logic
     - 16,000
     - 22,207
     - 2,484 um2
     - 4,508 um2
     - 2,500 um2 of cells
     - 16,846 um2 of band
   * - rings, 8
     - macro
     - macro
     -
     -
     - 27,096 um2
     - 27,096 um2
   * - block
     - 124,000
     - 99,387
     -
     -
     - 91,020 um2
     - 97,873 um2

A cell of the routed partition takes 0.175 um2 on average, against the estimate of
0.155 um2 with growth, because a quarter of its cells are scan flops (4,715
registers). The top has 38% more cells than estimated, 5,421 of them registers,
and its routed cell area comes to 0.203 um2 for each synthesized cell, taps and
tree and repair buffers included.

The top's die is used as listed below, measured on the routed top by
``make area-use`` (run closure-2). The macro field runs from the bank's west edge
to the partitions' east edge and from the partitions' south edge to the core's
north edge. Its channels are the ring pair channels, the channel between the bank
and the partitions and the one between the partition rows. Fill counts the filler
and decap cells in rows that hold no logic.

.. list-table::
   :header-rows: 1
   :widths: 40 15 11 12 11 11

   * - Part
     - Area um2
     - Share
     - Cells um2
     - Taps um2
     - Fill um2
   * - edge between die and core
     - 2,740
     - 2.8%
     -
     -
     -
   * - rings, 8
     - 27,096
     - 27.7%
     -
     -
     -
   * - partitions, 4
     - 26,051
     - 26.6%
     -
     -
     -
   * - channels of the macro field
     - 12,749
     - 13.0%
     - 1,161
     - 187
     - 8,976
   * - band of top logic, three regions
     - 16,846
     - 17.2%
     - 2,050
     - 44
     - 14,762
   * - rest of the core, under the partitions
     - 12,391
     - 12.7%
     - 1,297
     - 35
     - 10,886
   * - die
     - 97,873
     - 100%
     - 4,508
     - 266
     - 34,624

The standard cells take 10.7% of the core outside the macros, so the outline is
not set by the logic. Its width is the ring bank (8 x 20.33 um of macro and four
pair channels of 11.88 um), the channel to the partitions (11.56 um) and two
partition columns (157.15 um). Its height follows from the 3:2 aspect, and the
band of top logic is what the height leaves under the bank.

Outline
-------

The rings stand upright in four facing pairs, each pair ``2 x 20.33`` um of macro
and a channel of at most 12 um, so the ring bank measures about 211 x 167 um. The
two partition columns abut, east of one channel of at most 12 um beside the bank.
With a die about 370 um wide they are about 73 um wide each, so a 7,000 um2
partition is about 95 um tall, and two rows with their channel take 202 um. The
height follows from the 3:2 aspect as 246 um, and below the ring bank a band of
211 x 79 um holds the top logic. The die is 370 x 246 um (91,020 um2) at first,
and macros and partitions take 61% of it.

The outline is set again from the first synthesis. At 20,008 cells a partition
needs about 5,200 um2 at 60%. The pipelined canceller took more, and the routed
partition is 78.57 x 82.89 um at 58% utilization, with the die at
383.18 x 255.42 um, still 3:2, as recorded in the run records. Releases 1.0 and
1.0.1 were signed off in the outline at RTL freeze, and the compact outline of
section 14.1 replaced it from release 1.1 on.

The RTL is frozen at commit 38796be. A later change of the RTL needs a reason from
a report, a review or a failing test. Two changes followed. The first, to
checking code only, is the assertions' guard of section 10.4 (Assertions after a
random start), after the compact top's gate-level run fired a check inside the
reset, and both levels synthesize to the same netlists as before it. The second
folds release 1.2's pass counter into the RTL of release 1.3 (section 14.3).
The outline at freeze is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Width um
     - Height um
     - Area um2
     - Aspect
   * - ``ecr_top`` die
     - 383.18
     - 255.42
     - 97,872
     - 1.50
   * - ``ecr_top`` core
     - 378.86
     - 251.10
     - 95,132
     - 1.51
   * - ``ecr_canceller`` die
     - 78.57
     - 82.89
     - 6,513
     - 0.95
   * - ``ecr_canceller`` core
     - 74.25
     - 78.57
     - 5,834
     - 0.94

Port budgets
------------

The budgets of the block's ports are the chip's, and each counts from the mean
clock arrival at the registers of its clock, so the block's own tree latency
does not consume it. Sign-off takes, for each clock and corner, the register
whose arrival lies nearest that mean, and times every port of the clock from its
arrival, the late one for an input's setup and an output's hold and the early
one for the other two. The registers of one port group sit on one leaf near
their pins, within 30 ps of the mean.

The hand-off constraints carry these two arrivals as numbers. An input delay
becomes its budget plus the arrival, and an output delay its budget less the
arrival, so that the input side of every port times as in sign-off. An output
then loses the credit for the clock path that its launch register shares with
the reference register, at most the spread between that register's early and
late arrival (49.9 ps for ``core_clk`` at the slow corner in run release-1).

Each partition port joins a register of the top and one of the partition in one
cycle. The top's side holds its clock-to-output, the wire across the channel
between the two rows of partitions and the skew between regions, so it takes
600 ps of the 1000 ps period, and the partition keeps 400 ps for its boundary
register and a pin buffer. In mode ``shift`` every port gets 40% of the 10 ns
shift period on its own clock.

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be made
as a metal-only ECO, with the cells, their placement and M1 inside the cells
unchanged. The spares stand in groups, created after global placement by a
script that finds the placement regions and free sites by query. A group holds
one or more sets of the mix listed below and one ``TIELOx1``. Every cell is LVT
(``_ASAP7_75t_L``), the threshold voltage that the flow takes first.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cell
     - Count
     - Use in an ECO
   * - ``INVx2``
     - 2 a set
     - inversion, one of them the inverter of a multiplexer
   * - ``BUFx2``
     - 1 a set
     - buffering and delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each a set
     - two-input logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each a set
     - and-or logic
   * - ``XOR2x1``
     - 1 a set
     - comparison and parity
   * - ``AO22x1``
     - 1 a set
     - with an inverter, a two-input multiplexer
   * - ``SDFHx1``
     - 1 a set
     - one state bit or pipeline stage
   * - ``TIELOx1``
     - 1 a group
     - ties every input of the group

The kit has no multiplexer cell at any threshold voltage, so an ``AO22x1`` with
one of the inverters stands in. A set holds ten cells in 4.91 um of row,
1.33 um2. Every input of a group is tied to its ``TIELOx1``, the flop's clock
included, and every output is left open. No clock tree therefore reaches a
spare flop until an ECO connects it, and the spares add leakage only, with no
effect on the function, the gate-level runs or equivalence. Every spare but the
flops is dont_touch. The flops are left free, because the clock tree builder
stops on a flop marked dont_touch. Spare instance names start with ``spare_g`` and the group number
(section 12).

The spares count about 1% of the level's functional cells and at most 2%, and
are reported apart from the functional cells and from the synthesized cell
counts. The functional cells are the placed standard cells other than taps,
fill and the spares themselves, buffers and the clock tree included. The final
layouts hold about 21,100 in a partition and 38,700 in the top, so 1% is about
210 and 390 cells.

No standard cell of a level may lie farther than about 40 um from a spare
group, in every placement region of the top and across the partition. The
script covers each region with groups at a radius of 36 um, which leaves 4 um
for legalization to move the cells, and the group count follows from that
cover. The partition core of 59.62 x 97.47 um needs four groups, so each holds
five sets (204 cells) to reach 1%. The top needs 34 groups: one in the
register port region, three in capture, six in the band's control region and
24 in the rest of its core, which holds the ring pair channels, the channel to
the partitions, the channel between the partition rows and the east strip.
At one set each (374 cells) these come to about 1% already.

The partition must stay within 60% utilization with its spares. At the
3,385 um2 of routed cells of release 1.0 its core is 58.3% full. The 20 sets
add 26.7 um2 or 0.5 point, and the 2% limit about 0.9 point, so the core stays
at 59.2% or less.

The spare check (``make check-spares``) measures the spacing and the count on
the placed and on the final database of each level, and fails when a cell lies
farther than 40 um from a group or the spares exceed 2%. The hand-off views
list every spare cell with its type, group and place, and the integration notes
say how an ECO takes one. Run release-1.3 gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Level
     - Groups
     - Sets a group
     - Spare cells
     - Share of functional cells
     - Farthest cell from a group
     - Utilization with spares
   * - ``ecr_top``
     - 34
     - 1
     - 374
     - 0.97% of 38,736
     - 37.7 um
     -
   * - ``ecr_canceller``
     - 4
     - 5
     - 204
     - 0.96% of 21,149
     - 35.1 um
     - 58.5%

Floorplan and power grid
========================

The floorplan follows the data flow from west to east, as drawn below.

::

       north
     +------------------------------------+------------------------+
     | ds0|us0  ds1|us1  ds2|us2  ds3|us3 |   P0 (R0)  |  P2 (R0)  |
     |  ring bank, 211 x 167 um           |            |           |
     |                                    |--- channel, gates -----|
     |                                    |   P1 (MX)  |  P3 (MX)  |
     +------------------------------------+            |           |
     | top logic band: capture, registers,|            |           |
     | controller, clock root             |            |           |
     +------------------------------------+------------------------+
       west: samples, register port        east: reports, replay link
                          core_clk: middle of the south edge

The rings stand upright (R0 or MY), because their pins lie on M4 along one long
edge. They form four facing pairs, ``ds_k`` with its pins east and ``us_k`` with
its pins west, across a channel of at most 12 um that holds the ring write and
read registers. The bank lies in the north-west against the west edge. The band of
top logic under it is a declared placement region, with capture and the register
port at its west end and the clock root, trunk start and controller near the middle
of the south edge. The partitions form a 2 x 2 block east of the bank. P0 and P2
are placed R0 in the top row and P1 and P3 MX in the bottom row, so that every
partition's clock and control pins face the horizontal channel between the rows.
The partition gates sit in that channel and the read-side gate at the bank's east
edge. The replay link and the report input sit at the east edge. Every channel
between two macros is at most 12 um. The band is a placement region, not a
channel.

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, and its supply mesh continues on M8 and M9 over the
partitions. The top's supply pins are its M9 straps, fed at points on a 50 um grid
that stand for the chip's bumps.

The kit's simulation model of the ring ORs each write into the stored word. The
project has its own model of ``fakeram7_2048x39``, which writes plainly and returns
the old word on a write. It is named as the macro's model in every simulation.

Compact outline of release 1.1
------------------------------

Release 1.1 is the same frozen RTL in a smaller outline. The die of release 1.0
is set by the ring bank, one channel and two columns of the square partition
in width, and by the 3:2 aspect in height, so that its standard cells fill
10.7% of the core outside the macros. Release 1.1 keeps the ring bank and
stands the partition upright at the same area, so that the partition field east
of the bank gets narrower and the two partition rows set the height. The
target is a die of at most 85,000 um2 at an aspect of 1.45 to 1.55, wider than
tall, with every other target of section 1 unchanged. Release 1.1 built it at
its own commit as a variant beside the outline at freeze. From release 1.3 on
it is the only outline that the head of the repository builds, signed off as
``ecr_canceller`` and ``ecr_top`` with its goals.

The width is fixed by the macro field. The ring bank stays as in release 1.0,
8 x 20.33 um of macro and four pair channels of 11.88 um (210.16 um), against
the west and north edges of the core. With the die edge of 2.16 um on each side
and the channel of 11.56 um to the partitions, the die is 226.04 um wide plus
two partition widths ``w``. Its height is two partition heights ``h``, the
channel of 11.88 um between the rows, the east strip ``s`` and the two die
edges. A partition keeps ``w x h`` of about 6,508 um2, so the aspect is

::

   (226.04 + 2 w) / (2 x 6,508 / w + 11.88 + s + 4.32)

and equals 1.5 at ``w`` = 64.2 um for a strip of 17.28 um. The square partition
of release 1.0 gives 1.92 at the same strip, which is why the height of 1.0 was
padded to 3:2. A column of four partitions needs a pin channel beside each pair
of rows, 4 x 101.79 + 2 x 11.88 + 4.32 = 435.2 um against a width of 290 um,
and falls far below 1.45.

The partition width is a whole number of sites (0.054 um) and of M5 pin pitches
(0.048 um), so that both columns stand on the top's pin tracks and abut. The
macro placement snaps the columns to those tracks, which leaves 11.55 um for the
channel to the bank. The core is 138 x 0.432 = 59.62 um wide. Its height is the largest number of rows
(0.27 um) that keeps the die inside the partition's area goal of 6,513 um2,
361 rows or 97.47 um. The partition measures as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Width um
     - Height um
     - Area um2
     - Aspect
   * - ``ecr_canceller`` die
     - 63.94
     - 101.79
     - 6,508
     - 0.63
   * - ``ecr_canceller`` core
     - 59.62
     - 97.47
     - 5,811
     - 0.61
   * - ``ecr_top`` die
     - 353.92
     - 237.06
     - 83,899
     - 1.49
   * - ``ecr_top`` core
     - 349.60
     - 232.74
     - 81,365
     - 1.50

At the 3,385 um2 of routed cells of release 1.0 the partition core is 58.3%
full, 1.7 points under the specification's 60%. Its pins stay on the south
edge, which faces the channel between the rows in both orientations, with the
sample pairs and tap access in its west half, the clock at its middle and the
cancelled samples in its east half. The edge of 63.94 um holds about 170 pins
at two M5 tracks each in 16 um.

The height of the top core is 2 x 101.79 + 11.88 um of partition rows over an
east strip of 17.28 um (64 rows), 232.74 um. The strip holds the 61 ports of
the burst reports and the replay link, their port registers and the output
stage of ``ecr_replay_out``, because no horizontal signal layer crosses a
partition and the ports cannot sit beside the rows. The ports need 5.9 um of
edge at two M4 tracks each and get the strip's 12.4 um. The strip of
127.9 x 17.28 um (2,210 um2) holds 995 um2 of cells at 45%, against the port
registers and the output stage of about 150 um2 in release 1.0's placement, so
it also takes part of the read side. A strip of 20.4 um would reach the area
target, and one under 8.6 um would leave the aspect above 1.55.

The band under the ring bank is the core height less the bank (166.6 um) and a
margin of 4.32 um where wires turn into the pair channels, 61.8 um. Each region
of top logic is sized from its own cells of release 1.0's placement at no more
than 45%, as listed below. The read side (decoders, read sequencing and the
replay output) is not a region. It stays free, as in release 1.0, and takes the
free part of the control region, the channel to the bank, the margin under the
bank, the channel between the partition rows and the east strip.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Region
     - Box um
     - Area um2
     - Cells um2
     - Utilization
   * - register port
     - 2.16 to 66.96, 2.16 to 14.31
     - 787
     - 40
     - 5%
   * - capture
     - 2.16 to 66.96, 14.31 to 63.9
     - 3,213
     - 930
     - 29%
   * - control
     - 66.96 to 212.32, 2.16 to 63.9
     - 8,974
     - 1,400
     - 16%
   * - east strip, free
     - 223.9 to 351.8, 2.16 to 19.44
     - 2,210
     - about 150
     - 7%
   * - read side, free
     - channels, margin and strip
     - about 7,300
     - 2,001
     - 27%

The trunk of ``core_clk`` starts at the middle of the south edge (x = 177 um).
The partition gates stand in the channel between the rows next to each
partition's clock pin, at about x = 256 and 320 um and y = 121 to 133 um, and
the read-side gate at the bank's east edge at its south end (about 218, 68 um).
The farthest gate is then 276 um of Manhattan distance from the root, against
about 320 um in release 1.0, whose trunk reached its gates at 158.1 to 162.7 ps. The
trunk is balanced by delaying the nearer gates, so arrival and spread are
expected inside 200 ps and 25 ps as before.

Each partition port keeps its split of 600 ps in the top and 400 ps in the
partition. The sample pairs and tap access reach the channel between the rows
from the bank side on M4 and M6 and from below over the lower row on M7, as in
release 1.0. The output stage in the strip takes the cancelled samples about
120 um below the channel over the lower partition on M7, about 65 ps of buffered
wire. With 50 ps of clock-to-output, 100 ps of skew between regions and 30 ps of
uncertainty the top's side needs about 250 ps of its 600 ps.

The supply grid keeps its straps and their pitches, and the top's feed points
stay on the 50 um grid, so no point lies farther from a feed than before. The
top's cells are 1.5 times denser outside the macros than in release 1.0, so the
top's static drop is estimated at no more than 1.5 x 1.08% = 1.6% of the 2.0%
share, the rings and partitions drawing the same current as before. The partition's M5 and M6 straps keep their pitch of 5.4 um over
the taller core.

The compact floorplan is drawn below.

::

       north
     +------------------------------------+-------------+-------------+
     | ds0|us0  ds1|us1  ds2|us2  ds3|us3 |  P0 (R0)    |  P2 (R0)    |
     |  ring bank, 210 x 167 um           |  64 x 102   |             |
     |                                    |---- channel, gates -------|
     |                                    |  P1 (MX)    |  P3 (MX)    |
     +-------------+----------------------+             |             |
     | capture     | control              |             |             |
     |-------------+  band of top logic   +-------------+-------------+
     | reg. port   |  210 x 62 um         |  east strip, 128 x 17 um  |
     +-------------+----------------------+---------------------------+
       west: samples, register port        east: reports, replay link
                          core_clk: middle of the south edge

Functional ECO of release 1.2
-----------------------------

Release 1.2 added the event counter ``PASS_DONE`` (0x00E) to the register block
and raised ``ID.version`` to 2, as a functional ECO on release 1.1's routed top.
Firmware reads the counter to see the passes that ended between two reads of
``STATUS``. The register and its rules are given in the interface description.
At release 1.2's commit the RTL, testbench and scripts of release 1.1 stayed as
they were, and the change was kept as patches of ``ecr_regs``, ``ecr_top``, the
reference package and the testbench, which the build applied to a copy.

The counter takes the four ``pass_done`` outputs of the partitions, which already
run to the controller. Their sum is registered once (``pass_step``, 3 bits) before
it is added to the 16-bit count, so that the wires from the partitions end at a
flop and the adder and its saturation stay inside the register block. A pass is
therefore counted one cycle after its ``pass_done`` pulse. A clear by write wins
over a count in the same cycle, as for the other counters.

Synthesis of the patched RTL restructures logic far from the change, so the ECO
did not take the difference of the two netlists. An equivalence check paired the
registers of both netlists and listed the register inputs whose function
differs: the 16 low bits of the registered read data and the 19 new registers.
The cone was what the patched netlist builds for these inputs, back to nets
whose structure release 1.1's netlist has too, 326 cells. The new cells were
placed in the placement region of the band's control logic, beside the
register block, with every cell of release 1.1 locked, clocked from the
nearest leaves of the always-on tree and stitched into the top's one
``core_clk`` chain. Release 1.1's layout has no spare cells, so the ECO took
free sites and changed every layer.

The ECO's scripts stay in the repository for a later ECO. The patches of
release 1.2 and their CI step remain at its commit only, since release 1.3
carries the change in its RTL.

Base-layer respin of release 1.3
--------------------------------

Release 1.3 is a new base-layer spin of the compact outline, which a chip can
take in place of release 1.2. It keeps release 1.2's outline, pins, ports,
register map (version 2), limits, goals and shift-mode clocking. Release 1.2's
change is written into the RTL, both levels carry spare cells (section 13.11),
and the scan chains are balanced (section 12).

Release 1.2's patches of the RTL and testbench are folded in unchanged.
Release 1.3 must take release 1.2's place, so its register behaviour stays
exactly release 1.2's, and the fold is the only change of the RTL. The replay
merge takes one output a cycle and a pass ends when it takes the pass's last, so
at most one pass ends in a cycle, and a counter that adds one would show the same
counts at the ports. It would still be a further change of the RTL, so ``PASS_DONE``
keeps the registered 3-bit sum of the four ``pass_done`` pulses of section
14.2, and a pass is still counted one cycle after its pulse. The steps of 2 to
4 therefore cannot be reached from the ports, and a mutant that replaces the
sum by an OR of the pulses would survive, as the integration notes list among
the known gaps in section 12.

The top's outline and ports do not move. The layout places every signal port,
fixed, from a table of the port shapes of release 1.2's top LEF, and the views
compare the new top LEF with the same table (outline, pin names, directions,
layers and shapes). The partition keeps its pins, since the segments reach its
``scan_in`` pins where they were.

Metal-only ECO of release 1.3.1
-------------------------------

Release 1.3.1 is release 1.3 with register map version 3, built from the top's
spare cells on release 1.3's routed top, so that a chip holding release 1.3's
base layers takes it with new metal masks only. ``ID.version`` reads 0x03, and
``STATUS`` bit 21 (``pass_ended``) reads 1 while ``PASS_DONE`` is not 0, so
that firmware polling ``STATUS`` alone sees an ended pass. The registers are
given in the interface description. The partition stays as in release 1.3.

The change is a patch of ``ecr_regs`` that the build applies to a copy, as in
release 1.2, and the RTL at the head stays release 1.3's. The patch adds a
sticky flag ``pass_ended``, which the synchronous core reset and a plain write
to ``PASS_DONE`` clear and a registered pass step other than 0 sets. The clear
wins, as in the counter. The flag therefore equals "count not 0" in every
cycle, which the assertion ``pass_ended_is_count`` checks in every cycle after
the first reset edge. An OR of the 16 count bits would need gates from several
spare groups and most of the cycle (design review, section 5), and is not
used.

One spare set holds the change. The flag is one flop. Its next state depends
on its own QN, on the existing net that signals a pass step of zero and on the
counter's clear, so one AOI22 with both B pins on the clear forms it. The read
of the flag is an AND with the ``STATUS`` address, one NOR2 on QN and the
existing inverted address. Two registered read-data bits change, bit 21 for
``STATUS`` and bit 8 for ``ID`` (0x02 and 0x03 differ in the field's bit 0
only), and each gets a new term ORed into its old D input. The set's one AO22
serves bit 21, and bit 8 takes the OAI22 with an inverter on its old D. That
is six of a set's ten cells, and every group of the top holds one set. Group
g07 of the control region, the group of the register bank, therefore serves
alone. It is centred near x = 199.5 um and y = 32.0 um, among the read-data
registers. It keeps one ``INVx2``, the
``BUFx2``, ``NAND2x1`` and ``XOR2x1`` and its ``TIELOx1``. The used spares are
listed below, with the existing nets of release 1.3's netlist at their inputs.
The D pins of ``u_regs.plain_data_q[21]`` and ``u_regs.plain_data_q[8]`` move
from their old nets to the outputs of the AO22 and the OAI22.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Spare
     - Function
     - Existing nets at its inputs
   * - ``spare_g07_sdfh_0``
     - ``pass_ended`` register, QN = NOT flag, SE and SI left tied
     - ``clknet_leaf_119_core_clk_always_on`` (nearest ungated leaf, 1.1 um)
   * - ``spare_g07_aoi22_0``
     - next state, NOT((step zero AND NOT flag) OR clear)
     - ``net4277`` (step zero), ``_10505_`` (clear)
   * - ``spare_g07_nor2_0``
     - ``STATUS`` term, NOT(NOT ``STATUS`` address OR NOT flag)
     - ``net6394`` (``STATUS`` address, low active)
   * - ``spare_g07_ao22_0``
     - D of bit 21, (decode state AND ``STATUS`` term) OR old D
     - ``net4992`` (decode state), ``_07602_`` (old D)
   * - ``spare_g07_inv_0``
     - old D of bit 8, inverted
     - ``_07513_`` (old D)
   * - ``spare_g07_oai22_0``
     - D of bit 8, (decode state AND ``ID`` address) OR old D
     - ``net5534``, ``net6393`` (decode state and ``ID`` address, low
       active)

The flop's hold is met without a spare buffer. With SE and SI tied it is on
no scan chain, a gap of test coverage that the integration notes list in
section 12.

The ECO is a scripted stage on release 1.3's final DEF and adds, removes and
moves no cell. Its pin list (``eco/pass_ended/spares.csv``) names every pin of
each used spare and the two register D pins, each with its net. A scratch
session of the router rewires these pins, holds every untouched net as a
special net, with its wiring within 10 um of the ECO copied as fixed wiring,
and routes the touched nets on M2 to M4. A splice script puts only the touched
nets into the start DEF and checks that every other net passes through
unchanged. The spliced layout is then checked with its true shapes by the
router's rule check and the wiring check, which must both find nothing,
before the flow's final report and the GDS merge. Of the 16 nets touched,
three are routed again because they lost a pin (the tie net ``spare_g07_low``
and the two old D nets) and six are new. The other seven, the existing input
nets of the table, keep their wiring and gain wire to the new pin. The clock
leaf keeps all 87 of its wiring statements and gains 8.

Because a spare's pins and its tie wiring lie on M1 and M2, any spare ECO on
this block changes M1. The masks that change are M1, V1, M2, V2, M3, V3 and M4.
V0, V4 to V8, M5 to M9, the base layers, placement, fill, pins, ports, outline
and the clock tree but for the spare flop stay as in release 1.3.

Release 1.3.1 has a sign-off configuration of its own with the same limits.
Its ``[frozen]`` table compares it with release 1.3's final top. It keeps the
ports, pins, pin order, outline, placement, base layers and clock tree, with
only ``spare_g07_sdfh_0`` excepted, and its layers list names the layers that
must stay unchanged (V0, V4 to V8, M5 to M9). Its goals allow no cell to be
added, removed or moved. Equivalence runs against the patched RTL
resynthesized, and the rtl check against the patched RTL. The spare check
reads the pin list, counts and spaces only the unused spares and confirms that
each used one is wired as listed. The top's margins must stay at or above
release 1.0's (+49.7 ps of setup and +8.1 ps of hold in sign-off, +35.2 ps and
+8.2 ps timed flat), and every loss over 5 ps against release 1.3 must be
explained. The ECO lengthens the paths into read-data bits 21 and 8 by one or
two gates and adds one load to each extended net, so a loss can arise only on
paths through the touched nets. At the head ``make signoff`` builds and signs
off release 1.3 at both levels and then release 1.3.1. Run release-1.3.1 gave
the figures below, the same as development run r131-5, whose layout it built
again byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Run release-1.3.1
   * - cells added, removed and moved, nets rerouted
     - 0, 0 and 0, 16
   * - ``[frozen]`` items held
     - 19 of 19
   * - rule check and wiring check of the spliced layout
     - 0 and 0
   * - equivalence and rtl check against the patched RTL
     - pass
   * - unused spares, their share of functional cells, farthest cell
     - 368 of 374, 0.95%, 37.7 um
   * - top setup and hold at sign-off, and timed flat
     - +118.4 ps and +15.5 ps, +74.3 ps and +15.8 ps
   * - ``spare_g07_sdfh_0``, setup at SS and hold at FF
     - +392.5 ps and +34.7 ps
   * - ``u_regs.plain_data_q[21]``, setup and hold
     - +489.8 ps and +45.0 ps
   * - ``u_regs.plain_data_q[8]``, setup and hold
     - +217.8 ps and +60.8 ps

Top respin of release 1.4
-------------------------

Release 1.4 lays the top out again with register map version 3 of release 1.3.1
and two mends of the RTL. Its outline, pins, ports, limits and goals are release
1.3's, and the partition is release 1.3's, with the same views and GDS. A chip
that takes release 1.4 needs new masks of every layer of the top.

The head's RTL and testbench stay release 1.3's, because the testbench is
locked. Release 1.4's changes of the RTL, the reference package and the
testbench are patches in ``respin/`` at its commit, cumulative against the
head, which the build applies to a copy. They hold release 1.3.1's change of
section 14.4 as written in its patch, and the two mends below. ``ID.version`` stays 0x03,
because neither mend changes the register map.

The first mend frees the register sequencer from a partition access that
``reg_rst_n`` has cut (section 10.2). A partition holds its ``cfg_`` request
until the pass ends, and in releases 1.3 and 1.3.1 the sequencer waits for the
acknowledge however long that takes, so no register can be reached after the
reset until the pass ends. From release 1.4 on the sequencer goes back to idle
as soon as the cut flag is set while it waits for a partition. The partition's
port rules stay as they are: ``cfg_req`` stays high until ``cfg_ack``, and the
partition's gate enable follows ``cfg_req`` itself, so that the partition is
clocked to answer the cut request when its pass ends. The answer is dropped.
In release 1.4 the four partitions share one set of ``cfg_we``, ``cfg_sel``,
``cfg_addr`` and ``cfg_wdata``, which a partition reads until it acknowledges,
so a later partition access to any channel waits until no ``cfg_req`` is high.
Release 1.5 mends this (section 14.6).

The second mend judges a report against the streams' reset state as it stood
in the cycle in which the report was taken (section 6.2). A report passes three
registers (``rep_``, ``sel_`` and ``acc_``) and is decided two cycles after the
edge that takes it, while the core's copy of ``ds_rst_n`` or ``us_rst_n`` falls
at most two edges after the reset input. In releases 1.3 and 1.3.1 the decision
read the live ``capture_live``, so a report taken just before a stream reset
was dropped as stale. From release 1.4 on the controller keeps the AND of both
stream reset states for two cycles. The channel's presence is copied without it,
and the decision takes the value of two cycles back, the cycle in which the
report was taken. ``capture_en`` is still taken live, so that a report decided
in or after the cycle in which capture stops finds no stream present and no
open window outlives the stop. A window that a report freezes while a stream reset begins
is cancelled at the restart unless both streams have closed it (section 6.3).

A metal-only ECO on release 1.3.1 was weighed and not taken. The second mend
alone takes two flops, a NOR2 and a NAND2, from two spare sets, since a set
holds one flop. The first changes the
sequencer's next state in two states, the load enable of 44 configuration
registers, the set condition of four request flops and the gate enables of four
partitions. In the spare mix, whose sets hold one AO22 each, that is about 20
gates from five or more groups around the register bank, and the bank's own
group was used by release 1.3.1.

The layout follows release 1.3's scripts with two changes. A leaf buffer of
the tree whose registers lie in two regions of the band, and which lies more
than 40 um from their centre, is moved to that centre on the routed layout
(a leaf of ``ds_clk`` at 53.8 um broke the slew limit at the typical
corner), and a scan segment no longer ends at a flop that drives its
partition (section 12.1).

Release 1.4 has a sign-off configuration of its own with the same limits and
goals as release 1.3, run on the patched copy. The top's margins must stay at
or above release 1.0's. Release 1.4 is built at its own commit, as are
releases 1.3 and 1.3.1.

Top respin of release 1.5
-------------------------

Release 1.5 is release 1.4 with one more change of the RTL, laid out again
with release 1.4's scripts. Its register map, outline, pins, ports, limits and
goals are release 1.4's, the partition is release 1.3's, and ``ID.version``
stays 0x03. A chip that takes release 1.5 needs new masks of every layer of
the top. Its patches in ``respin/`` replace release 1.4's and hold every
change of sections 14.4 and 14.5.

Each partition has its own set of request registers (``cfg_we``, ``cfg_sel``,
``cfg_addr`` and ``cfg_wdata``), 44 flops, so the top holds 176 where release
1.4 held 44. A partition access loads only its target's set, in the cycle in
which it raises that partition's ``cfg_req``, and waits in ``S_CFG_WAKE`` only
while its own partition's ``cfg_req`` is high. A cut during that wait returns
the sequencer to idle without raising the request. A request that ``reg_rst_n``
cut therefore holds only its own partition's set, which that partition reads
until it acknowledges after its pass, and an access to any other partition is
served as if the cut request were not there. An access to the partition that
holds the cut request waits for it, as any access to a partition during its
pass does. The partition's port and its rules do not change.

Release 1.5 has a sign-off configuration of its own with the same limits and
goals as release 1.3, run on the patched copy. The top's margins must stay at
or above release 1.0's. At the head ``make signoff`` builds the partition and
release 1.5's top and signs both off.

Protocol model results
======================

The freeze and replay rules of sections 5 and 6 are model-checked in Murphi before
the controller's RTL is written, and ``make model`` runs the models outside CI. Two
models are used, each at the smallest size at which requests collide:

- ``model/ecr_messages.m``, the messages of one channel: reports, freeze, release,
  replay, pass end, capture writes, capture start and stop, offset changes and the
  reset of each domain, where a message that a state does not expect is an error,
- ``model/ecr_write_pipe.m``, the ring write pipeline of one channel cycle by
  cycle, with its tables and only the stalls and bypasses of section 5, because it
  reads the freeze state at acceptance and writes the ring later.

Both check ownership (a pass runs only on a window closed in both rings, and a
partition is busy exactly while its pass runs), data (a closed window holds its own
words, of one epoch and one offset, and an open window every word already written),
order (no word is read out of turn or waited for more than two cycles) and
deadlock (every held replay starts or is dropped, every pass ends, every offset
reaches the upstream side).

The sizes are scaled so that each model runs within five minutes (states, times
and the runs of each model are given in model/README.rst). The scaled sizes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Size
     - Block
     - Messages model
     - Pipeline model
   * - ring words
     - 2048
     - 4
     - 4
   * - count modulus
     - 2^19
     - 16
     - 16
   * - window words
     - ``511 + TAPS``
     - 2
     - 2
   * - words until a bound retires
     - 2048
     - 4
     - 4
   * - channels
     - 4
     - 1
     - 1
   * - offsets
     - -1024 to 1023
     - 0 and 1
     - 0 and 1

The models leave out the other channels, which share only the register port and
the replay link, the sample values, the SEC-DED code, read-back and the canceller.
The messages model takes each reset as one step, and checks the offset transfer in a
run of its own without capture.

The pipeline model reads both rings of a channel as one pair, which waits while
either ring is written, so it allows a wait of two cycles. The RTL reads the two
rings independently (section 5.1), so each waits at most one cycle and the wake
path of section 9.4 keeps its eight edges. A paired read would take wake to nine
cycles, exactly the limit.

A report carries no capture epoch, so the models assume that the demodulator
drops the report of a burst that ended before the latest ``usin_zero``. The block
can't tell such a report from a current one.

Counterexamples of the models changed the rules listed below, each with the
failing case that it closes. Each rule is stated in the section named.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Rule
     - Case closed
     - Section
   * - presence from the first word, cleared when capture stops
     - a word left from before a stop made a stream look present after a restart
     - 5.2
   * - a report sees the word at the write stage with the offset, bound and
       presence that it sets
     - a word written in the cycle of acceptance was neither closed nor
       suppressed, and a report aligned by the old offset closed a window whose
       words the new offset had skipped
     - 5.3, 6.2
   * - a release counts the word at the write stage
     - the release's bound missed the word written in its own cycle
     - 5.2
   * - no word is suppressed in the cycle of a cancel
     - the restart's first word, or the other stream's word in the same cycle,
       was dropped while the bound counted it as written
     - 5.3
   * - cancel on an offset change
     - an open window took words aligned under two offsets
     - 6.3
   * - cancel when capture stops
     - a replay held on an open window waited for ever after ``capture_en`` was
       cleared
     - 6.3
   * - a cancel sets the bounds
     - words of the next lap dropped while frozen were taken as present after the
       cancel
     - 5.2, 6.3
   * - overrun tested by one difference
     - with a report more than half the count behind, both signed differences
       wrapped and the overwritten window was accepted
     - 6.2
   * - offsets sent again after a core reset
     - the upstream side kept offsets that the registers no longer held
     - 4.3

The controller's RTL follows every rule in the table. The testbench run
``cancel`` has a case for each of the four rules added last, and an assertion in
``ecr_top`` checks that no word is suppressed in the cycle of a cancel. The bounds
that a release or a cancel sets (third and seventh rows) are compared at every
release and every cancel by a monitor that the testbench binds into
``ecr_replay_ctrl``. The monitor also checks that a cancel occurs exactly on the
three causes of section 6.3, that a first word or a re-aligned word meeting a
cancel sets the bound to its own count, and that presence is clear after a
capture stop. The
run ``release`` steps its release writes, and the run ``cancel`` its capture stops,
over a channel's sample period, so that many of them meet a word at the write
stage.
