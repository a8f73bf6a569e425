Implementation runs
===================

Every run below was made with the project's own flow in OpenROAD 26Q2 at
SS (0.63 V, 100 C), in the ``flow`` mode of the constraints unless a row
says otherwise, with scan flip-flops, clock gates, 5% derates and 33 ps of
setup uncertainty. Runs before the clock tree have ideal clocks, so their
hold is read without skew. Overflow is that of the short global route in
the placement report, or of the routing stage where the row says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area and utilization
     - RTL and note
   * - 1
     - tile
     - placement
     - -289.8
     - -192,559.8
     - not timed
     - not reported
     - not routed
     - 130.8 um square, 53.6%
     - ``LANES`` = 2, no timing repair
   * - 2
     - tile
     - placement
     - -200.0
     - -11,799.2
     - not timed
     - not reported
     - not routed
     - 130.8 um square, 54.3%
     - ``LANES`` = 2, worst path into a credit counter
   * - 3
     - tile
     - placement
     - -170.5
     - -8,436.0
     - not timed
     - 0
     - not routed
     - 130.8 um square, 53.9%
     - ``LANES`` = 2
   * - 4
     - tile
     - placement
     - -240.7
     - -12,298.5
     - not timed
     - 0
     - not routed
     - 130.8 um square, 54.2%
     - ``LANES`` = 2
   * - 5
     - tile
     - placement
     - -183.3
     - -8,949.1
     - not timed
     - 0
     - not routed
     - 130.8 um square, 39.3%
     - ``LANES`` = 1 in the outline sized for two lanes
   * - 6
     - tile
     - placement
     - -117.3
     - -1,761.7
     - not timed
     - 0
     - not routed
     - 113.94 um square, 51.7%
     - ``LANES`` = 1, before the late credit count, no timing repair
   * - 7
     - cluster
     - placement
     - -941.8
     - -336,267.6
     - not timed
     - not finished
     - not routed
     - 501.8 x 311.9 um, 78.5% with the tiles
     - placed outside make, routability-driven only, no timing repair
   * - 8
     - cluster
     - floorplan, grid drop
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 501.8 x 311.9 um
     - VDD 1.22%, VSS 1.24% against a 2.0% share (see the grid drop record)
   * - 9
     - tile
     - placement
     - +17.2
     - 0
     - +38.9
     - 0
     - not routed
     - 113.94 um square, 51.6%
     - ``d2c1efd``, timing repair at placement (see the tile placement record)
   * - 10
     - cluster
     - global placement, stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 501.8 x 311.9 um
     - ``d2c1efd``, timing-driven, stopped in its first rebuffering pass (see the cluster placement record)
   * - 11
     - cluster
     - global placement and ``repair_design``, ``repair_timing`` stopped
     - -1,150.3
     - -329,837.1
     - not timed
     - not run (placer's estimate 903)
     - not routed
     - 501.8 x 311.9 um
     - ``d2c1efd``, routability-driven, stopped in its first five minutes of repair (see the cluster placement record)
   * - 12
     - cluster
     - placement and repair
     - -30.3
     - -143.3
     - +12.1
     - 24,201 (short route)
     - not routed
     - 501.768 x 326.43 um, 75.1% with the tiles
     - ``8440941``, shared logic restructured; placed tile's views (see the cluster placement record)
   * - 13
     - tile
     - GDS, full ``signoff`` run
     - +70.8 (flow, extracted); sign-off ``slack`` passes
     - 0
     - -13.4 (flow, both corners in one session); sign-off ``slack`` passes
     - 0 (global route)
     - 0 (router); sign-off ``drc`` below
     - 113.94 um square, 52.0% without fill
     - ``588c4f0``, stitched chains, clock tree of 280.6 ps at SS (see the tile back-end record)
   * - 14
     - cluster
     - placement and repair
     - +1.9
     - 0
     - +12.1
     - not read
     - not routed
     - 501.768 x 326.43 um, 75.1% with the tiles
     - ``8fbb654``, routed tile's views (see the cluster placement record)
   * - 15
     - cluster
     - clock tree, repair stopped
     - -1,039.7
     - -226,459.6
     - -584.3
     - not routed
     - not routed
     - 501.768 x 326.43 um
     - ``8fbb654``, ``func``; insertion 740 ps on ``clk``, 1,336 ps on ``clk_ctrl`` (see the cluster placement record)
   * - 16
     - tile
     - GDS, full ``signoff`` run
     - -1.5 (sign-off, one input endpoint in func at SS)
     - -0.00154 ns (sign-off)
     - +7.6 (sign-off)
     - 0 (global route)
     - 0 (router); sign-off ``drc`` passes
     - 113.94 um square, 52.0% without fill
     - ``244f19c``, SRAM leaf buffers, 15% slew margin at global route; insertion 247.2 ps at SS (see the tile back-end record)
   * - 17
     - cluster
     - clock tree, repair
     - -89.1
     - not read
     - +1.1
     - not routed
     - not routed
     - 501.768 x 326.43 um
     - ``411b074``, ``func``; trunk to the tile pins (360 to 398 ps), ``clk`` registers 588 ps mean, 456 lockup latches (see the cluster back-end record)
   * - 18
     - cluster
     - detailed routing, stopped in the second pass
     - -1,536.3 (global route, no repair)
     - not read
     - -249.0 (global route, flow mode)
     - 0 (global route)
     - 58,906 after the first pass, 27,119 at 60% of the second
     - 501.768 x 326.43 um
     - ``411b074`` and ``8cd8b66``; edge link port buffers 130 um from their pins (see the cluster back-end record)
   * - 19
     - tile
     - GDS, full ``signoff`` run: SIGNOFF PASS
     - +16.3 (sign-off, func at SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0 (global route)
     - 0 (router); sign-off ``drc`` passes
     - 113.94 um square, 52.2% without fill
     - ``7ceb7f2`` to ``2c2566b``, from synthesis of the frozen RTL by ``make signoff``; 15 ps setup margin at global route, no Vt swap needed (see the tile back-end record)
   * - 20
     - cluster
     - detailed routing, stopped in the third pass
     - -176.7 after the tree's repair; -256.4 at global route (no repair)
     - -29,443.8 (placement parasitics, on the global route's database)
     - -32.1 (global route, flow mode)
     - 0 (global route)
     - 40,152 after the first pass, 5,135 after the second, 3,911 at 40% of the third
     - 501.768 x 346.14 um, strip 100.20 um
     - ``7ceb7f2`` to ``d427013``, strip at 36%, hold sessions in every mode and corner, 33,052 hold buffers (see the cluster back-end record)
   * - 21
     - cluster
     - global route, for the next detailed route
     - -197.4 after the tree's repair; -238.3 at global route (no repair)
     - -13,967.6 (placement parasitics, on the global route's database)
     - -13.2 (global route, flow mode)
     - 0
     - not routed in detail
     - 501.768 x 346.14 um, strip 100.20 um
     - ``43f9cd4``, tile clock pin buffers and 50 um trunk repeaters; 32,068 hold buffers, 18,341 of them in capture at FF (see the cluster back-end record)
   * - 22
     - cluster
     - GDS; first ``signoff`` run stopped before DRC ended; a second, complete run passed 14 checks, failed lvs, left 10 open and failed 6 only on stale pending rows
     - -231.5 (sign-off, func at SS)
     - -6,344 (147 endpoints, sign-off, func at SS)
     - -25.7 (sign-off, func at FF, 857 endpoints)
     - 0 (global route)
     - 40,221 (router, one pass); 2,091 shorts in sign-off ``lvs``
     - 501.768 x 346.14 um, 72.6% of the core without fill
     - ``7a4c103`` to ``61b2218``, stages through the tree from run 21; detailed route of one pass, 3,201 Vt swaps (see the cluster back-end record)
   * - 23
     - cluster
     - GDS; ``signoff`` slack, clocks and electrical only, and the own checks
     - -220.8 (sign-off, func at SS)
     - -8,792 (206 endpoints, sign-off, func at SS)
     - -58.7 (sign-off, func at FF, 1,861 endpoints)
     - 0 (global route)
     - 39,964 (router, one pass); DRC and lvs not run
     - 501.768 x 346.14 um, 72.6% of the core without fill
     - ``89b5a0e``, rebuilt from the floorplan; trunk crossings on ``BUFx16f``, tile pins balanced on a global route, 1,895 Vt swaps timed in func (see the cluster back-end record)
   * - 24
     - cluster
     - placement with strip regions and timing drive, stopped after the bounded repair
     - -1,364.4 (after repair; -2,329.9 after repair_design)
     - -3,861,007.5 (before the bounded repair)
     - not timed
     - not reported
     - not routed
     - 501.768 x 346.14 um, new grid not yet in
     - ``memory -nowiden`` synthesis; 15,018 timing-driven buffers outside the regions (see the cluster back-end record, Sixth pass)
   * - 25
     - cluster
     - first attempt: placement with strip regions, stopped by the placer (GPL-0307); second: placement as in run 23, tree, global route (18 minutes)
     - -28.7 (placement, ``s_axil_phase``); -115.4 after the tree's repair
     - -28.7 (placement, 6 endpoints)
     - 4.5 (tree, func at SS)
     - 18,600 in the placement report's short route; 0 in the global route (setup -79.1, hold 9.4 on its estimate)
     - not routed
     - 501.768 x 346.14 um, redesigned grid
     - commits ``09e5c65`` to ``744427b`` and the hold-session fix; M7 crossings (see the cluster back-end record, Sixth pass)
   * - 26
     - cluster
     - placement only, five trials of the strip regions (26a to 26e) on a scratch copy of the flow
     - -25.4 (26e, after legalization); 26a without regions -28.7, 26c with whole ports under their columns -110.3
     - -25.4 (26e)
     - not timed
     - 7,801 (26e) in the placement report's short route, 18,600 without regions (26a)
     - not routed
     - 501.768 x 346.14 um, redesigned grid; global route 1.59 M um (26e) against 1.41 M um (26a)
     - the regions of run 26e became the flow's floorplan step in commit ``bdda9a0`` (see the strip regions record)
   * - 27
     - cluster
     - placement with the flow's strip regions (``make place-cluster`` at ``bdda9a0``)
     - -62.4 (``s_axil_phase``, 2 endpoints)
     - -92.6 (endpoints)
     - not timed
     - 7,602 in the placement report's short route (run 25: 18,600)
     - not routed
     - 501.768 x 346.14 um, redesigned grid; short route 1.62 M um (run 25: 1.41 M um)
     - strip regions, 8 placement threads (see the cluster back-end record, Sixth pass)
   * - 28
     - cluster
     - detailed routing of run 25's global route (no strip regions), lost in its first pass when the machine stopped
     - -79.1 (run 25's global route, no repair)
     - not read
     - 9.4 (run 25's global route, flow mode)
     - 0 (global route)
     - 20,055 at 70% of the first pass, after 75 minutes on 12 threads (run 22: 40,221 at the end of its first pass)
     - 501.768 x 346.14 um, redesigned grid
     - ``0066880``, ``flow/route_to_clean.tcl`` on a scratch copy; peak about 31 GB (see the cluster back-end record, Seventh pass)
   * - 29
     - cluster
     - rebuild from the floorplan with the strip regions through ``make``, lost in the clock tree stage when the machine stopped
     - -62.4 (placement, after repair, as run 27)
     - not read
     - not timed
     - not reached
     - not routed
     - 501.768 x 346.14 um, redesigned grid
     - flow files of ``0066880``; 16 chains of 3,604 and 3,605 elements; the tree stage had run 2 hours 11 minutes without ending (see the cluster back-end record, Seventh pass)
   * - 30
     - tile and cluster
     - tile: GDS from synthesis and a full ``signoff`` run, SIGNOFF PASS (29 checks) with every own check passing; cluster: rebuilt from synthesis through the tree and the hold sessions, not routed (the session ended)
     - tile: passes in sign-off; cluster: -139.4 after the tree's repair (func, SS, placement parasitics)
     - not read
     - cluster: 5.4 after the tree's repair (func, SS); shift and capture -398.7 at SS and -262.9 at FF on the link inputs kept out of the repair
     - cluster: not reached
     - tile: sign-off ``drc`` passes; cluster not routed
     - tile 113.94 um square; cluster 501.768 x 346.14 um
     - ``879c30d`` on an empty build folder; tile drop 0.353% (VDD) and 0.365% (VSS) against 0.4; cluster tree: tile pins 402.5 to 428.4 ps, registers 569.5 ps, 11,376 hold buffers in the tree stage (see the cluster back-end record, Seventh pass)
   * - 31
     - tile and cluster
     - tile: GDS from synthesis and a full ``signoff`` run, SIGNOFF PASS (29 checks) with every own check passing; cluster: placement, then the tree stage stopped after 92 minutes in the balance's global route
     - tile: passes in sign-off; cluster: -65.3 (placement, ``s_axil_phase``)
     - cluster: -90.8 (placement)
     - tile: passes in sign-off; cluster: 12.1 (placement, ideal clocks)
     - cluster: 7,602 in the placement report's short route; the route stage's settings left 1,039 on M2, M4 and M6 after three rounds
     - tile: sign-off ``drc`` passes; cluster not routed
     - tile 113.94 um square; cluster 501.768 x 346.14 um
     - ``c00c2b3`` on an empty build folder; tile to its final database in 20 minutes, sign-off in 14; cluster ``rtl`` check passes on the stitched placement (see the cluster back-end record, Eighth pass)
   * - 32
     - cluster
     - tree stage and global route on run 31's placement
     - -690.2 (global route, flow mode), link inputs behind test-mode hold buffers
     - not read
     - 0.5 (global route, flow mode)
     - 0 (global route, M2 0.30, M4 0.15, M6 0.05)
     - not routed in the flow (see run 34)
     - 501.768 x 346.14 um; global route 1,844,058 um
     - tree stage and hold sessions 29 minutes, global route 8; 36,648 hold buffers (see the cluster back-end record, Eighth pass)
   * - 33
     - cluster
     - tree stage and global route on run 31's placement, link inputs followed through their buffers
     - -144.3 (global route, flow mode), ``scan_out`` registers
     - not read
     - 1.9 (global route, flow mode)
     - 0 (global route)
     - not routed
     - 501.768 x 346.14 um; global route 1,816,717 um
     - tree stage and hold sessions 24 minutes, global route 11; 31,107 hold buffers, 17,631 of them in capture at FF (see the cluster back-end record, Eighth pass)
   * - 34
     - cluster
     - detailed route of run 32's global route, on a scratch copy with 10 threads; stopped when the session ended
     - as run 32
     - not read
     - as run 32
     - 0 (global route)
     - router violations 54,045 after the first pass (52 minutes) and 12,102 after the second (72 minutes more); the third pass was running
     - 501.768 x 346.14 um
     - ``flow/route_to_clean.tcl`` of ``472fba3``; peak 32.5 GB in the second pass (see the cluster back-end record, Eighth pass)
   * - 35
     - cluster
     - tree trials 1 to 8 of the specified clock structure, the tree stage and its hold sessions alone on a copy of run 31's placement
     - -142.7 after repair (trial 8, func, SS, placement)
     - -2,745 (trial 8)
     - 5.2 after repair (trial 8, func, SS)
     - not routed
     - not routed
     - 501.768 x 346.14 um
     - tile pins 264.1 to 279.6 ps at SS, 184.2 to 203.5 at FF; 23,957 hold buffers, 16,044 of them in capture at FF; 1,092 s (see the cluster back-end record, Eighth pass)
   * - 36
     - tile and cluster
     - tile to its final database and views, cluster through the specified clock structure, its hold sessions and the global route, through ``make`` with the shift mode's new scan-enable case
     - -113.6 (global route, flow mode, SS)
     - not read
     - 4.8 (global route, flow mode, SS)
     - 0 (global route)
     - not routed
     - 501.768 x 346.14 um; global route 1,815,291 um
     - ``ac71315``; tree stage 3 minutes, hold sessions 15, global route 8; 24,478 hold buffers, 17,025 of them in shift at FF (see the cluster back-end record, Eighth pass)
   * - 37
     - tile and cluster
     - tile: full ``signoff`` run and own checks on run 36's tile; cluster: detailed route of run 36's global route through ``make``, then the repair on the routed database, which did not finish (RSZ-3006 in the first attempt, the incremental global route on stock settings in the second, and in the third an incremental global route still running after 1 hour 52 minutes; see the cluster back-end record, Ninth pass)
     - tile +17.0 (func, SS, ``signoff``); cluster -208.5 before repair (func, SS, extracted), -62.4 after the func session's setup repair
     - not read
     - tile +9.8 (FF, ``signoff``); cluster -133.1 before repair (func, FF, extracted)
     - 0 (global route)
     - tile 0 judged markers (``signoff`` drc); cluster 0 router violations after 22 passes in 3 hours 45 minutes
     - 501.768 x 346.14 um
     - ``45a7e97``; tile SIGNOFF PASS, 29 checks; cluster route peak 33.3 GB on 14 threads
   * - 38
     - cluster
     - floorplan to global route on a scratch build, AXI4 pins on every third M5 track (0.288 um)
     - -104.8 (global route, flow mode, SS)
     - not read
     - -5.5 (global route, flow mode, SS)
     - 0 (global route)
     - not routed
     - 501.768 x 346.14 um; global route 1,670,536 um
     - branch of ``45a7e97``, 3 cores beside run 37; densest 10 um square of M2 to M4 guide 7,357 um, in the control box (run 36: 7,017)
   * - 39
     - cluster
     - as run 38, with the control and loader boxes at half the strip's fill
     - -111.8 (global route, flow mode, SS); -60.7 at placement
     - not read
     - -18.9 (global route, flow mode, SS)
     - 0 (global route)
     - not routed
     - 501.768 x 346.14 um; global route 1,625,138 um
     - densest 10 um square of M2 to M4 guide 6,237 um; strip registers -38.8 to +133.0 ps around the tile registers' mean at SS (run 36: -41.5 to +49.0), so the region balance needs work before this floorplan is routed
   * - 40
     - cluster
     - floorplan to global route through ``make`` at ``a593884`` (the floorplan of run 39 on the main branch)
     - -111.1 (global route, flow mode, SS); with the chain-end constraints of ``ffe1261`` read on the same database, -111.1 at ``s_axil_phase`` alone and -17.4 at the next endpoint
     - not read
     - -18.6 (global route, flow mode, SS)
     - 0 (global route)
     - not routed
     - 501.768 x 346.14 um; global route 1,625,138 um, as run 39
     - memory core's third quarter 831 of the core's clock pins, registers +44.5 to +133.0 ps from the tile registers' mean at SS, latest at 630.2 ps against 600; after run 39's tree stage 19 of its 22 failing endpoints were the chain ends' half-cycle hop to ``scan_out`` (see the cluster back-end record, Tenth pass)
   * - 41
     - cluster
     - floorplan to global route through ``make`` at ``635bc27`` (chain-end constraints, memory core in quarters of equal clock load), then its detailed route
     - -36.1 after the tree stage's repair (func, SS, placement); -42.1 (global route, flow mode, SS)
     - not read
     - -3.7 (global route, flow mode, SS); tree stage -338.0 (shift, FF) and -423.1 (shift, SS) at the link inputs on phases 1 to 3
     - 0 (global route)
     - 0 router violations after 9 passes in 3 hours 50 minutes (45,384, 8,336 and 5,896 after the first three; run 37: 54,798, 11,882 and 9,594)
     - 501.768 x 346.14 um; global route 1,622,256 um
     - strip registers -20.9 to +70.5 ps from the tile registers' mean at SS, latest at 567.7 ps (its tree stage, as tree trial 9); global route's worst endpoints at the vector-store step counters (-42.0), ``m_axi_arready`` (-33.8) and ``s_axil_phase`` (-18.2), 22 in all; route peak 35.9 GB on 14 threads; not yet extracted or repaired
   * - 42
     - tile
     - full ``signoff`` run with ``--record`` (``-j 1``) on run 37's tile, at ``b97a5ce``, whose tile stages match run 37's
     - +17.0 (func, SS, ``signoff``)
     - 0
     - +9.8 (FF, ``signoff``)
     - not read
     - 0 judged markers (``signoff`` drc)
     - 113.94 um square; routed wire 159,208 um
     - SIGNOFF PASS, 28 checks passed; 56 minutes; figures in ``runs/signoff.csv``, which until then held run 31's
   * - 43
     - cluster
     - repair on run 41's routed database through ``make`` at ``56219e1`` and ``adb71b2`` (func at SS and FF, then shift at SS and FF with the detailed route), then fill
     - func -101.5 before the repair (SS, extracted, tree nets renamed), +1.5 after the setup repair (estimate)
     - not read
     - func FF -100.9 before, +5.0 after the hold repair; shift SS -395.6 and FF -315.8 at the link inputs on phases 1 to 3, left alone
     - 0 (incremental global routes)
     - detailed route of the repair lost unfinished with its machine (func session's first route: 45,220 violations after its first pass, 33 minutes)
     - 501.768 x 346.14 um; 837 + 547 buffers in func, 441 in shift
     - 62 tree nets renamed apart from their buffers (their parasitics were dropped before); ``s_axil_phase`` driven from its register through one inverter; DRT-1231 at ``loader_address[37]``'s ``SI`` at 80% of the first pass in both routes, passed after its net's wires were taken off; the shift session's route was in its second pass when the machine was replaced, and its database, the final stage and the ``signoff`` run were lost (see the cluster back-end record, Eleventh and Twelfth passes; run 44 showed that a restarted route keeps routed wires)
   * - 44
     - tile
     - synthesis to final and views through ``make`` from an empty build folder on a new machine at ``daa5f30``, then a full ``signoff`` run with ``--record`` (``-j 4``)
     - +17.6 (func, SS, ``signoff``)
     - 0
     - +10.3 (FF, ``signoff``)
     - not read
     - 0 judged markers (``signoff`` drc)
     - 113.94 um square; routed wire 159,228 um
     - SIGNOFF PASS, 28 checks passed, in 21 minutes; build 27 minutes; every own check and bad-input check passed; not bit-identical with run 37's tile (same files, other machine); figures in ``runs/signoff.csv``; a restart of the router on the routed tile kept its wires and left 197 clock-pin spacing markers (see the tile back-end record)
   * - 45
     - cluster
     - synthesis to detailed route through ``make`` from the empty build folder of run 44 at ``daa5f30``
     - -36.1 after the tree stage's repair (func, SS, placement); -35.4 (global route, flow mode, SS)
     - not read
     - -3.5 (global route, flow mode, SS); tree stage -339.1 (shift and capture, FF) and -424.6 (SS) at the link inputs on phases 1 to 3
     - 0 (global route)
     - 46,379, 8,272, 6,038, 267 and 63 router violations after the first five passes (run 41: 45,384, 8,336 and 5,896 after three); the sixth pass was still running when recorded
     - 501.768 x 346.14 um
     - global route 71 minutes after the build started, tile included; route peak 36.4 GB on 14 threads; no repair, final stage or ``signoff`` run (see the cluster back-end record, Twelfth pass)
   * - 46
     - tile
     - synthesis to final and views through ``make`` from an empty build folder on another new machine at ``823e506``, views again at ``7ab80e6`` with ``scan_en`` free, then a full ``signoff`` run with ``--record`` (``-j 4``) at ``7ab80e6``
     - +16.5 (func, SS, ``signoff``)
     - 0
     - +9.8 (FF, ``signoff``)
     - not read
     - 0 judged markers (``signoff`` drc)
     - 113.94 um square; routed wire 159,180 um
     - SIGNOFF PASS, 28 checks passed, in 22 minutes; build 30 minutes; every own check passed; not bit-identical with run 44's tile (same files, other machine); the SS view's ``scan_en`` arcs: setup 274.8/258.8 ps, hold 84.4/103.6 ps (see the tile back-end record)
   * - 47
     - cluster
     - synthesis to scan stitch with the edge link inputs ANDed with ``test_mode`` low (not committed), stopped in the tree stage
     - not read
     - not read
     - not read
     - not read
     - not reached
     - 501.768 x 346.14 um
     - stopped when the review of the isolation showed 15 to 34 ps of lost functional setup on every edge link and no test of the wires between clusters (design review rows 45 and 46); isolation not built
   * - 48
     - cluster
     - synthesis to global route through ``make`` at ``7ab80e6`` beside run 46's tile (capture with the scan enable free, tile views with ``scan_en`` arcs)
     - -36.1 after the tree stage's repair (func, SS, placement); -42.2 (global route, flow mode, SS)
     - not read
     - -2.4 (global route, flow mode, SS); tree stage -423.8 (SS) and -339.3 (FF) at the 790 link inputs on phases 1 to 3 in shift and capture; flat capture on the global-route estimate -45.7 (SS) and -25.3 (FF) at AXI4-Lite registers
     - 0 (global route)
     - not routed in detail
     - 501.768 x 346.14 um
     - 47 minutes to the global route; scan enable in capture on the global-route estimate, flat, 58,203 SE pins: setup +1,960.4 ps (SS) and +3,068.3 ps (FF), hold +4,391.2 ps and +4,638.4 ps; not repaired or signed off (see the cluster back-end record, Thirteenth pass); its detailed route was started later and stopped in its second pass (45,586 violations after the first), when the stream ports' link side moved to the column clocks
   * - 49
     - cluster
     - synthesis to global route through ``make`` with the link side of each stream port on its column's clock (stitched ahead of its lower tile, stream regions fed from the column multiplexers, strip trunk removed), beside a tile rebuilt from its scan stitch; tree stage run twice, with the stream regions aimed 10 and then 20 ps after the tile registers' mean
     - -11.1 (first tree stage) and +5.6 (second) after the tree stage's repair (func, SS, placement); -35.6 (global route, flow mode, SS)
     - not read
     - -5.1 (global route, flow mode, SS); second tree stage, hold sessions: shift +10.0 (SS), capture +11.1 (SS) and +7.7 (FF), func +7.4 (SS) and +10.0 (FF); shift at FF +10.0 on the final tree database (0 endpoints below 0); first tree stage: -5.0 at the upper tile (1,3)'s east and north inputs in shift at FF, 42 endpoints
     - 0 (global route)
     - detailed route started at 22:20 UTC: 45,193, 8,665, 6,160, 278, 108 and 100 router violations after its first six passes (run 41: 45,384, 8,336 and 5,896 after three), 57 at 01:56 UTC, then lost with its session; run 50 routed it again
     - 501.768 x 346.14 um; global route 1,615,068 um; chain wire 70,411 um (run 48: 65,245)
     - stream regions at FF +12.8, +14.1, +16.9 and +18.2 ps from the tile registers' mean (window -10 to +30); tile clock pins 263.2 to 280.2 ps at SS; 474 lockup latches where chains change clock; the rebuilt tile's GDS was not streamed again until run 52 (see the cluster back-end record, Fourteenth pass)
   * - 50
     - cluster
     - run 49's global route routed in detail through ``make`` (30 passes, 3 hours 50 minutes on 14 threads), then the final stage in a scratch build folder without the repair on the routed database, with the tree's 71 nets renamed apart from their buffers by hand; ``signoff`` slack, clocks and electrical
     - -26.2 (``signoff`` setup/func/SS, 18 endpoints); -15.7 at ``s_axil_phase`` (output setup)
     - -190.1 (``signoff`` setup/func/SS)
     - ``signoff``: func -5.2 (SS), -14.7 (TT), -20.8 (FF, 103 endpoints); shift and capture -6.6 (SS, 4 endpoints), -3.8 (TT), -6.5 (FF, 48 endpoints), output -2.6 at ``link_north0_vec_credit_out`` (FF); the link inputs on phases 1 to 3 pass; flat check -3.9 (SS) and -30.0 (FF) in shift and capture at tile (0,3)'s east input
     - 0 (global route)
     - 54 router violations after 30 passes (100 after the sixth), 47 on M6 at the lower tiles' edges; ``signoff``: 0 judged drc markers in 357 windows (GDS without fill), routing 54 markers and 25 shorts, lvs 2 shorts
     - 501.768 x 346.14 um
     - not repaired after routing; electrical: 986 pins over the slew limit at SS and 4 over capacitance; scan enable in capture, flat on the routed wires: setup +2,236.5 ps (SS) and +3,108.0 ps (FF), hold +4,372.9 and +4,626.3 ps; clocks: port skew passes, tree fails (``test_clk`` drives the test controller's 5 registers with no buffer), clock slew 79.9 ps at 2 pins at TT; the final stage's Vt swap ran on tree nets without parasitics (see the cluster back-end record, Fifteenth pass)
   * - 51
     - cluster
     - repair on run 50's routed database through ``make`` (func, shift and capture sessions at SS and FF, 25 minutes), then its detailed route, stopped
     - -111.8 before the repair (func, SS, flow mode, extracted wires); -10.1 at ``s_axil_phase`` after the func session's setup repair, before its port driver moved (estimate, new nets on global routes)
     - not read
     - before the repair (flow mode): func -97.7 (SS) and -100.0 (FF), shift -18.0 (SS) and -31.0 (FF), capture +9.5 (SS) and -3.0 (FF); +5.0 after each session's hold repair (estimate, 899, 391 and 9 hold buffers)
     - 0 (incremental global routes of the three sessions)
     - route stopped three times with DRT-1231 (north pins of tiles (0,1) and (0,2), then the SE pins of two strip registers in passes 1 and 3); 45,112 and 24,621 violations after the two passes of its second attempt; stopped in the pin access of its third
     - 501.768 x 346.14 um
     - no repaired database; func session: 318 cells resized and 728 buffers for slew and capacitance; the repair's route now starts from the global routes (see the cluster back-end record, Sixteenth pass)
   * - 52
     - tile
     - run 49's rebuilt tile, its GDS streamed again by ``make``, then a full ``signoff`` run with ``--record`` (``-j 2``) at ``1760126``
     - +16.1 (func, SS, ``signoff``)
     - 0
     - +9.8 (FF, ``signoff``)
     - not read
     - 0 judged markers (``signoff`` drc)
     - 113.94 um square; routed wire 159,244 um
     - SIGNOFF PASS, 28 checks passed, in 37 minutes; every own check passed; the first ``signoff`` run on this build folder failed lvs on run 46's GDS, which had not been streamed again (see the tile back-end record)
   * - 53
     - cluster
     - repair on run 50's routed database through ``make`` (func, shift and capture sessions at SS and FF, the first with a buffer on ``test_clk``), then a route of every signal net from its global route in the last session's process, stopped by the machine's memory
     - -111.8 before the repair (func, SS, flow mode, extracted wires)
     - not read
     - before the repair (flow mode): func -97.7 (SS) and -100.0 (FF), shift -18.0 (SS) and -31.0 (FF), capture +9.5 (SS) and -3.0 (FF)
     - 0 (incremental global routes of the three sessions)
     - 49,323, 9,893, 7,402 and 402 router violations after the first four passes, 51 after the ninth; stopped at the start of the tenth at 47 GB, 2 hours 31 minutes into the route
     - 501.768 x 346.14 um
     - no repaired database; the route now runs in a process of its own and stops after ten passes; the causes of run 50's 54 markers were found in the strip's M5 and M7 straps, and the final stage now clears them (see the cluster back-end record, Seventeenth pass)
   * - 54
     - cluster
     - repair on run 50's routed database through ``make`` (func, shift and capture sessions at SS and FF), its route in a process of its own (11 passes, 2 hours 13 minutes on 14 threads, peak 44.1 GB), fill, then the final stage with the route fixes and the Vt swap; ``signoff`` slack, electrical, parasitics, corners, placement, grid and lvs
     - +12.0 (``signoff`` setup/func/SS)
     - 0
     - ``signoff``: every setup and hold item passes (func, shift and capture hold +14.2 at SS, +9.6 at TT, +4.0 at FF); output hold -2.6 at ``link_north0_vec_credit_out`` (shift and capture, FF)
     - 0 (incremental global routes of the three sessions)
     - 26 router violations after the last pass, none between the rows; the final stage straightened 57 links, cut 24 straps and moved 2 of 4 crossings; ``signoff`` routing 20 markers and 1 short, lvs 1 short (VDD to ``net3994``)
     - 501.768 x 346.14 um
     - first repaired and routed cluster database; electrical: 42 pins over slew at SS (clock multiplexer inputs), capacitance passes; grid: 162 supply pins of 81 dont-touch tree buffers on no net; Vt swap 298 cells; flat check: scan enable in capture setup +2,188.1 ps (SS) and +3,053.3 ps (FF), hold -30.5 ps at FF in shift and capture at tile (0,3)'s east input, func setup -2.6 ps and hold -19.2 ps at SS (see the cluster back-end record, Seventeenth pass)
