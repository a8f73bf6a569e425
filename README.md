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

The design is not signed off. The tile has been routed to GDS twice and
judged by full `signoff` runs. The cluster has been placed, stitched, given
its clock tree and routed globally; its detailed routing was stopped in its
second pass, so it has no GDS and no `signoff` run yet.
The RTL is frozen. The table gives the targets of the
specification against what has been measured, each with the run that
measured it.

## Targets and results

Figures come from the runs named in the last column; the run records give
the commit of each. Tile figures are from the routed tile with extracted
parasitics (commit `244f19c`); cluster figures are from the run of commit
`411b074` and the stages after it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps in every mode and corner | `signoff` slack: 53 of 54 items pass, setup in func at SS misses by 1.5 ps at one input endpoint (listed) | `runs/tile_back_end.rst` |
| core clock at SS, cluster | 1,111 ps | -89.1 ps after the clock tree and its repair; -1,536 ps at global route, all on edge link ports whose buffers sit 130 um from their pins (placement fix committed, not yet run) | `runs/cluster_back_end.rst` |
| sustained matrix multiply | at least 7/8 of 8 x `LANES` | 7.785 of 8 lane operations per cycle (97.3%), `LANES` = 1 | `runs/bench_and_mutants.rst` |
| tile size | about 28,000 cells, 8 SRAMs | 25,247 cells after synthesis, 27,370 logic cells routed | `runs/first_synthesis.rst`, `make checks-tile` |
| shared logic size | about 16,000 cells | 84,851 logic cells after synthesis | `signoff` size; listed in `signoff/pending` |
| tile outline | near-square, aspect <= 1.3, 52% | 113.94 um square, 52.0% routed (fill left out) | `make checks-tile` |
| cluster outline | two rows of four tiles above a strip, channels <= 12 um | 501.768 x 326.43 um, strip 80.48 um | `runs/cluster_back_end.rst` |
| SLVT share | at most 32% of cells | tile 7.3% routed; shared logic 8.9% after synthesis | `check_vt_mix`, synthesis report |
| insertion delay | 280 ps in a tile, 270 ps to a tile pin, 600 ps on `clk`, 700 ps on `clk_ctrl` | tile 247.2 ps at SS; cluster (placement parasitics, SS): tile pins 360 to 398 ps, `clk` registers 588 ps mean | `check_clock_tree`, `runs/cluster_back_end.rst` |
| static IR drop in shift | 3% per rail | tile 0.086% (VDD), 0.063% (VSS) | `check_shift_ir` |
| static IR drop, cluster share | 2.0% at the workload's power | grid-only 1.22% (VDD), 1.24% (VSS) at the estimated current | `runs/cluster_grid_drop.rst` |
| scan chains | 16, balanced within 5%, lockup latches | tile 8 chains of 478 to 479; cluster 16 of 3,604 to 3,605, with 456 lockup latches where chains change clock | `stitch_scan`, `check_floorplan` |
| shift simulation | every chain on the final netlist | tile passes on the routed database (3,961 bits, 3,831 registers) | `tests/scan/run_scan.py` |
| four-state reset check | no control output unknown after reset | passes | `make xcheck` |
| coverage | 90% of lines and branches | 100% and 100% at both levels, in CI from RTL freeze on | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 caught | tile 30 and 20, cluster 27 and 19 | `runs/bench_and_mutants.rst` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL with 23 checks passed in the full run; its clock and electrical items passed there and failed only on rows since removed from `signoff/pending`, gate simulation passes 24 of 24 since, and the 1.5 ps setup miss stays open; cluster: not run | `signoff run signoff/rdc_tile.toml --record`, `runs/signoff.csv` |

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

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, the four-state reset check, `signoff` lock, design, bench, coverage and mutants at both levels, the tile flow through global placement with its floorplan check, and `signoff --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each, the own checks (floorplan, SLVT share, insertion delay, shift IR drop, shift simulation, four-state check, flat timing) and each own check on its bad input |
| `make sim` | the cluster testbench on the RTL, outside `signoff` |
| `make model` | the Murphi models of the link protocol and the coalescer (needs rumur) |
| `make cases` | regenerates the testbench's expected data from the reference model |
| `make place-tile`, `make final-tile`, `make place-cluster` | the flow level by level, to placement or to the final database and GDS |

The test command is `make test`.

## RTL freeze

The RTL is frozen. A later change needs a finding in the design review with
the failing test or report that asks for it. `make test` runs the bench's
line and branch coverage at both levels beside the bench and the mutants.

## Open

- The cluster has no final database, GDS or `signoff` run: its detailed
  routing left 58,906 violations after the first of its passes (71 minutes
  on 14 threads) and was stopped in the second, at 27,119.
- The cluster's edge link ports miss by up to 1.5 ns at global route,
  because placement put their buffers in the strip, 130 um from the pins.
  Placement now moves them beside their pins (tried on the placed cluster,
  not yet run through the flow).
- The cluster's clock tree misses the plan's split: the tile pins arrive at
  360 to 398 ps against 270, since the shared logic's own tree takes about
  590 ps to its registers and the tiles are balanced to it.
- The cluster's global route is taken without repair, because the repair
  ran for 85 minutes without finishing on 114,000 nets.
- The tile misses setup by 1.5 ps at one input endpoint, listed in
  `signoff/pending`; a Vt swap on the routed tile would mend it, but would
  change the views that the cluster reads.
- The routed tile and the cluster run in the run records come from the RTL
  before its last change (simulation-only assertion guards and unused
  `scan_en` ports), which re-maps the synthesized netlists, so `make`
  rebuilds both levels from synthesis. sign-off's `rtl` check proved the
  routed tile equal to the current RTL.
- The cluster's own checks that need its final netlist (insertion to the
  tile pins, flat timing across the hierarchy, shift IR drop and the shift
  simulation) have not been run on a routed cluster.
- The shared logic is 84,851 logic cells against the 48,000 that the locked
  size allows, because of the storage the specification requires.
- Four cluster mutants survive (13, 24, 26, 93), each analysed in `runs/bench_and_mutants.rst`.
