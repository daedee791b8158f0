.. ============================================================================
.. interface.rst : ports and registers of the block
.. ============================================================================

==================================
Blustery-ECR interface description
==================================

.. sectnum::
   :suffix: .

Blustery-ECR is seen through five interfaces: two sample inputs, the burst-fail
report input, the replay link and the register port, with the upstream count-zero
marker beside the upstream input. This description gives what is seen at each
port and register, and the outcome wherever two requests can meet on one address
or resource. The rules behind it are in the specification, and the clocks,
resets and budgets in the integration notes.

Ports of ``ecr_top``
====================

The ports of the top are listed below in the order of the module header. Every
input is sampled and every output launched at the rising edge of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir.
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ds_clk``
     - in
     - 1
     -
     - downstream sample clock, 409.6 MHz
   * - ``ds_rst_n``
     - in
     - 1
     - async
     - downstream domain reset, active low
   * - ``us_clk``
     - in
     - 1
     -
     - upstream sample clock, 409.6 MHz
   * - ``us_rst_n``
     - in
     - 1
     - async
     - upstream domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``dsin_valid``
     - in
     - 1
     - ``ds_clk``
     - downstream sample valid
   * - ``dsin_chan``
     - in
     - 2
     - ``ds_clk``
     - channel of the downstream sample
   * - ``dsin_data``
     - in
     - 24
     - ``ds_clk``
     - downstream reference sample ``{I[11:0], Q[11:0]}``
   * - ``usin_valid``
     - in
     - 1
     - ``us_clk``
     - upstream sample valid
   * - ``usin_chan``
     - in
     - 2
     - ``us_clk``
     - channel of the upstream sample
   * - ``usin_data``
     - in
     - 24
     - ``us_clk``
     - upstream receive sample ``{I[11:0], Q[11:0]}``
   * - ``usin_zero``
     - out
     - 1
     - ``us_clk``
     - one-cycle pulse marking upstream sample 0 (section 2.2)
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - register word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``bf_valid``
     - in
     - 1
     - ``core_clk``
     - burst-fail report valid, one cycle per report
   * - ``bf_report``
     - in
     - 32
     - ``core_clk``
     - burst-fail report ``{chan[1:0], 11'b0, raw_count[18:0]}``
   * - ``rp_valid``
     - out
     - 1
     - ``core_clk``
     - replay link valid
   * - ``rp_data``
     - out
     - 26
     - ``core_clk``
     - cancelled sample ``{chan[1:0], I[11:0], Q[11:0]}``
   * - ``rp_ready``
     - in
     - 1
     - ``core_clk``
     - replay link ready
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable, holds every clock gate open
   * - ``scan_in``
     - in
     - 20
     - shift
     - scan chain inputs, mapped in the integration notes, section 7
   * - ``scan_out``
     - out
     - 20
     - shift
     - scan chain outputs, tied low until the chains are stitched

Transfers at the ports
======================

Sample inputs
-------------

A sample is taken at a rising edge of ``ds_clk`` (``us_clk``) at which
``dsin_valid`` (``usin_valid``) is high. Each stream must present the channels in
the order 0, 1, 2, 3, 0 and so on, one sample per valid cycle, with any number of
idle cycles between samples. The order is not checked. A stream that breaks it
still writes every sample under its own channel's count, but the wake limit is
then not guaranteed.

Samples are counted only while the stream runs. The downstream stream starts at
the first channel-0 sample taken after ``CTRL.capture_en`` is set, and the upstream
stream at the first channel-0 sample after the downstream start has crossed into
``us_clk``. The first sample of each channel after the start has count 0
(the specification, section 4.2). Samples taken while the stream does not run are
ignored.

Upstream count zero
-------------------

``usin_zero`` is high for one ``us_clk`` cycle, from edge ``k + 3`` to edge
``k + 4``, where edge ``k`` took upstream sample 0, the first channel-0 sample of a
capture start. From this pulse the demodulator knows the raw count of every later
upstream sample of each channel. The pulse is low at every other time.

Burst-fail reports
------------------

A report is taken at a rising ``core_clk`` edge with ``bf_valid`` high, at most one
per cycle, and reports may come in consecutive cycles. Its count is the raw
upstream count of the burst's last sample, without the channel's offset. The block
adds the offset that the channel's newest written upstream word carried. Bits
29:19 must be 0 and are ignored. A report is either accepted, which freezes the
channel's window, or dropped and counted in one of ``DROP_HELD``, ``DROP_STALE`` and
``DROP_OVERRUN`` by the rules of the specification, section 6.2. The outcome is
seen in ``STATUS``, ``WINDOW[c]`` and the counters.

Replay link
-----------

A cancelled sample is transferred at a rising ``core_clk`` edge at which
``rp_valid`` and ``rp_ready`` are both high. While ``rp_valid`` is high and
``rp_ready`` low, ``rp_valid`` and ``rp_data`` hold. ``rp_valid`` does not depend on
``rp_ready`` in the same cycle. ``rp_ready`` may be held low for any time, and the
passes then stall without losing a sample. Each pass sends exactly 512 samples of
its channel, in order. Section 5.9 gives the order between channels.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

1. the master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
   stable, and holds them until step 3,
2. the block raises ``csr_ack``, with ``csr_rdata`` valid for a read,
3. the master drops ``csr_req``,
4. the block drops ``csr_ack`` within six ``reg_clk`` cycles of the fall of
   ``csr_req``.

A new request may start only after ``csr_ack`` has fallen. A write to a register in
``core_clk`` takes effect at one ``core_clk`` edge between the rise of ``csr_req``
and the rise of ``csr_ack``, and a read samples its register at one such edge.
``csr_rdata`` holds its value while ``csr_ack`` is high and is undefined otherwise.
An access to a partition (section 5.10) that meets a pass on its channel waits for
the pass to end. Every other access, an access to a partition on which no pass
runs included, completes, with ``csr_ack`` high, within 20 ``reg_clk`` cycles of
the rise of ``csr_req``.

Register map
============

Addresses are word addresses on ``csr_addr``, and every register is 32 bits wide.
An unmapped address reads 0 and ignores writes. Bits not named in a register's
field table read 0 and ignore writes. The access types are RW (read and write), RO
(read only, writes ignored), WO (write only, reads 0) and RC (counter, read, and
cleared by a write of any value). The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - RO
     - block identity and tap count
   * - 0x001
     - ``CTRL``
     - RW
     - capture enable
   * - 0x002
     - ``STATUS``
     - RO
     - streams, windows, passes and pending commands
   * - 0x003
     - ``START_DELTA``
     - RO
     - interval between the two streams' first words
   * - 0x004
     - ``CMD``
     - WO
     - replay and release commands
   * - 0x008
     - ``DROP_HELD``
     - RC
     - reports dropped on a held channel
   * - 0x009
     - ``DROP_STALE``
     - RC
     - reports dropped for words not present
   * - 0x00A
     - ``DROP_OVERRUN``
     - RC
     - reports dropped for words being overwritten or out of reach
   * - 0x00B
     - ``WINDOW_CANCEL``
     - RC
     - windows freed before both streams closed them
   * - 0x00C
     - ``REPLAY_REJECT``
     - RC
     - replays rejected
   * - 0x00D
     - ``FIFO_OVERFLOW``
     - RC
     - samples dropped at a full capture FIFO
   * - 0x00E
     - ``PASS_DONE``
     - RC
     - passes ended, from register map version 2
   * - 0x010
     - ``TAG_MISMATCH``
     - RC
     - replayed words with a wrong tag
   * - 0x011
     - ``ECC_CORR``
     - RC
     - single errors corrected
   * - 0x012
     - ``ECC_UNCORR``
     - RC
     - double errors detected
   * - 0x018
     - ``ECC_INJECT``
     - RW
     - error injection into one ring write
   * - 0x020 to 0x023
     - ``OFFSET[c]``
     - RW
     - alignment offset of channel ``c``
   * - 0x024 to 0x027
     - ``WINDOW[c]``
     - RO
     - window of channel ``c``
   * - 0x030
     - ``RB_ADDR``
     - RW
     - ring read-back address
   * - 0x031
     - ``RB_DATA``
     - RO
     - ring read-back data
   * - 0x032
     - ``RB_STATUS``
     - RO
     - check bits and ECC outcome of the last read-back
   * - 0x040
     - ``TAP_SEL``
     - RW
     - tap and channel selection
   * - 0x041
     - ``TAP_RE``
     - RW
     - real part of the selected tap
   * - 0x042
     - ``TAP_IM``
     - RW
     - imaginary part of the selected tap, and tap write
   * - 0x048 to 0x04B
     - ``MU[c]``
     - RW
     - update shift of channel ``c``

A ring is named by a 3-bit number ``r`` in ``ECC_INJECT`` and ``RB_ADDR``: bit 2 is
the stream (0 downstream, 1 upstream) and bits 1:0 the channel.

The counters hold 16 bits in bits 15:0 and stop at 0xFFFF. The read-side counters
(``TAG_MISMATCH``, ``ECC_CORR``, ``ECC_UNCORR``) count in the gated read side, which
every access to them opens.

Register map versions
---------------------

``ID.version`` gives the version of the register map, which has changed with the
releases as listed below. The ``ID`` values are given at 56 taps.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Version
     - Releases
     - ``ID``
     - Change
   * - 1
     - 1.0, 1.0.1, 1.1
     - 0x0EC70138
     - first map
   * - 2
     - 1.2, 1.3
     - 0x0EC70238
     - adds ``PASS_DONE`` (0x00E)
   * - 3
     - 1.3.1, 1.4, 1.5
     - 0x0EC70338
     - adds ``STATUS.pass_ended`` (bit 21)

Firmware tells the versions apart by ``ID`` bits 15:8 alone and reads them
before it relies on a later field. Releases 1.3.1, 1.4 and 1.5 share version 3
and differ only in the cases of sections 5.8 and 5.10, which ``ID`` does not
show. In version 1, 0x00E is unmapped and reads 0.
In versions 1 and 2, ``STATUS`` bit 21 always reads 0, so firmware must not
poll it unless the version is 3 or more, or it will never see a pass end.
Firmware that serves every version from 2 on can read ``PASS_DONE`` instead,
which is not 0 exactly when ``pass_ended`` would read 1.

Registers
=========

ID (0x000)
----------

``ID`` identifies the block and its size.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:16
     - ``block``
     - 0x0EC7
     - block identity
   * - 15:8
     - ``version``
     - 0x03
     - register map version (section 3.1), 0x03 in release 1.3.1, 0x02 in
       releases 1.2 and 1.3, 0x01 up to release 1.1
   * - 7:0
     - ``taps``
     - ``TAPS``
     - taps per channel, 0x38 at 56

CTRL (0x001)
------------

``CTRL`` starts and stops capture.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``capture_en``
     - 0
     - 1 runs capture. Clearing it stops both streams and cancels every window
       not closed in both streams. Setting it again starts a new capture with
       counts from 0.

STATUS (0x002)
--------------

``STATUS`` shows the state of the streams and the channels. The stream bits are
synchronized into ``core_clk`` and lag the streams by a few cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``ds_running``
     - the downstream stream has started, at its first channel-0 sample, and
       has not stopped since
   * - 1
     - ``us_running``
     - the upstream stream has started, at its first channel-0 sample after the
       downstream start, and has not stopped since
   * - 7:4
     - ``frozen``
     - bit ``c`` set while channel ``c`` holds a window
   * - 11:8
     - ``pass_running``
     - bit ``c`` set while a pass runs on channel ``c``
   * - 15:12
     - ``release_pending``
     - bit ``c`` set while a release of channel ``c`` waits for its pass to end
   * - 19:16
     - ``replay_pending``
     - bit ``c`` set while an accepted replay waits for both streams to close
   * - 20
     - ``offset_busy``
     - an offset transfer is in flight or a channel is marked dirty
   * - 21
     - ``pass_ended``
     - ``PASS_DONE`` is not 0 (section 4.8). The bit exists from register map
       version 3 on and reads 0 in earlier versions.

``pass_ended`` rises in the cycle in which ``PASS_DONE`` leaves 0 and falls in
the cycle in which it is cleared, so a read of ``STATUS`` shows it exactly as
a read of ``PASS_DONE`` in the same cycle would. It lets firmware that polls
``STATUS`` see an ended pass without reading the counter.

START_DELTA (0x003)
-------------------

``START_DELTA`` shows how the two streams were paired at the last capture start.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``delta``
     - 0
     - signed ``core_clk`` cycles from the downstream first word of channel 0 to the
       upstream one, each counted at the ring write stage, saturating at 32767
   * - 31
     - ``valid``
     - 0
     - set with ``delta`` when the upstream first word of channel 0 reaches the
       ring write stage, after the downstream one or in the same cycle, and
       cleared when the downstream first word of channel 0 reaches it again.
       ``valid`` and ``delta`` are kept through a capture stop and a new
       ``capture_en`` until the downstream stream starts again. ``core_rst_n``
       clears both.

The upstream path has one ``us_clk`` stage more than the downstream path, for its
alignment adder. With ``t`` the time in ns from the ``ds_clk`` edge that took
downstream sample 0 to the ``us_clk`` edge that took upstream sample 0, ``delta``
lies within two of ``t + 2.44``.

CMD (0x004)
-----------

``CMD`` carries the commands. A write applies the releases first and then the
replays, each channel by the rules of the specification, sections 6.4 and 6.5.
Reads return 0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``replay``
     - bit ``c`` asks for a pass on channel ``c``
   * - 7:4
     - ``release``
     - bit ``c`` releases the window of channel ``c``

Report and command counters (0x008 to 0x00C)
--------------------------------------------

Each of these counters has one field. Each event adds one, and a write of any value
clears the counter.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Register
     - Counts
   * - 0x008
     - ``DROP_HELD``
     - reports for a channel that holds a window or has a release pending
   * - 0x009
     - ``DROP_STALE``
     - reports that reach words not present in a stream
   * - 0x00A
     - ``DROP_OVERRUN``
     - reports whose oldest word is about to be overwritten, or whose end lies more
       than a ring ahead of a stream
   * - 0x00B
     - ``WINDOW_CANCEL``
     - windows freed before both streams closed them, by a capture restart, an
       offset change or a cleared ``capture_en``
   * - 0x00C
     - ``REPLAY_REJECT``
     - replayed channels rejected, one per channel in a ``CMD`` write

The field of each is as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``count``
     - 0
     - events since the last clear, stopping at 0xFFFF

FIFO_OVERFLOW (0x00D)
---------------------

``FIFO_OVERFLOW`` counts samples dropped because a capture FIFO was full. It must
stay 0 in all traffic that the ports allow. A write clears both fields.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``ds``
     - 0
     - downstream samples dropped, stopping at 0xFFFF
   * - 31:16
     - ``us``
     - 0
     - upstream samples dropped, stopping at 0xFFFF

PASS_DONE (0x00E)
-----------------

``PASS_DONE`` counts the passes that have ended, on all four channels together, so
that firmware sees passes that ended between two reads of ``STATUS``. It is part
of register map versions 2 and 3, the maps of releases 1.2, 1.3 and 1.3.1, and
reads 0 in earlier releases, where 0x00E is unmapped. In version 3
``STATUS.pass_ended`` (section 4.3) shows whether it is 0. A pass ends when the
replay merge takes its last cancelled sample from the partition, which then
raises ``pass_done`` (the specification, section 6.6). The merge takes one output
a cycle, so passes of the four channels end in different cycles even when they
run together. The pass's ``pass_running`` bit clears, and a release that waited
for the pass takes effect, at the ``core_clk`` edge that takes the ``pass_done``
pulse. The counter adds the passes of one such edge, up to 4, one cycle later,
and ``pass_ended`` follows it in version 3. For that cycle a read of ``STATUS``
can show the pass over and its release done while ``pass_ended`` still reads 0.
A write of any value and ``core_rst_n`` clear the counter. A reset of
``ds_clk``, ``us_clk`` or ``reg_clk`` alone leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``count``
     - 0
     - passes ended since the last clear, stopping at 0xFFFF

Read-side counters (0x010 to 0x012)
-----------------------------------

These counters count in the read side. ``TAG_MISMATCH`` counts replayed words,
downstream and upstream each, whose tag differs from the tag that their position in
the window predicts. Ring read-back checks no tag. ``ECC_CORR`` counts words with a
single error and ``ECC_UNCORR`` words with a double error, from passes and read-back
alike. The field of each is as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``count``
     - 0
     - events since the last clear, stopping at 0xFFFF

ECC_INJECT (0x018)
------------------

``ECC_INJECT`` inverts one or two bits of the next word written into one ring, to
test the code. The word is encoded first and then inverted, so its read gives a
single or double error. A word dropped by write suppression is not written and
does not take the injection.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``arm``
     - 0
     - 1 injects into the next word written into ring ``ring``. It clears itself
       when that word is written. A write with 0 disarms.
   * - 3:1
     - ``ring``
     - 0
     - ring ``r``
   * - 9:4
     - ``bit_a``
     - 0
     - bit of the 39-bit word to invert. Values 39 to 63 invert nothing.
   * - 15:10
     - ``bit_b``
     - 0
     - second bit to invert when ``double`` is set
   * - 16
     - ``double``
     - 0
     - invert ``bit_b`` as well. Where ``bit_b`` equals ``bit_a`` one bit is
       inverted.

OFFSET[c] (0x020 to 0x023)
--------------------------

``OFFSET[c]`` sets the alignment of channel ``c``. The value reads back as written
at once, and reaches the upstream stream later (section 5.11).

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 10:0
     - ``offset``
     - 0
     - signed offset in samples, added to the raw upstream count

WINDOW[c] (0x024 to 0x027)
--------------------------

``WINDOW[c]`` shows the last window accepted for channel ``c``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 18:0
     - ``end``
     - 0
     - aligned end count ``N`` of the last accepted report of the channel
   * - 31
     - ``frozen``
     - 0
     - the channel holds that window

RB_ADDR (0x030)
---------------

``RB_ADDR`` selects the ring word that ``RB_DATA`` reads.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 10:0
     - ``addr``
     - 0
     - ring address
   * - 14:12
     - ``ring``
     - 0
     - ring ``r``

RB_DATA (0x031)
---------------

A read of ``RB_DATA`` reads the word at ``RB_ADDR`` through the ring's decoder and
returns the corrected data. It counts in ``ECC_CORR`` and ``ECC_UNCORR`` like any
read, and updates ``RB_STATUS``. Writes are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``Q``
     - sample, quadrature part
   * - 23:12
     - ``I``
     - sample, in-phase part
   * - 31:24
     - ``tag``
     - tag of the word

RB_STATUS (0x032)
-----------------

``RB_STATUS`` describes the last ``RB_DATA`` read.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 6:0
     - ``check``
     - 0
     - check bits as stored in the ring, before correction
   * - 8
     - ``single``
     - 0
     - a single error was corrected
   * - 9
     - ``double``
     - 0
     - a double error was detected

TAP_SEL (0x040)
---------------

``TAP_SEL`` selects the tap that ``TAP_RE`` and ``TAP_IM`` reach.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 5:0
     - ``tap``
     - 0
     - tap index ``k``. Indices of ``TAPS`` and above read 0 and write nothing.
   * - 9:8
     - ``chan``
     - 0
     - channel, and so partition

TAP_RE (0x041)
--------------

A read of ``TAP_RE`` reads the real part of the selected tap from its partition. A
write only stages the real part and does not reach the partition. The staged
value stays until the next write of ``TAP_RE`` or ``core_rst_n``, and every write
of ``TAP_IM`` uses it.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - ``re``
     - 0
     - read: real part, 18 bits sign-extended to 32. Write: bits 17:0 are staged.

TAP_IM (0x042)
--------------

A read of ``TAP_IM`` reads the imaginary part of the selected tap from its
partition. A write writes the whole tap, the staged real part and bits 17:0 of the
write data as imaginary part, into the partition.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - ``im``
     - 0
     - read: imaginary part, 18 bits sign-extended to 32. Write: bits 17:0 are the
       imaginary part.

MU[c] (0x048 to 0x04B)
----------------------

``MU[c]`` holds the update shift ``s`` of partition ``c``. It lives in the
partition and is reached like a tap.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 4:0
     - ``shift``
     - 16
     - the update is ``(g + 2^(s-1)) >>> s``, with no rounding at 0

Where requests meet
===================

Every event in one ``core_clk`` cycle is checked against the state at the start of
that cycle. There are two exceptions. A ``CMD`` write applies its releases before
its replays, and a report counts the word at the write stage in its cycle as
passed. A register write lands at a ``core_clk`` edge that the master cannot
choose within the window of section 2.5, so an outcome that depends on the order
of a register write and a core event inside that window is free. The cases below
give the outcome, or state that the order is free.

Ring read against ring write
----------------------------

A write and a read of one ring in one cycle are never lost. The write goes first and
the read waits, at most one cycle for its own ring. A read of the address being
written returns the new word. A read-back of an address that capture is writing
returns either the word before or the word after that write, and the tag tells
which. Words of a window closed in both streams are no longer written, so their
read-back is fixed.

Pass read against read-back
---------------------------

A pass read has priority over a read-back of the same ring, and the read-back waits
for a free cycle. Both return the same word for an address inside a closed window.
The read-back does not slow the pass.

Report against report
---------------------

Reports are taken one per cycle in the order they arrive. A second report for a
channel that holds a window is dropped as ``DROP_HELD``, also in the cycle right
after the first was accepted.

Report against release
----------------------

A report taken in the cycle in which a release of its channel is applied sees the
channel still frozen and is dropped as ``DROP_HELD``. A report taken after that
cycle is checked against the released channel, whose bounds now lie just past the
newest written words, so a report that reaches older words is dropped as
``DROP_STALE``. Because the release lands within the window of section 2.5, a
report arriving in that window may meet either state.

Release against a running pass
------------------------------

A release of a channel whose pass runs sets ``release_pending``. The pass runs to its
end on the frozen window and all 512 outputs are sent. The release takes effect in
the cycle in which the pass ends. Until then reports for the channel are dropped as
``DROP_HELD`` and replays of it are rejected. A second release while one is pending
changes nothing.

Replay against a closed gate
----------------------------

A replay accepted while the partition's and the read side's gates are closed opens
them, and no part of the command is lost. On a window closed in both streams the
partition registers its first pair within nine ``core_clk`` cycles of the edge at
which the command is written. On a window not yet closed the replay waits in
``replay_pending`` and starts the pass in the cycle after both streams close. A
replay of a channel that has no window, a running pass, a pending release or a
pending replay is rejected and counted in ``REPLAY_REJECT``.

Commands in one CMD write
-------------------------

A write with several bits set acts on every channel named. Replays of several
channels start their passes together, and the passes run in parallel. A replay and
a release of one channel in one write apply the release first, so the replay is
rejected.

Report against capture restart
------------------------------

A restart of a stream, after a reset of its domain or a new ``capture_en``, frees a
window that this stream has not closed, and counts it in ``WINDOW_CANCEL``. So does
clearing ``capture_en`` for every window not closed in both streams. A window
closed in both streams survives and can still be replayed.

A report is decided two ``core_clk`` cycles after the edge that samples its
``bf_valid`` (the specification, section 6.2). From release 1.4 on it sees the
streams' reset state as it stood at that edge. The core's copy of ``ds_rst_n``
or ``us_rst_n`` falls at the second ``core_clk`` edge after the reset input, so
a report sampled at the last edge before a stream reset falls, or at the edge
after, is judged with both streams present, and a window that it freezes,
closed in both streams, survives the restart. In releases 1.3 and 1.3.1 such a
report is dropped as ``DROP_STALE``. ``capture_en`` is seen in the cycle of the
decision in every release, so a report sampled two edges or less before the
edge that clears ``capture_en``, or later, finds no stream present.

The four channels on the replay link
------------------------------------

The four partitions share the replay link by round robin, the priority moving to
the channel after the one last granted. The order of samples within one channel is
the order of its outputs. The interleaving between channels is free, and the bench
checks each channel's sequence on its own.

A tap access during a pass
--------------------------

A read of ``TAP_RE``, ``TAP_IM`` or ``MU[c]``, and a write of ``TAP_IM`` or ``MU[c]``,
reaches the partition, which serves it only while no pass runs. During a pass on
that channel the access completes after the pass ends, and the register port serves
no other request until then. A read then returns the taps as the pass left them,
and a write takes effect for the next pass. A write of ``TAP_RE`` or ``TAP_SEL``
stays in ``ecr_regs`` and completes at once, and so does any tap access with an
index of ``TAPS`` or above.

A pass stalls while ``rp_ready`` is low (section 2.4), and the access waits with
it. The wait is up to about 29 us while ``rp_ready`` stays high and has no bound
while it is low. Where the consumer of the replay link holds ``rp_ready`` low
until firmware acts, firmware must therefore make no such access to a channel
whose pass runs or waits to start (``STATUS.pass_running`` and
``STATUS.replay_pending``), because the register port and the link would then
wait for each other.

From release 1.5 on ``reg_rst_n`` ends the wait. The cut access stays with its
partition, which serves it when the pass ends, and its result is discarded.
An access that still waits for an earlier cut access of its partition when
``reg_rst_n`` cuts it is dropped. A write so cut is not applied.
Every request after the reset is served as if the cut access were not there,
within the bound of section 2.5, except an access to the partition that still
holds the cut access. That access waits until the partition has answered the
cut access after its pass, and then completes as above. In releases 1.3 and
1.3.1 ``reg_rst_n`` does not end the wait, and the first request after the
reset is served after the pass. In release 1.4 a request to a register outside
the partitions is served at once, but a partition access to any channel waits
for the partition that holds the cut access.

An offset write while a transfer is in flight
---------------------------------------------

``OFFSET[c]`` reads back the newest value at once. A transfer in flight completes
with the value it holds, and a channel written meanwhile stays dirty and is sent
again with its newest value. The upstream stream therefore ends with the newest
value, and a value overwritten before it was sent may never be applied. The
newest value of a channel is applied within 150 ns of its write, unless ``us_clk``
is in reset. After a reset of ``us_clk`` or ``core_clk`` the values held in
``OFFSET`` are applied again within 600 ns of the end of the reset. Each
applied value that differs from the channel's previous one sets the channel's
upstream bound, so reports reaching words aligned under the old value are dropped
as ``DROP_STALE``. An applied value that differs from the offset of an open window
of the channel cancels that window. ``STATUS.offset_busy`` is clear once every value
has been applied.

Counter clear against a count
-----------------------------

An event in the same cycle as the clear of its counter may or may not be counted.
The counter then holds 0 or 1. For ``PASS_DONE`` the passes that are taken into
the counter in the cycle of the clear are counted together or not at all, so it
then holds 0 or their number, 1 to 4. ``STATUS.pass_ended`` follows the counter
in that case too, and reads 1 only if the counter holds 1 to 4.

Error injection against write suppression
-----------------------------------------

The injection goes into the next word actually written into the ring. Words
dropped by suppression pass it by.

Register access against a reset
-------------------------------

The outcome of a register request that a reset meets is listed below. In every case
the next request after the reset is served normally and returns its own result.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``reg_rst_n``
     - The handshake is aborted, and ``csr_ack`` is low from the third
       ``reg_clk`` edge after ``reg_rst_n`` falls until a request after the
       reset is acknowledged. A cut write may or may not have been applied. A
       cut read's result is discarded, and the core side never completes a
       later request with it. A cut access that waits for a pass ends as
       section 5.10 gives.
   * - ``core_rst_n``
     - ``csr_ack`` is low from the third ``reg_clk`` edge after ``core_rst_n``
       falls until the core side is out of reset, also where it was already
       high, and the request waits. A master that has seen the
       acknowledge has its result. A request still pending is served after the
       reset ends. A read completes either with its value before the reset or
       with its value after it, never with any other. A write is either
       acknowledged before the reset and then cleared by it, or applied after the
       reset ends.
   * - ``ds_rst_n``, ``us_rst_n``
     - no effect on the register port

Ports during and after reset
============================

No port accepts a transfer while the logic behind it is in reset. A reset input
rises asynchronously and the domain's synchronous reset follows four or five edges
later, so a transfer presented in that time is still refused as below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - In reset when
     - Behaviour
   * - ``dsin_*``
     - ``ds_rst_n``, ``us_rst_n`` or ``core_rst_n``
     - samples ignored. Capture restarts with a new start event once every reset is
       released and ``capture_en`` is set.
   * - ``usin_*``
     - ``us_rst_n``, ``ds_rst_n`` or ``core_rst_n``
     - samples ignored. The stream restarts after the downstream one.
   * - ``usin_zero``
     - ``us_rst_n``
     - low
   * - ``bf_*``
     - ``core_rst_n``
     - reports ignored. After the reset every report is dropped as ``DROP_STALE``
       until both streams have written words of its channel again.
   * - ``rp_*``
     - ``core_rst_n``
     - ``rp_valid`` low. A pass in flight is lost.
   * - ``csr_*``
     - ``reg_rst_n`` or ``core_rst_n``
     - ``csr_ack`` low, and a request waits (section 5.14)

After ``core_rst_n`` every register holds its reset value, ``capture_en`` is clear,
every window is free and every tap is 0. The register read-data holding register
has no reset, and ``csr_rdata`` shows its content only with ``csr_ack``.

Partition ports
===============

The partition ``ecr_canceller`` is placed four times, one per channel. Its ports
are listed below. All are on its gated ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Dir.
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - the partition's regional gated clock
   * - ``core_srst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer
   * - ``smp_valid``
     - in
     - 1
     - a sample pair is offered
   * - ``smp_ready``
     - out
     - 1
     - the partition takes the pair
   * - ``smp_ref``
     - in
     - 24
     - reference sample ``x``, from the downstream ring
   * - ``smp_rx``
     - in
     - 24
     - receive sample ``d``, from the upstream ring
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse before the first pair of a pass
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse after the last output has been taken
   * - ``cfg_req``
     - in
     - 1
     - tap or shift access request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_sel``
     - in
     - 1
     - 0 for a tap, 1 for the shift
   * - ``cfg_addr``
     - in
     - 6
     - tap index
   * - ``cfg_wdata``
     - in
     - 36
     - ``{re[17:0], im[17:0]}`` of a tap, or the shift in bits 4:0
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse, access done
   * - ``cfg_rdata``
     - out
     - 36
     - read data in the layout of ``cfg_wdata``, valid with ``cfg_ack``
   * - ``out_valid``
     - out
     - 1
     - a cancelled sample is offered
   * - ``out_ready``
     - in
     - 1
     - the merge takes the sample
   * - ``out_data``
     - out
     - 24
     - cancelled sample ``e``, ``{I[11:0], Q[11:0]}``
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

A pair or an output is transferred at an edge at which its valid and ready are both
high. A pass accepts exactly ``511 + TAPS`` pairs and sends exactly 512 outputs.
``cfg_req`` must be low in the cycle after ``cfg_ack`` before a new request starts.
A ``cfg_`` request is served only while no pass runs, and waits otherwise. The
arithmetic is that of the specification, section 7.2.
