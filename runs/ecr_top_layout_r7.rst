.. ============================================================================
.. ecr_top_layout_r7.rst : partition abstract, scan enable and region means
.. ============================================================================

===================================================================
Runs top-a1 to top-r7: partition pins, scan enable and region means
===================================================================

Run top-r4 left three layout failures: DRC markers and LVS shorts at the
partitions' pin edge, the slew of the scan enable tree, and the mismatch of
the core_clk region means. Runs top-a1 to top-a5 were made in a scratch area
on the top-r4 netlist. Runs top-r5 to top-r7 start from the same synthesis of
the frozen RTL (38796be) and differ in the partition abstract and the clock
step after routing.

1. Partition abstract
=====================

The partition's abstract blocked M1 to M6 over its whole outline, so the top
used a copy whose M4 to M6 obstructions started 0.5 um above the pin edge.
The partition routes its own M4 and M6 wires in that strip, along the edge
and under and over its pins, and the top's vias into the pins landed on
them. All 292 DRC markers of top-r4 and its 10 LVS shorts lie there.

The abstract is now written with the partition's real shapes, unmerged,
within 1 um of its outline and the busy layers closed inside (the writer's
options are in ``tools/abstract_lef.tcl``), and the top reads it directly.
The table gives the variants that were routed.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Run
     - Abstract and floorplan
     - Result
   * - top-r4
     - copy with the pin strip open on M4 to M6
     - 0 router violations, 292 DRC markers, 10 LVS shorts
   * - top-a1
     - real shapes near the outline, merged (bloat factor 1 or 2)
     - no access to 11 pins (DRT-0073)
   * - top-a2
     - real shapes, unmerged, 2 um near the outline
     - 13 router violations on M6 in two pin clusters
   * - top-a3
     - M4 and M6 closed over the pins, M5 open
     - no access to any of the 342 pins
   * - top-a4
     - closed except windows of 0.15 um round the pins
     - 83 router violations
   * - top-a5
     - real shapes, 1 um, west partitions on the M5 tracks
     - 0 router violations
   * - top-r5
     - as top-a5
     - DRC and LVS clean, 322 markers in the routing rule check
   * - top-r6
     - as top-a5, signal pins cut out of the obstructions
     - 990 markers in the routing rule check
   * - top-r7
     - as top-r6, the metal that continues each pin given to the pin
     - see section 4

Run top-a3 shows that the router does not reach an off-track block pin
along the pin's own layer, so such a pin needs a free spot on M4 or M6
inside the pin. The 13 violations of top-a2 all lay at the west partition
column. The partition is 78.57 um wide, not a whole number of M5 pitches,
so the west column, abutting the east one, had its pins 6 nm off the M5
tracks, and every via there overlapped the partition's wire beside the pin.
The west column now stands 6 nm apart, and the router then enters most
pins straight along their M5 track.

The detailed abstract also let the core grid lay 139 straps into the gaps
of the partitions' edge strips, so the outlines are blocked for the grid
alone (``pdn.tcl``, removed again by ``pdn_open.tcl``).

The sign-off's routing rule check on top-r5 then reported an end-of-line
keep-out at both corners of the inner end of every pin:

::

   fail rules/Lef58EolKeepOut/M5: 322 in .../routing/violations.txt: _05422_ and inst:u_canceller_0 at 252.576 170.562 um, ...

The obstructions held each pin's own M5 metal, which the check takes as a
foreign shape against the top's wire on the pin. With the pins cut out of
the obstructions (top-r6), the wire that carries each pin on into the
partition stayed an obstruction abutting the pin, and the check read its
line end against the top's wire in the pin (990 markers). That wire is the
pin's own net, so ``write_views.tcl`` now cuts each signal pin out of the
obstructions on its layer and gives the obstruction shapes that touch it to
the pin. In top-r7, 140 of the 171 pins carry such an extension, up to 1 um
long.

2. Scan enable tree
===================

Sign-off measured 364 ps of slew at seven pins of the scan enable tree,
against 320 ps at the slow corner. The tree as stitched was not at fault.
The setup repair after detailed placement had rebuilt one group of its
buffers into a chain through an HB1xp67 cell, which drove six tree buffers
over 50 x 30 um:

::

   scan_en_tree_0_118  HB1xp67_ASAP7_75t_R  fanout 6  box 49.7 x 30.0  worst 390.6 scan_en_tree_0_221/A

