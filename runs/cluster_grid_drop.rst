Cluster grid drop at the estimated current
==========================================

The cluster grid was judged on its own before any cell of the strip was
placed, and the run was repeated on the current floorplan with the same
result. ``make ir-grid-cluster`` reads the floorplan database with the grid
built, gives each of the eight tiles its share of the estimated power and
feeds each rail from its bumps. The estimate is the specification's power
density of 1.5 W/mm2 over the tile's area, raised by the 1.25 margin of the
drop target, so each tile draws 24.3 mW and the cluster 195 mW. The strip
carries no current in this run, and the tile's own drop is not included.

The tool reported:

.. code-block:: text

   ir_grid: 8 tiles at 24.3 mW each
   Net              : VDD
   Total power      : 1.95e-01 W
   Worstcase IR drop: 7.68e-03 V
   Percentage drop  : 1.22 %
   Net              : VSS
   Worstcase IR drop: 7.79e-03 V
   Percentage drop  : 1.24 %

Result
------

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of the cluster grid
   * - VDD
     - 7.68 mV (1.22%)
     - 2.0%
   * - VSS
     - 7.79 mV (1.24%)
     - 2.0%

Both rails stay within the cluster's share with at least 0.76% to spare, so the
mesh of M8 and M9 straps at a fifth of the bump pitch was kept, and no
strap was widened.

What was not checked
--------------------

The figure is an estimate. It rests on the planned power density rather
than on the placed cells' switching, and the strip's own current, which
with about 79,000 cells is no longer small, is left out. Note that the
tiles are loaded as whole macros, so the current enters at their M6 pins
rather than where the SRAMs sit. The shift drop under the stagger was not
run.
