Tile back end
=============

The tile was taken from placement to GDS with the flow of commit
``588c4f0`` (``make final-tile``): scan stitching, the clock tree with timing
repair at SS and FF, global routing with a second repair, detailed routing,
fill, extraction and the GDS stream. Every figure below is from that run
unless a line says otherwise.

Scan stitching
--------------

The 3,831 scan flip-flops form 8 chains in horizontal bands matched to the
scan pins, each chain ending in a ``DLLx1`` lockup latch beside its
``scan_out`` pin:

.. code-block:: text

   stitch_scan: chain lengths 478 to 479, spread 0.21%, 7302 um of chain wire in all
   scan_map: chain 7: scan_in[7] to scan_out[7], 478 registers, 1 lockup latch, shift clocks clk, scan_out true

Before stitching, each scan input now loops on its own flip-flop's output.
The first placement of this session still had a tie cell on every scan
input (3,839 of them, about a tenth of the placed cell area), which
stitching then removed.

The lockup latch opens at the falling edge, so in ``func`` the bit leaves
about half a cycle late. At the tile's first stitch the ``scan_out`` path
missed its 500 ps output budget by 63.4 ps. The constraints now give
``scan_out`` 300 ps outside and ``scan_in`` 700 ps, the two halves of the
hop from one tile's latch to the next tile's first flip-flop.

Clock tree
----------

The first clock tree stopped because the builder chose a dummy-load cell
that is barred from use (``CTS-0118``), so dummy loads are now left out. The
eight SRAM clock pins are taken off the net before the tree is built and
hung on the leaf net of the nearest register on the ungated tree afterwards,
so that they join the register tree instead of a macro tree of their own:

.. code-block:: text

   cts: 8 macro clock pins held off the tree
   cts: u_memory.u_bank0_buffer0.u_macro clocked from clknet_leaf_151_clk_regs, 1.9 um away
     161.2 setup skew
   worst slack max -89.4
   worst slack min -39.1
   [INFO RSZ-0032] Inserted 1385 hold buffers.
   worst slack max 1.4
   worst slack min 13.8

The 161 ps of skew is that between the clock gates' enable pins (early,
about 134 ps) and the latest registers (263 ps). Most of the 1,385 hold
buffers sit on scan paths between neighbouring flip-flops.

Routing
-------

Global routing read 30 ps worse than the placement estimate, and the
second repair brought it back to -4.1 ps. Detailed routing took 42 minutes
on 8 threads and ended clean:

.. code-block:: text

   Total          1363174        270329           19.83%             0 /  0 /  0
   worst slack max -4.1
   worst slack min 8.0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 160703 um.
   [INFO DPL-0001] Placed 43865 filler instances.

The first detailed route of the session (on a tile without stitched
chains) was lost after 35 minutes, because ``filler_placement`` found no
fill cell for the RVT rows (``DPL-0050``). Fill now comes in all three
flavours, and the routed database is written before fill.

Extracted timing
----------------

With the extracted parasitics (``flow/final.tcl``, both corners in one
session) the tile reads +70.8 ps of setup slack and -13.4 ps of hold
slack. The hold miss is left for sign-off to judge and for an ECO
stage on the routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement (ideal clocks, SS)
     - +17.2
     - +38.9
     - before stitching
   * - clock tree, after repair
     - +1.4
     - +13.8
     - SS and FF
   * - global route, after repair
     - -4.1
     - +8.0
     - global-route parasitics
   * - final, extracted
     - +70.8
     - -13.4
     - SS and FF, one session

Second pass
-----------

.. image:: rdc_tile_routed.png

The picture of the routed tile is drawn by ``scripts/layout_image.py`` from
the final DEF of this pass.

The tile was built again from its clock tree with the flow of commit
``244f19c`` (``make final-tile views-tile``), after the first full sign-off
run had found 20 clock pins at 93.8 ps of slew at TT and 33 scan-enable
pins over the fast corner's slew limit. The clock pins were not behind
clock gates, as first thought, but on the register leaf ``clknet_leaf_95``,
where two SRAM clock pins had been hung beside 20 registers. Each SRAM now
gets a leaf buffer of its own, of the same cell and fed from the same net as
its nearest register's leaf buffer, and the repair at global route keeps a
15% slew and capacitance margin.

