.. ============================================================================
.. release_1_3.rst : base-layer respin of the compact outline as release 1.3
.. ============================================================================

========================================================================
Runs r13-1, r13-2 and release-1.3: spare cells and balanced scan chains
========================================================================

Release 1.3 is a new base-layer spin of the compact outline (specification,
Base-layer respin of release 1.3). Release 1.2's pass counter is folded into
the RTL, both levels get spare cells after global placement, and the top's
``core_clk`` flops are shared out in segments ahead of the partition chains.
The development runs r13-1 and r13-2 ran in one build folder, and release-1.3
built everything from a clean checkout of commit 47124d4.

1. Run r13-1: first layout of both levels
=========================================

Synthesis of the folded RTL gave 19,295 cells in the partition and 22,288 in
the top, the same counts as the patched netlist of release 1.2's ECO. The
partition went to GDS with 4 spare groups of five sets, and its sign-off
passed every check but the record, whose rows still held release 1.0's
figures (setup +85.7 ps against the recorded +49.6 ps).

The top's scan stitching printed the 16 segments and the chains that remain::

   scan: 4003 core_clk flops, 16 segments of 166, 1347 on the top's chain
   scan stitch: chain 16 on core_clk, 1347 flops
   spare cells: 34 groups of 1 sets, 374 cells (1.24% of 30266 functional cells)

Two checks failed on the routed top:

- The views' comparison of the top LEF with release 1.2's ports failed on 143
  of 248 signal ports (``PINS FAIL: 143 entries of the table differ``). The
  pin placer had placed them again within the old ranges, and the new
  placement moved them. The ports are now placed, fixed, from the table of
  release 1.2's port shapes that the comparison reads.
- Equivalence and the RTL check found 16 of 836 macro inputs changed, the
  partitions' ``scan_in`` pins, which a top segment now drives. Only the SI
  pins of the partitions' scan flops read them, so the comparison holds them
  at 0 with ``scan_en``. Equivalence then passed 6 of 6.

The testbench with ``PASS_DONE`` also moved the first register access to
partition 0 by 90 ns, so the guard's failing case in CI waited for
``start_when_idle`` at 1,663.75 ns and found it at 1,753.75 ns. The case now
expects the new time. Nothing else of the run needed a change.

2. Run r13-2: ports from release 1.2
====================================

With the ports fixed from the table the top was laid out again from the
floorplan. Its spare groups fell as in r13-1: one in the register port
region, three in capture, six in the band's control region and 24 in the
rest of the core, where the ring pair channels, the channel to the
partitions, the channel between the partition rows and the east strip each
need their own. The pin placer found no free port (``Number of I/O 0``), and the
trunk arrival at the gates returned to release 1.2's (172.8 to 175.8 ps,
against 164.9 to 172.7 ps). The figures below are from r13-2's top and
r13-1's partition, both before the release run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (release-1.2)
     - r13-1 partition, r13-2 top
   * - Longest scan chain
     - 4,003 flops (port 16)
     - 1,347 flops (port 16)
   * - Partition chains, ports 0 to 15
     - 1,178 or 1,179
     - 1,344 or 1,345, segment of 166 included
   * - Chains 17, 18, 19
     - 540, 758, 70
     - 540, 758, 70
   * - Spare cells, partition
     - none
     - 204 in 4 groups of 5 sets, 0.96% of 21,149, farthest cell 35.1 um
   * - Spare cells, top
     - none
     - 374 in 34 groups of one set, 0.97% of 38,736, farthest cell 37.7 um
   * - Partition utilization
     - 58.0%
     - 58.5%
   * - Top standard cells in the core outside the macros
     - 18.6%
     - 18.7%
   * - Idle to full-load power
     - 12.7%
     - 13.0%
   * - Top static IR drop
     - 0.68%
     - 0.64%
   * - Partition setup, hold (sign-off)
     - +73.1, +18.2 ps
     - +85.7, +18.1 ps
   * - Top setup, hold (sign-off)
     - +73.2, +23.4 ps
     - +118.4, +15.5 ps
   * - Top setup, hold (flat, own check)
     - +60.1, +14.2 ps
     - +74.3, +15.8 ps
   * - Flat shift hold into the partitions' scan_in, fast
     - no segment
     - +53.5 ps
   * - core_clk insertion, block-wide skew
     - 433.0, 54.9 ps
     - 478.3, 49.5 ps
   * - Region mean mismatch
     - 4.0 ps
     - 3.2 ps
   * - SLVT share
     - 3.6%
     - 3.30%
   * - Top global route overflow
     - 10 tracks
     - 20 tracks, none on M2 or M4
   * - Top wire length
     - 599,631 um
     - 623,163 um

