# Anthurium-RDC reconfigurable dataflow compute cluster

The cluster is one of 32 on a training accelerator: eight compute-and-memory
tiles in two rows of four, linked by a switched network with credits on every
hop, above a strip of shared logic with a 256-bit AXI4 master, a 16-entry
coalescer, a 32-bit AXI4-Lite slave, a parallel configuration loader and the
test controller. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C. The
tile is hardened once and placed eight times. Each tile holds a switch box, a
BF16 compute unit with FP32 accumulation and a memory unit of eight
256 x 32 SRAMs.

![Routed tile](runs/rdc_tile_routed.png)

The tile is signed off: its full `signoff` run with `--record` on the tile
that `make` rebuilt in run 49 ended in SIGNOFF PASS (run 52, 28 checks, at
`1760126`), with every own check passed, so `runs/signoff.csv` holds its
figures. The cluster is not signed off. Its
last full `signoff` run (run 22) ended in SIGNOFF FAIL after a detailed
route of one pass, and every miss stands in `signoff/pending`. The cluster
routes to the end (run 41: no router violation after 9 passes), but the
repair on its routed database (run 43) was lost unfinished with its
machine, and the cluster has no final database or `signoff` run since.
Run 49 moved the link side of each stream port to its column's clock, which
gives every shift phase registers of the cluster. Run 50 routed it in detail
and had `signoff` time it (slack, clocks and electrical) before any repair
on the routed database. The repair's route stopped on pins without access
points in run 51 and ran out of the machine's memory in run 53. Run 54
repaired, routed and finished the cluster, and `signoff` passes every
setup and hold item of it in every mode at SS, TT and FF, with one output
hold miss of 2.6 ps at FF. It has not had a complete `signoff` run. The RTL is frozen. The table gives the targets of the specification
against what has been measured, each with the run that measured it.

## Targets and results

