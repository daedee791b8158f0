.. ============================================================================
.. release_1_5.rst : top respin of release 1.5
.. ============================================================================

=========================================================================
Runs r15-1 and release-1.5: the top laid out with a request set a channel
=========================================================================

Release 1.5 lays the top out again from the head's RTL with the patches in
respin/, which hold release 1.4's changes and one more mend of the register
block (specification, Top respin of release 1.5). The partition is release
1.3's. One development run decided the layout.

1. Fault and mend
=================

After ``reg_rst_n`` cut a ``TAP_IM`` read waiting for a pass on channel 0,
release 1.4 served plain registers at once, but a partition access to any
other channel waited in ``S_CFG_WAKE`` until the cut request was answered
after the pass, and with ``rp_ready`` held low it waited without end. The
four partitions shared one set of ``cfg_we``, ``cfg_sel``, ``cfg_addr`` and
``cfg_wdata``, which the cut request held, and the wait was on the OR of the
four ``cfg_req``.

Each partition now has its own set, loaded only in the cycle in which its
own ``cfg_req`` rises, and an access waits only while its own partition's
``cfg_req`` is high. The new case of the patched testbench fails on release
1.4's RTL and passes on release 1.5's::

   1.4  ERROR ... in other channels after a cut tap read, link stalled: a read of 0x042
        (tap 3 of channel 1) got no csr_ack within 20 reg_clk cycles
   1.4  ERROR ... in other channels after a cut tap read, link ready: a read of 0x042
        (tap 3 of channel 3) got no csr_ack within 20 reg_clk cycles
   1.5  PASS  bench        18 of 18 items passed

The second phase of the earlier case had a channel-1 write wait behind the
cut read, which the documents no longer allow. It now cuts a write of
channel 0, which still waits. A partial mend that made only the wait per
channel, with the shared set, fails both cases. A review of the mend in a
testbench of its own, which checks the partition's port rules in every
cycle, found no fault in the logic (design review, F5 and F6).

2. Layout run
=============

The flow's routed figures are at the slow corner for setup and at the fast
corner for hold.

=====  ==================================  ========  =======  ========  =========
Run    Change                              Setup ps  Hold ps  Overflow  Outcome
=====  ==================================  ========  =======  ========  =========
r14-7  release 1.4                         +131.8    +19.6    8         release
r15-1  176 request registers in place      +102.9    +9.5     129       kept
       of 44
=====  ==================================  ========  =======  ========  =========

Synthesis gave 23,075 cells and 5,575 registers, against 22,458 and 5,443 for
release 1.4. The 132 new flops sit in the control region and drive the four
partitions' request pins, and global routing left 129 tracks over the
adjusted capacity, on edges that all had free tracks (tightest 113% at
225.7, 120.8 um, at the west end of the channel between the partitions). Detailed routing ended
with no violation. The scan segments grew from 166 to 174 flops, and port 16
holds 1,354.

The worst hold path runs from ``u_ring_write.ring_ce[3]`` into
``u_ring_ds_3``::

   225.11  clock network delay (propagated)       launch
   254.13  clock network delay (propagated)       capture, clock_ring_3 BUFx8
     9.53  slack (MET)

The step that balances the ring clock leaves after routing resized
``clock_ring_3`` from ``BUFx12f`` to ``BUFx8`` and moved its arrival from
22.7 ps before the mean to 1.2 ps before it, after the last repair of hold.
The slack stays above release 1.0's +8.1 ps, so the layout was kept.

3. Sign-off
===========

A recording run of the whole sign-off of ``ecr_top_1_5`` on r15-1's layout
wrote the record's 20 figures and passed every other check (SIGNOFF PASS,
29 checks, the record not judged while it records).

Run release-1.5 built the partition and release 1.5's top from a clean
checkout of commit c20319c with an empty build folder, in 90
minutes, with ``make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.5``.
Its top DEF equals r15-1's byte for byte. The sign-off of both levels, the
clock report, the own checks, the area use and the views passed::

   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3411 s
   PASS  drc          3 of 3 items passed, 3645 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ecr_top_1_5: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock report: every figure within its limit
   idle 8.571 mW, full load 64.389 mW, ratio 13.3%, limit 15%
   check-views: VIEWS PASS, ecr_top ecr_canceller in build/ecr_top_1_5/views
   signoff: every level and check passed

The main figures of release 1.5's top against release 1.4's (run
release-1.4) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (release-1.5)
     - Release 1.4 (release-1.4)
   * - setup, hold at sign-off
     - +111.8 ps, +9.4 ps
     - +137.3 ps, +19.3 ps
   * - setup, hold timed flat
     - +74.3 ps, +9.5 ps
     - +74.3 ps, +17.9 ps
   * - cell area, cells of synthesis
     - 5,401.6 um2, 23,063
     - 5,211.8 um2, 22,446
   * - wire, static IR drop
     - 647,764 um, 0.70%
     - 597,597 um, 0.90%
   * - power at full load, idle to full
     - 88.93 mW, 13.3%
     - 88.56 mW, 12.8%
   * - trunk arrival, spread
     - 169.1 to 174.5 ps, 5.4 ps
     - 168.3 to 175.7 ps, 7.4 ps
   * - core_clk insertion, block-wide skew
     - 445.7 ps, 47.7 ps
     - 429.4 ps, 44.0 ps
   * - longest scan chain, unused top spares
     - 1,354, 385 (0.96%)
     - 1,350, 385 (1.01%)
   * - farthest cell from a spare group
     - 40.0 um
     - 37.8 um
   * - mutants killed, of control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The two mutants that survive are release 1.3's read-side busy term and read
gate, and the draw picked none in the new logic. The worst setup path runs
in the read side's decode, from ``u_read_seq.rr_word[295]`` to
``u_read_seq.tag_seen[7]``. The 132 flops and their wires lengthened the
wiring by 8%, and the farthest cell from a spare group, in the core
outside the band's regions, now lies at the 40 um limit.

4. Not run and open points
==========================

- Every cut access is a ``TAP_IM`` read or write of channel 0, and the
  other channels run no pass of their own during the accesses that follow
  the cut (integration notes, Releases 1.4 and 1.5).
- The hold margin into the rings depends on the ring leaves' balancing
  after the last hold repair.
- CI was run once on a clean clone of commit c20319c with an empty HOME
  (``ci: 5 passed, 0 failed``, 17 minutes), in a clone under ``/work``.
