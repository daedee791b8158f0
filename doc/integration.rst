.. ============================================================================
.. integration.rst : integration notes for the chip
.. ============================================================================

===============================
Blustery-ECR integration notes
===============================

.. sectnum::
   :suffix: .

Blustery-ECR is delivered as one hardened block, ``ecr_top``, which contains its
four canceller partitions and eight ring macros. The chip provides four clocks,
four resets, the sample, report and replay interfaces, a register master, a supply
on the block's M9 straps and the scan ports. This note gives what the chip must
provide and what it receives. The ports and registers are specified in the
interface description, and the design in the specification.

The block has been released as listed below. Each release is built from a clean
checkout of its commit, and the head of the repository builds release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Release
     - Commit
     - Outline
     - Content
   * - 1.0
     - 67d5182
     - at RTL freeze
     - the frozen RTL, signed off in run release-1
   * - 1.0.1
     - f76b70b
     - at RTL freeze
     - the layouts of release 1.0, with the cut layers in its abstracts
       (section 8, Placement and keep-outs) and the assertions' guard
   * - 1.1
     - f76b70b
     - compact
     - the same RTL in a smaller die (specification, section 14.1), with its
       pins at other positions on the same edges
   * - 1.2
     - 6161a5f
     - compact
     - release 1.1 with a functional ECO on its routed top, which adds the
       register ``PASS_DONE`` and register map version 2 (specification,
       section 14.2)
   * - 1.3
     - 47124d4
     - compact
     - a base-layer respin of the compact outline (specification, section
       14.3), with release 1.2's change in the RTL, spare cells in both levels
       (section 10, Spare cells) and balanced scan chains (section 7, Scan
       ports)
   * - 1.3.1
     - 61911f7
     - compact
     - release 1.3 with a metal-only ECO from the top's spare cells, which
       adds ``STATUS.pass_ended`` and register map version 3 (specification,
       section 14.4)
   * - 1.4
     - 4163a2a
     - compact
     - a new layout of the top with release 1.3.1's register map and two mends
       of the RTL (specification, section 14.5), with release 1.3's partition
   * - 1.5
     - c20319c
     - compact
     - a new layout of the top, release 1.4 with a request register set for
       each partition (specification, section 14.6), with release 1.3's
       partition

All releases have the same ports, clocks, budgets and supply, and releases 1.2
and 1.3 the same registers. Release 1.3.1 adds one status bit to them
(interface description, section 3.1). Release 1.3 is built to take the place
of release 1.2 in a chip, with its outline and pins. Release 1.3.1 takes the
place of release 1.3 on the same base layers. Only the masks of M1 to M4 and
V1 to V3 differ, and its LEF, pins and outline are release 1.3's. Release 1.4
takes the place of release 1.3.1 with new masks of every layer of the top, and
its LEF outline and pins are release 1.3's. It differs from release 1.3.1 only
where ``reg_rst_n`` cuts a tap access that waits for a pass and where a report
meets a stream reset (interface description, sections 5.10 and 5.8). Release
1.5 takes the place of release 1.4 in the same way. It differs from release
1.4 only in that a partition access after such a cut waits only where it goes
to the partition that holds the cut access (section 5.10). Where
this note gives a figure of one release alone, it names the run that measured
it.

Clocks
======

The four clocks are mutually asynchronous, and the block needs no phase relation
between them. Their periods, uncertainties and the block's own insertion and skew
limits are given in the specification, section 9.1. Their sources and pins are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Clock
     - Source
     - Pin
     - Inside the block
   * - ``core_clk``
     - node PLL
     - middle of the south edge
     - regionally gated trunk to five gates, always-on branch
   * - ``ds_clk``
     - downstream DSP
     - west
     - one tree at the west edge
   * - ``us_clk``
     - upstream ADC front end, on its own PLL
     - west
     - one tree at the west edge
   * - ``reg_clk``
     - register master
     - west
     - one tree at the west edge