.. code-block:: text

   cts: u_memory.u_bank1_buffer0.u_macro clocked from its own buffer beside clkbuf_leaf_95_clk_regs, 2.1 um away
   [INFO RSZ-0032] Inserted 1290 hold buffers.
   worst slack max 2.7
   worst slack min 13.5
   [INFO DRT-0199]   Number of violations = 0.
   check_clock_tree: PASS insertion SS 247.2, TT 182.3, FF 145.9 ps, at most 280, from extracted wires from build/rdc_tile/final/rdc_tile.spef

The full ``signoff run signoff/rdc_tile.toml -j 4 --record`` on this tile
passed 23 checks. The clock-slew and electrical items passed and only
failed because their rows were still in ``signoff/pending``, which have
since been removed. One setup endpoint misses:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 446 s
           fail setup/func/SS: -0.00154 ns (at least 0), north_vec_data_in[26] to south_vec_data_out[26]$_DFFE_PP_/D; 1 of 8032 endpoints miss, by 0.00154 ns in all
   SIGNOFF FAIL rdc_tile (not signed off): 23 passed; failed: slack, clocks, electrical; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The miss is an input link path behind two hold buffers, which the repair at
global route left at -2.7 ps. It is listed in ``signoff/pending``. A Vt swap
on the routed database would mend it without new wiring, but it would also
change the tile's views, which the cluster's placement and tree of this
session already read, so it was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``588c4f0``)
     - second pass (``244f19c``)
   * - insertion at SS, own check
     - 280.6 ps
     - 247.2 ps
   * - clock slew at TT
     - 93.8 ps at 20 pins
     - within 60 ps
   * - hold buffers after the tree
     - 1,385
     - 1,290
   * - setup at global route, after repair
     - -4.1 ps
     - -2.7 ps
   * - sign-off setup, func, SS
     - +7.3 ps
     - -1.5 ps
   * - sign-off hold
     - +0.9 ps
     - +7.6 ps
   * - router violations
     - 0
     - 0

The register mean latency at SS is 214.9 ps (earliest 176.4, latest
239.9), read with sign-off's own averaging on the extracted tile. The
cluster's tree takes it as the delay from a tile's clock pin to its
registers.

What was not checked
--------------------

The extracted figures come from one OpenROAD session with both corners
loaded, which is not how sign-off times the tile, and the views written
from this tile are the ones the cluster now reads.

Third pass
----------

The tile was rebuilt from synthesis of the current RTL by ``make signoff``
from an empty build folder (commits ``7ceb7f2`` to ``97819bc``, with the
Vt swap of ``flow/eco.tcl`` added before the final views). The repair on
the global route now aims 15 ps past zero, because the second pass lost
6.5 ps from the global route to extraction at one input.

.. code-block:: text

   worst slack max -86.8          (global route, before repair)
   worst slack max 3.8            (after repair)
   worst slack min 11.8
   [INFO DRT-0199]   Number of violations = 8174.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (ninth pass, 25 minutes on 12 threads)
   eco: before  setup 15.6 ps, hold SS 28.3 ps, hold FF 9.6 ps
   eco: 0 cells swapped in all

The swap found no path within its 10 ps margin, so the final database is
the routed one. The own checks of this build:

.. code-block:: text

   check_floorplan: utilization 52.2% of the core, 44022 fill and decap cells left out
   check_vt_mix: PASS SLVT 9.1% of 27712 logic cells, at most 32%
   check_clock_tree: PASS insertion SS 246.5, TT 182.5, FF 146.6 ps, at most 280
   check_shift_ir: PASS worst drop VDD 0.074%, VSS 0.070%, at most 3.0%
   run_scan: PASS rdc_tile: 8 chains, 3961 bits at scan_out and 3831 registers checked

The first ``signoff`` run of this build, from ``make signoff``, failed
only its slack check, on the pending row of the second pass's 1.5 ps miss,
under which nothing failed any more. With the row removed, the full run
``signoff run signoff/rdc_tile.toml -j 2 --record`` ended:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3608 s
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS rdc_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (``244f19c``)
     - third pass
   * - sign-off setup, func, SS
     - -1.5 ps
     - +16.3 ps
   * - sign-off hold, FF
     - +7.6 ps
     - +9.6 ps
   * - register mean latency, SS
     - 214.9 ps
     - 213.0 ps
   * - clock skew
     - not recorded
     - 38.4 ps
   * - static IR drop (``signoff`` ir)
     - not recorded
     - 0.37%
   * - SLVT share
     - 7.3%
     - 9.1%
   * - router violations
     - 0
     - 0

Shift timing behind clock gates
-------------------------------

