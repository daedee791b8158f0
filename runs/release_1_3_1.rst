.. ============================================================================
.. release_1_3_1.rst : metal-only ECO of release 1.3 as release 1.3.1
.. ============================================================================

===========================================================================
Runs r131-1 to r131-5 and release-1.3.1: register map version 3 from spares
===========================================================================

Release 1.3.1 is release 1.3 with register map version 3, built from the
top's spare cells on release 1.3's routed top (specification, Metal-only ECO
of release 1.3.1). The development runs r131-1 to r131-5 started from the
final top of the build that gave release 1.3's layouts, whose DEF is the one
that the release run builds again. Each took under two minutes.

1. Netlist change
=================

The patched RTL, synthesized and compared with release 1.3's netlist by the
equivalence checker, changes one new register and two register inputs::

   new register       u_regs.pass_ended$_SDFFE_PP0P_
   changed pin        u_regs.plain_data_q[21]$_DFFE_PP_/D
   changed pin        u_regs.plain_data_q[8]$_DFFE_PP_/D

Synthesis builds the two new read-data inputs with 70 gates, because it maps
the whole read multiplexer again. Release 1.3's netlist already holds every
term that the change needs: the pass step is zero (``net4277``), the
counter's clear with the core reset (``_10505_``), the decode state
(``net4992``) and its inverse (``net5534``), and the inverted ``STATUS`` and
``ID`` addresses (``net6394``, ``net6393``). Six spares of group g07 then
suffice, in the control region beside the read-data registers. Its flop is
1.1 um from a sink of ``clknet_leaf_119_core_clk_always_on``.

The spares used, their places in release 1.3's layout and the group's rest
are listed below.

=====================  ================  ==================  ===========================
Spare                  Cell              Place (um)          Function
=====================  ================  ==================  ===========================
``spare_g07_sdfh_0``   SDFHx1 (RVT)      199.962, 31.050     ``pass_ended`` register
``spare_g07_aoi22_0``  AOI22x1 (LVT)     199.530, 31.860     next state of the flag
``spare_g07_nor2_0``   NOR2x1 (LVT)      199.908, 32.130     ``STATUS`` and flag
``spare_g07_ao22_0``   AO22x1 (LVT)      200.124, 31.860     D of read-data bit 21
``spare_g07_inv_0``    INVx2 (LVT)       199.206, 32.130     old D of bit 8, inverted
``spare_g07_oai22_0``  OAI22x1 (LVT)     198.990, 31.860     D of read-data bit 8
=====================  ================  ==================  ===========================

Group g07 keeps ``spare_g07_inv_1``, ``spare_g07_buf_0``,
``spare_g07_nand2_0``, ``spare_g07_xor2_0`` and its tie cell. The other 33
groups are whole.

2. Runs r131-1 to r131-5: the route on held layers
==================================================

Each run rewires the listed pins in a scratch session of the router on
release 1.3's final DEF, routes the touched nets on M2 to M4, and keeps every
other net out of the route. The runs differ in how the held wiring is shown
to the router. The table gives the router's count in the scratch session and
the count of the router's rule check on the spliced DEF, with its true
shapes.

=======  ==========================================================  =========  ========
Run      Held wiring, nets that gain a pin                           Scratch    Spliced
=======  ==========================================================  =========  ========
r131-1   obstructions; stub nets to the nearest old pin              37         not run
r131-2   obstructions; the stub's old pin keeps its own shapes       99         not run
r131-3   obstructions; gaining nets as fixed special wiring          58 to 62   not run
r131-4   obstructions; gaining nets keep their wiring as it stands   6          4
r131-5   fixed special wiring; gaining nets keep their wiring        0          0
=======  ==========================================================  =========  ========

In r131-1 the router reported the old pin of a stub (``remap18577/C``)
walled in, because the net's own via on that pin was an obstruction. r131-2 and r131-3 left spacing and end-of-line violations
between the touched nets and the obstructions, because the obstructions cut
every via into separate boxes on three layers, which the real layout merges.
In r131-4 the router loads a net's existing wiring as it stands and adds the
wire that joins the new pin; it kept all 87 wiring statements of the clock
leaf. Two of its six violations were real, on M2 between ``net6394`` and
``net15535`` at (185.22, 41.94) and between ``net5534`` and ``net6390`` at
(198.60, 40.09). The router could not resolve them against the cut-up
obstructions. r131-4 also chose ``net19507`` for the inverted decode state,
and the router routed it anew because it has wire on M5, which would change
M5. The list now names ``net5534``, which has none, and the stage stops on a
touched net with wire above M4.

