.. ============================================================================
.. ecr_top_signoff_r7.rst : whole sign-off of the routed top
.. ============================================================================

==========================================
Sign-off of the routed top (top-r7)
==========================================

The whole sign-off ran on the routed database, GDS and netlist of run top-r7
(frozen RTL of 38796be, flow of b4ebb00, scripts and records of 1d6ef01), with
the partition's views from its abstract and its passing run canc-r10, on six
cores. It took 35 minutes, most of it in the DRC deck and the mutants, and
ended with:

::

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ecr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with ``--record``, so the top's main figures are now in
runs/signoff.csv, and signoff/pending is empty. Every row that top-r4 had left
open (gate-level simulation, scan enable slew, DRC and LVS at the partitions'
pins, the levels check and the record) failed nothing in this run and was
removed before it started.

1. Figures
==========

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - Setup, func, SS (``u_ring_write.wr_chan[3]`` to ``ring_addr[67]``)
     - +49.7 ps
     - 0
   * - Hold, func and shift, FF (``usin_chan[1]`` to its input register)
     - +8.1 ps
     - 0
   * - Setup, shift, SS
     - +4,970.5 ps
     - 0
   * - Worst slew, SS (``rebuffer14186/A``)
     - 228 ps
     - 320 ps
   * - Clock pin slew, TT
     - 40.2 ps
     - 60 ps
   * - core_clk port register skew, SS
     - 11.9 ps
     - 50 ps
   * - Static IR drop, VDD and VSS
     - 1.03%, 1.08%
     - 2%
   * - Power, workload at TT
     - 88.1 mW
     - none
   * - Routing rules, shorts, opens
     - 0, 0, 0 of 32,703 nets
     - 0
   * - LVS shorts and opens
     - 0, 0 of 32,705 nets
     - 0
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 85%, 70%
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Gate-level runs, netlist and final layout
     - 24 of 24, from three random starts and all ones
     - all

2. What was run and what wasn't
===============================

The DRC deck ran on 203 of the die's 1,014 windows, drawn by the command, and
found no judged marker. 130,508 markers lie in 16 rules that stock blocks
break too, and are not judged. The partitions are traced to their pins in LVS
and not checked inside, which their own run canc-r10 does. The rings are black
boxes taken as their LEF pins. Timing reads the partition's Liberty views as
given; flat timing across the hierarchy is the own check of run checks-3.
