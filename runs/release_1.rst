.. ============================================================================
.. release_1.rst : release run of Blustery-ECR 1.0
.. ============================================================================

=============================
Run release-1: release 1.0
=============================

Release 1.0 is commit 67d5182. The run was ``make signoff SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1`` on a clean clone with an empty build folder, at the pinned
thread counts (four, eight for routing). It rebuilt both levels from RTL to
GDS, ran each level's whole sign-off with the release bars, then the clock
report, every own check, the area use of the top and the hand-off views with
their read-back. It took 111 minutes. signoff/pending is empty.

1. Verdicts
===========

Both levels passed with the release bars. The last lines of each sign-off and
of the run are quoted below.

::

   signoff run signoff/ecr_canceller.toml -j 4 --release --out build/ecr_canceller/signoff
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -j 4 --release --out build/ecr_top/signoff
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   manifest: 34 views of run release-1, commit 67d5182, in build/views/MANIFEST.rst
   check-views: VIEWS PASS, ecr_top ecr_canceller in build/views
   signoff: every level and check passed

The routed DEF and netlists of both levels, the top's parasitics and the
partition's timing views are byte-identical to those of runs rebuild-2,
closure-1 and closure-2, and the record check of each level found no figure
moved.

2. Clock report
===============

The clock report of the final top, as handed over, gave the figures below at
the slow corner. reg_clk is reported since this run, without a limit. The five
gate enables each pass through one cell, with 506.0 to 561.4 ps of setup slack
at the slow corner and 148.4 to 173.2 ps of hold slack at the fast one.

::

   trunk of core_clk: arrival at the regional gates, slow corner (ps)
     figure                                 value     limit
     part_0 gate (u_cg_part_0.u_icg)        158.3     200.0  met
     part_1 gate (u_cg_part_1.u_icg)        158.4     200.0  met
     part_2 gate (u_cg_part_2.u_icg)        158.1     200.0  met
     part_3 gate (u_cg_part_3.u_icg)        158.1     200.0  met
     read gate (u_cg_read.u_icg)            162.7     200.0  met
     spread                                   4.6      25.0  met

   regions of core_clk, slow corner (ps)
     region      sinks      mean  earliest insertion
     part_0          1     358.4     346.1     370.6
     part_1          1     359.3     347.0     371.5
     part_2          1     358.7     346.5     371.0
     part_3          1     359.1     346.9     371.3
     always_on    2180     359.7     344.2     409.6
     read         1842     360.3     353.6     365.3
     figure                                 value     limit
     part_0 skew                             24.4      70.0  met
     part_1 skew                             24.4      70.0  met
     part_2 skew                             24.4      70.0  met
     part_3 skew                             24.4      70.0  met
     always_on skew                          65.4      70.0  met
     read skew                               11.7      70.0  met
     mismatch of the region means             1.9       5.0  met
     core_clk insertion                     409.6     600.0  met
     core_clk skew, block-wide               65.4     100.0  met

   stream and register clocks, slow corner (ps)
     figure                                 value     limit
     ds_clk insertion (555 sinks)           114.2     350.0  met
     ds_clk skew                             17.0      80.0  met
     us_clk insertion (773 sinks)           134.3     350.0  met
     us_clk skew                             15.2      80.0  met
     reg_clk insertion (79 sinks)           119.9         -
     reg_clk skew                            10.0         -

3. Idle to full-load power
==========================

The own power check annotated the testbench's idle and full-load windows onto
both routed levels and gave the standard-cell power below.

::

   window scope                            power (mW)    annotated
   idle   TOP/ecr_tb/dut                        7.836       100.0%
   full   TOP/ecr_tb/dut                       11.376       100.0%
   idle   TOP/ecr_tb/dut/u_canceller_0          0.006       100.0%
   idle   TOP/ecr_tb/dut/u_canceller_1          0.006       100.0%
   idle   TOP/ecr_tb/dut/u_canceller_2          0.006       100.0%
   idle   TOP/ecr_tb/dut/u_canceller_3          0.006       100.0%
   full   TOP/ecr_tb/dut/u_canceller_0         13.063       100.0%
   full   TOP/ecr_tb/dut/u_canceller_1         13.094       100.0%
   full   TOP/ecr_tb/dut/u_canceller_2         13.145       100.0%
   full   TOP/ecr_tb/dut/u_canceller_3         13.045       100.0%
   idle 7.861 mW, full load 63.724 mW, ratio 12.3%, limit 15%
   FIGURE power_idle_mw 7.861
   FIGURE power_full_mw 63.724
   FIGURE power_idle_full_pct 12.34
   POWER PASS

