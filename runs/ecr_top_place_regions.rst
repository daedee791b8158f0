.. ============================================================================
.. ecr_top_place_regions.rst : logic of the top joins its regions
.. ============================================================================

==============================================
Run top-p6: logic of the top joins its regions
==============================================

A global route of the top-p5 placement, run as a probe of the floorplan, overflowed
at the foot of the west ring pair:

::

   [INFO GRT-9010] 3134 gcell edges exceed the adjusted capacity by 3341 tracks
   [INFO GRT-9011] Tightest area (13.7, 83.2) (16.0, 85.5) um: 133% of what
                   detailed routing can fill; 1.6% of the die is above 100%.

1. Cause
========

Nearly all of the overflow (2,505 of 3,341 tracks) ran upright over the first
ring pair, between y = 80 and 100 um. The nets there joined capture registers in
the band to gates placed in the ring channel above, up to 55 um away:

::

   _17697_: _34517_/Y@29,126  u_capture_us.g_upstream.u_fifo.storage[6][44]/D@28,48

Synthesis gives unit names to registers only, so the regions held the registers
of capture, the register port and control, while the logic between them stayed
free. The placer spread that logic into the empty ring channels, and every such
cell drew its wires through the channel's mouth.

2. Fix
======

The floorplan script now gives a logic cell to a region when every register in
its fan-in and fan-out cones belongs to that region. Cones that reach two
regions, free registers, the partitions or the rings stay free. In top-p6, 7,958
logic cells joined their regions (144 in the register port, 4,491 in capture and
6,745 in control, registers included).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - top-p5
     - top-p6
   * - Setup WNS at slow, ps
     - +64.7
     - +60.3
   * - Hold WNS at fast, ps (ideal clocks)
     - -5.0
     - +1.1
   * - Cell area, um2
     - 4,277
     - 4,050
   * - Band utilization
     - 8.3%
     - 12.4%
   * - Capture region utilization
     - 22.8%
     - 32.0%
   * - Global route overflow, tracks
     - 3,341
     - 181
   * - Global route wire demand, gcell tracks
     - 1,308,184
     - 757,277
   * - Die above 100% of routing capacity
     - 1.6%
     - 0.1%

The remaining overflow (181 tracks, no edge short of free tracks) lies at the
foot of the second pair (75, 80 um) and on M6 over the bank.

3. Not checked
==============

The global route was a probe on the placement, before the clock tree and hold
repair, and was not kept. The figures rest on an abstract and timing views of
the placed, unrouted partition and are estimates.
