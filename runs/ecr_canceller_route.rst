.. ============================================================================
.. ecr_canceller_route.rst : partition clock tree, routing and hold margin
.. ============================================================================

================================================================
Runs canc-r1 to canc-r4: clock tree, routing and hold margin
================================================================

The partition runs from its saved placement through the clock tree, timing
repair, global and detailed routing, fill and the GDS (``make
route-canceller``). The LEF and the timing views for the top are then written
from the final database (``make abstract-canceller``). All four runs used the
netlist of the partition's RTL at 7c55154 (56 taps).

1. Clock tree
=============

The tree is built from the ``core_clk`` pin of BUFx12 cells in LVT, with clock
wires estimated as M5 (19 ohm/um against the platform's 51). The tree builder
is bounded to 50 ps of skew, which leaves room under the partition's 70 ps
share of the block-wide skew after routing, and aims at 65 ps of slew at the
slow corner. It built 74 buffers in three levels:

::

   [INFO CTS-0018]     Created 74 clock buffers.
   [INFO CTS-0901]  Latency 157.4 - 162.1 ps, skew 4.6 ps, largest slew at a register 53.5 ps, wire 4709 um

The constraints are then read again with the tree marked as built, so that
the port budgets count from the mean arrival at the registers, and setup and
hold are repaired at both corners. The routed arrival at the register clock
pins of canc-r4 is given below. First and last count the early and late
derates, and the tree alone spreads by 7 to 8 ps at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18

   * - Corner
     - First, ps
     - Mean, ps
     - Last, ps
     - Spread, ps
   * - SS
     - 128.4
     - 144.1
     - 159.1
     - 30.6
   * - TT
     - 93.7
     - 104.9
     - 116.6
     - 23.0
   * - FF
     - 74.1
     - 83.4
     - 93.6
     - 19.5

The spread stays within the 70 ps share. The insertion of 159 ps at the slow
corner is far below what the trunk budget leaves (600 ps from the root, trunk
at most 200 ps), and the tree was not padded, because the top can delay the
partition's branch below its regional gate. The worst clock pin slew at the
typical corner is 39 ps, against sign-off's 60 ps.

2. Hold margin
==============

Run canc-r1 repaired hold to 15 ps on placement estimates. After extraction the
fast corner kept 9.9 ps, on the tap index registers that ``cfg_addr`` loads
without a register of its own:

::

   Startpoint: cfg_addr[3] (input port clocked by core_clk)
   Endpoint: u_update.read_index[3]$_DFF_P_
   ...
          9.93   slack (MET)

Extraction took about 5 ps from the estimates, and hold inside a partition
reads 4 to 6 ps worse in flat timing across the hierarchy than alone, so the
margin was raised. A margin of 25 ps (canc-r2) inserted 1,348 hold buffers at
the tree stage, mostly on scan links from one flop's QN to the next one's SI,
and took the cells to 61.7% of the core, over the specification's 60%. That
run also ran on another netlist (section 3), so only its buffer count is
quoted. A margin of 20 ps (canc-r4) keeps 16.1 ps after extraction for 296
more cells than canc-r1, and is the setting now.

The table below compares the runs on the routed and extracted database.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 12 12 12 12

   * - Run
     - Netlist
     - Hold margin, ps
     - Cells
     - Cells in core
     - SS setup, ps
     - FF hold, ps
     - Router DRC
   * - canc-r1
     - 7c55154
     - 15
     - 20,123
     - 58.2%
     - +31.6
     - +9.9
     - 0
   * - canc-r2
     - edited RTL
     - 25
     - 22,335
     - 61.7%
     - +42.9
     - +19.4
     - 0
   * - canc-r3
     - edited RTL
     - 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - canc-r4
     - 7c55154
     - 20
     - 20,419
     - 58.6%
     - +32.1
     - +16.1
     - 0

Global routing left no overflow in any run, and detailed routing ended with no
violation after five iterations.

3. Runs on edited RTL
=====================

The partition's RTL was being edited in the working tree while these runs
went. The stage targets depended on the synthesized netlist, so make
synthesized the edited RTL in canc-r2 (19,739 cells, 4,442 registers), placed
it again and routed it. In canc-r3 synthesis stopped on an edit in progress
and removed the synthesis folder. The stages from the clock tree on now depend
on nothing but the saved placement, and canc-r4 was synthesized from a copy of
the committed RTL (``CANCELLER_RTL`` pointing at it).

4. Not checked
==============

The KLayout deck of the flow was started on the whole GDS of canc-r1 and
stopped after ten minutes in the front-end rules, so no deck result exists
before sign-off. The views were not read back into a top, and flat timing
across the hierarchy was not run. The shift mode was not timed separately in
the flow: its scan links are timed for hold in the functional mode too, and its
period is ten times longer.
