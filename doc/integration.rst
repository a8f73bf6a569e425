Integration notes
=================

The cluster is delivered as a hardened block, ``rdc_cluster``, which you
place 32 times on the accelerator. It holds eight placements of the hardened
tile ``rdc_tile`` above a strip of shared logic, and its layout includes the
tile's. This page lists what the chip must provide around the block and what
it can rely on at its pins.

The cluster is not signed off yet (runs, Implementation runs). Its figures
below are from runs 22 and 23, each named where it is used, and they will
change with the next cluster run. The tile's figures are from its signed-off
third pass (run 19).

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database into
``build/rdc_tile/handoff`` and ``build/rdc_cluster/handoff``, and ``make
signoff`` writes them as well. Each file is rebuilt only when the content of
its inputs changes. ``manifest.txt`` in each folder lists every file with its
SHA-256 and the hash of the database it comes from.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - layout, as streamed by the final stage; the cluster's holds the tile's
       cells, and the SRAM cells are empty because the kit's SRAM views have
       no layout
   * - ``NAME.lef``
     - abstract with pins and blockages (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, in the functional
       mode, each written in a session that loads its own corner only
   * - ``NAME.v``
     - netlist with every instance, fill, decap and tap cells included
   * - ``NAME_power.v``
     - netlist with supply pins, without fill, decap and tap cells
   * - ``NAME_typical.spef``
     - parasitics of the final database
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``
     - constraints of each mode as ``signoff`` reads them, times in ps and
       loads in fF
   * - ``NAME.scan_map.csv``
     - scan chain and phase map, see Test, Scan chain and phase map

The kit has one extraction rule set (``rcx_patterns.rules``, nominal RC), so
there is no SPEF at maximum or minimum RC. ``NAME_typical.spef`` is the only
parasitic view, and sign-off times SS and FF on the same wires. The timing
models are written from constraints without the port driving cells, because
``write_timing_model`` would otherwise add the driver's delay to every arc.
They model the functional mode only.

The port budgets in the SDC count from a register of the block named as
``-reference_pin``, the one nearest the mean clock arrival. The hand-off SDC
names the registers chosen at SS. ``signoff`` chooses again at each corner,
so at TT and FF its reference register can differ by the spread between
registers near the mean.

For a flat analysis, read ``rdc_tile.v`` and ``rdc_cluster.v``, link
``rdc_cluster``, read ``rdc_cluster_typical.spef``, and read
``rdc_tile_typical.spef`` once for each tile instance with ``-path
u_tile_R_C``.

``make handoff-summary SIGNOFF_RUN=N`` writes short summaries of a sign-off
run and the own checks of the same build into ``handoff/``:
``rdc_tile.timing.txt`` and ``rdc_cluster.timing.txt`` with the slack of
every mode and corner and the clock latency and skew, and ``rdc_tile.ir.txt``
and ``rdc_cluster.ir.txt`` with the static drop of each rail. Each names the
run and the commit it comes from, and the scripts stop rather than write a
figure that they cannot find.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge and layer
     - position
     - clock
   * - ``clk``
     - south, M5
     - x = 250.86 um, in a 2 um gap in the middle of the AXI4 pins
     - core clock, 900 MHz (1,111 ps)
   * - ``test_clk``
     - south, M5
     - x = 148.67 um, among the test pins
     - test clock, 100 MHz, asynchronous to ``clk``

Drive ``clk`` at 900 MHz from the chip clock tree. The insertion delay from
the ``clk`` pin to any register or SRAM must be at most 600 ps, and 700 ps on
the divided clock, so that the chip tree can balance all 32 clusters to one
arrival. The plan splits this into 270 ps up to each tile clock pin, 280 ps
inside the tile and 50 ps in hand, and balances the strip's own registers to
the tile registers' mean arrival within 30 ps.

The cluster does not meet this yet. The own clock tree check of run 23 gave
the figures below, each the latest arrival with the 5% derate, on extracted
wires. The tile's own tree is that of the tile's sign-off database. The
flat insertion is the later of the latest strip register and the latest
tile clock pin plus the tile's own tree. The tile registers' mean arrival
is 644.0 ps at SS, 486.8 ps at TT and 399.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - tile clock pins (ps)
     - tile's own tree, latest and register mean (ps)
     - strip ``clk`` registers (ps)
     - flat insertion on ``clk`` (ps)
     - ``clk_ctrl`` latest (ps)
   * - SS
     - 386.6 to 463.7
     - 246.5, 228.4
     - 133.5 to 744.1
     - 744.1
     - 762.4
   * - TT
     - 293.0 to 367.5
     - 182.5, 168.2
     - 96.0 to 556.8
     - 556.8
     - 630.8
   * - FF
     - 239.9 to 316.0
     - 146.6, 134.4
     - 75.9 to 451.8
     - 462.6
     - 556.6

Only SS misses the 600 ps and 700 ps limits, but the tile clock pins miss
their 270 ps at every corner. The latest tile pin is that of tile (1,0), in
the upper row, at every corner. The trunk reaches the upper tiles over an
unbuffered crossing of the lower ones, whose wire delay does not shrink at
FF as the cell delay does (specification, Clock tree and insertion delay).
The earliest strip register is the divider, clocked from the root of
the shared tree, 510.4 ps ahead of the tile registers' mean at SS.

``clk_ctrl`` is made inside the block, by dividing ``clk`` by 2. Drive the
AXI4-Lite interface on ``clk`` with the help of ``s_axil_phase``, which is
high in each ``clk`` cycle that begins with a rising edge of ``clk_ctrl``.
The slave samples its inputs and changes its outputs only at those edges,
once every two ``clk`` cycles. Because ``s_axil_phase`` comes from a
register, a master on ``clk`` sees it high one edge after each such edge.
Register it once more and use the registered copy as the enable of the
master's AXI4-Lite registers, so that they launch and sample at exactly the
``clk_ctrl`` edges. In the cycle in which the control-domain reset is
released the divider is loaded with 0, which can lengthen one low half of
``clk_ctrl``.

``test_clk`` clocks the test controller in every mode. Keep it low in the
functional mode, and give it at least one rising edge with ``test_mode`` low
before shifting.

Port timing
-----------

Every port is registered inside the block near its pin, and no path runs
from an input port to an output port without a register. The budgets below
are the time left outside the block, as the maximum input and output delay;
the minimum delay is 0 for every port. They count from the mean arrival of
the reference clock at the block's own registers.

.. list-table::
   :header-rows: 1

   * - ports
     - reference in ``func``
     - budget in ``func``
     - reference in ``shift`` and ``capture``
     - budget in ``shift`` and ``capture``
   * - ``m_axi_*``
     - ``clk``
     - 500 ps
     - ``shift_phase0``
     - 12,000 ps
   * - ``link_west*``
     - ``clk``
     - 555 ps
     - ``shift_phase0``
     - 12,000 ps
   * - ``link_north0`` to ``link_north3``
     - ``clk``
     - 555 ps
     - ``shift_phase0`` to ``shift_phase3``, the phase of the upper tile
       that each group meets
     - 12,000 ps
   * - ``link_east*``
     - ``clk``
     - 555 ps
     - ``shift_phase3``, the phase of column 3
     - 12,000 ps
   * - ``s_axil_*`` but ``s_axil_phase``
     - ``clk_ctrl``
     - 890 ps
     - ``shift_phase0``
     - 12,000 ps
   * - ``s_axil_phase``
     - ``clk``
     - 890 ps
     - ``shift_phase0``
     - 12,000 ps
   * - ``rst_n``, ``lite_rst_n``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - ``shift_phase0``
     - 12,000 ps
   * - ``scan_en``
     - ``clk``
     - 500 ps
     - ``test_clk``
     - 3,000 ps

No strip register runs on ``shift_phase1`` to ``shift_phase3``, and the
mean arrival that the budgets count from leaves out the registers inside the
tiles. The budgets of the links on those phases therefore count from the
phase clock's source, while the tile registers that they meet are clocked a
trunk and a tile tree later: the block shows a hold miss of 339.3 ps at
FF and 423.8 ps at SS at those link inputs in shift and capture (run 48,
tree stage). Until that is resolved,
a neighbour's link output on those phases must hold its data for the tile
registers' full clock latency after the phase edge; a neighbouring cluster
of the same build would, since its launching tile registers are clocked as
late as this block's.

Every output is timed into a load of 5 fF and every input from a
``BUFx4_ASAP7_75t_R``. Uncertainty is 33 ps for setup and 8 ps for hold, and
the derate 5% early and late on cells and nets.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous inputs. Each passes a
two-register synchronizer on ``clk`` and is used synchronously after it.
Hold ``lite_rst_n`` low for at least 3 ``clk_ctrl`` cycles (6 ``clk``
cycles). While a domain is in reset, no port behind it accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n`` (core domain)
     - Tiles, stream ports, coalescer and loader return to their reset
       state, ``config_run`` falls, and every tile must be configured again.
       The link ports go down (``up`` low) during the reset and for 8 cycles
       after. The AXI4-Lite registers keep their values and STATUS shows
       ``core_reset``. The AXI4 master keeps every request that the
       interconnect has not accepted, then sends every owed write beat with
       WSTRB 0 and drops every stale read and write response, while STATUS
       shows ``quiesce``. Only then does it take new requests.
   * - ``lite_rst_n`` (control domain)
     - The AXI4-Lite slave and every control register return to their reset
       values. The slave lowers its readies within 3 ``clk_ctrl`` cycles of
       ``lite_rst_n`` falling, drops a transfer taken in that window, and
       accepts none until two ``clk_ctrl`` cycles after the reset ends. A
       loader run already started finishes, the stream channel registers
       keep their settings, and ``config_run`` is unchanged, so the tiles
       keep running.
   * - both together
     - Everything above, and the AXI4 master's port stage (its output
       registers, outstanding counts and owed write beats) and the stream
       channel registers are reset too.

