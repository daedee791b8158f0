.. ============================================================================
.. release_1_1.rst : release runs of Blustery-ECR 1.1 and 1.0 at one commit
.. ============================================================================

========================================================
Runs release-1.1 and rebuild-3: both releases at 5c0e784
========================================================

Release 1.1 is the compact outline of the frozen RTL (specification, section
14.1), commit 5c0e784. Two clean clones of that commit, each with an empty
build folder, ran side by side at the pinned thread counts (four, eight for
routing):

- release-1.1: ``make signoff VARIANT=compact SIGNOFF_FLAGS=--release
  VIEWS_RUN=release-1.1``, 118 minutes,
- rebuild-3: ``make signoff VIEWS_RUN=rebuild-3``, release 1.0 plain,
  125 minutes, ending with ``signoff: every level and check passed``.

1. Verdicts
===========

Release 1.0 passed at both levels and its layouts did not move. Release 1.1
passed at the partition and failed two checks at the top, so release 1.1 is
not signed off. The last lines of each sign-off are quoted below.

::

   signoff run signoff/ecr_canceller.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ecr_canceller-compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   FAIL  gatesim      12 of 24 items passed, 1688 s
           fail final/test=workload,seed=1: fails from seed1: %Error: ecr_canceller.sv:427: Assertion failed in ecr_tb.dut.u_u_canceller_3.start_when_idle: 'assert' failed.
   FAIL  drc          3 of 4 items passed, 3122 s
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (282.73, 121.05) in ecr_top, (306.01, 121.05) in ecr_top; stock blocks have none
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL ecr_top-compact (not signed off): 28 passed; failed: gatesim, drc; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/ecr_canceller.toml -j 4 --out build/ecr_canceller/signoff
   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -j 4 --out build/ecr_top/signoff
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the compact top are its die area (83,899 um2, at most 85,000),
the locked outline goal and the pass time. The partition's are the locked
area goal (6,508 um2, at most 6,513) and its utilization (58.0%, at most 60%).

The routed DEF and netlists of both levels of rebuild-3, and the partition's
fast timing view, are byte-identical to those of a rebuild of 67d5182, the
commit of release 1.0, made in this session (the files of run release-1 were
not kept). The record check of both levels of rebuild-3 found every figure at
release-1's.

2. The two failures of the compact top
======================================

The gate-level run of the final netlist starts each test from the all-ones
state and from three random states. From the first random state, and from it
alone, every one of the 12 tests stops at 4 ns on the partition's RTL
assertion ``start_when_idle`` in ``u_canceller_3``. The synthesized netlist
passes from every start, and the equivalence and LVS checks of the same
netlist pass. The assertion arms at the first clock edge at which the
partition's reset is low, so a random start of the reset chain could arm it
before the registers that drive ``pass_start`` are reset. That is the likely
cause, but it was not traced. The RTL is frozen and the testbench locked, so
the miss stands in signoff/pending.

The rule check found two V4 vias 33 nm apart on the north edge of the lower
partition row, at the pins ``out_data[21]`` of ``u_canceller_1`` and
``cfg_wdata[11]`` of ``u_canceller_3``, where the top's wires drop onto the
partition pins. The router's own check reported no violation. The compact
partition's pins stand closer than release 1.0's (76 neighbours 0.192 um apart,
against none), but the cause was not established, and no repair was run
before the release. The miss stands in signoff/pending.

Both causes were traced after this run, and the via spacing was repaired,
in runs/release_1_1b.rst.

3. Release 1.0 against release 1.1
==================================

