Tile placement with timing repair
=================================

The tile (``LANES`` = 1, 113.94 um square) was placed through
``make place-tile`` with the current RTL, in which a link sender takes a
sent flit off its credits one cycle late, from its registered valid. No
link input reaches a credit counter any more. Placement is timing-driven and
routability-driven at a density of 0.62, and timing is read at SS
(0.63 V, 100 C) in the ``flow`` mode with scan flip-flops, derates and
33 ps of setup uncertainty. Clocks are ideal.

Cause
-----

The previous placement had no timing repair at all, and 60 endpoints
failed. Every one of them lay on a path from a link input, with its 640 ps
outside the tile, through the FIFO bypass, route select and credit check
into a switch output register. These paths were mapped mostly in RVT.

.. code-block:: text

   report: setup_wns_ps                 -117.3
   report: failing_endpoints_ports      14
   report: failing_endpoints_u_switch   46
   report: worst_input_to_reg_ps        -117.3  west_vec_valid_in -> south_vec_valid_out$_SDFF_PP0_/D

With the current RTL the paths are shorter, but global placement still
left 74 endpoints failing, the worst again into ``south_vec_valid_out``.

Fix
---

``repair_design`` and ``repair_timing -setup`` now run after global
placement and before legalization, with the setup margin pinned at 20 ps
so that legalization and the clock tree have some slack to take. The
repair mostly swapped the threshold voltage of cells on the switch paths:

.. code-block:: text

   worst slack max -86.0
   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [INFO RSZ-0051] Resized 92 instances: 14 up, 0 up match, 0 down, 78 VT
   [INFO RSZ-0040] Inserted 5 buffers.
   worst slack max 20.0

The floorplan and the pins were left as they were. With the repair, the
switch paths close without moving the output registers, and the picture
(``rdc_tile_placed.png``) shows the switch and compute logic across the
middle of the tile between the SRAM pairs, with the link pins at the
middle of each edge.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS
     - -117.3 ps
     - +17.2 ps
   * - setup TNS
     - -1,761.7 ps
     - 0
   * - failing endpoints
     - 60 (14 ports, 46 ``u_switch``)
     - 0
   * - hold WNS, ideal clocks
     - not timed
     - +38.9 ps
   * - cells
     - 31,576
     - 31,363
   * - utilization
     - 51.7%
     - 51.6%
   * - LVT, RVT, SLVT
     - 40.4%, 53.9%, 5.7%
     - 39.9%, 54.1%, 6.0%
   * - global route overflow
     - 0
     - 0

The three worst paths after repair are one of each kind:

.. code-block:: text

   report: worst_reg_to_reg_ps          17.2  u_compute.g_lane[0].u_lane.select_partial1$_DFF_P_/QN -> u_compute.g_lane[0].u_lane.u_accumulate.total[25]$_DFF_P_/D
   report: worst_input_to_reg_ps        19.2  north_ctl_valid_in -> u_switch.g_link[0].u_ctl_receiver.read_index[1]$_SDFFE_PP0P_/D
   report: worst_reg_to_output_ps       166.3  north_vec_valid_out$_SDFF_PP0_/QN -> north_vec_valid_out

What was not checked
--------------------

The tile has no clock tree yet, so the slack above counts no skew, and the
clock gates are timed as ideal. The scan chains are not stitched, and hold
in shift was not run. Routing was only estimated by a short global route.