Reset the AXI4-Lite master together with ``lite_rst_n``, since a transfer in
the first 3 ``clk_ctrl`` cycles of the reset can be discarded. Assert both
resets together only while the AXI4 interconnect is idle or in reset itself,
because that is the only reset of the master's port stage. After ``rst_n``
alone, wait for STATUS ``quiesce`` to clear, then reload the configuration
and restart the streams.

Memory interface
----------------

The AXI4 master needs a 256-bit interconnect that returns the responses of
one ID in order. Every burst is INCR of aligned 32-byte beats and never
crosses a 4 KB boundary. Every input and output of the master is registered
inside the block, with 500 ps of the cycle left outside.

A scalar load channel buffers five beats and a vector load channel two. The
sustained matrix multiply holds 7/8 of its peak for read latencies of 27 to
31 ``clk`` cycles from the AR handshake to the first R beat (7.07 lane
operations per cycle at 27 to 31 cycles, 6.94 at 28 to 32, in the
testbench). Longer latency slows the streams but
never deadlocks them.

Neighbour links
---------------

Each link port carries the vector, scalar and control networks in both
directions, with an ``up`` wire each way (interface, Link signals). Connect
every ``_out`` to the matching ``_in`` of the neighbouring cluster's port,
signal for signal. Each port is registered inside the block, with 555 ps of
the cycle left outside it in each direction. Leave an unused link port's
inputs low: its ``up`` input then stays low and the port never sends.

