.. ============================================================================
.. release_1_1c.rst : release runs of 1.1 and 1.0.1 after the guard fix
.. ============================================================================

==================================================================
Runs release-1.1c and release-1.0.1: the checks' guard, cut layers
==================================================================

Release 1.1 (run release-1.1b) missed one item: the compact top's gate-level
run of the final netlist stopped from its first random start on the partition
assertion ``start_when_idle``, inside the reset (runs/release_1_1b.rst,
section 2). This record gives the change to the checking code that closes it,
the cut layers that now go into every abstract, and the release runs of both
outlines from one commit.

1. The checks' guard
====================

The trace of release-1.1b showed the partition's checks armed by a single
edge with the partition's registered reset low, which a random start gives
before any reset reaches the partition pin. Arming from the pin
``core_srst_n`` instead does not close the case. The chain from ``core_rst_n``
to a partition check ends in three plain flops without reset: ``settle`` and
``srst_n`` of the top's ``ecr_reset_sync`` and the partition's ``srst_n``
register. The testbench holds ``core_rst_n`` low from time zero without a
falling edge, so the first release stage clears only at the first edge and
its start value enters the chain as well. With ``settle`` = 1 and the top's
``srst_n`` = 0 the pin reads 0, 1, 0 on the first three edges, and the
partition's register can read low on three edges followed by a high.

Every assertion now uses one guard (commit 0045941): a counter of
consecutive edges with the level's registered reset low (``srst_n`` in the
partition and its FIFO and update units, ``core_srst_n`` in the top) arms
the checks at the fourth such edge, and they stay armed. The partition's
immediate assertions run under ``srst_n && checks_armed``, and the top's
``wake_limit`` and ``cancel_keeps_word``, which had only
``disable iff (!core_srst_n)``, now take the same guard in their
``disable iff``. The specification's reset section (Assertions after a
random start) states the rule.

The table below gives, for the eight start values of the chain, the
partition's registered reset before each of the first six edges and the edge
at which each guard arms, with ``core_rst_n`` low from time zero and every
edge reaching the partition. Figures in brackets hold when the first release
stage starts at 1. An asterisk marks a guard armed before a high, which is a
false reset.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 26 14 14 14

   * - ``settle``
     - top ``srst_n``
     - partition ``srst_n``
     - partition ``srst_n`` before edges 1 to 6
     - one-edge guard arms at edge
     - top guard arms at edge
     - partition guard arms at edge
   * - 0
     - 0
     - 0
     - 0 0 0 0 0 0 (0 0 0 1 0 0)
     - 1 (1*)
     - 4 (7)
     - 4 (8)
   * - 0
     - 0
     - 1
     - 1 0 0 0 0 0 (1 0 0 1 0 0)
     - 2 (2*)
     - 4 (7)
     - 5 (8)
   * - 0
     - 1
     - 0
     - 0 1 0 0 0 0 (0 1 0 1 0 0)
     - 1* (1*)
     - 5 (7)
     - 6 (8)
   * - 0
     - 1
     - 1
     - 1 1 0 0 0 0 (1 1 0 1 0 0)
     - 3 (3*)
     - 5 (7)
     - 6 (8)
   * - 1
     - 0
     - 0
     - 0 0 1 0 0 0 (0 0 1 1 0 0)
     - 1* (1*)
     - 6 (7)
     - 7 (8)
   * - 1
     - 0
     - 1
     - 1 0 1 0 0 0 (1 0 1 1 0 0)
     - 2* (2*)
     - 6 (7)
     - 7 (8)
   * - 1
     - 1
     - 0
     - 0 1 1 0 0 0 (0 1 1 1 0 0)
     - 1* (1*)
     - 6 (7)
     - 7 (8)
   * - 1
     - 1
     - 1
     - 1 1 1 0 0 0 (1 1 1 1 0 0)
     - 4 (5)
     - 6 (7)
     - 7 (8)

The one-edge guard of the frozen RTL is armed by a false reset in 11 of the 16
cases. The four-edge guard is never armed early, and arms by edge 8, or
edge 9 when a shut gate removes the partition's first edges. The minimum
``core_rst_n`` of 40 ns gives 40 edges.

The table was derived by stepping the RTL's registers edge by edge. ``make
check-guard-arming``, added after the release runs, simulated the bench on
the RTL from all sixteen start values, deposited at time zero with partition
0's gate held open for the first twelve edges, and its sixteen lines
(partition reset before edges 1 to 6, and both arming edges) equal the
table's reset levels and its two columns of the four-edge guard. A partition
guard that arms at the second edge of reset is refused (``make
check-guard-arming-fails``: it arms at edge 2 in the false cases). CI runs
both.

Only checking code changed. Run synth-guard synthesized both levels from the
changed RTL: both netlists are byte-identical to those of release-1.1b and
rebuild-4 (the two outlines share one synthesis), and the synthesis report
lists ``reset_edges`` and ``checks_armed`` of every unit as removed. The
release runs below synthesized them again from an empty build with the same
result.

Two failing cases show that no check loses a cycle after the first reset
(``make check-guard-fails``, which CI runs). A partition copy that loads a
pass start at the last edge of its reset while its reset value keeps
``running`` set fires ``start_when_idle`` at 1,663.75 ns, the first edge of
partition 0 after its reset (its gate is shut from the second edge after the
release until the first register access). A controller copy that holds the
replay command high through the reset fires ``wake_limit`` at 43.75 ns, the
edge at which ``core_srst_n`` rises. A probe of partition 0's registers in
the first case printed, at its clock edges:

::

   PROBE ecr_tb.dut.u_canceller_0.u_probe 45000 srst_n=0 req=0 run=1 armed=1
   PROBE ecr_tb.dut.u_canceller_0.u_probe 1664000 srst_n=1 req=1 run=1 armed=1