The shift mode's case of 1 on ``scan_en`` reached the ``SE`` pins of the
tile's clock gates, and the kit's ``ICGx1`` then passes only the falling
clock edge in the timer (the cluster back-end record, Eighth pass, gives
the arcs). Read on run 31's final tile in the shift mode at FF, 2,920 of
the 3,831 scan inputs had a hold path; the other 911, behind clock gates,
were not judged by the sign-off run. The case now goes on the scan
flip-flops' ``SE`` pins instead of the port, and all 3,831 are timed. The
``signoff`` timing checks, run alone on the same final tile with the new
constraints (``tile-shift-fix``, ``--only slack,clocks,sdc,constrained,exceptions,corners``),
pass with the same figures: shift hold +26.8 ps at SS and +9.8 ps at FF,
setup +7,847.8 ps at SS, 25,094 timed endpoints against 25,068. The flow
times the tile in its own mode, where ``scan_en`` is free, so its shift
paths had been repaired all along. The full sign-off run was not repeated.

Full sign-off with the new shift case (run 37)
----------------------------------------------

The full ``signoff run signoff/rdc_tile.toml -j 4`` was run on the tile
that ``make`` had built from the files of ``45a7e97`` (run 36's tile; no
tile input has changed since ``ac71315``), with the scan-enable case on the
scan flip-flops' ``SE`` pins. It ended in SIGNOFF PASS, 29 checks passed
(frozen, antenna, rebuilt, levels and faults not applicable), in 2,972 s
beside the cluster's detailed route, so its times are not the tile's own.
Its figures: func setup +17.0 ps at SS, hold +9.8 ps at FF (every mode),
shift and capture setup +7,847.8 ps at SS, 25,094 timed endpoints, clock
skew 38.0 ps, port skew 25.2 ps, clock slew 28.4 ps at TT, 0 judged DRC
markers, static drop 0.365% at 40.59 mW. The own checks of ``make
checks-tile`` passed in the same run: floorplan, SLVT 9.1% of 27,712 logic
cells, insertion delay 246.6 ps (SS), 182.6 (TT) and 146.5 (FF) against 280,
shift IR drop 0.074% (VDD) and 0.070% (VSS), and the shift simulation. The
run was made without ``--record``, so ``runs/signoff.csv`` still holds the
figures of run 31.

Rebuild on a new machine (run 44)
---------------------------------