r131-5 copies every held net within 10 um of the ECO into the scratch
session as fixed special wiring with its real vias (4,097 nets), and leaves
the touched nets as they are. The router closed at 0 violations, and the
spliced DEF checked clean::

   ECO held nets 39831, 4097 of them in the window as fixed wiring, routed nets 16
   ECO route violations 0
   SPLICE PASS: 16 nets spliced, layers changed M1,M2,M3,M4,V1,V2,V3
   ECO check: 0 rule violations, 0 wiring faults

The touched nets of r131-5 are listed below, with the wiring statements of
each net that were kept, added and removed, and its wire before and after.

======================================  ========  ====  ===============  ==============
Net                                     Kind      Pins  Kept/added/gone  Wire (um)
======================================  ========  ====  ===============  ==============
``_07513_`` (old D of bit 8)            rerouted  2     0/19/5           0.97 to 6.46
``_07602_`` (old D of bit 21)           rerouted  3     0/9/7            0.19 to 9.02
``spare_g07_low`` (tie net)             rerouted  9     12/23/56         4.76 to 2.83
``eco_pass_ended_next``                 new       2     0/9/0            1.46
``eco_pass_ended_n``                    new       3     0/17/0           2.72
``eco_status_ended``                    new       2     0/8/0            0.43
``eco_read_21``                         new       2     0/7/0            9.16
``eco_read_8_n``                        new       3     0/8/0            0.22
``eco_read_8``                          new       2     0/13/0           6.49
``_10505_``                             extended  15    72/25/0          16.40 to 29.28
``clknet_leaf_119_core_clk_always_on``  extended  19    87/8/0           26.43 to 27.91
``net4277``                             extended  17    85/12/5          20.20 to 32.76
``net4992``                             extended  22    84/9/0           24.39 to 26.50
``net5534``                             extended  17    75/9/0           32.21 to 36.15
``net6393``                             extended  10    48/15/1          30.88 to 44.95
``net6394``                             extended  14    91/11/2          48.51 to 57.97
======================================  ========  ====  ===============  ==============

Before the ECO every touched net had wire on M1 to M4 and V1 to V3 only.
The ECO adds 89.4 um of wire, all on M1 to M4, and the masks that change are
M1, V1, M2, V2, M3, V3 and M4. The clock leaf keeps its wiring and gains a
stub of 1.5 um to the spare flop's clock pin.

3. Sign-off in development
==========================

The sign-off of release 1.3.1 on r131-5, without the bench checks, which
still needed the patched bench, passed frozen, equiv, rtl, structure,
crossings, placement, grid, routing, drc, lvs, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. Its ``[frozen]`` table held 19
of 19 items::

   PASS  frozen       19 of 19 items passed, 132 s
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

The unpatched bench stopped the power run on the final netlist, as it must,
since it reads the new bit::

   ERROR at 57842.230 ns in workload checks: register 0x002 (status) reads 0x002000f3, with bits set outside its fields

The paths into the ECO's registers at the routed top are listed below. The
worst paths of the top are unchanged, since the ECO touches none of them.

The routed timing of the flow (``make eco-report`` and, on release 1.3's
layout, ``make eco-report-start``) gives the paths before and after the ECO
below, with the clock arrival at each register.

==============================  ===============  ==============  ==================
Endpoint                        Setup, SS (ps)   Hold, FF (ps)   Clock, SS/FF (ps)
==============================  ===============  ==============  ==================
``spare_g07_sdfh_0``, after     +392.5           +34.7           458.1, 248.9
``u_regs.plain_data_q[21]``     +549.6           +57.5           456.6, 248.1
same, after                     +489.8           +45.0           456.6, 248.1
``u_regs.plain_data_q[8]``      +273.6           +48.5           457.4, 248.5
same, after                     +217.8           +60.8           457.5, 248.6
==============================  ===============  ==============  ==================

