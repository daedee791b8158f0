.. ============================================================================
.. release_1_1b.rst : second release run of 1.1, and the start-state trace
.. ============================================================================

===========================================================
Runs release-1.1b, rebuild-4 and trace-1: the two top misses
===========================================================

Run release-1.1 left two misses at the compact top: a V4 spacing marker at
two partition pins, and a gate-level run that stops from one random start
state (runs/release_1_1.rst, section 2). This record gives the cause of each,
the fix of the first, and the second release run of both releases at
commit d50c249.

1. Vias at the partition pins
=============================

The rule check placed both markers at pins on the north edge of the lower
partition row, where ``u_canceller_1`` and ``u_canceller_3`` stand in
orientation FS. The top's routes of ``cfg_wdata[11]`` and ``out_data[21]``
entered the partition's outline by 0.2 um on M4, inside the band along the
outline where the abstract keeps the partition's real shapes, and dropped a
V4 onto the M5 pin. The partition joins each pin to its own M4 wire by a V4
0.05 um further out. The abstract writer puts metal shapes into the
obstructions but no cut layers, so the top's router could not see that via.
The two cuts stood 30 nm apart, and the rule asks 33. The route of
``cfg_wdata[11]`` in the final DEF of release-1.1 reads, in nm:

::

   NEW M4 ( 303996 121020 ) ( 306012 * )
   NEW M4 ( 306012 121020 ) VIA45

with the partition's own V4 at (306,012, 121,074) in the merged GDS. The
compact variant now writes every cut within 1.1 um of the outline as an
obstruction on its layer (``ABSTRACT_CUT_OBSTRUCTIONS``, commit d50c249):
190 cuts on V3 to V5 in the partition's abstract and 386 in the top's own. In
release-1.1b the route of ``cfg_wdata[11]`` reaches its pin from M6, and
that of ``out_data[21]`` sets its V4 at y = 120,972 nm, 78 nm from the
partition's cut. The router's last pass reported 0 violations in both runs. Release 1.0's abstracts are written without the cut layers, and its
layouts stay as they were.

2. The first random start of the final netlist (trace-1)
========================================================

Trace-1 rebuilt the simulator's model of release-1.1's final netlist with
the sign-off's options and a probe of the reset, clock-enable and pass
registers, and ran the workload test from the first random start. It stops
at the edge at 3.75 ns (the simulator prints 4 ns), inside the 40 ns reset,
as in the sign-off. The values after each rising edge of ``core_clk`` at
partition 3 are listed below. ``core_srst_n`` is the top's synchronized reset
at the partition pin, and ``pass_start`` is the read side's register
``pass_start[3]``, clocked by the read-side gate.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 14 12 14 12

   * - Edge
     - Time, ns
     - ``core_srst_n``
     - ``pass_start``
     - partition ``srst_n``
     - ``reset_seen``
     - ``pass_request``
     - ``running``
   * - start
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
   * - 1
     - 0.75
     - 1
     - 1 (read gate shut)
     - 1
     - 1
     - 1
     - 0
   * - 2
     - 1.75
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
   * - 3
     - 2.75
     - 0
     - 0
     - partition gate shut
     - 1
     - 1
     - 1
   * - 4
     - 3.75
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - 5 to 40
     - 4.75 to 39.75
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0

Four start values line up. The partition's ``srst_n`` register starts at 0,
so the checks' guard ``reset_seen`` is armed at the first edge although no
reset has reached the pin. The top's reset synchronizer ends in two plain
flops (``settle`` and ``srst_n``), which start at 1 and keep ``core_srst_n``
high for two edges. ``pass_start[3]`` starts at 1 and survives the first edge,
because the read-side enable and its gate latch start at 0. ``pass_request``
is therefore loaded with 1 on two edges in a row, and the assertion
``start_when_idle`` sees a second start while ``running`` is set. The check at
edge 4 fires, since edge 3 was removed by the partition's gate.

This is a transient inside the reset, and the design is not at fault. From
edge 3 both enables are held open by the reset, every register on the path is
0 from 4.75 ns, and ``pass_start``, ``pass_request`` and ``running`` stay 0
after the release until the workload's pass. The same run with the stop
lifted logs this one error and ends with ``BENCH PASS``, with the figures of
the second random start (pass of 28,790 cycles). No register that a reset
misses was found. The synthesized netlist passes from the same start because
the simulator seeds each start value from the register's name, and there the
synchronizer's ``settle`` flop has another name and starts at 0.