Both sides of a link between two clusters take 555 ps for the outside, so
each keeps at most 1,111 - 555 - 33 = 523 ps inside. The wire between the
two pins and the difference in clock arrival between the two clusters'
link registers therefore share what is left of the cycle, about 32 ps,
less any slack the two sides have.

``link_east0`` and ``link_east1`` sit on the east edge at exactly the
heights of ``link_west0`` and ``link_west1`` on the west edge, and each
east output faces the west input of the same signal. A neighbour placed in
R0 to the east therefore meets this cluster's east links straight across,
pin for pin, and the same holds for the west neighbour. The north links
``link_north0`` to ``link_north3`` serve the upper tiles' north ports. Within
each, every output is followed 0.096 um further east by its input. A cluster
placed in R0 above faces the north edge with its south edge, which holds the
memory and test pins, so the north links must be routed to their neighbour
at the chip level within the 555 ps budget.

Pin map
-------

Signal pins sit on a 0.096 um pitch, and the AXI4 pins on a 0.288 um
pitch, 0.24 um deep, on a die of 501.768 x 346.14 um. South-edge positions
are those of run 39's floorplan, the others those of the run 23 database;
they follow the tile placement, so they change only with the floorplan.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, west to east or south to north (um)
   * - south
     - M5
     - ``scan_out[15:0]`` 145.40 to 146.84, ``scan_in[15:0]`` 146.94 to
       148.38, ``scan_en`` 148.48, ``test_mode`` 148.57, ``test_clk``
       148.67, ``lite_rst_n`` 148.76, ``rst_n`` 148.86, ``m_axi_*`` 150.97
       to 350.80 with ``clk`` at 250.86, ``s_axil_*`` 352.91 to 363.08 with
       ``s_axil_phase`` at 355.98
   * - north
     - M5
     - ``link_north0`` 57.66 to 72.73, ``link_north1`` 181.21 to 196.28,
       ``link_north2`` 305.20 to 320.27, ``link_north3`` 429.18 to 444.25,
       each with its control, scalar, ``up`` and vector signals in that order
   * - west
     - M4
     - ``link_west0`` 148.81 to 163.88, ``link_west1`` 274.09 to 289.16
   * - east
     - M4
     - ``link_east0`` 148.81 to 163.88, ``link_east1`` 274.09 to 289.16
   * - top
     - M9
     - ``VDD`` and ``VSS`` straps of 1.6 um, running south to north

