.. ============================================================================
.. ecr_canceller_signoff.rst : whole sign-off of the routed partition
.. ============================================================================

=============================================
Sign-off of the routed partition (canc-r9)
=============================================

The whole sign-off ran on the routed database, GDS and netlist of run canc-r9
(RTL of 35a0c84, flow of c959cc0), with ``make signoff-canceller`` and four
cores. It took 15 minutes and ended with:

::

   SIGNOFF PASS ecr_canceller: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

No item failed, so signoff/pending holds no row of the partition. The main
figures were written to runs/signoff.csv by the same run.

1. Timing
=========

Both modes were timed at the slow, typical and fast corners on parasitics
extracted from the final layout. The worst slack of each check is given below,
in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Check
     - SS
     - TT
     - FF
     - Worst path
   * - setup, func
     - +49.6
     - +147.8
     - +195.2
     - ``out_ready`` to ``outputs_sent[9]``
   * - hold, func
     - +46.6
     - +29.2
     - +16.1
     - ``smp_ref[6]`` to ``u_pairs.tail_data[30]`` (FF)
   * - setup, shift
     - +5,379.6
     - +5,477.8
     - +5,525.2
     - ``out_ready`` to ``outputs_sent[9]``
   * - hold, shift
     - +46.6
     - +29.2
     - +16.1
     - as in the functional mode

The flow's own reports of the same database read +47.9 ps of setup at the
slow corner and +16.1 ps of hold at the fast one, within 2 ps of sign-off. The
setup and hold of shift mode equal those of the functional mode apart from the
period, which confirms that the scan links were repaired for hold in the
functional mode.

2. Clocks and electrical limits
===============================

The tree reaches 4,715 clock pins. The figures below are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Limit
   * - Mean clock arrival, SS
     - 138.8 ps
     - 400 ps, after the trunk's 200
   * - Clock skew, SS
     - 16.5 ps
     - 70 ps
   * - Port register skew, SS
     - 12.7 ps
     - 50 ps
   * - Clock pin slew, TT
     - 38.9 ps
     - 60 ps
   * - Worst slew, SS (``scan_en_tree_1_258/A``)
     - 241 ps
     - 320 ps
   * - Worst load, FF
     - 4.0 fF
     - 23.0 fF

Every port meets a buffer before any logic.

3. Layout and decks
===================

Placement, grid, routing and the decks passed. Some of the lines follow.

::

   pass opens: 0 of 22335 nets open
   pass deck: ran 258 rules; markers in .../signoff/drc/violations.txt
   note: the deck ran on 36 of the die's 72 windows; --seed draws others
   note: 13425 markers lie in 11 rules that stock blocks break too, and are not judged
   pass drop/VSS: 0.15457 % (at most 1), 1.08 mV at clkbuf_leaf_9_core_clk (25.11, 45.36)

The table below gives the other figures of the run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die, core
     - 78.57 x 82.89 um, 74.25 x 78.57 um
   * - Placed cells, cell area
     - 21,396, 3,385 um2
   * - Utilization (cells and taps)
     - 58.46%
   * - Router violations, DRC violations
     - 0, 0
   * - Wire length, vias
     - 93,655 um, 202,490
   * - Power on the workload (TT)
     - 5.565 mW
   * - Static drop, VDD and VSS
     - 0.129%, 0.155%

4. Function and logic
=====================

The top's bench passed all nine runs with the four partitions as RTL, as the
synthesized netlist and as the final netlist (from three random starts and
from all ones). Coverage of the partition's RTL was 100% of lines and
branches, and the mutants passed their bars. The final netlist was proved
equal to the synthesized one and to the RTL (4,715 registers, 64 outputs).

5. Not checked
==============

The DRC deck ran on 36 of the die's 72 windows. LVS traced metal and vias to
the cells' pins and extracted no device, since the kit has no LVS deck. The
netlist was compared with the RTL only with ``scan_en`` at 0, and without the
scan outputs, so the chains themselves are left to the scan flush
simulation. Power leaves out glitches. Flat timing across the hierarchy and
the top's reading of the views were not part of this run.

4. Second run on the frozen RTL (canc-r10)
==========================================

The whole sign-off ran again on the same database and GDS of run canc-r9, with
the frozen RTL of 38796be (the partition's assertions guarded until reset, and
the controller's new rules in the top's bench, which also tests the partition).
The partition's netlist synthesized from the new RTL is identical byte for byte
to the one that was laid out. The run took 15 minutes on four cores, with the
bench's twelfth run (``cancel``) and coverage included, and ended with:

::

   PASS  bench        15 of 15 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 605 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ecr_canceller: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals that of canc-r9, so runs/signoff.csv is unchanged. The top's
levels check reads this run.