The chip delivers each clock to its pin. ``core_clk`` is distributed inside the
block by its own trunk, which reaches the five regional gates (four partitions and
the top's read side) within 200 ps of the pin and within 25 ps of each other, and
the always-on region on a sixth branch. The gates close the partitions and the read
side when they are idle, so the load on ``core_clk`` changes with the activity. The
hand-over includes a clock report with the arrival at each regional gate and each
region's insertion and skew.

In scan shift every clock is driven at 100 MHz through its own pin, and
``scan_en`` holds every regional gate open. Every chain stays on one clock, so
the four clocks may run at any phase to each other in shift.

Resets
======

The four resets are active low and asynchronous. Each may be asserted at any time,
from any clock or none, and released in any order, alone or together. Each must
be held low for at least the length below, which the specification derives in
section 10.3 from the clocks, pipelines and handshakes that it must clear.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 40 ns
     - all core state, windows, taps and configuration
   * - ``ds_rst_n``
     - 20 ns
     - the downstream capture and its FIFO
   * - ``us_rst_n``
     - 20 ns
     - the upstream capture, its FIFO and its offsets
   * - ``reg_rst_n``
     - 40 ns
     - the register port handshake

The wire from each reset pin to its synchronizers is bounded at one ``core_clk``
period, so that the assertion reaches every domain within one cycle. The effect of
each reset alone is given in the specification, section 10.2, and the behaviour of
the ports during and after reset in the interface description, section 6.

After ``core_rst_n`` the taps are 0, every update shift is 16 and capture is off.
Software loads the taps and shifts it needs, sets ``CTRL.capture_en``, and writes
each channel's offset once ``START_DELTA`` is valid.

Port budgets
============

The port budgets below bind in functional mode. Each is the part of the clock
period taken outside the block, counted from the mean clock arrival at the block's
registers of that port group. The tree latency inside the block therefore does not
consume the budget. The registers of one port group sit on one leaf of their tree
near their pins and arrive within 30 ps of their mean.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Clock
     - Input
     - Output
     - Period
   * - ``dsin_valid``, ``dsin_chan``, ``dsin_data``
     - ``ds_clk``
     - 1,100 ps
     -
     - 2,441 ps
   * - ``usin_valid``, ``usin_chan``, ``usin_data``
     - ``us_clk``
     - 1,100 ps
     -
     - 2,441 ps
   * - ``usin_zero``
     - ``us_clk``
     -
     - 1,100 ps
     - 2,441 ps
   * - ``bf_valid``, ``bf_report``
     - ``core_clk``
     - 450 ps
     -
     - 1,000 ps
   * - ``rp_ready``, ``rp_valid``, ``rp_data``
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 1,000 ps
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``csr_ack``,
       ``csr_rdata``
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 40% of period
     - 40% of period
     - 10 ns in shift

``usin_zero`` is sampled by the demodulator beside the upstream samples, so it has
the sample bus's budget as output budget. The replay link's ``rp_valid`` does not
depend on ``rp_ready`` in the same cycle, so no path runs from the one port to the
other.

Budgets at the pins
-------------------

For the chip's own timing the budgets are also given at the block's pins,
relative to the clock edge at the block's clock pin. An input must arrive no
later than its budget plus the clock's mean arrival at the block's registers at
the slow corner, and may change no earlier than that mean arrival at the fast
corner. An output is valid at the latest one period, less its budget, plus the
mean arrival at the slow corner, and holds until at least the mean arrival at
the fast corner. The mean arrivals below were measured on release 1.0's final
layout by ``make views`` in run release-1, over every register of the clock,
and the insertion of each port group's clock tree is that of the clock report
of the same run. The hand-off SDC of each release carries its own arrivals,
with the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 12 11 11

   * - Ports
     - Clock
     - Budget
     - Mean arrival SS
     - Mean arrival FF
     - Insertion SS (clock report)
     - Latest at the pin, SS
     - Earliest change, FF
   * - ``dsin_*`` in
     - ``ds_clk``
     - 1,100 ps
     - 98.8 ps
     - 59.2 ps
     - 114.2 ps
     - 1,198.8 ps
     - 59.2 ps
   * - ``usin_*`` in
     - ``us_clk``
     - 1,100 ps
     - 119.5 ps
     - 68.3 ps
     - 134.3 ps
     - 1,219.5 ps
     - 68.3 ps
   * - ``usin_zero`` out
     - ``us_clk``
     - 1,100 ps
     - 119.5 ps
     - 68.3 ps
     - 134.3 ps
     - 1,460.9 ps
     - 68.3 ps
   * - ``csr_*`` in
     - ``reg_clk``
     - 4,000 ps
     - 106.4 ps
     - 64.6 ps
     - 119.9 ps
     - 4,106.4 ps
     - 64.6 ps
   * - ``csr_ack``, ``csr_rdata`` out
     - ``reg_clk``
     - 4,000 ps
     - 106.4 ps
     - 64.6 ps
     - 119.9 ps
     - 6,106.4 ps
     - 64.6 ps
   * - ``bf_valid``, ``bf_report`` in
     - ``core_clk``
     - 450 ps
     - 336.3 ps
     - 203.3 ps
     - 409.6 ps (always-on)
     - 786.3 ps
     - 203.3 ps
   * - ``rp_ready`` in
     - ``core_clk``
     - 500 ps
     - 336.3 ps
     - 203.3 ps
     - 365.3 ps (read side)
     - 836.3 ps
     - 203.3 ps
   * - ``rp_valid``, ``rp_data`` out
     - ``core_clk``
     - 500 ps
     - 336.3 ps
     - 203.3 ps
     - 365.3 ps (read side)
     - 836.3 ps
     - 203.3 ps

Sign-off times each budget from the register whose arrival lies nearest the mean,
with its early and late arrival under 5% derates, and the hand-off SDC carries
those two arrivals as numbers for each corner. The registers of each port group
lie within 30 ps of the mean, so a pin figure above holds to within that margin
for every register of the group.

Drivers and loads
=================

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every
output loading 5 fF. A chip net with a weaker driver or a larger load must be
buffered outside the block.

Pins
====

The pins are placed by interface on the block's edges, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Side
     - Pins
   * - west
     - ``dsin_*``, ``usin_*``, ``usin_zero``, ``csr_*``, ``ds_clk``, ``us_clk``,
       ``reg_clk`` and their resets
   * - east
     - ``bf_valid``, ``bf_report``, ``rp_valid``, ``rp_data``, ``rp_ready``
   * - south, middle
     - ``core_clk``, ``core_rst_n``
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``

Supply
======

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are
its M9 straps, 1.6 um wide, upright and alternating, 12.8 um apart for each
net. The chip must feed them at points on a 50 um grid, which stand for the
bumps in sign-off. The top's mesh runs on M8 and M9 over the partitions and
comes down onto the partitions' supply pins on M6. The static IR drop limit of 3%
per rail is shared as 2.0% from the M9 straps to the partitions and the top's
cells, and 1.0% inside a partition. A chip feed coarser than the 50 um grid must
be checked against the top's 2.0% again. The eight rings draw 4 mW each while
capture runs, 32 mW at the ring bank in the north-west.

Scan ports
==========

The block has 20 scan chains, shifted at 100 MHz with ``scan_en`` high, and
every chain stays on one clock. Port ``4p + i`` (0 to 15) holds a segment of
174 top flops on ``core_clk``, chosen by location, then chain ``i`` (0 to 3)
of partition ``p`` (0 to 3). The top's
other ``core_clk`` flops form the chain of port 16, as derived in the
specification, section 12.1. The chains of release 1.5 are listed below with
their lengths from the stitched netlist, as ``make check-scan`` counts them in
run release-1.5.

.. list-table::
   :header-rows: 1
   :widths: 12 14 54 20

   * - Ports
     - Clock
     - Chain
     - Flops
   * - 0 to 3
     - ``core_clk``
     - top segment and a chain of partition 0
     - 1,352 or 1,353
   * - 4 to 7
     - ``core_clk``
     - top segment and a chain of partition 1
     - 1,352 or 1,353
   * - 8 to 11
     - ``core_clk``
     - top segment and a chain of partition 2
     - 1,352 or 1,353
   * - 12 to 15
     - ``core_clk``
     - top segment and a chain of partition 3
     - 1,352 or 1,353
   * - 16
     - ``core_clk``
     - the rest of the top's flops, always-on region and read side
     - 1,354
   * - 17
     - ``ds_clk``
     - the top's ``ds_clk`` flops
     - 540
   * - 18
     - ``us_clk``
     - the top's ``us_clk`` flops
     - 758
   * - 19
     - ``reg_clk``
     - the top's ``reg_clk`` flops
     - 70

The longest chain must hold at most 1,400 flops. Releases 1.0 to 1.2 had one
chain for each of the top's clocks and the partition chains alone on ports 0 to
15, so port 16 held 3,984 flops in release 1.1 and 4,003 in release 1.2. No
chain has a lockup latch. Where a chain passes from one clock region to
another, above all from a top segment into a partition, hold is met by margin
at the fast corner in shift (specification, section 12.2).

In functional mode ``scan_en`` must be held low. The reset synchronizers, the
first stages of the data synchronizers, the rings and the spare flops are on no
chain. Release 1.3.1 keeps release 1.3's chains. Its ``pass_ended`` register is
the spare flop ``spare_g07_sdfh_0``, which stays off every chain. Releases
1.3 and 1.3.1 have segments of 166 flops, ports 0 to 15 of 1,344 or 1,345
flops and port 16 of 1,347 (run release-1.3). Releases 1.4 and 1.5 stitch
their chains in the same way from their own layouts, with their new
registers on them. Release 1.4 has segments of 166 and port 16 of 1,350
(run release-1.4).

Placement and keep-outs
=======================

The block is placed in orientation R0, so that its pins face the sides above.
Its abstract closes every layer from M1 to M9 inside 1 um of its outline, and
the chip routes no wire over the block. The abstract also holds every via
within 1.1 um of its outline as an obstruction on its cut layer, so that a
chip router keeps its own vias at the rule's spacing from them. The abstracts
of release 1.0 (commit 67d5182) have no cut layers, so a chip router that
enters that band can set a via closer to one of the block's than the rule
allows, and a chip built on release 1.0 must cover the band in its own rule
check. Chip wires meet the west and east pins
on M4 and the south pins on M5, at the die edge. The block's own rows start
2.16 um inside its outline, so chip cells may abut the outline. The outlines
and pin spans of the releases are listed below, in um from the block's
lower left corner. Each pin group lies along its edge within the span given.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.0.1 (and 1.0)
     - Releases 1.1 and 1.2
     - Releases 1.3 to 1.5
   * - die, width x height
     - 383.184 x 255.42
     - 353.916 x 237.06
     - 353.916 x 237.06
   * - die area
     - 97,873 um2
     - 83,899 um2
     - 83,899 um2
   * - core, inside the die edge
     - 2.16 to 381.024, 2.16 to 253.26
     - 2.16 to 351.756, 2.16 to 234.9
     - 2.16 to 351.756, 2.16 to 234.9
   * - west, ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - y 4.24 to 38.41
     - y 4.24 to 14.22
     - as releases 1.1 and 1.2
   * - west, ``dsin_*``, ``ds_clk``, ``ds_rst_n``
     - y 58.57 to 61.36
     - y 32.08 to 39.08
     - as releases 1.1 and 1.2
   * - west, ``usin_*``, ``us_clk``, ``us_rst_n``
     - y 61.45 to 76.04
     - y 39.18 to 57.61
     - as releases 1.1 and 1.2
   * - east, ``bf_*``
     - y 4.04 to 38.22
     - y 4.04 to 10.19
     - as releases 1.1 and 1.2
   * - east, ``rp_*``
     - y 70.00 to 72.59
     - y 13.84 to 16.43
     - as releases 1.1 and 1.2
   * - south, ``core_clk``, ``core_rst_n``
     - x 189.61 to 189.71
     - x 175.02 to 175.12
     - as releases 1.1 and 1.2
   * - south, ``scan_*``
     - x 231.66 to 331.50
     - x 216.97 to 316.91
     - as releases 1.1 and 1.2

The pin positions are those of the placed layouts of runs release-1.0.1,
release-1.1c (the same as release-1 and release-1.1b) and release-1.3. The ECOs
of releases 1.2 and 1.3.1 moved no pin, and releases 1.4 and 1.5 place every
port from the same table as release 1.3. The hand-off LEF of each release gives
them exactly.

Views handed over
=================

``make views`` writes the hand-off set of both levels into ``build/views``
from their routed databases, and ``make signoff`` ends with it. Releases 1.1
and 1.2 wrote theirs at their own commits, into ``build/compact/views`` and
``build/compact/eco/views``. Release 1.3.1 wrote its own beside release 1.3's,
into ``build/eco/views`` at its commit. Release 1.4 wrote its own into
``build/ecr_top_1_4/views`` at its commit, and release 1.5 writes its own into
``build/ecr_top_1_5/views``. The partition's files describe
``ecr_canceller`` as placed four times inside the top, for a chip that times
or checks the block flat. The files are listed below, with ``LEVEL``
standing for ``ecr_top`` and ``ecr_canceller``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout of the final stage. The top's holds the partition's layout
       merged, and the rings as empty cells, because the kit has no layout of
       the ring macro.
   * - ``LEVEL.lef``
     - abstract: outline, pins with their layers, obstructions by layer and
       the supply pins (M9 straps for the top, M6 for the partition)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of mode ``func`` at SS 0.63 V 100 C, TT and FF, each
       written in a session of its own from an SDC with the clocks and the
       mode alone, so that each view keeps its own corner's clock-to-output
       and no driving cell enters its arcs
   * - ``LEVEL.v``
     - routed netlist with every cell, the top's with the partitions and
       rings as instances
   * - ``LEVEL_sim.v``
     - the same netlist without fill, decap and tap cells, for simulation
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the final routes. The kit has one set of extraction
       rules, so the three files are the same extraction.
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - constraints of each mode at each corner, standalone. The clock
       arrivals that the port budgets count from are written as numbers,
       with the run and commit that measured them, and the derivation of
       each budget is in the specification.
   * - ``clock_report.txt``
     - the clock report: arrival at each of the five regional gates, each
       region's insertion and skew, the stream and register clocks and the
       gate enable paths
   * - ``power_ratio.txt``
     - idle to full-load standard-cell power from the testbench's idle and
       full-load windows
   * - ``LEVEL_spares.csv``
     - every spare cell of the level (section 10, Spare cells) with its type
       (the cell's master), its group and region, its place (x and y in um
       and the orientation), and whether a metal-only ECO used it (``used``,
       yes or no)
   * - ``top_pins.txt``
     - the comparison of the top LEF's outline and ports with release 1.2's
   * - ``MANIFEST.rst``
     - every file with its size, SHA-256, generator, run and commit

Release 1.2's views differed from release 1.1's as follows. The partition's
files were the same but for the run and commit in the SDC headers, and the
top's LEF was the same, since the ECO kept the ports, pins, outline and
obstructions. The top's GDS, netlists and SPEF carried the ECO's cells and
wires. The top's Liberty views differed only in the smallest slew of a few
table indexes (7.4852 against 7.4863 ps at the slow corner), and the top's SDC
files in the run, the commit and the measured clock arrivals that the port
budgets count from. The clock report gained the 19 new flops in the always-on
region, and the power ratio was measured again.

Release 1.3 is a new layout of both levels, so every file differs from
release 1.2's but the top LEF's outline and ports, which ``top_pins.txt``
shows equal to release 1.2's. The spare cell lists are new.

Release 1.3.1 changes the top's metal only. Its top LEF is release 1.3's, with
the same pins, outline and obstructions. The top's GDS, netlists and SPEF are
new and carry the rewired spares and their wires, and the top's other files
are written again from the ECO's layout. The top's spare list marks the six
spares that the ECO used. The partition's files describe the same layout as
release 1.3's, since the ECO does not touch the partition.

Releases 1.4 and 1.5 are new layouts of the top, so every file of the top
differs from the release before but the top LEF's outline and ports, which
``top_pins.txt`` shows equal to release 1.2's. The partition's files are
release 1.3's.

Each view is read back once in a fresh tool session by ``make check-views``.
The LEF is loaded with the three Liberty views, and their pins, directions,
supply pins, pin sides and outline must agree. Each SDC is read onto the routed
netlist and must match every object it names and leave no endpoint
unconstrained. ``make views`` also reads each SDC back onto the final layout and
compares the worst slack of every port with that of the project's own
constraints. Inputs agree to 0.01 ps. Outputs lose the credit for the clock path
that their launch shares with the reference register, up to 35.6 ps at the slow
corner in run release-1, so the hand-off SDC is the more pessimistic of the two
at the outputs. The simulation netlists are written in the same way as those of
the four-state check, which runs on its own copy. The GDS is the file that
sign-off judged in the same run, and the netlists and SPEF come from the same
final database, whose DEF sign-off read and extracted again for its own timing.

Some figures of the top rest on models other than its layout and are estimates.
The rings have a typical timing view only, which sign-off derates by 10% each
way at both corners, so slack at ring pins is an estimate (+105.7 ps setup at SS
and +17.1 ps hold at FF in run closure-2, whose layout equals that of
release-1). The top is timed through the partitions' Liberty views, and slack at
partition pins (+120.6 ps and +51.8 ps) is an estimate too. The top's worst
paths lie in its own logic: +49.7 ps of setup and +8.1 ps of hold in sign-off,
and +35.2 ps and +8.2 ps when both routed levels are timed flat with the flow's
extraction, both in run release-1. The top's static IR drop (1.08%) draws the
partitions' current at their supply pins through the abstract and counts 4 mW
for each ring, and the clock report takes the tree inside each partition from
its timing view. The top's own Liberty views take the rings' typical view,
without derates, at every corner and the partitions' views of their corner, so
they are estimates in the same way. The figures in this paragraph are release
1.0's, and the run record of each later release gives its own.

Spare cells
===========

Both levels of release 1.3 carry spare cells for metal-only ECOs, in groups
spread so that no standard cell lies farther than about 40 um from a group.
Each group holds one or more sets of ``INVx2`` (two), ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1`` and the scan flop
``SDFHx1``, all LVT, and one ``TIELOx1`` whose net ties every input of the
group, the flop's clock included. The outputs are open. The mix, the count and
the spacing are derived in the specification, section 13.11, with the figures
of each level. Every spare instance name starts with ``spare_g`` and the two
digits of its group (``spare_g07_nand2_0``). Every spare but the flops is
dont_touch, and the spare flops are on no scan chain.

The views list every spare with its type, group and place (section 9, Views
handed over). A metal-only ECO takes a spare as follows:

1. choose, from that list, the nearest group that holds a free spare of the
   type needed,
2. disconnect the spare's inputs from the group's tie net, and connect them and
   its output to the ECO's nets,
3. for a spare flop, connect its clock to the nearest ungated leaf of its
   region's clock tree, keeping the leaf's wiring and adding a stub to the new
   pin,
4. hold every net that the ECO does not touch, and route the touched nets on
   M2 to M4.

A spare's pins and its tie wiring lie on M1 and M2, so a metal-only ECO on this
block changes the masks of M1 to M4 and V1 to V3, and keeps V0 and M5 up. The
cells, their placement and their own M1 shapes do not change. The kit has no
multiplexer cell, so a two-input multiplexer is built from an ``AO22x1`` and
one of the group's inverters. Release 1.3.1 took six spares of group g07 in
the top's control region (specification, section 14.4). The tops of releases
1.4 and 1.5 have spares of their own, placed by the same script, and none of
them is used.

Using the block
===============

The demodulator reports a failed burst with the raw upstream count of its last
sample, counted from ``usin_zero``. The report must reach the block within about
14.4 us of that sample at 56 taps (the specification, section 13.1), or its window
is partly overwritten and the report is dropped.

A typical sequence after reset is:

1. write the taps and ``MU[c]`` where the defaults do not serve,
2. set ``CTRL.capture_en``, wait until ``STATUS.us_running`` reads 1, and then
   wait for ``START_DELTA.valid``,
3. write ``OFFSET[c]`` for the pairing that occurred, and wait for
   ``STATUS.offset_busy`` to clear,
4. on a report, read ``STATUS.frozen``, then write ``CMD.replay`` for the frozen
   channels,
5. take the 512 cancelled samples of each channel from the replay link, then write
   ``CMD.release``.

Step 2 also serves a restart by a new ``CTRL.capture_en``. ``START_DELTA`` can
still show the last start at first (interface description, section 4.4), and a
value read after ``STATUS.us_running`` has read 1 following the new write belongs
to the new start.

Firmware that polls ``STATUS.pass_ended`` must first read ``ID.version`` and
poll that bit only at version 3 or more, because it reads 0 in release 1.3 and
earlier (interface description, section 3.1).

After an upstream restart the demodulator must drop the report of any burst that
ended before the latest ``usin_zero``. A report carries no capture epoch, so the
block would pair such a burst with samples of the new epoch.

A report that reaches words aligned before the offset was applied is dropped as
stale. The first window that lies wholly after that point, about 5.5 us after step
3, is accepted.

Known gaps of the verification
==============================

The verification leaves the gaps below. Each names the run or check that
found it.

Mutants and coverage
--------------------

The mutant bars are met on both levels (top 28 of 30 and 19 of 20, partition 27
of 30 and 19 of 20, in runs release-1.1c and release-1.0.1, with the survivors
of release-1, and the same on the top of release-1.2 and on both levels of
release-1.3). Coverage is 100% of lines (1,247) and branches (540) in
release-1.3, the assertions' guard and the pass counter included. The surviving
mutants change nothing at the top's ports, so the bench cannot see them:

- the read-side busy term without the tag flag, and the read-side gate held
  open, which cost clock power only,
- a second, identical service of a tap or step-size access, whose extra
  acknowledge never reaches the register port,
- the partition's history filling at half rate, which lengthens a pass by 21
  cycles inside the 1% limit, and two partition counters that the next pass
  start clears before use.

Release and cancel bounds
-------------------------

A release or a cancel must set each stream's bound one past the newest word of
its channel at the write stage, that word included. The sign-off's bench may
not reach inside the design, so a monitor that the testbench binds into
``ecr_replay_ctrl`` checks this rule in ``make check-release-bound``, which CI
runs on the RTL in the five bench runs that release or cancel a window. The
monitor also checks that each cancel occurs exactly on its three causes, and
that presence is clear after a capture stop. Where a first word or an offset
change meets a cancel, the bound is that word's own count, and 16 cancels of
the cancel run meet that case.

The bench cannot place a register write on a chosen ``core_clk`` cycle, so
``test=release`` ends with a sweep that starts the release write in each tenth
of a channel's sample period. In run release-1, 15 of the 49 releases of that
run met a word at the write stage, against 2 of 50 in the other runs.
``test=cancel`` steps ten capture stops in the same way, and 10 of its 59
cancels meet a word at the write stage, which the check requires along with a
cancel of every cause. ``make check-release-bound-fails`` and
``make check-cancel-bound-fails`` give the monitor RTL copies whose release or
cancel bound leaves that word out, and one whose cancel sets the bound one past
such a word. The monitor fails each while the bench alone passes.

The monitor does not run in the sign-off's bench, mutant and netlist runs. No
run places a release and a cancel in one cycle, and none has a release meet a
first word or an offset change.

Assertions and four-state runs
------------------------------

The rule that no word is suppressed in the cycle of a cancel is checked by an
assertion only. The four-state check runs on the RTL, and
``make check-fourstate-netlists`` runs it on the final netlists, the partition
alone under a bench of its own ports and the top with its four partitions. The
netlist runs use the kit's cell models without timing, so they see no unknown
value that a timing violation would cause. The arming of the assertions' guard
is simulated from every start value of the reset chain on the RTL only
(``make check-guard-arming``), and the gate-level runs cover only the start
states that the sign-off draws.

Hand-off views
--------------

The standalone SDC times every input exactly as the project's constraints do,
but its outputs lose the common-path credit of the reference register and read
up to 35.6 ps less slack at the slow corner (run release-1), which is the
pessimistic side. The read-back counts one warning of the router's timer as
allowed, because the top's constant ``scan_en`` reaches the partitions' pins,
which their timing models cannot follow. The top's own Liberty views take the
rings' typical view without derates and the partitions' views, so they are
estimates. The simulation netlists of the views are not simulated themselves,
and the four-state check runs on netlists written the same way.

Compact outline
---------------

The rule check judges about a fifth of the windows of each die. Three draws
passed on the compact top of release 1.1 (the sign-off of release-1.1c and runs
drc-1.1b-s2 and drc-1.1c-s3 on the same layout) and three on the top of release
1.0 and 1.0.1 (its sign-off and runs drc-1.0-s2 and drc-1.0.1-s3). Windows
outside them were not checked. The compact layout rests on settings of its own
(repair margins, a hold margin at the partition inputs, leaf buffers inside the
regions and a wider stop of the routed clock rounds), each found in one run. The
region mean mismatch was 3.9 of 5 ps in release-1.1c. The derivation's estimate
of the top's IR drop (1.6%) was pessimistic against the 0.68% measured in
release-1.1c.

Pass counter
------------

These gaps came with ``PASS_DONE`` in release 1.2 and stay in releases 1.3 and
1.3.1, whose RTL keeps the counter as it was. The replay merge takes one output
a cycle and a pass ends when it takes the pass's last, so at most one pass ends
in a cycle, and the counter's steps of 2 to 4 cannot be reached from the ports.
A mutant that replaces the sum by an OR of the four ``pass_done``, or one that
drops a pulse in the cycle of a clear, would survive (none was drawn in
release-1.2). The bench cannot place a clear on a chosen ``core_clk`` cycle, so
it accepts every outcome that the interface allows and checks their order only.
Saturation at 0xFFFF is not simulated.

Release 1.2's ECO adds two gaps of its own. Its cone stops only at nets of the
same structure, so it is 326 cells for about 60 cells of RTL. Its walk of the
top's ``core_clk`` chain follows 1,853 of the chain's 3,984 flops, which bounds
where a new flop can be stitched, and the scan flush check covers the whole
chain.

Release 1.3
-----------

- No spare cell has been connected by an ECO yet, so the procedure of section
  10 is untried on this layout.
- The spare cell script must run after the scan stitching. Run before it, the
  stitching would put the spare flops on chains and remove the spare buffers
  and inverters, whose outputs are open.
- The top needs 34 spare groups for the 40 um rule, more than the plan's 20 to
  25, because the ring pair channels and the channels to the partitions count
  as one area with the rest of the core. The greedy cover of the script is not
  the least number of groups.
- Equivalence holds the partitions' ``scan_in`` pins at 0 with ``scan_en``,
  so these 16 macro inputs are not compared with the RTL. Only the partitions'
  scan flops read them, and the scan flush check shifts through them.
- The top's ports are placed from a table of release 1.2's port shapes, so a
  later change of a port needs a new table.
- The top's hold at sign-off, on a ring address input, is 7.9 ps under release
  1.2's and above release 1.0's (record of run release-1.3).
- The guard's failing case waits for its assertion at an absolute time, which
  moved by 90 ns with the testbench of release 1.2.

No other gap of release 1.3 is known.

Release 1.3.1
-------------

- The flop ``spare_g07_sdfh_0``, which holds ``STATUS.pass_ended``, is on no
  chain, since its SE and SI stay on the group's tie net. Scan patterns
  neither load nor observe it, so the flop and its next-state gate are not
  tested by scan.
- The partition's spares are still unused, so the procedure of section 10 has
  been tried in the top only.
- Group g07 keeps one ``INVx2``, the ``BUFx2``, ``NAND2x1`` and ``XOR2x1``. A
  later change of the register bank that needs a flop, an AOI22, OAI22, AO22
  or NOR2 must take it from a group farther away.
- The flag shares the counter's gap above. The bench cannot place a clear on a
  chosen ``core_clk`` cycle, so its directed cases and the assertion
  ``pass_ended_is_count`` check a pass that ends in the cycle of a clear only
  where a run meets that cycle. The assertion starts at the first reset edge,
  and the cycles before it are not checked.
- Near a pass end the bench accepts either value of ``STATUS`` bit 21, as it
  accepts a range of ``PASS_DONE`` values there. Its polls while four passes
  ran read 0 every time (319 reads), because the passes end within a few
  cycles of each other, so the rise of the flag is checked by the read after
  the passes and in each cycle only by the assertion, which netlist runs lack.
- ``core_rst_n`` meets a ``PASS_DONE`` write at eight fixed delays of the
  directed case, not in every ``core_clk`` cycle of the write, and no probe
  confirms which cycle each delay hits.
- No mutant of the sign-off's draw fell in the new flag logic. Seven faults
  planted by hand in a scratch copy of the patched RTL (flag never cleared,
  set over clear, no reset, bit 21 stuck at 0, flag in bit 22, old version,
  clear decoded at the wrong address) were each caught by the bench, but that
  copy is not part of the project.
- The head's RTL stays release 1.3's, and the change exists as a patch that
  the build applies to a copy. CI runs the patched bench with its coverage but
  without mutants, which run in the sign-off of release 1.3.1 only.
- The rows of release 1.3.1 in the sign-off record come from the sign-off of
  development run r131-5 and release 1.3's power, not from a recording run of
  the whole sign-off. Run release-1.3.1 measured them within the record's
  bounds.

Releases 1.4 and 1.5
--------------------

- The head's RTL and testbench stay release 1.3's, because the testbench is
  locked, and release 1.5's changes are patches that the build applies to a
  copy. CI runs the patched bench with its coverage but without mutants,
  which run in the sign-off of release 1.5 only.
- ``ID`` reads 0x0EC70338 in releases 1.3.1, 1.4 and 1.5, so firmware cannot
  tell from it whether ``reg_rst_n`` frees a waiting tap access, or whether a
  partition access to another channel waits behind a cut one.
- ``reg_rst_n`` cuts a waiting ``TAP_IM`` read of channel 0 only, at two
  points of the wait, 1 us and 3 us into the pass, and in one run a
  ``TAP_IM`` write of channel 0 that waits behind that read. No test cuts a
  waiting ``MU`` or ``TAP_RE`` read. The accesses to the other channels
  after the cut meet no pass of their own, and none is an ``MU`` write, a
  tap access with an index of ``TAPS`` or above, or an access in the first
  ``reg_clk`` cycle after the reset. The cut write is not applied, but the
  bench accepts it applied or not.
- No mutant of the sign-off's draw fell in the logic of either respin.
  Faults planted by hand in scratch copies of the patched RTL, outside the
  project, were caught by the bench: for release 1.4 the request wait, both
  exits on a cut, the gate enable term, the load conditions of ``cfg_req``
  and the request registers, and a decision that reads the live stream
  state; for release 1.5 a wait on any ``cfg_req`` and shared request
  registers. A decision without the two-cycle history of the stream reset
  state, with it forced to 1, or without the first-word term of the copied
  presence survived the whole bench. These terms act only on a stream's
  first word at the write stage in the two cycles after a report is taken,
  which no test drives.
- The top's margins at sign-off are +111.8 ps of setup and +9.4 ps of hold.
  The hold lies 1.3 ps above release 1.0's, and its worst path runs from
  ``u_ring_write.ring_ce[3]`` into the ring ``u_ring_ds_3``. The balancing
  of the ring clock leaves after routing makes the rings' clock later, after
  the last repair of hold (record of run release-1.5).