Power
-----

Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating in a
checkerboard, each on a 20 um pad. The own shift check places them from half
a pitch inside the die, with VDD at (25 um, 25 um) from the south-west
corner, which on the 501.768 x 346.14 um die gives 10 by 6 bumps, 30 a rail.
The M9 supply straps are the block's supply pins, and each pad is fed
wherever an M9 strap of its net crosses it.

In the workload at TT (0.7 V) the strip draws 11.74 mW (cluster sign-off,
run 22) and each tile 40.59 mW (tile sign-off, run 19), of which 32.43 mW is
its eight SRAMs. With the eight tiles that is 336.5 mW, about 481 mA in each
rail or 16 mA a bump.
In shift, each tile draws 1.741 mW at SS, from the tile's own shift check.

The static drop must stay within 3% per rail at 1.25 times the workload's
power. Because the drop is linear in current, that is 2.4% at the
workload's own power, shared as 0.4% inside a tile and 2.0% from the bumps
to the tile pins and the strip's cells. The drops of the two levels add. In
shift, with every chain toggling under the stagger, the drop must stay
within 3% per rail.

.. list-table::
   :header-rows: 1

   * - case
     - VDD
     - VSS
     - source
   * - tile, at the workload's power
     - 0.353%
     - 0.365%
     - tile sign-off, run 19
   * - cluster grid, at the workload's power
     - 0.278%
     - 0.249%
     - cluster sign-off, run 22, strip cells only
   * - cluster grid, at the estimated tile current
     - 1.22%
     - 1.24%
     - grid-only run (runs, Cluster grid drop) at 24.3 mW a tile, no strip
       current
   * - shift, cluster grid and tile together
     - 0.473%
     - 0.516%
     - own check, run 23 (cluster 0.399% and 0.446%)

