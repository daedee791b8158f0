.. ============================================================================
.. ecr_canceller_place.rst : partition floorplan and placed timing
.. ============================================================================

======================================================================
Runs canc-p1 to canc-p3: partition floorplan and placed timing
======================================================================

The partition runs from its synthesized netlist through floorplan, grid, scan
swap, global placement, scan stitching and detailed placement
(``make place-canceller``). Every pin sits on the south edge, with the sample
pairs in the west, ``core_clk`` at the middle and the cancelled samples in the
east. Supply pins are the M6 straps. Four chains of equal length are stitched
by location, and the scan enable gets a tree of BUFx4 cells, each driving at
most 24 pins.

1. Outline
==========

Run canc-p1 (48 taps) sized the core by the flow's utilization setting, 50% of
the synthesized cells, and placed at 58.6%. With 56 taps (canc-p2) the same
setting gave a die of 78.18 um, which is 1,447.8 sites wide:

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 78.182 78.182 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 76.140 76.140 ) um

An outline off the site grid cannot be placed in the top's rows, and it would
move with every change of the RTL. Run canc-p3 therefore fixes the outline in
the flow settings: a core of 1,375 sites by 275 rows (74.25 um square) inside a
2.16 um band, die 78.57 um square. The derivation stands beside the setting.

2. Placed timing
================

Setup is met at the slow corner in all three runs, with ideal clocks. The worst
path of canc-p3 is the second stage of the filter's complex multiplier
(``ecr_canc_cmul``), which adds the half products:

::

   Startpoint: u_filter.u_cmul.im_lo[6]$_DFF_P_
   Endpoint:   u_filter.u_cmul.product_im[30]$_DFF_P_
                                905.46   data arrival time
                        -38.78  931.22   library setup time
                                 25.76   slack (MET)

The stage holds about 840 ps of logic, a chain of full adders and majority
gates, against the specification's 700 ps per stage inside a partition. The
update multiplier's second stage follows at +52.8 ps. The clock tree will take
up to 70 ps of internal skew from both, so the filter's stage is reported to the
RTL as the one stage over its budget.

The table below compares the three runs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 14 16 16

   * - Run
     - Taps
     - WNS, ps
     - Hold, ps
     - Cells
     - Cell area, um2
     - Utilization
   * - canc-p1
     - 48
     - +62.2
     - -8.4 (slow)
     - 18,560
     - 2,897
     - 58.6%
   * - canc-p2
     - 56
     - +29.6
     - -8.1 (slow)
     - 20,700
     - 3,212
     - 58.6%
   * - canc-p3
     - 56
     - +25.8
     - -10.5 (fast)
     - 19,869
     - 3,183
     - 57.7%

Cells and area of canc-p1 and canc-p2 count the tap cells, those of canc-p3 do
not. The placed cells are 3.8% SLVT.

3. Faults found by the stage checks
===================================

Development runs on a port-compatible stand-in, before the partition's RTL was
written, showed two faults that the scripts now handle. The resizer had buffered
``scan_en`` with inverter pairs before placement, so the stitching script puts
every scan enable pin back on the port net, removes those cells and builds its
own tree by location. The stage check then found 552 supply pins of the new tree
and scan output buffers on no supply net, and the stitching script now ends with
``global_connect``.

4. Not checked
==============

Hold is read with ideal clocks and before any hold repair, so it only shows
that the scan inputs reach their first flops directly (-10.5 ps from
``scan_in[2]`` at the fast corner). Hold of canc-p1 and canc-p2 was read at the
slow corner only, and the overflow of canc-p1 was not kept. Nothing has been
routed, so no DRC count exists. Placed slack rests on wire estimates from the
placement.