The figures of both releases are listed below, those of release 1.0 from run
release-1 (equal in rebuild-3) and those of release 1.1 from run release-1.1.
Slack is sign-off's, in ps, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top die, um
     - 383.18 x 255.42
     - 353.92 x 237.06
   * - top die area, aspect
     - 97,873 um2, 1.50
     - 83,899 um2, 1.49
   * - top core area
     - 95,133 um2
     - 81,365 um2
   * - partition die
     - 78.57 x 82.89 um, 6,513 um2
     - 63.94 x 101.79 um, 6,508 um2
   * - standard cells in the core outside the macros
     - 10.7%
     - 18.5%
   * - partition setup, hold
     - +49.6, +16.1
     - +73.1, +18.2
   * - partition utilization (sign-off)
     - 58.0%
     - 58.0%
   * - top setup, hold
     - +49.7, +8.1
     - +71.8, +23.4
   * - flat setup, hold (own check)
     - +35.2, +8.2
     - +60.0, +14.3
   * - trunk arrival, spread (slow corner)
     - 158.1 to 162.7, 4.6
     - 164.9 to 172.7, 7.8
   * - trunk spread, fast corner
     - 6.6
     - 3.5
   * - core_clk insertion, block-wide skew
     - 409.6, 65.4
     - 432.9, 54.8
   * - always-on skew, region mismatch
     - 65.4, 1.9
     - 52.2, 3.9
   * - partition internal skew
     - 16.5
     - 12.4
   * - ds_clk, us_clk insertion and skew
     - 114.2, 17.0 and 134.3, 15.2
     - 114.7, 16.0 and 124.8, 16.6
   * - static IR drop, partition and top
     - 0.15%, 1.08%
     - 0.21%, 0.68%
   * - idle to full-load power
     - 12.3% (7.861 of 63.724 mW)
     - 12.6% (8.063 of 63.842 mW)
   * - top cells area (sign-off)
     - 4,508 um2
     - 5,235 um2
   * - cells of all levels (sign-off)
     - 99,341
     - 99,341
   * - SLVT share of all cells
     - 2.5%
     - 3.6%
   * - run time, ``make signoff``
     - 111 min (release-1), 125 min (rebuild-3, side by side)
     - 118 min, side by side with rebuild-3

The top's cells grew by 727 um2, mostly hold and repair cells: the compact
top repairs hold to 30 ps on the global routes and setup to 40 ps, against
10 and 0 in release 1.0 (runs/compact.rst). The partition's internal skew is
the sign-off's ``clock_skew_ns``. Both releases count 99,341 cells at all levels in
sign-off (run rebuild-3 for release 1.0), since the RTL and synthesis are the
same.

4. Own checks and views
=======================

Every own check of release-1.1 passed on the compact layout: the four-state
runs on the RTL and the final netlists, the scan flush of every chain, the
SLVT share (3.6% of all cells) and the partition's utilization (58.6% of its
rows, counted with the taps), the top's floorplan check against the
variant's outline (83,899 um2 within 85,000, aspect 1.493 within 1.45 to
1.55, ports in their strips), flat timing (+60.0 ps setup, +14.3 ps hold in
mode func), the idle to full-load power (12.6%, 8.063 of 63.842 mW) and the
release and cancel bound monitor. The clock report met every limit. The area
use of the top's die is listed below.

::

   area use of ecr_top, um2
   part                                    area  share     cells      taps      fill
   die                                    83899 100.0%         -         -         -
   edge between die and core               2534   3.0%         -         -         -
   rings, 8                               27096  32.3%         -         -         -
   partitions, 4                          26032  31.0%         -         -         -
   channels of the macro field            12842  15.3%      2364       191      7881
   band of top logic, 3 regions           12983  15.5%      2361        34     10600
   rest of the core                        2412   2.9%       511         7      1752
   standard cells 5235 um2, 18.5% of the core outside the macros

``make views`` wrote 34 views of run release-1.1 with their manifest into
build/compact/views. Its read-back, ``make check-views``, failed both LEF
items in the release run, because it took the die from release 1.0's settings:

::

   FAIL  ecr_top: SIZE 353.916 by 237.060 um differs from the die, 383.184 by 255.420 um
   FAIL  ecr_canceller: SIZE 63.936 by 101.790 um differs from the die, 78.570 by 82.890 um

The read-back now takes the variant's outline (commit a50d270), and run again
on the same views it passed: ``check-views: VIEWS PASS, ecr_top ecr_canceller
in build/compact/views``, 14 sessions. The views themselves did not change.


After the run, ``make checks-fail`` at commit 895e7d3, in the clone and build
folder of rebuild-3, refused every failing case (eleven targets, the new
outline cases of the floorplan check among them). A dry run of CI on a clean
clone of 895e7d3 with an empty HOME gave ``ci: 5 passed, 0 failed`` in 14
minutes, the compact partition's placement, early sign-off and floorplan check
included.
