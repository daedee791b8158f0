.. ============================================================================
.. ecr_top_signoff_r4.rst : top routed again and its first whole sign-off
.. ============================================================================

==================================================
Run top-r4: top routed again, first whole sign-off
==================================================

The top was synthesized, placed and routed again (``make synth-top place-top``,
then ``make route-top FROM=cts``) after two changes. The ring write unit now
opens each ``START_DELTA`` measurement on a downstream first word (commit
40f1181), because a downstream reset that cut a capture start left the
register invalid until a core reset, which the bench run ``start_reset``
showed. The clock scripts now give each net they make its own name (commit
cab60f5), because a net named like its driving buffer stopped the netlist
reader of the sign-off checks and left 23 clock nets without parasitics in the
first whole run on run top-r3's flow.

1. Layout and clocks
====================

The flow's report of the final database gives the figures below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - SS
     - FF
   * - Setup WNS
     - +114.6
     - +315.6
   * - Hold WNS
     - +24.6
     - +8.2

The clock report (``make top-clock-report``) meets every limit but one:

::

   spread                                   2.3      25.0  met
   mismatch of the region means             5.4       5.0  MISSED
   core_clk insertion                     392.8     600.0  met
   core_clk skew, block-wide               53.1     100.0  met

2. Whole sign-off
=================

``signoff run signoff/ecr_top.toml`` ran on the final DEF and merged GDS, with
the partition taken from its passing run canc-r9. The lines below are taken
from its output.

::

   FAIL  structure    5 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst scan_en_tree_0_221/A 0.364 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     4 of 4 items passed
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload,seed=1: ... Assertion failed in ecr_tb.dut.u_u_canceller_2.taps_written_before_done
   PASS  clocks       28 of 28 items passed
   PASS  routing      5 of 5 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 10 shorts: VDD to _05448_ to _05459_ to _05467_, ...

The structure failure was the 25 reserved input bits (``bf_report[29:19]`` and
``csr_wdata[31:18]``), which the design reads nowhere; they are now listed
under ``[[allow]]`` with that reason. The gate-level runs stop at 1 ns, from a
random start state, on assertions of the partition's RTL that are checked
before any reset has acted. The ten LVS shorts lie where the top's wires
reach the partition's pins through the strip that the top's copy of the
partition abstract opens on M4 to M6; that copy does not hold the partition's
own wires in the strip, so the router could not see them. The scan enable
slew comes from the last level of the top's scan_en tree.

The run ended with:

::

   FAIL  drc          3 of 12 items passed
           fail rule/M6.AUX.3: 130 of 'M6 may not bend' at (305.70, 158.34) in ecr_top, ...
   FAIL  levels       0 of 1 items passed
           fail ecr_canceller: build/ecr_canceller/signoff/report.json says PASS, but changed since: rtl/ecr_ring_write.sv
   SIGNOFF FAIL ecr_top (not signed off): 23 passed; failed: gatesim, structure, drc, lvs, electrical, levels, record

Every DRC marker lies along y = 158.3 um, in the same strip as the LVS shorts.
Power, IR drop, mutants and goals passed.

3. Not run or not judged
========================

Flat timing and the power ratio were not run again on this layout; their
figures are those of run checks-1 on top-r3. The fixes above are open and
stand in signoff/pending.