The top's bench passed on the changed RTL (18 of 18, run bench-guard). Run
gatesim-guard repeated the gate-level check alone on release-1.1b's compact
top with the changed RTL: all 24 runs passed, from every start, and the only
failure left was the stale pending row:

::

   FAIL  gatesim      24 of 25 items passed, 369 s
           fail pending/final/*: nothing fails under the pending row ecr_top-compact:gatesim:final/*: remove the row

The row was removed (f76b70b), and signoff/pending is empty.

2. Cut layers in every abstract
===============================

The cut obstructions along the outline (``ABSTRACT_CUT_OBSTRUCTIONS``) are
now the flow's setting for both outlines (commit a40ff16), for the
partition's abstract and for the top's hand-off abstract. The partition's
layout does not depend on it. In the 1.0 outline the partition's abstract
gains 186 cut rectangles on V3 to V5 and loses nothing. Every other setting
of the 1.0 outline is unchanged, and no setting of the compact variant was
turned on in it.

The 1.0 outline's top, laid out again against that abstract (release-1.0.1,
and before it run trial-1.0.1), has routed DEF, netlist and SPEF
byte-identical to those of rebuild-4, which equal release 1.0's. The router
honours the obstructions, since they moved two routes in release-1.1b, so no
route of release 1.0 came closer to a partition via than the rule allows.
The rebuilt outline is release 1.0.1. Commit 67d5182 stays release 1.0 and
builds from its own checkout.

3. Release runs at f76b70b
==========================

Two clean clones of f76b70b, each with an empty build folder, ran side by
side at the pinned thread counts from 14:49:

- release-1.1c: ``make signoff VARIANT=compact SIGNOFF_FLAGS=--release
  VIEWS_RUN=release-1.1c``,
- release-1.0.1: ``make signoff SIGNOFF_FLAGS=--release
  VIEWS_RUN=release-1.0.1``.

All four levels passed with the release bars:

::

   signoff run signoff/ecr_canceller.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   SIGNOFF PASS ecr_canceller-compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   PASS  gatesim      24 of 24 items passed, 1614 s
   SIGNOFF PASS ecr_top-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/ecr_canceller.toml  -j 4 --release --out build/ecr_canceller/signoff
   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml  -j 4 --release --out build/ecr_top/signoff
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The files of both runs were compared with those of release-1.1b and
rebuild-4, which hold the same layouts as release-1.1 and release 1.0. The
table below lists what moved.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - File
     - release-1.1c against release-1.1b
     - release-1.0.1 against rebuild-4
   * - synthesized netlists, both levels
     - byte-identical
     - byte-identical
   * - partition routed DEF and netlist, timing views
     - byte-identical
     - byte-identical
   * - partition abstract (LEF)
     - byte-identical
     - 186 cut rectangles added
   * - top routed DEF, netlist and SPEF
     - byte-identical
     - byte-identical
   * - merged GDS
     - dates only
     - dates only

Every figure of the four sign-off reports equals that of the earlier run, so
no margin moved: partition +73.1/+18.2 ps and top +72.0/+23.4 ps in release
1.1, and +49.6/+16.1 ps and +49.7/+8.1 ps in release 1.0.1, as in release
1.0. Coverage counts the guard's lines and branches too (1,241 lines and 537
branches at the top, against 1,217 and 519), all covered. The mutant runs
kept the same survivors.

Run drc-1.0.1-s3 drew a third set of windows (``--seed 3``) on the top of the
1.0 outline, which release-1.0.1 shares with rebuild-4:

::

   PASS  drc          3 of 3 items passed, 2699 s
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others

Run drc-1.1c-s3 did the same on the compact top of release-1.1c:

::

   PASS  drc          3 of 3 items passed, 2027 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others

Both make runs ended with ``signoff: every level and check passed``,
release-1.1c at 16:39 (110 minutes) and release-1.0.1 at 16:45 (116
minutes). The clock report and every own check gave the figures of
release-1.1b and release 1.0, listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.1c
     - release-1.0.1
   * - trunk spread, slow and fast corner
     - 7.8, 3.5 ps
     - 4.6, 6.6 ps
   * - core_clk insertion, block-wide skew
     - 432.9, 54.8 ps
     - 409.6, 65.4 ps
   * - region mean mismatch
     - 3.9 ps
     - 1.9 ps
   * - flat setup, hold
     - +60.0, +14.3 ps
     - +35.2, +8.2 ps
   * - idle to full-load power
     - 12.6% (8.063 of 63.842 mW)
     - 12.3% (7.861 of 63.724 mW)
   * - scan flush
     - 20 chains, 24,212 flops
     - 20 chains, 24,212 flops
   * - hand-off views read back
     - 14 of 14 sessions
     - 14 of 14 sessions

The views of release-1.1c differ from release-1.1b's only in the run and
commit written into the manifest and the SDC headers, and in the GDS dates.
Those of release-1.0.1 differ from rebuild-4's in the same way and in the two
abstracts: the partition's LEF has the 186 cut rectangles above, and the
top's hand-off LEF 406 on V2 to V6 along its own outline.

4. What stays open
==================

The rule check draws about a fifth of each die's windows. Three draws have
passed on the top of the 1.0 outline (release-1.0.1's sign-off, drc-1.0-s2
and drc-1.0.1-s3) and three on the compact top (release-1.1c's sign-off,
drc-1.1b-s2 on the same layout and drc-1.1c-s3), and the other windows were
not checked. The arming check runs on the RTL with partition 0's gate held
open at first, and the gate-level runs see only the start states that the
sign-off draws (three random ones and all ones). The surviving mutants
and the other weaknesses listed in the README stand.
