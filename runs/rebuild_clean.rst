.. ============================================================================
.. rebuild_clean.rst : both levels rebuilt from a clean checkout
.. ============================================================================

=============================================================
Runs rebuild-1, rebuild-2 and recheck-1: from a clean build
=============================================================

Both levels were rebuilt from committed files with an empty build folder, to
show that ``make signoff`` makes every result of record again. The flow runs at
pinned thread counts (four, and eight for the partition's routing), so a
rebuild is expected to repeat the signed-off layouts exactly.

1. Run rebuild-1, layout steps in a fresh clone
===============================================

A fresh clone of commit e5e90da ran the layout steps of ``make signoff`` one by
one: ``make layout-canceller``, then ``make place-top`` and ``make route-top``.
The partition took 5 minutes and the top 7. Each result was compared with the
one that was signed off. The GDS files differ only in the dates that a GDS
library and each of its cells carry, so they were compared record by record
with those dates left out.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Result
     - Compared with
     - Outcome
   * - partition netlist, routed DEF and netlist
     - canc-r9
     - identical
   * - partition abstract and its three Liberty views
     - views read by top-r7
     - identical
   * - partition GDS
     - canc-r9
     - identical apart from dates
   * - top netlist from synthesis, routed DEF and netlist
     - top-r7
     - identical
   * - merged top GDS
     - top-r7
     - identical apart from dates
   * - clock report
     - top-r7
     - every figure within its limit

The partition's whole sign-off then passed in the clone (26 checks passed; the
lock comparison was not applicable there). The top's sign-off was started but
did not finish, because the machine was shut down during the run, so it gave
no verdict.

2. Run rebuild-2, make signoff as one target
============================================

``make signoff`` ran as one target on commit 08de66a with an empty build
folder, from RTL to GDS for both levels and then through both whole sign-offs,
the clock report and the own checks. It took 94 minutes and ended with:

::

   SIGNOFF PASS ecr_canceller: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock report: every figure within its limit
   POWER PASS
   signoff: every level and check passed

The layouts of the earlier runs had been removed with the machine's build
folder, so the files of rebuild-2 could not be compared with them directly.
Every figure that was compared came out equal to the run of record, as listed
below. The ``record`` check of both sign-offs also compared its figures with
runs/signoff.csv and passed (20 and 22 items). The top's ``goals`` check now
holds the die area of the outline at freeze, and passed.

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Figure
     - rebuild-2
     - Run of record
     - Run
   * - partition flow slack, setup SS and hold FF
     - +47.9, +16.1 ps
     - +47.9, +16.1 ps
     - canc-r9
   * - partition sign-off setup and hold slack
     - +49.6, +16.1 ps
     - +49.6, +16.1 ps
     - canc-r10
   * - partition cells, cell area, wire length
     - 19,295, 3,385 um2, 93,655 um
     - equal
     - canc-r10
   * - top flow slack, setup SS and hold FF
     - +35.2, +6.3 ps
     - +35.2, +6.3 ps
     - top-r7
   * - top sign-off setup and hold slack
     - +49.7, +8.1 ps
     - +49.7, +8.1 ps
     - top-r7
   * - top cell area, wire length, power at TT
     - 4,508 um2, 542,631 um, 88.1 mW
     - equal
     - top-r7
   * - trunk arrival at the gates, insertion, always-on skew
     - 158.1 to 162.7, 409.6, 65.4 ps
     - equal
     - top-r7
   * - flat timing, setup and hold
     - +35.2, +8.2 ps
     - +35.2, +8.2 ps
     - checks-3
   * - idle to full-load power
     - 7.861 / 63.724 mW, 12.3%
     - equal
     - checks-3
   * - scan flush, SLVT share, channel width
     - 24,212 flops, 2.5%, 11.88 um
     - equal
     - checks-3

3. Run recheck-1, sign-off again after the testbench change
===========================================================

Commit a7b4185 added the release bound monitor and the release sweep of
``test=release`` to the testbench, and changed nothing that the layout reads.
Both whole sign-offs, the clock report and ``make checks`` therefore ran again
on the layouts of rebuild-2, with the testbench of a7b4185. Everything passed:

::

   SIGNOFF PASS ecr_canceller: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   clock report: every figure within its limit

The top's mutant check caught 28 of 30 (19 of 20 in control logic), the same
survivors as before, and coverage stayed at 100% of 1,217 lines and 519
branches. Every figure of the sign-offs and own checks equals that of
rebuild-2. The new own check ``make check-release-bound`` passed in the five
runs that release a window, with the counts below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Releases
     - With a word of the channel at the write stage
   * - ``test=freeze``, seed 3
     - 6
     - 0
   * - ``test=release``, seed 4
     - 49
     - 15 (downstream 5, upstream 10)
   * - ``test=alignment``, seed 5
     - 1
     - 0
   * - ``test=acceptance``, seed 10
     - 32
     - 1 (upstream)
   * - ``test=cancel``, seed 12
     - 11
     - 1 (downstream)

Its failing case (``make check-release-bound-fails``) was run by CI on a clean
clone of a7b4185 and passed, so the bad RTL copy was refused. The monitor does
not run in the sign-off's own bench, mutant and netlist runs.
