.. ============================================================================
.. checks_final.rst : own checks on the final layouts of both levels
.. ============================================================================

=====================================================
Run checks-3: own checks on the frozen RTL and layout
=====================================================

The own checks ran as one ``make checks`` on the routed partition of run
canc-r9 and the routed top of run top-r7, with the frozen RTL and testbench of
38796be and the scripts of 1d6ef01. Every check passed. The failing cases were
refused as expected by ``make checks-fail`` on top-r5 (run checks-2), where
the same checks also passed. The whole run took about 30 minutes.

The figures of each check are listed below against the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Check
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
     - chained flops, top with partitions (20 chains)
     - 24,212 of 24,212
     - all
   * - ``check-vt``
     - SLVT share, partition / top / block
     - 0.8% / 7.3% / 2.5%
     - 35%
   * - ``check-vt``
     - partition utilization
     - 58.5%
     - 60%
   * - ``check-top-floorplan``
     - widest macro channel, ports on their sides
     - 11.88 um, 248 of 248
     - 12 um, all
   * - ``check-flat-timing``
     - worst setup slack, ``func`` at SS
     - +35.2 ps
     - 0
   * - ``check-flat-timing``
     - worst hold slack, ``func`` at FF
     - +8.2 ps
     - 0
   * - ``check-flat-timing``
     - worst setup and hold slack, ``shift``
     - +4,946.7, +8.2 ps
     - 0
   * - ``check-power``
     - idle over full-load standard-cell power (7.861 over 63.724 mW)
     - 12.3%
     - 15%

Flat timing links the top's and the partitions' final netlists with the
parasitics of each level. The worst setup path at the slow corner runs from the
input ``core_rst_n`` into its synchronizer, against the port's budget. The
worst hold slack at the fast corner is +8.2 ps flat, against +6.3 ps in the
top's flow report, which reads the partition's views.

Some lines of the logs follow.

::

   FIGURE fourstate_unknown_samples 0 (limit 0)
   FOURSTATE PASS
   FIGURE scan_chained_flops 24212 (scan flops in the netlist 24212)
   FLUSH PASS
   FIGURE top_widest_channel_um 11.88
   TOP FLOORPLAN PASS
   FLAT PASS (func, slow)
   FIGURE flat_hold_slack_ps_func_fast 8.2
   FIGURE power_idle_full_pct 12.34
   POWER PASS

The clock report of top-r7 (``make top-clock-report``) met every figure. It
is given in the README and in the run record of top-r7.
