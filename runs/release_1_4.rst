.. ============================================================================
.. release_1_4.rst : top respin of release 1.4
.. ============================================================================

=====================================================================
Runs r14-1 to r14-7 and release-1.4: the top laid out with two mends
=====================================================================

Release 1.4 lays the top out again from the head's RTL with the patches in
respin/, which hold release 1.3.1's register map and two mends of the RTL
(specification, Top respin of release 1.4). The partition is release 1.3's.
Each development run rebuilt the top in one build folder, from its floorplan
or from its clock tree, in 4 to 12 minutes.

1. Faults and mends
===================

Two faults of releases 1.3 and 1.3.1 were mended. A ``reg_rst_n`` that cut a
``TAP_IM`` read waiting for a pass left the core side in ``S_CFG_WAIT`` until
the partition answered after its pass, so the next request, an ``ID`` read,
waited for the pass and, with ``rp_ready`` held low, for ever. A burst report
taken one ``core_clk`` edge before ``ds_rst_n`` or ``us_rst_n`` fell was
decided two cycles later against the live stream state, which the core's copy
of the reset had cleared by then, and was dropped as stale.

The sequencer now leaves the wait on the cut flag, the partition's gate
enable follows ``cfg_req``, and a later partition access waits until no
``cfg_req`` is high before it loads the ``cfg_`` registers. The report
decision takes the streams' reset state of two cycles back. The two tests of
the patched testbench fail on release 1.3.1's RTL and pass on release 1.4's:

::

   1.3.1  fail run/test=reset_alone,seed=7: ... in reg reset in a waiting tap read, link stalled:
          a read of 0x000 took 2646 reg_clk cycles
   1.3.1  fail run/test=start_reset,seed=11: ... in report one edge before ds_rst_n: a report on
          channel 1 taken one edge before ds_rst_n fell leaves WINDOW 0x00000000, expected 0x80000280
   1.4    PASS  bench        18 of 18 items passed

A review of the mends found the copy of the channel's presence ANDed with the
stream state of one cycle back, a term that the decision's own term of two
cycles back makes redundant. It was taken out after run r14-1. The test of a
report at the edge after a stream reset falls was added after a hand-made
fault (the decision reading the stream state of one cycle back) had survived
the bench. With the test that fault fails the bench, and the mutants of the
sign-off's draw kill 28 of 30, with no draw in the new logic.

2. Layout runs
==============

The table gives the flow's routed figures at the slow corner for setup and
at the fast corner for hold.

=====  ================================================  ========  =======  ==============
Run    Change                                            Setup ps  Hold ps  Outcome
=====  ================================================  ========  =======  ==============
r14-1  first layout                                      +118.4    +16.2    redundant term
r14-2  RTL without the redundant term                    +72.4     +20.2    clock slew
r14-3  leaves of two regions moved after the tree        +16.5     +25.0    setup
r14-4  only those more than 40 um away, after the tree   +24.6     +22.1    setup
r14-5  those more than 40 um away, on the routed layout  +72.5     +19.5    views
r14-6  segment end rule, cone traced to depth 4          +72.5     +19.5    not triggered
r14-7  segment end rule, cone traced to depth 8          +131.8    +19.6    kept
=====  ================================================  ========  =======  ==============

The sign-off of r14-2 failed one check::

   FAIL  clocks       26 of 28 items passed
           fail slew/func/TT: 66.691 ps (at most 60), u_rst_core_ds.release_chain[1]$_DFF_PN0_/CLK; 8 of 5443 pins over

The 17 registers of ``clknet_leaf_20_ds_clk`` lie in the capture region (the
downstream FIFO) and the control region (the reset synchronizers), so the
step that moves leaf buffers into their region left its buffer at the band's
top edge, 53.8 um from their centre, on 143 um of wire. Moving such leaves
right after the tree (r14-3, r14-4) mended the leaf but changed every later
repair, and the input path from ``rp_ready`` into
``u_replay_out.spare_data``, which carries five or six hold buffers, fell
under release 1.0's +49.7 ps. The move now runs on the routed layout and
routes only the nets of the cells that moved (r14-5: four leaves, 8 nets).

