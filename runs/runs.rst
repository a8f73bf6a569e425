Implementation runs
===================

Every run below was made with the project's own flow in OpenROAD 26Q2 at
SS (0.63 V, 100 C), in the ``flow`` mode of the constraints, with scan
flip-flops, clock gates, 5% derates and 33 ps of setup uncertainty. No
run has a clock tree, so clocks are ideal and hold is read without skew.
Overflow is that of the short global route in the placement report. No run
has been routed in detail, so there is no DRC count yet.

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