Note that run 22's cluster sign-off gave the eight tiles no current, since
the tile's timing model carries no power, so its cluster drop covers only the
strip's own 11.7 mW. It also feeds each rail over the whole length of its M9
straps rather than from the bumps. The only figure with the tiles' current
through the cluster grid is the grid-only run, whose 24.3 mW a tile is below
the 40.59 mW that the tile's sign-off counts. The cluster's 2.0% share at
the workload's power is therefore not yet shown.

Test
----

Tie ``test_mode`` low in the functional mode and high in shift and capture.
Change it only between modes. In shift and capture a 2-bit Johnson counter
on ``test_clk`` makes four shift phases, each with a 40 ns period and 50%
duty, 10 ns apart: ``shift_phase0`` to ``shift_phase3`` rise at ``test_clk``
edges 0, 1, 2 and 3 of each group of four. The tiles of column *c* shift on
``shift_phase`` *c*, and the strip on ``shift_phase0``, which spreads the
shift current over the cycle. ``shift_phase0`` rises on the first
``test_clk`` edge after ``test_mode`` rises.

``scan_en`` is sampled on the falling edge of ``test_clk`` that lies between
the rising edges of ``shift_phase3`` and ``shift_phase0``, and the sampled
value drives every scan enable, so a change takes effect for all four
columns at the same point of the shift cycle. Drive ``scan_en`` from
``test_clk`` so that it settles within 3 ns of a rising edge (30% of the
10 ns period, as the constraints budget it), which is at least 2 ns before
the falling edge that samples it.

Cluster chain *j* runs from ``scan_in[j]`` through a segment of strip
registers on ``shift_phase0``, then through tile chain *j* mod 8 of the four
tiles of row *j* div 8, west to east, and ends on an output register beside
``scan_out[j]`` on ``shift_phase0``. In the lower row (chains 0 to 7) each
chain passes 44 or 45 registers of stream port *c*'s link side, on
``shift_phase``\ *c*, just ahead of tile (0, *c*). Each tile's chain leaves through a
``DLLx1`` lockup latch, open while its clock is low. The last one, in column
3 on ``shift_phase3``, is still closed when ``shift_phase0`` next rises, so
the output register takes each bit one shift cycle later than a hop between
two registers would. Count this cycle in every chain's shift depth: a chain
of *N* registers needs *N* + 1 shift cycles from ``scan_in`` to
``scan_out``. Lockup latches where a strip segment passes between ``clk``
and ``clk_ctrl`` registers add no cycle, because both are on
``shift_phase0`` in shift.

In the functional mode ``scan_out`` toggles with the last bit of each
row's tile chains, and the hop to its output register is not timed for
setup on ``clk``, so ``scan_out`` carries no meaning there. The port itself
meets its 500 ps budget from that register, so the chip can leave it
unconnected or sample it only in the test modes.

.. list-table::
   :header-rows: 1

   * - chains (run 49)
     - registers
     - strip registers
     - tile registers
     - lockup latches
     - shift depth
   * - 0 to 6, 8 to 14
     - 3,605
     - 1,689
     - 1,916
     - 4 in the tiles, 8 to 88 in the strip
     - 3,606
   * - 7
     - 3,605
     - 1,693
     - 1,912
     - 4 in the tiles, 18 in the strip
     - 3,606
   * - 15
     - 3,604
     - 1,692
     - 1,912
     - 4 in the tiles, 22 in the strip
     - 3,605

In chains 0 to 7 the strip registers include the 176 to 180 link-side
registers on the column phases.

Every register is an ``SDFHx1``, whose only output is inverted, so each
register inverts the bit it passes on. Take the inversions from the scan
chain and phase map.

In shift and capture the registers behind the AXI4 master, the AXI4-Lite
slave and the link outputs hold scan data, so those outputs toggle with the
shift and never follow their protocols. Hold the interconnect and the
neighbours off them until ``test_mode`` has fallen and a reset has followed.

In the test modes each port has 12 ns in and out against the shift phase of
the registers it meets: north link *c* against ``shift_phase``\ *c*, the
east links against ``shift_phase3`` and every other port against
``shift_phase0``. Drive and sample each link in the test modes on the
phase of the column it meets.