Tile figures are from run 52's sign-off run on the tile that `make` rebuilt
in run 49 (`runs/tile_back_end.rst`). Cluster figures are from its
fourth pass (`runs/cluster_back_end.rst`), built by `make` from the stages of
its third, unless the row names a later run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps in every mode and corner | `signoff` slack passes 54 of 54 items: setup +16.1 ps (func, SS), hold +9.8 ps (FF) | run 52, `runs/tile_back_end.rst` |
| core clock at SS, cluster | 1,111 ps | `signoff` slack on the repaired, routed cluster passes every setup and hold item in every mode at SS, TT and FF: func setup +12.0 ps (SS), hold +4.0 ps (FF); 43 of 45 items, the 2 misses an output hold in shift and capture (below) | run 54, `runs/cluster_back_end.rst` (Seventeenth pass) |
| sustained matrix multiply | at least 7/8 of 8 x `LANES` | 7.785 of 8 lane operations per cycle (97.3%), `LANES` = 1 | `signoff` bench, `runs/bench_and_mutants.rst` |
| tile size | about 28,000 cells, 8 SRAMs | 25,394 cells after synthesis, 27,712 placed | `signoff` size |
| shared logic size | about 16,000 cells | 85,049 logic cells | `signoff` size; listed in `signoff/pending` |
| tile outline | near-square, aspect <= 1.3, 52% | 113.94 um square, 52.2% | `signoff` placement, `check_floorplan` |
| cluster outline | two rows of four tiles above a strip, channels <= 12 um | 501.768 x 346.14 um (173,682 um2), strip 100.20 um, channels 10 um | cluster floorplan |
| SLVT share | at most 32% of cells | tile 9.1% routed; cluster with its tiles 9.0% routed | `check_vt_mix`, synthesis report |
| insertion delay | 280 ps in a tile, 270 ps to a tile pin, 600 ps on `clk`, 700 ps on `clk_ctrl` | tile 247.4 ps at SS (run 52); cluster at SS: tile pins 369.8 to 477.2 ps, `clk` 744.9 ps flat, `clk_ctrl` 759.4 ps | `check_clock_tree` |
| static IR drop, functional | 3% per rail at 1.25 times the workload's power, both levels together | estimate only: the redesigned cluster grid reads 1.28% (VDD) and 1.27% (VSS) grid-only with the tiles' measured power raised by 1.25 and fed from the bumps, 1.72% and 1.73% with the tile's drop; the grid of runs 22 and 23 read 4.32% and 4.77% in the same estimate; not yet judged by `signoff` ir with the bump feed points on a routed database | `make ir-grid-cluster`, `runs/cluster_grid_drop.rst`, `runs/ir_drop.rst` |
| static IR drop, shift | 3% per rail, every chain toggling | 0.473% (VDD) and 0.516% (VSS): cluster 0.399% and 0.446%, tile 0.074% and 0.070% | run 23 `check_shift_ir` of the cluster, with the tile's own check |
| static IR drop, tile share | 0.4% at the workload's power | 0.365% on the worst rail at 40.59 mW, so 0.035% in hand | run 52 `signoff` ir of the tile |
| scan enable in capture | from its sampling register to every SE pin within the 5 ns before the next phase edge, at SS and FF | flat on run 54's repaired, routed and extracted wires: 58,203 SE pins, setup +2,188.1 ps (SS) and +3,053.3 ps (FF), hold +4,376.3 and +4,626.8 ps; `signoff` capture passes setup at SS and FF | `make checks-flat`, `runs/cluster_back_end.rst` (Seventeenth pass) |
| scan chains | 16, balanced within 5%, lockup latches | tile 8 chains of 478 to 479; cluster 16 of 3,604 to 3,605, with 474 lockup latches where chains change clock (run 49) | `stitch_scan`, `check_floorplan` |
| test-mode hold, cluster | clean in shift at SS and FF | `signoff` on the repaired, routed cluster: shift and capture hold +14.2 ps at SS and +4.0 ps at FF; output hold -2.6 ps at FF at one link output (`link_north0_vec_credit_out`, driven from tile (1,0)); the link inputs on phases 1 to 3 pass (run 48: -423.8 ps at SS and -339.3 ps at FF there) | run 54, `runs/cluster_back_end.rst` (Seventeenth pass) |
| shift simulation | every chain on the final netlist | tile passes (3,961 bits, 3,831 registers); cluster passes (57,937 bits at `scan_out`, 57,679 registers at the mid-run probe), also on run 49's stitched netlist before its tree | `tests/scan/run_scan.py` |
| four-state reset check | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | 100% and 100% at both levels, in CI | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 caught | tile 30 and 20, cluster 27 and 19 | `runs/bench_and_mutants.rst` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (28 checks, run 52); cluster: run 22, SIGNOFF FAIL with 14 checks passed, lvs failed and 10 open; run 54 judged by parts (slack, electrical, parasitics, corners, placement, grid, lvs, routing), misses in `signoff/pending` | `signoff run --record`, `runs/signoff.csv` |

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, the tile configuration map and the
  outcome wherever requests meet on one resource.
