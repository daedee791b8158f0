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

The block is delivered in two outlines built from one checkout. Release 1.0.1 is
the outline fixed at RTL freeze, rebuilt from release 1.0 with the cut layers in
its abstracts (section 8, Placement and keep-outs). Release 1.1 is the compact
outline (specification, section 14.1), with a smaller die and its pins at other
positions on the same edges. Both contain the same RTL and have the same ports,
registers, clocks, budgets and supply. Release 1.2 is release 1.1 with a
functional ECO on its routed top, which adds the register ``PASS_DONE`` and
register map version 2 (specification, Functional ECO of release 1.2). Its
ports, pins, outline, clocks, budgets and supply are those of release 1.1.
Where this note gives a figure of one release alone, it names the run that
measured it.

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
``scan_en`` holds every regional gate open.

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
     - 10 ns
     - the downstream capture and its FIFO
   * - ``us_rst_n``
     - 10 ns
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
the fast corner. The mean arrivals below were measured on the final layout by
``make views`` in run release-1, over every register of the clock, and the
insertion of each port group's clock tree is that of the clock report of the
same run.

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

The block has 20 scan chains, shifted at 100 MHz with ``scan_en`` high. They map
onto ``scan_in`` and ``scan_out`` as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Chain
   * - ``4p + i`` (0 to 15)
     - partition ``p`` (0 to 3), chain ``i`` (0 to 3), on ``core_clk``
   * - 16
     - top flops on ``core_clk``, always-on region and read side
   * - 17
     - ``ds_clk`` flops
   * - 18
     - ``us_clk`` flops
   * - 19
     - ``reg_clk`` flops

In functional mode ``scan_en`` must be held low. The reset synchronizers, the first
stages of the data synchronizers and the rings are not on any chain. Chain lengths
are reported from the stitched netlist in the run records.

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
and pin spans of both releases are listed below, in um from the block's
lower left corner. Each pin group lies along its edge within the span given.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0.1 (and 1.0)
     - Release 1.1
   * - die, width x height
     - 383.184 x 255.42
     - 353.916 x 237.06
   * - die area
     - 97,873 um2
     - 83,899 um2
   * - core, inside the die edge
     - 2.16 to 381.024, 2.16 to 253.26
     - 2.16 to 351.756, 2.16 to 234.9
   * - west, ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - y 4.24 to 38.41
     - y 4.24 to 14.22
   * - west, ``dsin_*``, ``ds_clk``, ``ds_rst_n``
     - y 58.57 to 61.36
     - y 32.08 to 39.08
   * - west, ``usin_*``, ``us_clk``, ``us_rst_n``
     - y 61.45 to 76.04
     - y 39.18 to 57.61
   * - east, ``bf_*``
     - y 4.04 to 38.22
     - y 4.04 to 10.19
   * - east, ``rp_*``
     - y 70.00 to 72.59
     - y 13.84 to 16.43
   * - south, ``core_clk``, ``core_rst_n``
     - x 189.61 to 189.71
     - x 175.02 to 175.12
   * - south, ``scan_*``
     - x 231.66 to 331.50
     - x 216.97 to 316.91

The pin positions are those of the placed layouts of runs release-1.0.1 and
release-1.1c (the same as release-1 and release-1.1b), and the hand-off LEF of
each release gives them exactly.

Views handed over
=================

``make views`` writes the hand-off set of both levels into ``build/views``
from their routed databases, and ``make signoff`` ends with it. For release 1.1
both are run with ``VARIANT=compact`` and write into ``build/compact/views``. The partition's
files describe ``ecr_canceller`` as placed four times inside the top, for a chip
that times or checks the block flat. The files are listed below, with ``LEVEL``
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
   * - ``MANIFEST.rst``
     - every file with its size, SHA-256, generator, run and commit

For release 1.2, ``make signoff VARIANT=compact`` also writes the views of the
ECO'd top into ``build/compact/eco/views`` and reads them back. Against release
1.1's set, the partition's files are the same but for the run and commit in
the SDC headers, and the top's LEF is the same, since the ECO keeps the
ports, pins, outline and obstructions. The top's GDS, netlists and SPEF carry
the ECO's cells and wires. The top's Liberty views differ only in the
smallest slew of a few table indexes (7.4852 against 7.4863 ps at the slow
corner), and the top's SDC files in the run, the commit and the measured clock
arrivals that the port budgets count from. The clock report gains the 19 new
flops in the always-on region, and the power ratio is measured again.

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
they are estimates in the same way.

Using the block
===============

The demodulator reports a failed burst with the raw upstream count of its last
sample, counted from ``usin_zero``. The report must reach the block within about
14.4 us of that sample at 56 taps (the specification, section 13.1), or its window
is partly overwritten and the report is dropped.

A typical sequence after reset is:

1. write the taps and ``MU[c]`` where the defaults do not serve,
2. set ``CTRL.capture_en``, and wait for ``START_DELTA.valid``,
3. write ``OFFSET[c]`` for the pairing that occurred, and wait for
   ``STATUS.offset_busy`` to clear,
4. on a report, read ``STATUS.frozen``, then write ``CMD.replay`` for the frozen
   channels,
5. take the 512 cancelled samples of each channel from the replay link, then write
   ``CMD.release``.

After an upstream restart the demodulator must drop the report of any burst that
ended before the latest ``usin_zero``. A report carries no capture epoch, so the
block would pair such a burst with samples of the new epoch.

A report that reaches words aligned before the offset was applied is dropped as
stale. The first window that lies wholly after that point, about 5.5 us after step
3, is accepted.
