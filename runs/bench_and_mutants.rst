Testbench and mutants
=====================

``make bench-tile bench-cluster`` ran ``signoff`` with ``--only
lock,design,bench,mutants -j 4`` on both levels, with the RTL and bench of
commit ``ca37d8c``. The tile is tested where it stands, as the eight
``u_tile_R_C`` instances of the cluster bench.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 1338 s
   figures: bench_lane_ops_per_cycle=7.792 bench_lanes=1 bench_cycles=17549
            bench_read_stream_per_cycle=1 bench_map_memory_per_cycle=1 bench_map_link_per_cycle=1

.. list-table::
   :header-rows: 1

   * - level
     - all modules, caught of 30 (bar 26)
     - control logic, caught of 20 (bar 14)
   * - cluster, first run (bench of ``45bfc84``)
     - 19
     - 13
   * - cluster
     - 26
     - 19
   * - tile
     - 27
     - 15

The first cluster run failed both bars. Its survivors sat in single
instances (the NaN flag of one tile's multiplier, one tile's read generator,
one stream port's gather pop), while the directed runs exercised each
function on one tile or port. The bench now runs the FMUL specials and
MIN/MAX on the lower tiles as well, three-level counters, counts of 0 and
token back-pressure on several tiles, and gathers and scalar loads with high
base addresses on every port. Each of 13 survivors, inserted by hand into a
copy of the RTL, then failed a run.

Survivors that remain in the cluster draw, and why no test catches them:

- ``s_axil_bresp`` reset value: the specification does not say what BRESP
  holds while BVALID is low, so no run checks it.
- The up-hold counter of an internal link in tile (1,2): both sides leave
  reset together, so the later side sets the link state.
- ``full`` of a compute operand FIFO in tile (0,1): credits keep that FIFO
  from ever filling.
- ``control_stop_held`` and ``load_busy_transfer``: they change only which
  AXI4-Lite transfer is dropped in the reset window, or the state before the
  first update.

The workload measures 7.792 lane operations per cycle of a peak of 8
(97.4%), against the goal of 7.0. All 12 runs take 8.9 s of simulation
together. Coverage and gate-level simulation were not run.