The worst paths at sign-off, from the slack check of each level:

::

   ecr_top       setup/func/SS  0.11845 ns  u_read_seq.rr_word[200]$_DFFE_PP_/QN to u_read_seq.tag_seen[5]$_SDFF_PP0_/D
   ecr_top       hold/func/FF   0.015461 ns u_ring_write.ring_addr[37]$_DFFE_PP_/QN to u_ring_ds_3.u_ram/addr_in[4]
   ecr_top       hold/shift/FF  0.015461 ns the same path
   ecr_canceller setup/func/SS  0.085653 ns u_update.u_cmul.a_im[0]$_DFF_P_/QN to u_update.u_cmul.re_sum[11]$_DFF_P_/D
   ecr_canceller hold/func/FF   0.01807 ns  u_filter.u_cmul.re_carry_high[2]$_DFF_P_/QN to u_history.ring[571]$_DFFE_PP_/SI

The top's hold at sign-off is 7.9 ps under release 1.2's, above release 1.0's
+8.1 ps. Its worst hold path runs from a ring address register into a ring's
address pin at the fast corner (+15.5 ps in r13-2 into ``u_ring_ds_3``,
+14.9 ps in r13-1 into ``u_ring_us_3``), where release 1.2 had +23.4 ps. The ring's timing view is
typical only and signoff derates it by 10%, so ring inputs are the tightest
hold endpoints of every release. The repair aims at 30 ps of hold on the
global routes, and extraction and the final evening of the clock regions take
about 15 ps from it. The new placement, with the spare groups in the ring pair
channels and the segments' wires, set the address registers elsewhere than in
release 1.2, and no other path lost more than 5 ps. Setup gained 45 ps. The
insertion grew by 45 ps because the balance step delays the partitions' and
the always-on branches to the trunk's longer arrival, which the fixed
``core_clk`` pin of release 1.2 brings back.

3. Shift-mode crossings
=======================

The flat timing check times the paths through the 16 partition ``scan_in``
pins in mode ``shift``. In r13-2 their worst hold is +53.5 ps at the fast
corner and +156.0 ps at the slow one, against 8 ps of hold uncertainty. The
partition's own sign-off holds ``scan_in`` to a minimum input delay of 0 from
its mean clock arrival, and passed. The top's shift-mode hold at the fast
corner, every region crossing inside the top included, is the same +15.5 ps
as in mode ``func``, on the ring input above.

4. Release run
==============

Run release-1.3 ran ``make signoff SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1.3`` on a clean clone of 47124d4 with an empty build
folder, in 98 minutes. Both levels passed with the release bars:

::

   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   FLUSH PASS                      (24,231 scan flops on 20 chains, longest 1,347)
   FLAT PASS (shift, fast)         (flat_scan_crossing_hold_ps_fast 53.5)
   SPARES PASS: 374 spare cells in 34 groups, 0.97% of the functional cells, none farther than 37.7 um
   SPARES PASS: 204 spare cells in 4 groups, 0.96% of the functional cells, none farther than 35.1 um
   PINS PASS: outline, pin names, directions, layers and port shapes equal the table
   idle 8.363 mW, full load 64.249 mW, ratio 13.0%, limit 15%
   clock report: every figure within its limit
   signoff: every level and check passed

The routed DEF, netlist and SPEF of both levels are byte-identical to those
of r13-1 (partition) and r13-2 (top), so every figure above holds for the
release. The mutants are as before: 28 of 30 and 19 of 20 at the top, 27 of
30 and 19 of 20 in the partition, and coverage is 100% of 1,247 lines and 540
branches. The CI dry run on a clean clone of 47124d4 with an empty home
folder gave ``ci: 4 passed, 0 failed`` in about 17 minutes.

5. Not checked
==============

No pattern was generated for the chains; the scan flush check shifts a random
stream through every chain of the final netlists and compares it at the far
end. No spare cell was connected by an ECO in this release.
