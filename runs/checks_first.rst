.. ============================================================================
.. checks_first.rst : first run of the own checks on both levels
.. ============================================================================

=====================================================
Run checks-1: own checks on the first routed levels
=====================================================

The own checks ran as one ``make checks`` on the routed databases of the
partition and the top (``6_final.odb`` of both flows under ``build/``), with
the RTL and testbench at the commit of this record. The checks first export
each level (netlist, DEF, parasitics and a copy of the database), so that all
of them see the same state of both levels. Every check passed, and each failing
case under ``tests/cases/checks_*`` was refused as expected (``make
checks-fail``). The whole run took about 35 minutes, 30 of them for power.

1. Results
==========

The figures of each check are listed below against the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Target
     - Figure
     - Measured
     - Limit
   * - ``check-fourstate``
     - unknown control samples after reset
     - 0
     - 0
   * - ``check-scan``
     - chained flops, partition
     - 4,715 of 4,715
     - all
   * - ``check-scan``
     - chained flops, top with partitions
     - 24,229 of 24,229
     - all
   * - ``check-vt``
     - SLVT share, partition / top / block
     - 0.8% / 7.8% / 2.6%
     - 35%
   * - ``check-vt``
     - partition utilization
     - 58.5%
     - 60%
   * - ``check-flat-timing``
     - worst setup slack, ``func`` at SS
     - +55.2 ps
     - 0
   * - ``check-flat-timing``
     - worst hold slack, ``func`` at FF
     - +6.1 ps
     - 0
   * - ``check-power``
     - idle over full-load standard-cell power
     - 12.3%
     - 15%

2. Four-state simulation
========================

The RTL of ``ecr_top`` starts from unknown state with every reset asserted,
and each reset is released after its minimum length (``core_rst_n`` and
``reg_rst_n`` 40 ns, ``ds_rst_n`` and ``us_rst_n`` 10 ns). The driver then
starts capture at full rate on both streams, freezes a window on every channel,
replays all four and reads ``STATUS`` every 2 us. Last, each reset is applied
alone in mid-traffic at its minimum length, followed by a register access. From
the release on, ``csr_ack``, ``usin_zero``, ``rp_valid`` and the eight
handshake ports of each partition were sampled at every edge of their clock:

::

   traffic: 27 register accesses, 3 usin_zero pulses, 4 passes ended, 2048 samples replayed
   FIGURE fourstate_unknown_samples 0 (limit 0)
   FOURSTATE PASS

Seeds 1 to 4, which move the phases of the four clocks, all passed. The
failing case removes the reset of the read sequencer's pair buffer pointers,
and the check then found ``smp_valid`` of every partition unknown (328,720
samples).

3. Scan flush
=============

A random pattern is shifted through every chain with ``scan_en`` high, and each
chain's length is taken from the first known bit at its output. The data that
follows must equal the input, inverted when the length is odd, since SDFH has
only QN. The chains' lengths must add up to the scan flops of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Length
     - Data
   * - partition 0 to 2 (and 4p to 4p+2 at the top)
     - ``core_clk``
     - 1,179 each
     - equal, inverted
   * - partition 3 (and 4p+3 at the top)
     - ``core_clk``
     - 1,178
     - equal, not inverted
   * - top 16
     - ``core_clk``
     - 4,001
     - equal, inverted
   * - top 17
     - ``ds_clk``
     - 540
     - equal, not inverted
   * - top 18
     - ``us_clk``
     - 758
     - equal, not inverted
   * - top 19
     - ``reg_clk``
     - 70
     - equal, not inverted

The failing case, a small partition netlist, has a chain cut by a tie cell, a
chain ending on an extra inverter and a flop on no chain. All three were found.

4. Flat timing
==============

The top's netlist and the partition's, each with its own extracted parasitics,
were linked flat, the partition's parasitics read once for each of the four
copies, and timed with the top's constraints. The same check ran first on the
placed databases, with estimated parasitics and ideal clocks, as a rehearsal.
Both are listed below, in ps. The levels were placed again before routing, so
the two columns compare stages, not one layout.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode, corner
     - Setup, placed
     - Hold, placed
     - Setup, routed
     - Hold, routed
   * - ``func``, SS
     - +25.8
     - +28.0
     - +55.2
     - +29.3
   * - ``func``, FF
     - +313.2
     - -6.3
     - +298.9
     - +6.1
   * - ``shift``, SS
     - +4,908.7
     - +28.0
     - +4,940.0
     - +29.3
   * - ``shift``, FF
     - +5,330.6
     - -6.3
     - +5,342.9
     - +6.1

The placed hold miss ran from the ring address register into a ring macro,
before hold repair. On the routed levels the worst setup path lies inside each
partition's update multiplier, and the worst hold path is the register port's
address input at the fast corner. Paths across a partition boundary keep
123.7 ps of setup slack and 55.6 ps of hold slack:

::

   Startpoint: u_read_seq.get[0]$_SDFF_PP0_
   Endpoint: u_canceller_0/u_pairs.head_data[4]$_DFFE_PP_
   ...         123.7   slack (MET)

Every loaded net carried parasitics. The failing cases, 600 ps of setup and
200 ps of hold uncertainty on ``core_clk`` and a partition without its
parasitics file, were both refused.

5. Power
========

The testbench's workload run (``+test=workload +seed=1``) ran first on the
RTL, which gave the windows: idle from 24,025 to 28,025 ns (capture running, no
pass) and full load from 28,322 to 56,632 ns (four passes). The same run on the
netlists of both levels passed, gave the same windows, and wrote
the activity of each window. Power was then computed on each level's routed
database at the typical corner, for the top once and for the partition once
for each copy, without the rings.

The standard-cell power of each level and window is listed below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Idle
     - Full load
   * - ``ecr_top``
     - 7.788
     - 11.394
   * - ``u_canceller_0``
     - 0.006
     - 13.063
   * - ``u_canceller_1``
     - 0.006
     - 13.094
   * - ``u_canceller_2``
     - 0.006
     - 13.145
   * - ``u_canceller_3``
     - 0.006
     - 13.045
   * - block
     - 7.813
     - 63.742

::

   idle 7.813 mW, full load 63.742 mW, ratio 12.3%, limit 15%
   POWER PASS

In the idle window the partitions show leakage only, because their regional
gates are closed, and the top's idle power is that of its always-on region,
which keeps capturing both streams. The rings themselves draw
22.6 mW in the idle window, which the standard-cell figure leaves out. The
failing cases, levels whose idle power is 40% of full load, a workload log
without ``BENCH PASS`` and a level without activity files, were all refused.

Note that the activity files give every net its rate, the clock nets included,
so no constraints are read for power. With the SDC's clocks, the partitions'
clock networks took the full ``core_clk`` rate behind their closed gates, and
the idle partition read 7.08 mW in place of 0.02 mW.

6. Not checked
==============

The four-state simulation runs on the RTL only. Power is computed at the
typical corner from zero-delay activity, so glitches are not counted. The
netlist run of the workload takes about 25 minutes, most of it in writing the
full-load activity. The layout databases came from the flows as they stood in
the working tree, not from a clean checkout.