- `doc/integration.rst`: what the chip must provide around the block.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The flow runs on the installed tools: Yosys (with its built-in `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the
protocol models), Python 3 with pytest and numpy, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its SIGNOFF PASS signs the design off. Its configurations are
`signoff/rdc_tile.toml` and `signoff/rdc_cluster.toml`, and the locked limits
beside them are the specification's.
`make prove` needs SymbiYosys (`sby`) and the Yices solver (`yices-smt2`).

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, the four-state reset check, `signoff` lock, design, bench, coverage and mutants at both levels, the tile flow through global placement with its floorplan check, and `signoff --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each, the own checks (floorplan, SLVT share, insertion delay, shift IR drop, shift simulation, four-state check, flat timing), each own check on its bad input, and the hand-off views |
| `make handoff` | the hand-off views of each level from its final database, under `build/LEVEL/handoff`: GDS, abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, the SDC of each mode and the scan map (`make signoff` builds them too) |
| `make sim` | the cluster testbench on the RTL, outside `signoff` |
| `make model` | the Murphi models of the link protocol and the coalescer (needs rumur) |
| `make prove` | the proofs of the cluster's surviving mutants 13, 24, 26 and 93 under `formal/`, each also on its bad variant, which must fail (outside CI) |
| `make cases` | regenerates the testbench's expected data from the reference model |
| `make place-tile`, `make final-tile`, `make place-cluster` | the flow level by level, to placement or to the final database and GDS |

The test command is `make test`.

## RTL freeze

The RTL is frozen. A later change needs a finding in the design review with
the failing test or report that asks for it. `make test` runs the bench's
line and branch coverage at both levels beside the bench and the mutants.

The design's assertions judge only after a module's reset in the functional
mode. In simulation the test controller copies the `test_mode` pin to every
module's assertion guard, so a simulation that drives only the pins enters
shift and capture with any link input and fires no assertion, and the
assertions judge again after the next reset. The bench test `scan` drives
only the pin (design review row 48). The copy runs in a process that waits
on the pin, which Verilator runs ahead of the tiles' clocked processes at
the clock edge that columns 2 and 3 get as `test_mode` rises. The language
does not fix that order, and the test mode entry has been simulated in
Verilator alone, because the bench does not build in Icarus.

## Open

Every miss of the cluster's `signoff` run and own checks stands in
`signoff/pending` with its figure. The cluster's last complete `signoff`
run is run 22's, whose detailed route ended after one pass. Run 54's
repaired and routed database was judged for slack, electrical, parasitics,
corners, placement, grid, lvs and routing: every setup and hold item
passes, and output hold at one link port, slew at the clock multiplexers'
inputs, 81 tree buffers' supply pins, 20 router markers and one short
stand open. What stands open, in
the order of the work it needs:

- Repair and sign-off of the routed cluster. Run 41's detailed route ended
  with no router violation after 9 passes in 3 hours 50 minutes. Its repair
  on the routed database (run 43) read the extracted wires and repaired
  slew, setup and hold in func and hold in shift, but its detailed route
  was lost unfinished with its machine. On the new machine, `make` rebuilt
  the cluster from an empty build folder (run 45, `runs/cluster_back_end.rst`,
  Twelfth pass) up to its detailed route, which had 63 router violations
  left after five passes and was lost with its machine. On the next
  machine, run 48 rebuilt it to its global route (no overflow, -42.2 ps on
  the estimate) with the capture constraints that time the scan enable.
  Run 49, with the stream ports' link side on the column clocks, reached
  its global route (no overflow, -35.6 ps on the estimate). Run 50 routed
  it in detail to 54 router violations after 30 passes, all at the edges of
  the lower tiles, and `signoff` timed it without the repair. Run 51's
  repair (func, shift and capture at SS and FF) ran in 25 minutes, but its
  route on the routed database stopped with DRT-1231 three times, each
  restart losing the passes before it (Sixteenth pass). Run 53's repair
  then routed every signal net from its global route, reached 51 router
  violations after nine passes in 2 hours 31 minutes, and was stopped by
  the machine's memory at 47 GB in its tenth, because the route shared its
  process with the repair's timing data (Seventeenth pass). The route now
  runs in a process of its own and stops after ten passes. Run 54 ran it
  (2 hours 13 minutes, 26 router violations) and the final stage, and
  `signoff` judged the result by parts. A complete `signoff` run of the
  repaired cluster is still to run.
- Router markers at the lower tiles. Run 50's 54 markers come from the
  strip's supply grid, which also covers the channels. 24 of its M5 straps
  in the channel between the rows lie within the wide-metal spacing of
  link pin tracks, and the router bends those 60 links through the lower
  tiles' M6 straps. Its M7 straps end at the tile edges, on tracks that
  three nets cross the lower tiles on. The final stage now cuts those
  straps' channel pieces and draws the bent links straight
  (`scripts/straighten_links.py`), and moves the crossings onto clear
  tracks (`scripts/clear_strap_ends.py`). In run 54 the route left no
  marker between the rows; the final stage straightened 57 bent links and
  moved 2 of the 4 crossings on a strap, and `net3994`'s crossing, with no
  clear track within 16, stays shorted to VDD (the lvs row). The router's
  other markers of run 54 sit at the crossings' ends and at tile (0,1)'s
  side edges. The better mend keeps the
  strip's straps off those tracks in the floorplan, at the next build of
  the cluster from its floorplan.
- Time. A `make signoff` from an empty build folder takes longer than one
  working session on this machine: the cluster takes about 71 minutes to its
  global route, 3 hours 50 minutes to route in detail on 14 threads (run
  50, 30 passes), and the
  repair's detailed route, which now routes every net again, takes about
  2 hours 30 minutes (run 53, nine passes); the cluster's `signoff` run took about 3 hours 40 minutes
  in run 22. Make's stages resume from the build folder, so the run can go
  on across sessions only where the build folder outlives the session.
- Cluster setup at SS. Run 41 read -101.5 ps on its extracted routed
  database before the repair and +1.5 ps after the setup repair, with
  `s_axil_phase` driven from its register through one inverter
  (`runs/cluster_back_end.rst`, Eleventh pass). `signoff` reads -26.2 ps
  on run 50's routed database before the repair and +12.0 ps on run 54's
  repaired one.
- Insertion delay. Run 49's strip registers clock -51.2 to +57.5 ps from
  the tile registers' mean at SS against a 30 ps window, the latest at
  557.6 ps (600 allowed), on the placement estimate (run 41: -20.9 to
  +70.5 ps). The memory core's quarters have their delay chains at one or
  two cells. Design review rows 40 and 42 to 44 are not built; row 43 (the
  test phase buffers' slew) bears on the `clocks` check in shift.
- Test-mode hold at the link inputs on `shift_phase1` to `shift_phase3`.
  `signoff` counts a port's budget from the mean arrival of its level's own
  registers, and until run 48 no cluster register ran on those phases, so
  those links missed hold by about the tile registers' latency (-423.8 ps at
  SS and -339.3 ps at FF in run 48's tree stage). The link side of each
  stream port now runs on its column's clock, whose tree puts it about 20 ps
  after the tile registers (design review rows 39 and 49 to 52). On run 54's
  repaired and routed database `signoff` passes hold in shift and capture
  at SS, TT and FF, those inputs included. The miss left in those modes is
  2.6 ps of output hold at FF at one link output, which stands in
  `signoff/pending` under its own items. The flow still keeps hold repair
  off the edge link inputs, whose functional setup has 8 ps to spare. The
  flat timing check, which times the tile registers themselves and counts
  the phase budgets from them too, reads -30.5 ps of hold at FF at tile
  (0,3)'s east input on run 54 and stays listed in `signoff/pending`.
- Scan enable. Its net is buffered as a chain of 43 cells, not as a tree.
  It keeps 2,188.1 ps of its 5 ns window at SS on run 54's routed wires. The flat
  check's scan-enable report was seen to fail on a tile whose `scan_en` net
  was made slow, by hand on that estimate; `make checks-bad` does not run
  that case, because it needs the cluster's final database.
- Parasitics of the tree's nets. The tree stage gives each buffer and its
  output net one name, and the timer then reads the SPEF node `NAME:INDEX`
  as a pin of the instance and drops the net's wires (71 clock nets in run
  50). The repair's extraction renames those nets, so the final database and
  `signoff` see them right; figures read before run 43 from an extracted
  cluster lacked them. Run 50 skipped the repair, and its nets were renamed
  by hand in the same way before timing, but after its Vt swap
  (`flow/eco.tcl`), which chose 936 swaps on the unread tree and does not
  stop on unread parasitics. The tree stage itself is unchanged until the
  cluster is next rebuilt from its tree, as is the repair script's copy of
  the tree stage's walk from a link port to its tile pin.
- The `rtl` check has not been run on a final cluster netlist since
  synthesis keeps each memory's width (`memory -nowiden`); it passes on run
  31's stitched placement.
- Clocks. On run 50 the `clocks` check passes port skew in every mode and
  corner, but `test_clk` drives the test controller's five registers with
  no buffer between (the clock tree stage builds no tree for it), and two
  clock pins exceed the 60 ps slew at TT (79.9 ps). The repair on the
  routed database puts one buffer on `test_clk` ahead of those registers,
  and run 54's final database has it; the `clocks` check has not judged it
  yet.
- Cluster IR drop is an estimate (above) until `signoff`'s ir check runs on
  the repaired database with the bump feed points.
- The shared logic is 85,049 logic cells against the 48,000 that the locked
  size allows, because of the storage that the specification requires.
- Cluster mutant 93 survives: it is a real fault in timed hardware that the
  zero-delay bench cannot show (`runs/bench_and_mutants.rst`, Proofs of the
  cluster survivors). Mutants 13, 24 and 26 are proved equivalent,
  unreachable or within the specification's freedom by `make prove`. The
  same study found that zero-delay simulation of a crossing from `clk` to
  `clk_ctrl` takes the new value where the hardware takes the old one.
- Release 1.0 is not made: it needs one `make signoff` from an empty build
  folder that gives the README's figures.
