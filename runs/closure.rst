.. ============================================================================
.. closure.rst : sign-off against the outline limits, and the reading's findings
.. ============================================================================

====================================================================
Runs closure-1 and closure-2: sign-off inside the outline at freeze
====================================================================

The specification's limits now hold the outline fixed at RTL freeze as a goal
on ``die_area_um2`` at each level: at most 97,873 um2 for ``ecr_top`` and
6,513 um2 for ``ecr_canceller``. Both runs are ``make signoff`` on a clean
clone with an empty build folder, from RTL to GDS for both levels, then both
whole sign-offs, the clock report and the own checks. No RTL and no layout
script changed, and signoff/pending stayed empty.

1. Run closure-1, the renewed limits alone
==========================================

Commit 6467e5b took the renewed limits and changed nothing else. The run took
107 minutes at the pinned thread counts and ended with:

::

   PASS  goals        1 of 1 items passed        (ecr_canceller: die_area_um2 6512.7, at most 6513)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed        (ecr_top: die_area_um2 97873, at most 97873)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock report: every figure within its limit
   signoff: every level and check passed

The routed DEF and netlist of both levels, the partition's abstract and its
fast timing view came out byte-identical to those of rebuild-2, and every
figure of the sign-offs, the clock report and the own checks equals that of
rebuild-2 (runs/rebuild_clean.rst). The record check found no figure moved,
so runs/signoff.csv was not renewed.

2. Weaknesses of the landed design
==================================

Five weaknesses of the landed design and its records were answered as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Weakness
     - Answer
     - Where
   * - Figures that rest on the rings' typical-only view or the partition's
       views are not marked as estimates
     - Each such figure is marked, with what it rests on, and the flat timing
       figure stands beside the top's own. The top's worst setup path runs
       between two registers of ``u_ring_write`` (``wr_chan[3]`` to
       ``ring_addr[67]``, the register that drives the ring address) and
       touches neither model; paths at ring pins have +105.7 ps.
     - README, integration notes, ecr_top_signoff_r7.rst section 3
   * - The four-state simulation runs on RTL only
     - ``make check-fourstate-netlists`` runs it on the final netlists of the
       partition alone (a bench of its own ports) and of the top with its four
       partitions and the rings' own model. Neither shows an unknown control
       output after reset. Its failing case, a partition netlist whose
       ``pass_done`` flop holds its own output, is refused at both levels.
     - section 3 below
   * - The release-bound monitor does not compare the bounds that a cancel sets
     - The monitor compares both streams' bounds after every cancel of each of
       the three causes, and that a cancel occurs exactly on them. The
       specification did not say which bound holds where a first word or a
       re-aligned word meets a cancel, and now states that it is the word's own
       count, as the RTL sets it. ``test=cancel`` gained a downstream
       first-word cancel and a sweep of ten capture stops. Two failing cases
       are refused.
     - section 3 below
   * - The top-r7 record should say what sets the worst hold paths
     - The sample inputs to their input registers and the always-on scan
       paths, in both modes; the repair aimed at 10 ps on the global routes,
       and extraction and the always-on leaf sizing after it took up to 2 ps.
     - ecr_top_signoff_r7.rst section 4
   * - The cells and area section tabulates only the first estimates
     - Measured cells, cell areas and areas stand beside the estimates, with
       the use of the top's die (``make area-use``) and what sets the outline.
     - specification, cells and area

3. Own checks added after closure-1
===================================

The table gives the new checks as run on closure-1's layout, and their failing
cases. Each ran in a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - four-state, partition netlist
     - 88,362 samples of each control output, 0 unknown; 8 accesses, 3
       passes, 1,570 outputs
   * - four-state, top netlist with partitions
     - 45,472 ``core_clk`` samples of each watched output, 0 unknown; 27
       register accesses, 4 passes, 2,048 samples replayed
   * - four-state, failing case
     - ``unknown: pass_done at 16.000 ns`` (partition) and
       ``unknown: u_canceller_0.pass_done at 40.865 ns`` (top), both refused
   * - bound monitor, ``test=cancel``
     - 59 cancels checked: 3 on a first word, 13 on an offset change, 43 on a
       capture stop, 10 with a word at the write stage, 16 where a first word
       or an offset change met the cancel; 11 releases
   * - bound monitor, failing cases
     - a cancel bound without the word at the write stage (10 faults) and a
       cancel bound one past a kept first word or re-aligned word, both refused

Seeds 2 to 5 of the four-state runs passed too. The netlist runs use the kit's
cell models without timing, so they see no unknown value that a timing
violation would cause.

4. Run closure-2, the final commit
==================================

Commit f8dd79b holds every change above, and ``make signoff`` ran on a clean
clone of it with an empty build folder. Its own checks now include the
four-state runs on the final netlists, the bound monitor with the cancels, and
the area use of the top. It took 109 minutes and ended with:

::

   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  bench        18 of 18 items passed
   PASS  coverage     4 of 4 items passed        (1217 of 1217 lines, 519 of 519 branches)
   PASS  mutants      2 of 2 items passed        (28 of 30, control 19 of 20)
   PASS  goals        2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock report: every figure within its limit
   FOURSTATE PASS                                (RTL, partition netlist, top netlist)
   FLUSH PASS                                    (24,212 scan flops in 20 chains)
   POWER PASS                                    (idle 7.861 mW, full load 63.724 mW, 12.34%)
   signoff: every level and check passed

The layouts are byte-identical to those of closure-1, and every figure equals
it, as listed below. The longer ``test=cancel`` left the mutant and coverage
figures as they were: the same three survivors at the top and four at the
partition, none of which changes a port.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - closure-1 and closure-2
   * - partition sign-off setup and hold, cell area, utilization
     - +49.6, +16.1 ps, 3,385 um2, 58.5%
   * - top sign-off setup and hold, cell area, power at TT
     - +49.7, +8.1 ps, 4,508 um2, 88.1 mW
   * - die area, partition and top
     - 6,512.7 and 97,872.9 um2
   * - flat timing, setup SS and hold FF
     - +35.2, +8.2 ps
   * - trunk arrival at the gates, insertion, always-on skew
     - 158.1 to 162.7, 409.6, 65.4 ps
   * - SLVT share, widest channel, partition utilization
     - 2.5%, 11.88 um, 58.46%

Every failing case of the own checks (``make checks-fail``) ran afterwards on
the same layout at f8dd79b (run checks-4, one minute) and was refused, the
new four-state and cancel cases among them. A CI run on a clean clone of
f8dd79b with an empty HOME gave ``ci: 4 passed, 0 failed`` in 10.6 minutes.

5. Not run
==========

The DRC deck ran on the windows that the command draws (36 of 72 at the
partition, 203 of 1,014 at the top). No run places a release and a cancel in
one cycle, or has a release meet a first word or an offset change. The
bound monitor still runs only in the own check, not in the sign-off's bench,
mutant and netlist runs.
