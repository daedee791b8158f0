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

3. Estimates
============

Some of the top's figures rest on models that are not the layout itself, and
are estimates. The rings have a typical view only, which sign-off derates by
10% each way at both corners. The partitions are timed by their Liberty views
and drawn by their abstract, and each adds the power of its own run. The table
gives what each figure rests on, read from the reports of run recheck-1 (the
layout of rebuild-2, whose figures equal those of top-r7) and from a flat
timing run on the same layout. The reports of run closure-2 give the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Figure
     - Value
     - Rests on
   * - Setup, func, SS, whole top
     - +49.7 ps
     - top logic only (``wr_chan[3]`` to ``ring_addr[67]``, both registers of
       ``u_ring_write``); flat timing gives +35.2 ps on the same path
   * - Setup at ring pins, SS
     - +105.7 ps
     - ring typical view, derated (``u_ring_ds_0`` read data to
       ``u_read_seq.rr_word[5]``): estimate
   * - Hold at ring pins, FF
     - +17.1 ps
     - ring typical view, derated (``u_ring_write.ring_ce[6]`` to
       ``u_ring_us_2`` chip enable): estimate
   * - Setup at partition pins, SS
     - +120.6 ps
     - partition's slow view (``u_canceller_3/cfg_ack`` to
       ``u_regs.hold_data[12]``): estimate
   * - Hold at partition pins, FF
     - +51.8 ps
     - partition's fast view (``scan_in[14]`` to ``u_canceller_3``): estimate
   * - Power, workload at TT
     - 88.1 mW
     - 32 mW for the eight rings as the specification counts them, and the
       partitions' power from their own run: estimate
   * - Static IR drop
     - 1.03%, 1.08%
     - partition currents drawn at their M6 supply pins through the abstract,
       and 4 mW per ring: estimate

Flat timing reads both routed netlists with the parasitics that the flow
extracts (own check, run checks-3 and again in recheck-1). It gives +35.2 ps
of setup at SS and +8.2 ps of hold at FF, both on the same top paths as the
sign-off. On the setup path the flow's extraction puts 12 ps more on the data
and 2 ps less on the capture clock than the sign-off's own extraction. Inside
the partitions the worst flat hold is +18.7 ps at FF (a scan path of
``u_history``), against +16.1 ps in the partition's own sign-off.

4. Worst hold paths
===================

Hold at FF is +8.1 ps in both modes, and the same paths lead both, because
the shift mode keeps the clocks and gives every port a minimum delay of 0 as
the functional mode does. Of 11,559 hold endpoints at FF, 7 lie under 10 ps,
68 between 10 and 15 ps and 579 between 15 and 20 ps. Two kinds of path set
the figure.

- Sample inputs to their input registers (``usin_chan[1]``, +8.1 ps, and
  ``dsin_data[8]``, +9.3 ps). The input delay counts from the mean clock
  arrival of the port group, and the capture register's leaf arrives 12 ps
  after that mean. The data pass the port buffer and the register's enable
  gate in 35 ps, and the 8 ps of uncertainty and 7 ps of hold time take the
  rest.
- Scan shift paths of the always-on region (``u_replay_ctrl.after[67]`` to
  ``after[64]``, +9.8 ps). The output of one flop drives the scan input of the
  next on another leaf, whose clock arrives 27 ps later, less 14 ps of common
  path.

At SS the worst hold is +29.0 ps, a scan path of ``u_replay_ctrl``.

Hold repair runs after the clock tree on placement estimates and again on the
global routes, each time aiming at 10 ps (``HOLD_SLACK_MARGIN``). The flow's
logs show 796 hold buffers after the tree, 205 more and 92 resized cells in
the last round on the global routes, and +10.3 ps left there. Two later steps move these paths without another
repair: extraction after detailed routing, and the sizing of always-on leaf
buffers that brings the region's skew under 70 ps (section 3 of the layout
record). Together they took up to 2 ps off, to +8.1 ps at sign-off and +6.3 ps
in the flow's own report. A wider margin would cost no setup on either kind of
path, since the sample inputs have 1.1 ns of their 2.44 ns period and the scan
paths run at 10 ns. It was not raised because the margin met every check and
a new top layout would have had to be signed off again.