The build folder of the earlier runs was lost with its machine. On the new
machine, ``make`` rebuilt the tile from the committed files of ``daa5f30``
into an empty build folder (synthesis at 17:44, views written at 18:11
UTC, 27 minutes, the detailed route 16 minutes of it on 12 threads), and
``make signoff-tile SIGNOFF_FLAGS=--record`` then ran the full sign-off run
(``-j 4``, 21 minutes, beside the cluster's tree stage):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 598 s
   PASS  clocks       15 of 15 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1238 s
   SIGNOFF PASS rdc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 42 (run 37's tile)
     - run 44 (rebuilt)
   * - func setup at SS
     - +17.0 ps
     - +17.6 ps
   * - hold at FF
     - +9.8 ps
     - +10.3 ps
   * - routed wire
     - 159,208 um
     - 159,228 um
   * - power at the workload
     - 40.589 mW
     - 40.591 mW
   * - port skew at SS
     - 25.2 ps
     - 25.5 ps
   * - clock slew at TT
     - 28.4 ps
     - 29.1 ps
   * - static drop, VDD and VSS
     - 0.353% and 0.365%
     - 0.353% and 0.365%

No tile input has changed since ``ac71315``, so the two tiles come from the
same files on two machines at the same thread counts; they are not
bit-identical, and the cause was not looked into. ``runs/signoff.csv``
now holds run 44's figures. In the same build, ``make checks-tile`` passed
every own check (floorplan, SLVT share, insertion delay 247.2 ps at SS,
183.1 at TT and 147.0 at FF against 280, shift IR drop 0.074% and 0.070%,
shift simulation of 3,961 bits through all 8 chains), ``make checks-bad``
saw every own check fail on its bad input, and ``make handoff-tile`` built
the tile's hand-off views. The regenerated scan map differs from the
committed one only in its header's database hash.

Restarting the detailed router on a routed tile (run 44)
---------------------------------------------------------

Whether the installed router keeps a routed database's wires decides what
a route after a repair costs. The tile's routed database (before fill) was
read again and routed with no change at all, on 4 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 197.
   experiment: 197 violations after one pass, 791 s

All 197 markers are metal spacing on M1 and M2 at the pins of clock nets
(clock gate outputs and the first tree level's nets) against the supply
rails, where the first route had ended with none. The same read with the
wires of 40 nets taken off gave 269 after the first pass. The first pass
of the empty database left 8,231 (5 minutes on 12 threads). So the router
keeps the wires of routed nets and routes the nets without wires, but a
pass on the routed tile still takes about as long as a pass of the first
route, and the restart itself adds markers. The second pass of the
unchanged tile still had 197 markers at 30%, when it was stopped. The statement in the
cluster back-end record (Eleventh pass) that the router reroutes every net
of the routed cluster is corrected there. The experiment's script was run
by hand and is not part of the flow.

Rebuild on another machine (run 46)
-----------------------------------

The machine was replaced again. ``make`` rebuilt the tile into an empty
build folder from ``823e506`` (synthesis at 15:14, final database at 15:41,
views at 15:43 UTC) while the commits of the assertion guard and the scan
enable's timing went in; none of them changes a tile stage but the views,
which are now written with ``scan_en`` free, and the synthesized netlist of
the new package came out unchanged, so no later stage ran again.
``make signoff-tile SIGNOFF_FLAGS=--record`` at ``7ab80e6`` (``-j 4``, 22
minutes, beside the cluster's placement and tree stage):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 644 s
   PASS  clocks       15 of 15 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1142 s
   SIGNOFF PASS rdc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 44
     - run 46
   * - func setup at SS
     - +17.6 ps
     - +16.5 ps
   * - hold at FF
     - +10.3 ps
     - +9.8 ps
   * - routed wire
     - 159,228 um
     - 159,180 um
   * - power at the workload
     - 40.591 mW
     - 40.589 mW
   * - port skew at SS
     - 25.5 ps
     - 25.4 ps
   * - clock slew at TT
     - 29.1 ps
     - 28.7 ps
   * - static drop, VDD and VSS
     - 0.353% and 0.365%
     - 0.353% and 0.365%

As with run 44, the same files on another machine gave a tile that is close
but not bit-identical. ``make checks-tile`` passed every own check:
insertion delay 247.1 ps at SS, 182.9 at TT and 146.9 at FF against 280,
shift IR drop 0.074% and 0.070%, the shift simulation of 3,961 bits through
all 8 chains, the floorplan and the SLVT share (9.1%). ``runs/signoff.csv``
holds run 46's figures.

The SS view now carries ``scan_en`` arcs against ``clk``: setup 274.8 ps
(rise) and 258.8 ps (fall), hold 84.4 and 103.6 ps. The tile's own capture
mode still holds ``scan_en`` at 0, so the tile's sign-off does not time its
scan-enable tree; the cluster's capture mode times it through these arcs.


Sign-off of the rebuilt tile (run 52)
-------------------------------------

The cluster's build of run 49 rebuilt the tile from its scan stitch, since
the stitch script is an input of both levels, and the tile's RTL package
has changed since run 46 in simulation code only (the assertion guard). Its
GDS had not been streamed again, because only the cluster's GDS step asks
for it, so the first ``signoff`` run on that build folder failed lvs with
212,691 shapes of the database missing from the GDS. ``make`` then streamed
the GDS from the rebuilt database, and the full ``signoff`` run with
``--record`` (``-j 2``, 37 minutes, beside the cluster's detailed route)
passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 99 s
   PASS  slack        54 of 54 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 2164 s
   SIGNOFF PASS rdc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 46
     - run 52
   * - func setup at SS
     - +16.5 ps
     - +16.1 ps
   * - hold at FF
     - +9.8 ps
     - +9.8 ps
   * - routed wire
     - 159,180 um
     - 159,244 um
   * - power at the workload
     - 40.589 mW
     - 40.589 mW
   * - port skew at SS
     - 25.4 ps
     - 25.5 ps
   * - clock slew at TT
     - 28.7 ps
     - 28.0 ps
   * - static drop
     - 0.353% and 0.365%
     - 0.365% (worst rail)

``make checks-tile`` passed every own check on the rebuilt tile: insertion
delay 247.4 ps at SS, 183.2 at TT and 147.1 at FF against 280, shift IR
drop 0.074% and 0.070%, the shift simulation of 3,961 bits through all 8
chains, the floorplan and the SLVT share (9.1%). ``runs/signoff.csv`` holds
run 52's figures.
