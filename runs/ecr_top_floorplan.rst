.. ============================================================================
.. ecr_top_floorplan.rst : first placed floorplan of the top
.. ============================================================================

=============================================
Run top-p1: first placed floorplan of the top
=============================================

The first full-size netlist of ``ecr_top`` (22,243 cells after synthesis, 5,438
registers) was placed on the designed floorplan. The partitions were black boxes
in synthesis and abstracts in the layout. The abstract was written from the placed
partition (75.42 x 75.42 um) before the partition flow wrote its own, so every
figure here is an estimate that rests on a placed, unrouted partition with ideal
clocks.

1. Outline
==========

The die follows from the macro sizes and the 3:2 outline. The table gives the
derivation in um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Ring bank
     - 8 x 20.33 + 4 x 11.88 = 210.16 wide, 166.60 high
   * - Channel, bank to partitions
     - 11.60
   * - Partition block
     - 2 x 75.42 = 150.84 wide (columns abut), 2 x 75.42 + 11.88 = 162.72 high
   * - Core
     - 210.16 + 11.60 + 150.84 = 372.60 (6,900 sites) by 247.05 (915 rows)
   * - Die
     - core + 2 x 2.16 = 376.92 x 251.37 (1.50 : 1), 94,748 um2
   * - Band under the bank
     - 210.16 x 78.29

2. Macros
=========

The macros are placed by query and locked. The table gives the lower-left corner
of each.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Instance
     - Orientation
     - Lower left, um
     - Pins face
   * - ``u_ring_ds_0 .. 3``
     - MY
     - x = 2.16, 54.70, 107.24, 159.78; y = 82.61
     - east, into the pair channel
   * - ``u_ring_us_0 .. 3``
     - R0
     - x = 34.37, 86.91, 139.45, 191.99; y = 82.61
     - west, into the pair channel
   * - ``u_canceller_0``, ``u_canceller_2``
     - R0
     - (223.92, 173.61), (299.34, 173.61)
     - south, into the partition channel
   * - ``u_canceller_1``, ``u_canceller_3``
     - MX
     - (223.92, 86.31), (299.34, 86.31)
     - north, into the partition channel

3. Channels
===========

Every channel between two macros is at most 12 um, as the specification requires.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Channel
     - Width, um
   * - Between the rings of a pair (four)
     - 11.88
   * - Between two pairs (back to back, no pins)
     - 0
   * - Ring bank to partitions
     - 11.60
   * - Between the partition rows
     - 11.88
   * - Between the partition columns (abutting)
     - 0

4. Result
=========

Timing at the slow corner met: core_clk +1.4 ps, TNS 0, with the fast-corner hold
at -4.2 ps before any tree or hold repair. Standard cells took 4,180 um2, which is
58.7% of the core with the macros and 10% of the free area. The band was one
region at 7% utilization.

The run decided the outline above. It also showed that the placer, left free,
pulls the register port's ``reg_clk`` flops 190 um east of their pins and the
upstream input registers up to 131 um along the band, so the band was split into
regions for the register port, capture and control in the next run (top-p2).

5. Not checked
==============

Routing, the clock tree and hold repair were not run. The partition's timing view
has no clock latency, since it was written from a placement.
