.. ============================================================================
.. release_1_2.rst : functional ECO of release 1.2 on the compact top
.. ============================================================================

=======================================================================
Runs eco-1, eco-2, release-1.2 and release-1.0.1b: PASS_DONE as an ECO
=======================================================================

Release 1.2 adds the counter ``PASS_DONE`` (0x00E) and register map version 2
to release 1.1 as a functional ECO on its routed compact top (specification,
Functional ECO of release 1.2). The runs eco-1 and eco-2 worked on a copy of
release-1.1c's build folder, and release-1.2 built everything from a clean
checkout, with release-1.0.1b beside it for the 1.0 outline. This is an all-layer ECO: the released layout has no spare cells, so
new cells take free sites and every layer may carry new wires.

1. Cone
=======

Synthesis of the patched RTL does not keep the structure of release 1.1's
netlist. A comparison of net structure (cell function and inputs, drive and
threshold aside) found 4,447 register and macro pins changed and 11,084 new
gates, almost all of them far from the change, because the timing-driven
mapping moved with a new critical path (synthesis's estimate went from 2 ps
to 16 ps over the clock). The ECO therefore starts from the functional change
alone. The equivalence checker pairs every register of release 1.1's
synthesized netlist, with a stub flop for each of the 19 new registers,
against the patched netlist, and lists each register input that differs. It
gave a complete answer with no undecided point in 2 s:

::

   NOT-EQUIVALENT (mode strict)
   points that differ: u_regs.plain_data_q[0..15] :data (16),
   u_regs.u_pass_done.count[0..15] and u_regs.pass_step[0..2] :data (19 stubs)

The cone is then built backwards from these 35 inputs through the patched
netlist, to nets whose structure release 1.1's netlist has too.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Item
     - Count
   * - Register inputs that differ
     - 16
   * - New registers
     - 19
   * - New gates
     - 307
   * - Cone (gates and registers)
     - 326
   * - Nets of release 1.1 that the cone reads
     - 335
   * - Gates of release 1.1 that feed only the changed inputs
     - 157

2. ECO stages
=============