The fault is in the guard of the checking code: it trusts one edge with the
partition's registered reset low, which a random start can give without any
reset at the pin. Arming it from ``core_srst_n`` at the pin would close the
gap and changes no synthesized logic, since synthesis removes ``reset_seen``
as unused. The RTL is frozen at 38796be, so the guard stays, and the miss
stays in signoff/pending. Only the workload test was traced. The other 11
tests stop at the same edge and place. The simulator stopped with an internal
error when built with waveform tracing, so the trace rests on printed values.

3. Release runs at d50c249
==========================

Two clean clones of d50c249, each with an empty build folder, ran side by
side at the pinned thread counts:

- release-1.1b: ``make signoff VARIANT=compact SIGNOFF_FLAGS=--release
  VIEWS_RUN=release-1.1b``, 121 minutes,
- rebuild-4: ``make signoff VIEWS_RUN=rebuild-4``, release 1.0 plain,
  128 minutes, ending with ``signoff: every level and check passed``.

Release 1.0 passed at both levels again, and its routed DEFs and netlists of
both levels, and the partition's abstract and fast timing view, are
byte-identical to those of rebuild-3. The compact partition is byte-identical
to release-1.1's (same routed DEF), and passed. The compact top failed the
gate-level run as before, and its rule check failed only on the stale
pending row, since no V4.S.1-2-3 marker was left:

::

   signoff run signoff/ecr_canceller.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   SIGNOFF PASS ecr_canceller-compact: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -D variant=-compact -D build=build/compact -j 4 --release ...
   FAIL  gatesim      12 of 24 items passed, 1545 s
           fail final/test=workload,seed=1: fails from seed1: %Error: ecr_canceller.sv:427: Assertion failed in ecr_tb.dut.u_u_canceller_3.start_when_idle: 'assert' failed.
   FAIL  drc          3 of 4 items passed, 3126 s
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row ecr_top-compact:drc:rule/V4.S.1-2-3: remove the row
   SIGNOFF FAIL ecr_top-compact (not signed off): 28 passed; failed: gatesim, drc; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/ecr_canceller.toml -j 4 --out build/ecr_canceller/signoff
   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ecr_top.toml -j 4 --out build/ecr_top/signoff
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The row was removed in 422abb6, and the rule check alone on the same layout
(``--only drc``, run drc-1.1b) then read:

::

   signoff run signoff/ecr_top.toml -D variant=-compact -D build=build/compact -j 4 --only drc ...
   PASS  drc          3 of 3 items passed, 1780 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   SIGNOFF PARTIAL ecr_top-compact (not signed off): 1 passed; not run: ...

The check draws about a fifth of the die's windows. Runs drc-1.1b-s2 and
drc-1.0-s2 drew another set (``--seed 2``) on the compact top of release-1.1b
and on the top of rebuild-4:

::

   drc-1.1b-s2, ecr_top-compact:
   PASS  drc          3 of 3 items passed, 1854 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   drc-1.0-s2, ecr_top:
   PASS  drc          3 of 3 items passed, 2643 s
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others

The figures of release-1.1b equal those of release-1.1 (runs/release_1_1.rst,
section 3) except where listed below. The placed cells, the global routes and
the clock tree are the same, and only the detailed routes moved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.1
     - release-1.1b
   * - top setup, hold (sign-off)
     - +71.8, +23.4 ps
     - +72.0, +23.4 ps
   * - top wire length, vias
     - 595,774 um, 399,618
     - 595,778 um, 399,578
   * - V4.S.1-2-3 markers
     - 2
     - 0
   * - rule markers of stock rules (not judged)
     - 107,923
     - 107,916

Every own check passed on release-1.1b: four-state runs, the scan flush of
every chain, the SLVT share (3.56%) and the partition's utilization (58.59%),
the floorplan check (83,899 um2, aspect 1.493), flat timing (+60.0 ps setup,
+14.3 ps hold), the power ratio (12.6%, 8.063 of 63.842 mW) and the clock
report, whose figures equal release-1.1's (trunk 164.9 to 172.7 ps, spread
7.8 ps). ``make views`` wrote 34 views with their manifest, and the read-back
passed 14 of 14 sessions. The make run ended ``signoff: failed: signoff-top``.

4. What stays open
==================

The gate-level miss of the compact top stays in signoff/pending with the
cause of section 2. The fix is a change of the partition's checking code,
which the RTL freeze keeps out. Release 1.0's abstracts have no cut layers,
so its top was routed under the same hazard. Its rule checks drew no V4
marker in the windows of rebuild-4's sign-off and of drc-1.0-s2, and the
windows that neither drew were not checked.