Scan chain and phase map
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the map of each level from its final database with
``scripts/handoff_scan_map.py``, and ``make handoff-maps`` copies the maps
into ``handoff/``. ``handoff/rdc_tile.scan_map.csv`` is the map of the
signed-off tile database. The cluster's map is committed from the database
that is released, together with the tile's map that it refers to.

Each map is a CSV file. Its first line names the script, the database and
the database's SHA-256. A comment line for each chain follows, with its
ports, its length in registers, its lockup latches, its shift phases and
whether ``scan_out`` gives the bit inverted. Skip the lines that begin with
``#`` and read the rest by its heading. The rows list each chain in shift
order: its ``scan_in`` port, every register and lockup latch, and its
``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - chain *j*, which runs from ``scan_in[j]`` to ``scan_out[j]``
   * - ``position``
     - place in shift order, 0 next to ``scan_in``, empty on the port rows
   * - ``kind``
     - ``input`` and ``output`` for the ports, ``register``, ``lockup`` for a
       lockup latch, and ``tile_chain`` for a pass through a tile in the
       cluster's map
   * - ``instance``
     - instance name as in the netlist, or the port name
   * - ``unit``
     - the tile instance (``u_tile_1_2``), the top-level block of the strip
       that holds the instance (``u_memory_system``), or the level's own name
       for cells at its top, such as the scan output registers and the
       lockup latches added when the chains are stitched
   * - ``cell``
     - library cell, or ``rdc_tile`` on a ``tile_chain`` row
   * - ``shift_clock``
     - clock of the element in ``shift``, as the shift constraints name it
   * - ``shift_phase``
     - number of that shift phase, 0 to 3
   * - ``functional_clock``
     - clock of the element in ``func`` (``clk`` or ``clk_ctrl``), as the
       functional constraints name it
   * - ``inverted``
     - 1 where the bit reaches the next element, or ``scan_out``, inverted

In the tile's map every element has ``clk`` as its shift and functional
clock, and the shift phase is empty, because a tile shifts on the phase of
its column.

The cluster's map does not repeat the tiles' elements, which keeps it to a
few megabytes. Each pass of a chain through a tile is one ``tile_chain``
row, whose ``unit`` is the tile instance and whose ``instance`` is the
tile's scan input (``scan_in[t]``). The row stands for the registers and the
lockup latch of the tile map's chain that begins at that port, in that
chain's order. To list them as cluster elements:

- put the tile instance and a slash in front of each instance name
  (``u_tile_0_1/u_memory.bank_read_data\[126\]$_DFF_P_``);
- add the row's position to each position;
- take the row's shift clock, shift phase and functional clock;
- for the tile chain's last element, its lockup latch, take the exclusive OR
  of its ``inverted`` and the row's, because the row's flag gives the
  inversion on the wire from the tile's ``scan_out`` pin to the next element.

The second line of the cluster's map names the tile map that its
``tile_chain`` rows refer to, with that file's SHA-256. Read the cluster's
map only with that file, and the two then list every element of every
cluster chain in shift order.

The script stops with an error and writes no map when a chain is open or
does not run from ``scan_in[j]`` to ``scan_out[j]``, when an element has no
shift or functional clock, when an element is not on the phase of its
column, or when a register is followed by an element of another clock or
phase without a lockup latch between them.

For run 23's cluster database the map has 27,579 rows in 3.7 MB, 64 of them
``tile_chain`` rows. It was written with ``handoff/rdc_tile.scan_map.csv``
as the tile's map, whose chains are those of the tile map that run 23 was
built with. Expanded as above it gives the same 58,227 rows, in the same
order and with the same shift clocks and inversions, as the flow's own map
of that database, which lists the tile elements in full (6.5 MB). Each of
its lockup latches stands where the shift phase or the functional clock
changes. The tile's map has 3,855 rows in 405 kB.
