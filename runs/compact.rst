.. ============================================================================
.. compact.rst : layout runs of the compact outline, release 1.1
.. ============================================================================

=============================================
Runs compact-1 to compact-6: compact outline
=============================================

The compact variant (``VARIANT=compact``) lays out the frozen RTL in the
outline derived in the specification, section 14.1: an upright partition of
63.94 x 101.79 um and a top die of 353.92 x 237.06 um. The macro placement,
pin, clock and grid scripts are those of release 1.0, which find the macros
and regions by query. Only the die, core, band regions and repair margins are
set apart for the variant. Every run used four threads, eight for routing.
Timing figures are in ps at the slow corner for setup and the fast corner for
hold. Figures marked "flow" come from the flow's routed report, the others
from the sign-off's slack check (``signoff run --only slack,clocks,electrical``).

1. Run compact-1, the margins of release 1.0
============================================

The first layout of both levels (commit 9988459) used the repair margins of
release 1.0. It routed with no DRC violation, and every figure of the clock
report was met, but both levels ended under release 1.0's timing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - compact-1
     - release 1.0 (flow)
   * - partition setup, hold (flow)
     - +42.3, +13.3
     - +47.9, +16.1
   * - top setup, hold (flow)
     - +94.1, -1.2
     - +35.2, +6.3
   * - trunk arrival, spread
     - 165.6 to 172.6, 7.0
     - 158.1 to 162.7, 4.6
   * - always-on skew
     - 31.2
     - 65.4

The partition's worst setup path ran through the update multiplier, whose
Booth digit nets fan out to 26 loads across the taller core, and its worst
hold path from the pin ``smp_ref[19]`` to the sample pair register. The top's
hold misses were at the ring inputs (``u_ring_write.ring_ce[2]`` to
``u_ring_ds_2``), where the ring's clock pin lands 24 ps after its write
registers at the fast corner and the ring asks 50 ps of hold.

2. Runs compact-2 and compact-3, repair margins
===============================================

Compact-2 (2ca1683) repaired the partition to 60 ps of setup and 26 ps of
hold, and the top's hold to 22 ps. The partition met +78.8 / +19.8 in
sign-off, but its cells rose to 60.2% of the rows by the own utilization
check, over the specification's 60%: the hold margin of 26 ps pulled 1,777
endpoints into hold repair, against 609 at 20 ps, most of them back-to-back
registers of the reference delay line. The top read +38.0 / +6.9 in sign-off.
Hold cells on the replay link's ``rp_ready`` input had taken the setup, and
the ring inputs still lost 15 ps of hold from the global routes to the
extracted ones.

Compact-3 (b0cc1c0) let the top's hold repair keep the setup margin
(``-setup_margin`` on the hold repair) and aimed at 40 ps of setup and 30 ps
of hold on the global routes. The top then read +72.2 / +15.2 in sign-off,
trunk 164.5 to 165.0 ps, always-on skew 55.8 ps.

3. Runs compact-4 and compact-5, hold at the partition pins
===========================================================

Compact-4 (ec23d11) gave the partition's hold repair a margin of 20 ps, as in
release 1.0, and 8 ps more at its input pins alone, by lowering the minimum
input delays in the repair session only (``PORT_HOLD_MARGIN``). Hold repair
then took 542 endpoints and 510 cells, and the partition held 58.0% of its
rows. That run reused a floorplan made under the earlier setup margin, which
the flow's floorplan repair reads, so its figures stand for no clean build.

Compact-5 is the clean build of the same settings in a fresh clone with an
empty build folder, as a release builds it. Its top showed two pins over the
slew limit after extraction: ``csr_ack``'s inverter (INVxp33) on a 50 um net
at 338 ps against 320. The routed stage now sizes up such drivers on the
extracted routes and routes the touched nets again (commit cebed7b), which
changed that one inverter to INVx1 and routed 66 nets again. Release 1.0 has
no such pin, and its routed DEF stayed byte-identical.

The partition of compact-5 passed its whole sign-off (``SIGNOFF PASS
ecr_canceller-compact: 27 passed``, recorded into runs/signoff.csv). The top's
whole sign-off failed one check:

::

   FAIL  clocks       26 of 28 items passed, 781 s
           fail slew/func/TT: 77.092 ps (at most 60), u_ring_write.wr_offset[7]$_DFFE_PP_/CLK; 133 of 5421 pins over

The 133 pins hang on four leaves of the always-on tree. Their buffers
(BUFx24 and BUFx12f) stood at y = 64.8 to 65.3 um, just above the band's
top edge at 63.94 um, and at x = 213.0 um, just east of the control region
at 212.32 um, and drove registers down to the bottom of the band. The tree
builder's buffers join no group, so legalization keeps them out of the
regions and puts them on the nearest edge, and in the 62 um band a leaf that
spans the region's height drives up to 60 um of wire.

4. Run compact-6, leaf buffers inside the regions
=================================================

Compact-6 (0ee7b24) places each leaf buffer whose loads all lie in one region
inside that region, at the centre of its loads, right after the tree is built
(112 leaves moved). The rounds on the detailed routes then swung the
always-on mean between 393 and 405 ps round the 2 ps aim and ended 5.4 ps
from the other regions, over the 5 ps limit, because one size step of its
branch buffer moves it by 5 to 10 ps once rerouted. The compact variant now
stops the rounds once the means lie within 4 ps, which took two rounds and
left 3.9 ps. Both settings are off in release 1.0, whose routed DEF stayed
byte-identical. The top was rebuilt from its floorplan on the partition of
compact-5. Its figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - compact-6
     - release 1.0 (release-1)
   * - partition setup, hold (sign-off, compact-5)
     - +73.1, +18.2
     - +49.6, +16.1
   * - top setup, hold (sign-off)
     - +71.8, +23.4
     - +49.7, +8.1
   * - top setup, hold (flow)
     - +67.2, +16.2
     - +35.2, +6.3
   * - clock pins over 60 ps at the typical corner
     - 0
     - 0
   * - region mean mismatch
     - 3.9
     - 1.9
   * - partition cells, utilization (sign-off)
     - 3,373 um2, 58.0%
     - 3,385 um2, 58.0%

The sign-off figures above come from ``signoff run --only
slack,clocks,electrical``. The whole sign-off of both levels ran again in the
release run, runs/release_1_1.rst.