The views of r14-5 failed their read-back of the top's SDC on one warning of
the timing tool::

   FAIL  ecr_top_func_slow.sdc: check_setup: [WARNING STA-3792] a model cannot know that these
         pins switch as one: u_canceller_1/cfg_sel, u_canceller_1/scan_in[2].

The scan segment ahead of ``u_canceller_1/scan_in[2]`` ended at
``u_regs.cfg_sel``, whose output also drives the partition's ``cfg_sel``
through an inverter and buffers. The segment's end is now the nearest flop
before it whose output reaches no pin of the same partition. Run r14-6
traced the cone through four buffers and inverters and missed the path,
which timing repair had lengthened to five cells before the stitching; r14-7
traces eight and moved ``u_replay_ctrl.bound_age[23]`` to the end. Its
layout differs from r14-5's from the placement on, and its worst setup path
(+131.8 ps in the flow's report) no longer runs from ``rp_ready``.

The own release-bound and guard checks of r14-5 ran the head's testbench
against release 1.4's RTL and failed on ``STATUS`` bit 21. They now take the
patched testbench, as the power check already did.

3. Sign-off
===========

The sign-off record of release 1.4 was written by a recording run of the
checks that give its figures on r14-7's layout (``--only`` with
``--record``), not by a recording run of the whole sign-off.

Run release-1.4 built the partition and release 1.4's top from a clean
checkout of commit 4163a2a with an empty build folder, in 91 minutes, with
``make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.4``. Its top DEF
equals r14-7's byte for byte. The sign-off of both levels, the clock report,
the own checks, the area use and the views passed::

   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3324 s
   PASS  drc          3 of 3 items passed, 3533 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ecr_top_1_4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock report: every figure within its limit
   idle 8.214 mW, full load 63.986 mW, ratio 12.8%, limit 15%
   check-views: VIEWS PASS, ecr_top ecr_canceller in build/ecr_top_1_4/views
   signoff: every level and check passed

The main figures of release 1.4's top against release 1.3.1's (run
release-1.3.1) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4 (release-1.4)
     - Release 1.3.1 (release-1.3.1)
   * - setup, hold at sign-off
     - +137.3 ps, +19.3 ps
     - +118.4 ps, +15.5 ps
   * - setup, hold timed flat
     - +74.3 ps, +17.9 ps
     - +74.3 ps, +15.8 ps
   * - cell area, cells of synthesis
     - 5,211.8 um2, 22,446
     - 5,290.7 um2, 22,297
   * - wire, static IR drop
     - 597,597 um, 0.90%
     - 623,253 um, 0.64%
   * - power at full load, idle to full
     - 88.56 mW, 12.8%
     - 88.80 mW, 13.0%
   * - trunk arrival, spread
     - 168.3 to 175.7 ps, 7.4 ps
     - 172.8 to 175.8 ps, 3.0 ps
   * - core_clk insertion, block-wide skew
     - 429.4 ps, 44.0 ps
     - 478.3 ps, 49.5 ps
   * - longest scan chain, unused top spares
     - 1,350, 385 (1.01%)
     - 1,347, 368 of 374
   * - mutants killed, of control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The mutants that survive are release 1.3's three, and the draw picked none in
the new logic. The top's static drop rose from 0.64% to 0.90% of the 2.0%
share with the new placement. Setup at sign-off lies 18.9 ps above release
1.3's and 87.6 ps above release 1.0's.

4. Not run and open points
==========================

- The rows of ``ecr_top_1_4`` in the sign-off record come from the
  recording run of r14-7, not from a recording run of the whole sign-off.
  The release run measured every figure within the record's bounds.
- The two-cycle history of the stream reset state and the first-word term of
  the copied presence can be removed without failing the bench, since they
  act only on a first word at the write stage in the two cycles after a
  report (integration notes, Release 1.4).
- A CI dry run of commit 1f2b49b in a clone under ``/var/cache`` failed to
  compile the head's bench in the sign-off's simulator, in the simulator's
  own generated code (``Vbench___024root__4.cpp:112: error: expected
  unqualified-id before '-' token``), while the same commit passed in a
  clone under ``/work`` (``ci: 5 passed, 0 failed``), as did commit 4163a2a.
  The cause was not found.
