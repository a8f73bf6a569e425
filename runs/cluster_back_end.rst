Cluster back end
================

Clock tree
----------

The first cluster tree (run 15 of the run table, recorded with the cluster
placement) put the tile clock pins at 565 to 783 ps, the ``clk`` registers
at 740 ps and ``clk_ctrl`` at 1,336 ps. Four tree variants were then built
on that stitched placement, in ``func`` at SS with the routed tile's views,
and stopped before timing repair. The figures below are the registers'
clock latency (the mean of early and late, as sign-off reads it) and the
late arrival at each tile clock pin.

.. list-table::
   :header-rows: 1

   * - variant
     - ``clk`` registers, 10th / 50th / 90th percentile and latest (ps)
     - ``clk_ctrl`` registers, earliest and latest (ps)
     - tile clock pins (ps)
   * - A: trunk for the column multiplexers, divider at the root,
       ``-no_insertion_delay``
     - 423 / 549 / 585, 658
     - 542, 756
     - 278 to 413
   * - B: as A, gated branches balanced (builder's default)
     - 576 / 599 / 622, 662
     - 704, 757
     - 354 to 490
   * - C: as B, multiplexers sized to AO22x2, a buffer behind the shared
       and control multiplexers, each tile pin delayed to the latest
     - 628 / 652 / 682, 711
     - 632, 673
     - 574 to 605
   * - D: as B, multiplexers and the divider's buffer sized up, each tile
       pin delayed to the latest
     - 517 / 540 / 563, 603
     - 589, 643
     - 334 to 366

Without the builder's balancing of the gated branches (A), the latest
register came no earlier and the spread between the 10th and 90th
percentiles grew from 46 to 162 ps, so the balancing stays. In B the
shared multiplexer, an AO22x1, took 103 ps to drive the wire to the root
of the shared tree, with 246 ps of slew. A buffer beside it (C) made the
builder balance the registers with 13 more delay buffers, about 270 ps,
so the flow sizes the multiplexers up and lets them drive the roots (D).

.. code-block:: text

   cts: tile pins 267.1 ps (201.9 to 330.2), registers 539.7 ps, latest tile early by -5.5 ps
   cts: 0 delay cells on the trunk
   cts: tile pins 324.1 ps (312.8 to 343.3), registers 539.7 ps

In D the tile registers, which clock 214.9 ps after the tile's pin (mean at
SS of the routed tile), meet the shared logic's mean within a few ps, so
the trunk needs no delay and each tile pin gets up to four delay cells to
match the latest tile. The plan's 270 ps to a tile pin is missed by up to
96 ps, because the shared logic's own tree already takes 540 ps to the
middle of its registers. ``clk_ctrl`` stays within its 700 ps, and the
latest ``clk`` register is 3 ps over the 600 ps limit. Variant D is the
flow's tree.