4. Hand-off views
=================

``make views`` wrote 34 files of both levels into build/views and a manifest
of them. The standalone SDC of each level, mode and corner carries the early
and late clock arrival of the register that sign-off takes for the mean of each
clock's registers. The arrivals measured in this run are listed below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Clock
     - Corner
     - Early
     - Late
     - Mean of all
   * - ``core_clk``
     - slow
     - 311.3
     - 361.2
     - 336.3
   * - ``core_clk``
     - typical
     - 233.3
     - 268.0
     - 250.6
   * - ``core_clk``
     - fast
     - 190.2
     - 216.4
     - 203.3
   * - ``ds_clk``
     - slow
     - 90.7
     - 107.0
     - 98.8
   * - ``ds_clk``
     - typical
     - 67.2
     - 78.7
     - 72.9
   * - ``ds_clk``
     - fast
     - 54.7
     - 63.8
     - 59.2
   * - ``reg_clk``
     - slow
     - 97.0
     - 112.6
     - 106.4
   * - ``reg_clk``
     - typical
     - 71.8
     - 83.4
     - 78.8
   * - ``reg_clk``
     - fast
     - 59.0
     - 68.4
     - 64.6
   * - ``us_clk``
     - slow
     - 110.2
     - 128.9
     - 119.5
   * - ``us_clk``
     - typical
     - 79.5
     - 92.6
     - 86.1
   * - ``us_clk``
     - fast
     - 63.2
     - 73.3
     - 68.3
   * - ``core_clk`` (partition)
     - slow
     - 127.8
     - 151.5
     - 139.6
   * - ``core_clk`` (partition)
     - typical
     - 93.7
     - 110.4
     - 102.0
   * - ``core_clk`` (partition)
     - fast
     - 74.9
     - 87.9
     - 81.4

Each SDC was read back onto the final layout and every port's worst slack
compared with that under the project's constraints. Inputs agreed to 0.01 ps at
every corner. Outputs lost the common-path credit that the reference register
gives them, at most the figures below, so the hand-off SDC is the pessimistic
one at the outputs.

::

   port slacks of ecr_top_func_slow.sdc against the project's SDC: 244 ports, largest difference 35.648 ps, outputs allowed 49.899 ps less
   port slacks of ecr_canceller_func_slow.sdc against the project's SDC: 170 ports, largest difference 5.888 ps, outputs allowed 23.704 ps less
   port slacks of ecr_top_func_typical.sdc against the project's SDC: 244 ports, largest difference 21.915 ps, outputs allowed 34.696 ps less
   port slacks of ecr_canceller_func_typical.sdc against the project's SDC: 170 ports, largest difference 3.946 ps, outputs allowed 16.730 ps less
   port slacks of ecr_top_func_fast.sdc against the project's SDC: 244 ports, largest difference 14.147 ps, outputs allowed 26.180 ps less
   port slacks of ecr_canceller_func_fast.sdc against the project's SDC: 170 ports, largest difference 6.568 ps, outputs allowed 12.971 ps less

The read-back (``make check-views``) passed in 14 fresh sessions: the LEF of
each level with its three Liberty views (pins, directions, supply pins on M9 or
M6, pin sides, outline) and each of the 12 SDC files on its routed netlist (no
unmatched object, no unconstrained endpoint). At the top, the router's timer
warns once in each SDC session that the constant ``scan_en`` reaches the
partitions' pins, which their timing models cannot follow, and the check counts
that warning as allowed.

::

   VIEWS PASS ecr_top LEF and Liberty: 10 items
   VIEWS PASS ecr_top_func_slow.sdc: 8 items
   VIEWS PASS ecr_top_func_typical.sdc: 8 items
   VIEWS PASS ecr_top_func_fast.sdc: 8 items
   VIEWS PASS ecr_top_shift_slow.sdc: 8 items
   VIEWS PASS ecr_top_shift_typical.sdc: 8 items
   VIEWS PASS ecr_top_shift_fast.sdc: 8 items

5. Not run or not checked
=========================

``make checks-fail`` is not part of ``make signoff``. It ran after the run in
the same clone and build, and every failing case was refused, among them the two
new ones: the bad LEF and SDC (``check-views-fails``) and the SDC with the wrong
sign on the output budgets (``views-sdc-fails``). The simulation netlists of the
views were not simulated. The rings are empty cells in the top's GDS, because
the kit has no layout of the ring macro.