Keeping the tree from every repair (top-a5) showed the other weakness: the
port buffer drove the tree's upper level across the die, with 650 to 830 ps
at the upper buffers' inputs. repair_design with the case analysis lifted
buffered 18,775 other nets as long wires on the global routes, so
``scan_enable.tcl`` mends the tree alone after the repairs on the global
routes. A tree net over 80% of the limit gets its loads split into groups of
four with a buffer each, or one buffer half way when few loads are left, and
its driver is sized up. In top-r5 and top-r6 the repairs had already
buffered the upper level, and the step found every tree net under 256 ps.
In top-r7 it added 8 buffers and left the worst tree net at 241 ps on the
global routes.
The routed report now also counts slew with scan_en free.

3. Region means and the always-on skew
======================================

``clock_even.tcl`` evens out the region means on the placement and on the
global routes, but extraction moved them apart again (5.4 ps in top-r4).
``clock_routed.tcl`` runs after detailed routing. It extracts the routes,
sizes each region's own delay buffers against the extraction, routes again
the nets of every cell that changed or moved and of its neighbours, and
repeats up to four times. Two first versions failed and were changed: sizing
the always-on branch buffer and the first read buffer rerouted trunk nets
that the other regions share, and the means wandered by 4 ps a round; a
resized buffer held FIRM overlapped its neighbour and left six M1 shorts.

The always-on region came out 67.7 ps wide in top-r5 and 81.3 ps in top-r6,
against its share of 70 ps, although the two placements differ only through
the abstract. The tree builder reports such a tree as within its skew
bound of 40 ps, and neither a build without regard to timing, nor one with
no skew on purpose, nor smaller sink clusters kept it under 65 ps in five
trials. The same step therefore also sizes every always-on
leaf buffer whose registers lie more than 15 ps from the region mean toward
it, with the slew at those registers held to 75 ps at the slow corner. The
log of top-r6 shows the rounds:

::

   clock routed: round 1, region means ..., always_on 373.2, read 375.1, spread 1.9 ps, always-on skew 81.3 ps
   clock routed: round 2, region means ..., always_on 378.4, read 373.9, spread 4.7 ps, always-on skew 73.3 ps
   clock routed: round 3, region means ..., always_on 372.6, read 374.3, spread 1.7 ps, always-on skew 61.4 ps

In top-r7 the step took the region from 77.6 to 65.4 ps. The latest leaves
(a group at the north end of a ring pair channel, about 45 ps late) gain
only a few ps from their own size, so the margin under 70 ps rests mostly on
the early leaves and the rings.

4. Results
==========

The table compares the routed runs. The flow's figures come from ``make
top-report-route`` and ``make top-clock-report`` on the extracted final
database, the sign-off figures from ``signoff run --only`` (top-r7's routing
and LVS on a scratch copy whose final DEF is byte-identical). A dash marks a
check that was not run on that layout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - top-r4
     - top-r5
     - top-r6
     - top-r7
   * - DRC markers (sign-off)
     - 292
     - 0
     - -
     - -
   * - LVS shorts (sign-off)
     - 10
     - 0
     - 0
     - 0
   * - Routing rule check markers (sign-off)
     - 0
     - 322
     - 990
     - 0
   * - Slew over the limit at SS, pins (sign-off)
     - 7, worst 364 ps
     - 0, worst 242 ps
     - 0
     - -
   * - Setup WNS at SS, sign-off, ps
     - pass
     - +113.0
     - pass
     - -
   * - Hold WNS at FF, sign-off, ps
     - pass
     - +8.6
     - pass
     - -
   * - Mismatch of the region means, ps (limit 5)
     - 5.4
     - 0.7
     - 1.7
     - 1.9
   * - Always-on skew, ps (limit 70)
     - 53.1
     - 67.7
     - 61.4
     - 65.4
   * - core_clk insertion, ps (limit 600)
     - 392.8
     - 407.8
     - 418.4
     - 409.6
   * - Setup WNS at SS, flow, ps
     - +114.6
     - +93.5
     - +92.0
     - +35.2
   * - Hold WNS at FF, flow, ps
     - +8.2
     - +10.3
     - +7.2
     - +6.3
   * - Slew with scan_en free at SS, flow
     - not counted
     - 0
     - 0
     - 0
   * - Detailed router violations
     - 0
     - 0
     - 0
     - 0
   * - Global route overflow, tracks
     - 2
     - 3
     - 3
     - 1
   * - Standard cells, um2
     - -
     - 4,547
     - 4,571
     - 4,508

The three runs from one netlist spread widely in setup slack (+35 to +94 ps
at the flow's report) and in the always-on skew, because the abstract's
obstructions change the routability-driven placement. Top-r7 is the layout
that the whole sign-off judges.

5. Not run or not judged
========================

The DRC deck ran on 203 of the die's 1,014 windows, drawn at random, and
only on top-r5. Power, IR drop, the bench, gate-level simulation and the
other checks of a whole sign-off were not run on these layouts here; the
whole sign-off of top-r6 was stopped once the abstract changed under it.
