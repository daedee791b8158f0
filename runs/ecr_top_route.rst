.. ============================================================================
.. ecr_top_route.rst : global and detailed routing of the top
.. ============================================================================

===============================================
Runs top-g1 to top-r3: routing of the top level
===============================================

The top was placed again for the partition's outline of 78.57 x 82.89 um
(die 383.18 x 255.42 um), with the ring bank and the partition block snapped
so that the macros' pins lie on the router's tracks, and routed on M2 to M7.
The partition stands as its routed abstract and Liberty views.

1. Repair after global routing
==============================

In top-g1 the flow's own repair after global routing buffered every net that
met its limits "too narrowly for what routing may add" and every net over the
macros:

::

   repair_design -verbose
       final |     +5.3% |   28078 |   30436 |         27760 |         0
   [ERROR GRT-0232] Routing congestion too high.

It added 30,436 buffers and the incremental route overflowed 14% of the die.
That repair is now skipped (SKIP_INCREMENTAL_REPAIR), and ``repair_route.tcl``
evens out the clock regions and repairs setup and hold alone on the global
routes.

2. Congestion
=============

The first global route overflowed by 1,415 tracks, nearly all at the south
ends of the pair channels. The read side's decoders, left free, had settled
there (about 1,100 cells each in the lowest 20 um of channels 1 and 2), where every
wire between the band and the rings turns north. The floorplan now keeps the
mouths free of cells by soft placement blockages. The table gives the overflow
over the adjusted capacity after each change.

.. list-table::
   :header-rows: 1
   :widths: 56 14 18

   * - Change
     - Overflow, tracks
     - Tightest gcells
   * - None (top-g1)
     - 1,415
     - 119%
   * - Lowest 40 um of each pair channel kept free
     - 83
     - 110%
   * - Bank to partition channel and its corner kept free
     - 18
     - 109%
   * - Regions of the band stop 4.32 um short of the bank
     - 7
     - 106%
   * - Placement density 0.45 instead of 0.55
     - 0 to 2
     - 96% to 98%
   * - A fifth of each layer kept back instead of a quarter (top-r3)
     - 1
     - 100%

The last track lies at one gcell edge with free tracks beside it, and no edge
is short of real tracks. The remaining crowding follows from the single
``ring_wdata`` register of each stream, whose 39 bits reach four rings 52 um
apart and cross over the rings on M6.

3. Pins of the partitions
=========================

Top-r1 stopped before routing:

::

   [ERROR DRT-0073] No access point for u_canceller_0/cfg_ack (ecr_canceller).
   342 pins have none ... or fixed metal shuts them in.

The abstract blocks M1 to M6 over the whole die, its own pins included.
Windows of 0.12 um round each pin still left no legal via, so ``top.mk`` now
writes a copy of the abstract (``pin_access.tcl``) whose M4 to M6 obstructions
start 0.5 um above the south edge. The detailed router then closed with no
violations. The partition's own wires in that strip are not in the copy, and
the merged GDS has not been checked for shorts there.

4. Port buffers
===============

The sign-off run on top-r2 failed one electrical item:

::

   fail port_buffers: 19 ports meet logic with no buffer or pad between:
        csr_addr[0], csr_addr[15], csr_addr[1], csr_addr[2], csr_addr[3] and 14 more

The placement's setup repair had taken these input buffers out. The buffer
behind every port is now kept from that repair on (``port_buffers.tcl``), and
top-r3 passed.

5. Result of top-r3
===================

The table gives the routed figures. The flow's own columns come from
``make top-report-route`` on the extracted final database, the sign-off
columns from ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 44 20 20

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS at SS, func, ps
     - +55.6
     - +65.3
   * - Setup TNS at SS, ps
     - 0
     - 0
   * - Hold WNS at SS, ps
     - +24.6
     - +24.7
   * - Setup WNS at FF, ps
     - +296.6
     - +313.8
   * - Hold WNS at FF, ps
     - +6.0
     - +9.6
   * - Slew, capacitance and fanout violations
     - 0
     - 0 (13 of 13 items)
   * - Detailed router violations
     - 0
     -
   * - Cell area before fill, um2
     - 4,564
     -

The worst setup path at SS runs from ``u_replay_ctrl.frozen[0]`` to
``u_ring_write.b_in_window[0]``, and the worst hold at FF is a scan shift path
in ``u_replay_ctrl``. Shift mode meets setup by over 5 ns.

6. Not checked
==============

Routing, antenna, DRC, LVS, power and drop were not run by the sign-off
command. The partitions are timed by their Liberty views, not flat. The GDS
merges the partition's routed GDS; the rings have no layout in the kit and
stand as empty cells.
