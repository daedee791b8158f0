.. ============================================================================
.. ecr_top_clock_tree.rst : core_clk trunk, regions and the clock report
.. ============================================================================

======================================================
Runs top-c1 to top-r3: core_clk trunk and clock report
======================================================

The top's ``core_clk`` trunk is built by ``clock_trunk.tcl`` before the tree
builder runs. Five buffers run from the pin at the middle of the south edge to
the ring bank's south-east corner, up the channel between the bank and the
partitions and east along the channel between the partition rows, where one
buffer in the middle of the partition block drives the four partition gates at
equal distances. The read gate at the bank corner takes delay buffers until it
lies within half a buffer of the partition gates. A sixth branch starts beside
the root and feeds the always-on tree. The tree builder is given only the
always-on net, the read-side net and the stream and register clocks. All
figures rest on the partition's views, so the partitions' internal latency is
an estimate from its own routed run.

1. Rings on the always-on tree
==============================

Top-c1 cut the ring clock pins before the tree and joined each ring to the
always-on leaf net whose driver lay nearest. The ring write registers sit by
the address and data pins, well south of the clock pins at the north end of
the pair channels, so six rings landed on one leaf up to 113 um away:

::

   clock balance: u_ring_ds_0.u_ram    on clknet_leaf_76_core_clk_always_on  113.1 um from its driver
   always_on   2197 sinks  mean   419.7  from   401.4 to   797.7
   0 |  ... | -269.275 | -36540.212 | u_ring_ds_0.u_ram/addr_in[0]

The rings were clocked up to 380 ps late, hold into them missed by 269 ps and
the repair spent 2,308 hold buffers. Since top-c2 each pair channel has a
buffer of its own beside its two clock pins, joined to the always-on net (of
the upper three levels or the ten nearest) that brings the pair closest to the
always-on mean, and then sized. The rings now lie within 1.2 ps of that mean.

2. One mean latency
===================

The builder balances each net alone, so ``clock_even.tcl`` adds buffers at the
root of every region that comes early, sizes them and then trims the sizes of
the cells around them, until the region means lie within 4 ps. It runs after
the tree on placed wires and again on the global routes. Extraction still
moved the regions apart by 12 ps, because the trunk and the partitions' pins
come out faster than their estimates. The table compares the means in ps at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Region
     - Placed wires
     - Global routes
     - Extracted
   * - Partitions (4)
     - 384.3 to 387.6
     - 396.4 to 399.1
     - 370.3 to 372.6
   * - Always-on
     - 385.1
     - 398.4
     - 379.5
   * - Read side
     - 386.0
     - 400.0
     - 382.1

3. Clock report of top-r3
=========================

``make top-clock-report`` reads the final database with its extracted
parasitics and the constraints with the tree built. The table gives its
figures in ps at the slow corner against their limits.

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 14

   * - Figure
     - Value
     - Limit
     - Result
   * - Arrival at the five regional gates
     - 162.7 to 163.8
     - 200
     - met
   * - Spread of the gate arrivals
     - 1.1
     - 25
     - met
   * - Skew inside a partition (from its view)
     - 24.4
     - 70
     - met
   * - Always-on skew, rings included
     - 59.1
     - 70
     - met
   * - Read-side skew
     - 9.8
     - 70
     - met
   * - Mismatch of the region means
     - 11.9
     - 5
     - missed
   * - core_clk insertion
     - 404.0
     - 600
     - met
   * - core_clk skew, block-wide
     - 59.1
     - 100
     - met
   * - ds_clk insertion and skew
     - 117.7, 18.6
     - 350, 80
     - met
   * - us_clk insertion and skew
     - 114.7, 10.3
     - 350, 80
     - met
   * - Cells before each gate enable
     - 1 or 2
     - 4
     - met
   * - Gate enable slack, setup SS and hold FF
     - +477.8, +150.5 worst
     - 0
     - met

Each enable starts at its ``part_enable`` or ``read_enable`` register, which
the floorplan fixes beside its gate. The sign-off run on the same database
passed its clock group (slew at most 48.2 ps at TT against 60, port registers
within 21.4 ps of their mean).

``make top-clock-report-fails`` passes ``CLOCK_LIMITS=insertion=100`` and
expects the report to refuse it:

::

   core_clk insertion                     383.7     100.0  MISSED
   clock report: 1 figures missed their limits

A first version of that case tightened the gate spread to 1 ps, and passed
once the balanced trunk reached 0.3 ps, so it was changed to the insertion.

4. Open
=======

The mismatch of the region means (11.9 ps) is over its 5 ps share of the
block-wide skew, although the block-wide skew itself is 59.1 ps against 100.
Balancing on the extracted routes, as an ECO on the routed database, is the
next step. The partition's skew comes from its view (min and max clock tree
path with derates), not from a flat run.