``make eco-layout`` runs the stages below on release 1.1's final database,
each saving its own: ``7_1_eco_netlist`` (cone in, dead cells out),
``7_2_eco_place`` (placement, clock, scan), ``7_3_eco_grt`` (repair of new
cells and nets, incremental global route), ``7_4_eco_route`` (detailed
route, antennas, fill), then the flow's final report and GDS merge. The
whole ECO takes about 30 s of the layout tool and 2 minutes with the synthesis and
the comparison. The figures below are those of eco-2, and the frozen check's
figures come from its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Figure
     - Release 1.1 (release-1.1c)
     - After the ECO (eco-2)
   * - Cells added (frozen check)
     -
     - 361: 326 of the cone, 25 slew, 8 hold and 2 wire-length buffers
   * - Cells removed
     -
     - 174: 156 of the 157 old gates that fed only the changed inputs (the
       last one had been replaced in release 1.1's layout by repair), and 18
       repair cells behind them
   * - Cells resized, cells moved
     -
     - 0, 0
   * - Nets rerouted (frozen check)
     -
     - 1,040
   * - Placed cells, cell area
     - 38,929, 5,235 um2
     - 39,116, 5,259 um2
   * - Router violations after detailed route
     - 0
     - 0 (87 after the first pass, 0 after the fourth)
   * - Setup, hold at sign-off
     - +72.0 ps, +23.4 ps
     - +73.2 ps, +23.4 ps
   * - Own routed report, core_clk setup SS, hold FF
     - +67.2 ps, +16.2 ps
     - +67.2 ps, +16.1 ps
   * - Paths into PASS_DONE's count, setup SS, hold FF
     -
     - +312.6 ps, +46.4 ps
   * - Paths into pass_step
     -
     - +188.8 ps, +70.0 ps
   * - Paths into the registered read data
     - (within the top's +67.2 ps)
     - +108.1 ps, +33.4 ps
   * - Always-on region: sinks, skew
     - 2,180, 52.2 ps
     - 2,199, 52.2 ps
   * - core_clk insertion, block-wide skew
     - 432.9 ps, 54.8 ps
     - 433.0 ps, 54.9 ps
   * - Mismatch of the region means
     - 3.9 ps
     - 4.0 ps
   * - Flat timing, setup SS, hold FF
     - +60.0 ps, +14.3 ps
     - +60.1 ps, +14.2 ps
   * - Top core_clk scan chain (scan flush check)
     - 3,984 flops
     - 4,003 flops
   * - Idle to full-load power
     - 12.6%
     - 12.67%

The worst paths of the top are the same before and after: setup from
``core_rst_n`` to the release chain of ``u_rst_core_ds`` (+368.5 ps in the
own report's first group) and hold at ``rp_data[4]`` (+16.2 and +16.1 ps). No
slack moved by more than 1.2 ps against release 1.1, and setup improved.

All 326 cells of the cone joined the placement region of the band's control
logic, whose group is kept by the legalizer. Seven cells whose nets reach the
partitions' ``pass_done`` pins were aimed outside the region and moved into
it, by up to 66.9 um. The 19 new flops take four leaves of the always-on tree
(10, 6, 2 and 1 flops), the leaves of the nearest flops of the register
block, and the clock report accepts them. They enter the top's only
``core_clk`` chain in front of their nearest chain flops. That chain grows by
0.5%, from 3,984 to 4,003 flops. It was already the longest of the 20 chains
(the partitions' hold 1,178 or 1,179 flops, the top's other clocks 540, 758
and 70), and the stitching of release 1.1 gives one chain to each clock of
the top, so the chains stay as balanced as the stitching allows. The ECO's
own walk of the chain follows buffers and delay cells between flops and
found 1,853 of the 3,984 flops before a link it does not follow; the new
flops were placed in front of the nearest of those, and the scan flush
check shifts through all 4,003.

3. What failed on the way
=========================

- Cone by structure alone: 11,103 cells, as above. Replaced by the list of
  differing inputs from the equivalence checker.
- The checker first stopped undecided (exit 2): the new registers had no
  partner in the old netlist. The stub flops gave it one each.
- First placement: new cells joined no region group, and the legalizer kept
  them out of the band's regions. 322 cells moved more than 12 rows, by up
  to 86.7 um. Each new cell now joins the group of most of its placed
  neighbours.
- First repair: with only the start cells marked dont_touch, repair still
  buffered 735 nets of release 1.1's logic, on estimated wires that read
  worse than the routed ones. The nets of start cells that touch no new cell
  are now dont_touch too, and repair added 35 cells, all on new nets.
- The chain walk first found one flop, because the top's scan input reaches
  its first flop through a repair buffer. It now follows buffers and delay
  cells between chain flops.
- eco-1: the new registers were created with plain brackets in their names,
  and the extraction named their output nets apart from the netlist.
  Sign-off's parasitics check found 53 nets without parasitics and the power
  check stopped. eco-2 escapes the brackets, as the rest of the database has
  them.
- The patched bench first added a thirteenth run, one over the twelve that
  sign-off allows. The pass-count test now follows the register test in its
  run, after a core reset that the model takes too.
- The frozen check first refused the removed cells: placement counts them.
  They are listed by name under ``except``, with the new registers' names as
  patterns; the check also fails on a listed name that matches no change.

4. The bench against the wrong netlist
======================================

Each bench was run once against the other release's netlists, by sign-off's
gatesim check with the design description swapped: release 1.1's bench on
eco-2's synthesized and routed netlists, and the patched bench on release
1.1's (release-1.1c's build folder). Both must fail, and both did.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Bench on netlists
     - Runs failed
     - First failure
   * - Release 1.1's bench on eco-2's
     - 8 of 24
     - ``ERROR at 202.230 ns in register reset values: register 0x000 (ID)
       reads 0x0ec70238, expected 0x0ec70138``, in runs registers,
       reset_alone, reset_handshake and reset_start on both netlists, from
       every start; the eight runs that never read ``ID`` pass
   * - Patched bench on release 1.1's
     - 24 of 24
     - ``ERROR at 57482.230 ns in workload checks: PASS_DONE (counter) reads
       0, the model gives 4``; the register run fails at ``ID`` (0x0ec70138
       against 0x0ec70238)

5. Release run
==============

Run release-1.2 ran ``make signoff VARIANT=compact SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1.2`` in a clean clone of commit 6161a5f with an empty build
folder, in 115 minutes. It rebuilt release 1.1, ran the ECO on its routed top
and signed off all three, with the release bars:

::

   SIGNOFF PASS ecr_canceller-compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecr_top-compact-eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every level and check passed

Release 1.1's synthesized netlist, routed DEF, netlists and SPEF of both
levels are byte-identical to release-1.1c's, and its GDS differs only in the
date records, so the frozen design still rebuilds. The ECO's synthesized
netlist, cone, routed netlist and SPEF are byte-identical to eco-2's. The
ECO'd top's sign-off gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item of ``ecr_top-compact-eco``
     - Bound
     - release-1.2
   * - Cells added, moved (goals)
     - 489, 0
     - 361, 0
   * - Cells removed, resized, nets rerouted
     -
     - 174, 0, 1,040
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes each (174 and 19 listed under except)
   * - Setup, hold (goals)
     - 49.7, 8.1 ps
     - +73.2, +23.4 ps
   * - equiv against the patched RTL's netlist
     - proved
     - 6 of 6 items
   * - rtl against the patched RTL
     - matched
     - 7 of 7 items, 842 of 17,221 points on random cycles as for release 1.1
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20, the survivors of release 1.1
   * - Coverage of lines and branches
     - 90%
     - 100%, 100%
   * - Gate-level runs
     - pass
     - 24 of 24
   * - DRC, LVS
     - 0
     - 0 violations, 7 of 7 items
   * - Static IR drop
     - 2.0%
     - 0.68%

Beside it, run release-1.0.1b ran ``make signoff SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1.0.1b`` on a second clean clone of 6161a5f, also in 115
minutes. The 1.0 outline gave SIGNOFF PASS for ``ecr_canceller`` (28) and
``ecr_top`` (30), +49.6 and +16.1 ps and +49.7 and +8.1 ps as release-1.0.1,
and "signoff: every level and check passed". Its routed DEF of both levels,
netlist, SPEF and partition abstract are byte-identical to release-1.0.1's.

The ECO's clock report (every figure within its limit), own checks (four-state
on both final netlists, scan flush through all 20 chains, SLVT 3.6%, top
floorplan, flat timing +60.1 and +14.2 ps, power 12.7%), area use (18.6% of
the core outside the macros) and views (14 of 14 read-back sessions) passed.

A dry run of CI on a clean clone of d7a7ca3 (the release commit with the
cone step's failing case added) with an empty HOME gave "ci: 6 passed, 0
failed", the ECO's patches, patched bench and coverage among them.

6. Open and weak points
=======================

- The replay link takes one sample a cycle and a pass ends with its last
  sample, so at most one pass ends in a cycle at the ports. The counter's
  steps of 2 to 4 are built but cannot be reached by any test at the ports;
  a mutant that replaces the sum by an OR of the four ``pass_done`` would
  survive, and so would one that drops a pulse in the cycle of a clear. The
  bench checks a rise of 4 over four passes from one command and does not
  look at the cycle of each count.
- The bench cannot tell a clear in the cycle of a count from one a cycle
  earlier or later; it checks that only allowed values occur and that a
  later clear never leaves more counted.
- Saturation of ``PASS_DONE`` at 0xFFFF is not simulated (about 16,000
  passes); the model saturates.
- The ECO's walk of the top's ``core_clk`` chain stops after 1,853 of its
  3,984 flops, so a new flop nearer to the chain's later part would be
  stitched to a farther flop. The 19 new flops took flops of the register
  block among the first 1,853, and the flush check passes.
- The cone is 326 cells for a change of about 60 cells of RTL, because the
  cone stops only at nets of identical structure. A cut at functionally equal
  nets would be smaller but needs a proof for each cut.
