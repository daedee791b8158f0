.. ============================================================================
.. ecr_top_place_timing.rst : placed setup slack of the top
.. ============================================================================

====================================================
Runs top-p2 to top-p5: placed setup slack of the top
====================================================

Run top-p2 split the band into three regions (register port and capture at the
west end, control in the rest) and fixed the five regional clock gates at their
region entries. Setup slack at the slow corner fell from +1.4 ps to -85.1 ps.

1. Cause
========

The failing path ran inside the ring write unit, from the count register to the
encoded word register:

::

   Startpoint: u_ring_write.a_count[37]$_DFFE_PP_  (at 84.3, 105.3 um)
   Endpoint:   u_ring_write.b_word[77]$_DFFE_PP_   (at 31.5, 139.9 um)
   ...         -85.11   slack (VIOLATED)

Both registers were free, and the placer pulled them into two different ring
pair channels, so the encoder's path ran down one channel, along the band and up
the next. In top-p3 the ring write unit joined the control region, with only its
output registers (``ring_*``) left free to sit by the macro pins. The path then
stayed in the band, but slack was still -82.5 ps:

::

   u_ring_write.a_data[28]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)  slew 330.22  203.47
   ...         -82.52   slack (VIOLATED)

Synthesis timed plain DFFHQN flops. The scan twin that replaces each of them
after the floorplan drives its output weakly, so a register with a fanout of five
gave a 330 ps slew, and the encoder's XOR and adder tree had no slack for it.

2. Fix
======

A setup repair now runs after detailed placement (``repair_place.tcl``), followed
by a new legalization and placement check. Top-p4 met with +71.4 ps. Top-p5 also
freed the burst report input registers from the control region, so that they sit
by their pins on the east edge, and took the pin ranges from the regions. It met
with +64.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - WNS, ps
     - TNS, ps
     - Hold fast, ps
     - Area um2
     - SLVT cells
   * - top-p2
     - -85.1
     - -96
     - -5.3
     - 4,252
     -
   * - top-p3
     - -82.5
     - -640
     - -5.7
     - 4,274
     -
   * - top-p4
     - +71.4
     - 0
     - -4.9
     - 4,197
     - 4.8%
   * - top-p5
     - +64.7
     - 0
     - -5.0
     - 4,277
     -

The repair resized 21,961 cells (7,976 of them to another threshold), inserted
1,632 buffers and removed 1,540, and the cell area fell by 0.1%.

3. Result of top-p5
===================

Setup slack at the slow corner is +64.7 ps for ``core_clk``, +925 ps for
``ds_clk``, +806 ps for ``us_clk`` and +4,448 ps for ``reg_clk``. The worst hold
slack is -5.0 ps at the fast corner, with ideal clocks and before hold repair.

The table below gives the utilization of the regions and of the whole core.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Area
     - Utilization
     - Cells, um2
     - Area, um2
   * - Region ``reg_port``
     - 1.6%
     - 40
     - 2,484
   * - Region ``capture``
     - 22.8%
     - 590
     - 2,589
   * - Region ``control``
     - 6.4%
     - 730
     - 11,380
   * - Band (three regions)
     - 8.3%
     - 1,360
     - 16,453
   * - Core, with macros
     - 58.8%
     - 4,277 + 49,850 of macros
     - 92,051

4. Not checked
==============

The figures rest on an abstract and timing views written from the placed, unrouted
partition and on a netlist of the top from a scratch synthesis, and are
estimates. The shared placement check failed in both modes only on the four reset
inputs, which carry a ``set_max_delay`` and no input delay. The early sign-off run
on the placed DEF passed lock, taps, constraints and exceptions with a scratch
configuration that names the partition's views. Its SDC items were not judged
against a full configuration.