The two read-data inputs lose 56 to 60 ps of setup to the AO22 and to the
inverter and OAI22 now in front of them. Bit 21's shortest path now starts
at the spare flop itself (QN, NOR2, AO22), 12.5 ps shorter than the old one. Both stay far above the top's worst paths. The spare flop's clock
arrives 1.5 ps later than that of the bit-21 register beside it on the same
leaf, and its hold holds +34.7 ps, so no spare buffer was needed. The own checks on r131-5 passed: the
four-state runs, the scan flush through every chain (the used spare flop
exempt by its prefix), the SLVT share, the top floorplan, the clock report and
flat timing (+74.3 ps setup, +15.8 ps hold, +53.5 ps scan crossing hold at
the fast corner, each as in release 1.3). The spare check with the list
passed with 368 unused spares of 374 (0.95%), the farthest cell 37.7 um from
a group of unused spares, and each of the six used spares wired as listed.

The picture below shows the ECO's area of run r131-5 (x 186 to 210 um, y 26
to 46 um) with only the touched nets drawn, over the cell outlines. Group g07
lies at its centre, the read-data registers around it and the clock leaf's
buffer to the right.

.. image:: ../doc/images/ecr_top_eco_pass_ended.png
   :width: 600
   :alt: area of the metal-only ECO of release 1.3.1 with the touched nets only

4. Run release-1.3.1
====================

Run release-1.3.1 built commit 61911f7 from a clean checkout with an empty
build folder (``make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.3.1``).
It laid out both levels as release 1.3, ran the ECO on the routed top, and
signed off the partition, release 1.3's top and release 1.3.1's top with the
release bars::

   SIGNOFF PASS ecr_canceller: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecr_top_1_3_1: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEF of both levels equals release-1.3's, and the ECO's DEF,
netlist and SPEF equal those of r131-5, byte for byte. Release 1.3.1's
sign-off passed frozen (19 of 19), equiv and rtl against the patched RTL, the
patched bench (18 of 18), gatesim (24 of 24), mutants (28 of 30 and 19 of 20,
with release 1.3's three survivors), coverage (100% of 1,256 lines and 545
branches), both modes at every corner, DRC, LVS, IR, power, goals (8 of 8)
and record (22 of 22). The two tops compare as listed below.

=====================================  ================  ================
Figure                                 Release 1.3       Release 1.3.1
=====================================  ================  ================
Setup, hold at sign-off                +118.4, +15.5 ps  +118.4, +15.5 ps
Setup, hold flat                       +74.3, +15.8 ps   +74.3, +15.8 ps
Scan crossing hold flat, fast          +53.5 ps          +53.5 ps
Synthesized cells                      22,276            22,297
Wire                                   623,163 um        623,253 um
Power on the workload                  88.794 mW         88.796 mW
Static IR drop                         0.64%             0.64%
core_clk sinks of the always-on tree   2,199             2,200
Insertion, block-wide skew             478.3, 49.5 ps    478.3, 49.5 ps
Unused spare cells of the top          374               368
Cells added, removed, moved            not an ECO        0, 0, 0
=====================================  ================  ================

Neither top's worst path passes through a touched net, so no margin moved
against release 1.3, and both stay above release 1.0's (+49.7 and +8.1 ps at
sign-off, +35.2 and +8.2 ps flat).

The clock reports, the own checks, the area use and the views of both
releases passed beside the sign-offs, and the run ended after 106 minutes
with::

   === eco-checks (build/signoff_logs/eco-checks.log)
   SPARES PASS: 368 unused spare cells in 34 groups after 6 used, 0.95% of the functional cells, none farther than 37.7 um
   === eco-views (build/signoff_logs/eco-views.log)
   check-views: VIEWS PASS, ecr_top ecr_canceller in build/eco/views
   signoff: every level and check passed

Release 1.3.1's views read back in 14 of 14 sessions, its top LEF matched the
port table of releases 1.2 and 1.3 (``PINS PASS: outline, pin names,
directions, layers and port shapes equal the table``), and its spare list
marks the six used spares (column ``used``). signoff/pending stayed empty.
What was not run: a recording run of the whole sign-off of release 1.3.1, so
that its record rows come from r131-5 and release 1.3's power (88.794 mW,
against 88.796 mW measured here), and gate-level runs with the assertion,
which netlists lack.
