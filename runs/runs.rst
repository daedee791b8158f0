.. ============================================================================
.. runs.rst : table of the layout runs of both levels
.. ============================================================================

====
Runs
====

Each row is one run of the layout flow. Slack is in ps at the slow corner for
setup and at the fast corner for hold, with ideal clocks until the clock tree is
built. Area counts standard cells only. A run whose record is named decided
something, and its record gives the cause, the fix and the figures before and
after. The mark n/r stands for a figure that no report of the run gave
before a later run of the same build folder replaced it. Overflow of the
compact runs counts tracks over the router's adjusted capacity, all on edges
with free tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 8 8 8 9 6 9 14

   * - Run
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - top-p1
     - ecr_top
     - before 4e02461
     - detailed placement
     - +1.4
     - 0
     - -4.2
     - 0.098
     - n/a
     - 4,180
     - ecr_top_floorplan.rst
   * - top-p2
     - ecr_top
     - before 4e02461
     - detailed placement
     - -85.1
     - -96
     - -5.3
     - 0.096
     - n/a
     - 4,252
     - ecr_top_place_timing.rst
   * - top-p3
     - ecr_top
     - before 4e02461
     - detailed placement
     - -82.5
     - -640
     - -5.7
     - 0.096
     - n/a
     - 4,274
     - ecr_top_place_timing.rst
   * - top-p4
     - ecr_top
     - before 4e02461
     - detailed placement
     - +71.4
     - 0
     - -4.9
     - 0.096
     - n/a
     - 4,197
     - ecr_top_place_timing.rst
   * - top-p5
     - ecr_top
     - 4e02461
     - detailed placement
     - +64.7
     - 0
     - -5.0
     - 0.098
     - n/a
     - 4,277
     - ecr_top_place_timing.rst
   * - top-p6
     - ecr_top
     - c108a51
     - detailed placement
     - +60.3
     - 0
     - +1.1
     - 0.096
     - n/a
     - 4,050
     - ecr_top_place_regions.rst
   * - canc-p1
     - ecr_canceller
     - 79cb184
     - detailed placement
     - +62.2
     - 0
     - n/a
     - n/a
     - n/a
     - 2,897
     - ecr_canceller_place.rst
   * - canc-p2
     - ecr_canceller
     - 7c55154
     - detailed placement
     - +29.6
     - 0
     - n/a
     - 0.099
     - n/a
     - 3,212
     - ecr_canceller_place.rst
   * - canc-p3
     - ecr_canceller
     - 0dfb122
     - detailed placement
     - +25.8
     - 0
     - -10.5
     - 0.099
     - n/a
     - 3,183
     - ecr_canceller_place.rst
   * - canc-r1
     - ecr_canceller
     - before 174a5b4
     - routed, GDS
     - +31.6
     - 0
     - +9.9
     - 0
     - 0
     - 3,210
     - ecr_canceller_route.rst
   * - canc-r2
     - ecr_canceller
     - before 174a5b4
     - routed, GDS
     - +42.9
     - 0
     - +19.4
     - 0
     - 0
     - 3,402
     - ecr_canceller_route.rst
   * - canc-r3
     - ecr_canceller
     - before 174a5b4
     - synthesis (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ecr_canceller_route.rst
   * - canc-r4
     - ecr_canceller
     - 174a5b4
     - routed, GDS
     - +32.1
     - 0
     - +16.1
     - 0
     - 0
     - 3,233
     - ecr_canceller_route.rst
   * - canc-r5
     - ecr_canceller
     - before 5dd59f0
     - routed, GDS
     - +29.6
     - 0
     - +17.6
     - 0
     - 0
     - 3,246
     - ecr_canceller_outline.rst
   * - canc-r6
     - ecr_canceller
     - 5dd59f0
     - routed, GDS
     - +43.9
     - 0
     - +17.3
     - 0
     - 0
     - 3,351
     - ecr_canceller_outline.rst
   * - canc-r7
     - ecr_canceller
     - 5dd59f0
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ecr_canceller_outline.rst
   * - canc-r8
     - ecr_canceller
     - before c959cc0
     - routed, GDS
     - +39.8
     - 0
     - +12.4
     - 0
     - 0
     - 3,337
     - ecr_canceller_outline.rst
   * - canc-r9
     - ecr_canceller
     - c959cc0
     - routed, GDS
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,384
     - ecr_canceller_outline.rst, ecr_canceller_signoff.rst
   * - canc-r10
     - ecr_canceller
     - 38796be
     - sign-off of canc-r9's GDS
     - +49.6
     - 0
     - +16.1
     - 0
     - 0
     - 3,385
     - ecr_canceller_signoff.rst
   * - top-p7
     - ecr_top
     - 5cb972d
     - detailed placement
     - +42.8
     - 0
     - -6.0
     - -
     - n/a
     - 4,442
     - ecr_top_route.rst
   * - top-c1
     - ecr_top
     - before 5cb972d
     - clock tree
     - +4.9
     - 0
     - -269.3
     - -
     - n/a
     - -
     - ecr_top_clock_tree.rst
   * - top-g1
     - ecr_top
     - before 5cb972d
     - global route
     - -
     - -
     - -
     - 1,415 tracks
     - n/a
     - -
     - ecr_top_route.rst
   * - top-r1
     - ecr_top
     - before 5cb972d
     - global route
     - +40.4
     - 0
     - +10.3
     - 1 track
     - n/a
     - -
     - ecr_top_route.rst
   * - top-r2
     - ecr_top
     - before 5cb972d
     - GDS
     - +108.0
     - 0
     - +4.6
     - 1 track
     - 0
     - -
     - ecr_top_route.rst
   * - top-r3
     - ecr_top
     - 5cb972d
     - GDS
     - +55.6
     - 0
     - +6.0
     - 1 track
     - 0
     - 4,564
     - ecr_top_clock_tree.rst, ecr_top_route.rst
   * - top-r4
     - ecr_top
     - cab60f5
     - GDS, whole sign-off
     - +114.6
     - 0
     - +8.2
     - 2 tracks
     - 10 LVS shorts
     - see record
     - ecr_top_signoff_r4.rst
   * - top-a1
     - ecr_top
     - before ee9cfb5
     - detailed route (failed)
     - -
     - -
     - -
     - -
     - n/a
     - -
     - ecr_top_layout_r7.rst
   * - top-a2
     - ecr_top
     - before ee9cfb5
     - detailed route
     - -
     - -
     - -
     - -
     - 13 router
     - -
     - ecr_top_layout_r7.rst
   * - top-a3
     - ecr_top
     - before ee9cfb5
     - detailed route (failed)
     - -
     - -
     - -
     - -
     - n/a
     - -
     - ecr_top_layout_r7.rst
   * - top-a4
     - ecr_top
     - before ee9cfb5
     - detailed route
     - -
     - -
     - -
     - -
     - 83 router
     - -
     - ecr_top_layout_r7.rst
   * - top-a5
     - ecr_top
     - before ee9cfb5
     - GDS
     - +57.1
     - 0
     - +8.9
     - -
     - 0 router
     - 4,433
     - ecr_top_layout_r7.rst
   * - top-r5
     - ecr_top
     - edb421d
     - GDS
     - +93.5
     - 0
     - +10.3
     - 3 tracks
     - 322 rule check
     - 4,547
     - ecr_top_layout_r7.rst
   * - top-r6
     - ecr_top
     - 97dd255
     - GDS
     - +92.0
     - 0
     - +7.2
     - 3 tracks
     - 990 rule check
     - 4,571
     - ecr_top_layout_r7.rst
   * - top-r7
     - ecr_top
     - b4ebb00
     - GDS
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - ecr_top_layout_r7.rst, ecr_top_signoff_r7.rst
   * - rebuild-2
     - ecr_canceller
     - 08de66a
     - routed, GDS, from an empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,384
     - rebuild_clean.rst
   * - rebuild-2
     - ecr_top
     - 08de66a
     - GDS, from an empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - rebuild_clean.rst
   * - closure-1
     - ecr_canceller
     - 6467e5b
     - routed, GDS, from an empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,384
     - closure.rst
   * - closure-1
     - ecr_top
     - 6467e5b
     - GDS, from an empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - closure.rst
   * - closure-2
     - ecr_canceller
     - f8dd79b
     - routed, GDS, from an empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,384
     - closure.rst
   * - closure-2
     - ecr_top
     - f8dd79b
     - GDS, from an empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - closure.rst
   * - release-1
     - ecr_canceller
     - 67d5182
     - routed, GDS, release bars
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,384
     - release_1.rst
   * - release-1
     - ecr_top
     - 67d5182
     - GDS, release bars
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - release_1.rst
   * - compact-1
     - ecr_canceller
     - 9988459
     - routed, GDS
     - +42.3
     - 0
     - +13.3
     - 0
     - 0
     - 3,354
     - compact.rst
   * - compact-1
     - ecr_top
     - 9988459
     - routed, GDS
     - +94.1
     - 0
     - -1.2
     - 7 tracks
     - 0 router
     - n/r
     - compact.rst
   * - compact-2
     - ecr_canceller
     - 2ca1683
     - routed, GDS
     - +77.3
     - 0
     - +20.3
     - 0
     - 0
     - 3,473
     - compact.rst
   * - compact-2
     - ecr_top
     - 2ca1683
     - routed, GDS
     - +38.7
     - 0
     - +8.7
     - 18 tracks
     - 0 router
     - n/r
     - compact.rst
   * - compact-3
     - ecr_top
     - b0cc1c0
     - routed, GDS
     - +64.5
     - 0
     - +15.9
     - 4 tracks
     - 0 router
     - 5,221
     - compact.rst
   * - compact-4
     - ecr_canceller
     - ec23d11
     - routed, stale floorplan
     - +67.8
     - 0
     - +16.1
     - 0
     - 0
     - n/r
     - compact.rst
   * - compact-5
     - ecr_canceller
     - ec23d11
     - GDS, from an empty build
     - +70.4
     - 0
     - +18.7
     - 0
     - 0
     - 3,371
     - compact.rst
   * - compact-5
     - ecr_top
     - cebed7b
     - GDS, from an empty build
     - +35.5
     - 0
     - +26.2
     - 1 track
     - 0 router
     - n/r
     - compact.rst
   * - compact-6
     - ecr_top
     - 0ee7b24
     - GDS, from the floorplan
     - +67.2
     - 0
     - +16.2
     - 10 tracks
     - 0 router
     - 5,235
     - compact.rst
   * - release-1.1
     - ecr_canceller
     - 5c0e784
     - GDS, release bars, empty build
     - +70.4
     - 0
     - +18.7
     - 0
     - 0
     - 3,373
     - release_1_1.rst
   * - release-1.1
     - ecr_top
     - 5c0e784
     - GDS, release bars, empty build
     - +67.2
     - 0
     - +16.2
     - 10 tracks
     - 0 router, 2 deck
     - 5,235
     - release_1_1.rst
   * - rebuild-3
     - ecr_canceller
     - 5c0e784
     - GDS, from an empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,385
     - release_1_1.rst
   * - rebuild-3
     - ecr_top
     - 5c0e784
     - GDS, from an empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - release_1_1.rst
   * - release-1.1b
     - ecr_canceller
     - d50c249
     - GDS, release bars, empty build
     - +70.4
     - 0
     - +18.7
     - 0
     - 0
     - 3,373
     - release_1_1b.rst
   * - release-1.1b
     - ecr_top
     - d50c249
     - GDS, release bars, empty build
     - +67.2
     - 0
     - +16.2
     - 10 tracks
     - 0 router, 0 deck
     - 5,235
     - release_1_1b.rst
   * - rebuild-4
     - ecr_canceller
     - d50c249
     - GDS, from an empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,385
     - release_1_1b.rst
   * - rebuild-4
     - ecr_top
     - d50c249
     - GDS, from an empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - release_1_1b.rst
   * - release-1.1c
     - ecr_canceller
     - f76b70b
     - GDS, release bars, empty build
     - +70.4
     - 0
     - +18.7
     - 0
     - 0
     - 3,373
     - release_1_1c.rst
   * - release-1.1c
     - ecr_top
     - f76b70b
     - GDS, release bars, empty build
     - +67.2
     - 0
     - +16.2
     - 10 tracks
     - 0 router, 0 deck
     - 5,235
     - release_1_1c.rst
   * - release-1.0.1
     - ecr_canceller
     - f76b70b
     - GDS, release bars, empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,385
     - release_1_1c.rst
   * - release-1.0.1
     - ecr_top
     - f76b70b
     - GDS, release bars, empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router, 0 deck
     - 4,508
     - release_1_1c.rst
   * - trial-1.0.1
     - ecr_top
     - a40ff16
     - GDS, top only, on rebuild-4's partition
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router
     - 4,508
     - release_1_1c.rst
   * - eco-1
     - ecr_top
     - f3ccaac
     - ECO on release-1.1c's top, GDS
     - +67.2
     - 0
     - +16.1
     - 0
     - 0 router
     - 5,259
     - release_1_2.rst
   * - eco-2
     - ecr_top
     - ff4c613
     - ECO on release-1.1c's top, GDS, partial sign-off
     - +67.2
     - 0
     - +16.1
     - 0
     - 0 router
     - 5,259
     - release_1_2.rst
   * - release-1.2
     - ecr_canceller
     - 6161a5f
     - GDS, release bars, empty build
     - +70.4
     - 0
     - +18.7
     - 0
     - 0
     - 3,373
     - release_1_2.rst
   * - release-1.2
     - ecr_top
     - 6161a5f
     - GDS, release bars, empty build
     - +67.2
     - 0
     - +16.2
     - 10 tracks
     - 0 router, 0 deck
     - 5,235
     - release_1_2.rst
   * - release-1.2
     - ecr_top ECO
     - 6161a5f
     - ECO, GDS, release bars
     - +67.2
     - 0
     - +16.1
     - 0
     - 0 router, 0 deck
     - 5,259
     - release_1_2.rst
   * - release-1.0.1b
     - ecr_canceller
     - 6161a5f
     - GDS, release bars, empty build
     - +47.9
     - 0
     - +16.1
     - 0
     - 0
     - 3,385
     - release_1_2.rst
   * - release-1.0.1b
     - ecr_top
     - 6161a5f
     - GDS, release bars, empty build
     - +35.2
     - 0
     - +6.3
     - 1 track
     - 0 router, 0 deck
     - 4,508
     - release_1_2.rst
   * - r13-1
     - ecr_canceller
     - 3576431
     - GDS, sign-off
     - +74.3
     - 0
     - +17.9
     - 0
     - 0
     - 3,399
     - release_1_3.rst
   * - r13-1
     - ecr_top
     - 3576431
     - GDS, ports moved
     - +78.5
     - 0
     - +11.3
     - n/r
     - 0 router
     - 5,245
     - release_1_3.rst
   * - r13-2
     - ecr_top
     - b43fad2
     - GDS, sign-off
     - +115.8
     - 0
     - +13.8
     - 20 tracks
     - 0 router
     - 5,291
     - release_1_3.rst
   * - release-1.3
     - ecr_canceller
     - 47124d4
     - GDS, release bars, empty build
     - +74.3
     - 0
     - +17.9
     - 0
     - 0
     - 3,399
     - release_1_3.rst
   * - release-1.3
     - ecr_top
     - 47124d4
     - GDS, release bars, empty build
     - +115.8
     - 0
     - +13.8
     - 20 tracks
     - 0 router, 0 deck
     - 5,291
     - release_1_3.rst
   * - r131-1
     - ecr_top, ECO
     - 19489f8
     - ECO route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - 37 scratch
     - 5,291
     - release_1_3_1.rst
   * - r131-2
     - ecr_top, ECO
     - 19489f8
     - ECO route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - 99 scratch
     - 5,291
     - release_1_3_1.rst
   * - r131-3
     - ecr_top, ECO
     - 19489f8
     - ECO route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - 62 scratch
     - 5,291
     - release_1_3_1.rst
   * - r131-4
     - ecr_top, ECO
     - 19489f8
     - ECO route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - 6 scratch, 4 spliced
     - 5,291
     - release_1_3_1.rst
   * - r131-5
     - ecr_top, ECO
     - 8342294
     - GDS, sign-off
     - +115.8
     - 0
     - +13.8
     - 0
     - 0 scratch, 0 spliced, 0 deck
     - 5,291
     - release_1_3_1.rst
   * - release-1.3.1
     - ecr_canceller
     - 61911f7
     - GDS, release bars, empty build
     - +74.3
     - 0
     - +17.9
     - 0
     - 0
     - 3,399
     - release_1_3_1.rst
   * - release-1.3.1
     - ecr_top
     - 61911f7
     - GDS, release bars, empty build
     - +115.8
     - 0
     - +13.8
     - 20 tracks
     - 0 router, 0 deck
     - 5,291
     - release_1_3_1.rst
   * - release-1.3.1
     - ecr_top, ECO
     - 61911f7
     - GDS, release bars, empty build
     - +115.8
     - 0
     - +13.8
     - 0
     - 0 scratch, 0 spliced, 0 deck
     - 5,291
     - release_1_3_1.rst
   * - r14-1
     - ecr_top, 1.4
     - before 1f2b49b
     - GDS
     - +118.4
     - 0
     - +16.2
     - n/r
     - n/r
     - n/r
     - release_1_4.rst
   * - r14-2
     - ecr_top, 1.4
     - 1f2b49b
     - GDS, sign-off
     - +72.4
     - 0
     - +20.2
     - 12 tracks
     - n/r
     - 5,343
     - release_1_4.rst
   * - r14-3
     - ecr_top, 1.4
     - before 38abd2f
     - GDS
     - +16.5
     - 0
     - +25.0
     - n/r
     - n/r
     - n/r
     - release_1_4.rst
   * - r14-4
     - ecr_top, 1.4
     - before 38abd2f
     - GDS
     - +24.6
     - 0
     - +22.1
     - n/r
     - n/r
     - n/r
     - release_1_4.rst
   * - r14-5
     - ecr_top, 1.4
     - 38abd2f
     - GDS, sign-off checks
     - +72.5
     - 0
     - +19.5
     - 12 tracks
     - n/r
     - 5,343
     - release_1_4.rst
   * - r14-6
     - ecr_top, 1.4
     - before 6a5640f
     - GDS
     - +72.5
     - 0
     - +19.5
     - 12 tracks
     - n/r
     - 5,343
     - release_1_4.rst
   * - r14-7
     - ecr_top, 1.4
     - 6a5640f
     - GDS, sign-off checks
     - +131.8
     - 0
     - +19.6
     - 8 tracks
     - 0 router
     - 5,212
     - release_1_4.rst
   * - release-1.4
     - ecr_canceller
     - 4163a2a
     - GDS, release bars, empty build
     - +74.3
     - 0
     - +17.9
     - 0
     - 0
     - 3,399
     - release_1_4.rst
   * - release-1.4
     - ecr_top, 1.4
     - 4163a2a
     - GDS, release bars, empty build
     - +131.8
     - 0
     - +19.6
     - 8 tracks
     - 0 router, 0 deck
     - 5,212
     - release_1_4.rst
   * - r15-1
     - ecr_top, 1.5
     - f1c3b19
     - GDS, sign-off
     - +102.9
     - 0
     - +9.5
     - 129 tracks
     - 0 router, 0 deck
     - 5,402
     - release_1_5.rst
   * - release-1.5
     - ecr_canceller
     - c20319c
     - GDS, release bars, empty build
     - +74.3
     - 0
     - +17.9
     - 0
     - 0
     - 3,399
     - release_1_5.rst
   * - release-1.5
     - ecr_top, 1.5
     - c20319c
     - GDS, release bars, empty build
     - +102.9
     - 0
     - +9.5
     - 129 tracks
     - 0 router, 0 deck
     - 5,402
     - release_1_5.rst
