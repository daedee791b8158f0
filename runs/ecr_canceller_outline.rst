.. ============================================================================
.. ecr_canceller_outline.rst : pipelined RTL, taller core and stage budget
.. ============================================================================

==================================================================
Runs canc-r5 to canc-r9: pipelined RTL, taller core, stage budget
==================================================================

Run canc-r5 placed the partition again after the scan enable got a port buffer
of its own, since sign-off wants a buffer at every port and the resizer gives
none to an input held by case analysis. Every signal port of the routed
partition now drives exactly one buffer. Runs canc-r6 to canc-r9 take the RTL
of 35a0c84, whose multipliers are two-stage Booth multipliers with carry-save
outputs, from synthesis to the views (``make layout-canceller``).

1. Utilization
==============

The new RTL has 4,715 registers, 413 more than before, and synthesis gave
2,834 um2 against 2,752. On the core of 74.25 um square the placed cells
already filled 60.0% of the core, and the routed ones 61.3% (canc-r6), over
the specification's 60%. The cell report of canc-r6 shows where the area
lies:

::

   Sequential cell                        4715    1718.82
   Multi-Input combinational cell         9400    1242.03
   Inverter                               4943     219.55
   Timing Repair Buffer                   1231     101.20

Scan flops alone are 344 um2 larger than the flops that synthesis chose, and
repair and hold buffers add about 130 um2, so no setting of the flow wins back
1.3% of the core. The flow's own power recovery was tried at global routing
(canc-r7), and it stopped before doing anything, because it reports power
without naming a corner:

::

   [ERROR STA-0103] there are several scenes: name one with -scene.
   Error: global_route.tcl, 121 STA-0103

The core therefore grows to 291 rows at the same width (74.25 x 78.57 um, die
78.57 x 82.89 um). The top places the partitions side by side in two rows and
has room above them, so its width does not change. Run canc-r8 routed the same
netlist at 57.2% of the new core.

2. Stage budget
===============

Synthesis spends every spare ps of the period on area and threshold, so its
stages come out at about 1000 ps. From canc-r9 on the partition is
synthesized from constraints of its own, which add 320 ps of setup uncertainty
so that every stage is built to the specification's 700 ps of logic, and which
lower the port delays by the same amount so that the port paths keep the
logic time that they have. The netlist grew by 0.8%:

::

   Note: [FLOW-040] 19295 cells, 4715 of them registers, area 2857.7; the clock of 1000 ps is met with 1 ps to spare

The worst routed path at the slow corner is now a port path, from
``out_ready`` to the output counter (+47.9 ps), and the worst path between
registers has +55.2 ps. The tree builder placed some skew on purpose in this
run (19.7 ps within the tree, against 5.3 ps in canc-r8):

::

   [INFO CTS-0920] The tree has skew on purpose, planned within 14 ps; -max_skew 0 asks for none.
   [INFO CTS-0901]  Latency 139.6 - 159.3 ps, skew 19.7 ps, largest slew at a register 54.9 ps, wire 5293 um

The register clock arrival at the slow corner then spreads over 38.9 ps with
the derates, still within the partition's 70 ps.

3. Results
==========

The table below compares the runs on the routed and extracted database. Cells
in core counts standard cells without taps, and the routed hold is that of the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 12 12 12 10

   * - Run
     - RTL
     - Core, um
     - Cells
     - Cells in core
     - SS setup, ps
     - FF hold, ps
     - Router DRC
   * - canc-r5
     - 7c55154
     - 74.25 x 74.25
     - 20,563
     - 58.9%
     - +29.6
     - +17.6
     - 0
   * - canc-r6
     - 35a0c84
     - 74.25 x 74.25
     - 21,042
     - 60.8%
     - +43.9
     - +17.3
     - 0
   * - canc-r7
     - 35a0c84
     - 74.25 x 74.25
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - canc-r8
     - 35a0c84
     - 74.25 x 78.57
     - 20,792
     - 57.2%
     - +39.8
     - +12.4
     - 0
   * - canc-r9
     - 35a0c84
     - 74.25 x 78.57
     - 21,362
     - 58.0%
     - +47.9
     - +16.1
     - 0

The worst hold paths of canc-r8 and canc-r9 run from input ports (``cfg_addr``
and ``smp_ref``) to their first registers, with an input delay of 0 ps at the
mean clock arrival. Paths between registers keep at least 17 ps at the fast
corner. The views of canc-r9
are the ones handed to the top.

4. Not checked
==============

Power recovery was not tried in a hook of the project's own. The shift mode
was timed only through the sign-off run of canc-r9.
