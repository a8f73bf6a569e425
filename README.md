# Anthurium-RDC reconfigurable dataflow compute cluster

The cluster is one of 32 on a training accelerator: eight compute-and-memory
tiles in two rows of four, linked by a switched network with credits on every
hop, above a strip of shared logic with a 256-bit AXI4 master, a 16-entry
coalescer, a 32-bit AXI4-Lite slave, a parallel configuration loader and the
test controller. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C. The
tile is hardened once and placed eight times. Each tile holds a switch box, a
BF16 compute unit with FP32 accumulation and a memory unit of eight
256 x 32 SRAMs.

![Placed tile](runs/rdc_tile_placed.png)

The design is not signed off. The tables below give the targets of the
specification against what has been measured so far, each with the run that
measured it.

## Targets and results

Figures come from commit `832b2db` unless stated. No level has a clock
tree or routing yet, so clocks are ideal and nothing below comes from
extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps, WNS >= 0 | +17.2 ps after placement and repair | `runs/tile_placement.rst` |
| core clock at SS, cluster | 1,111 ps, WNS >= 0 | -941.8 ps after placement, no repair | `runs/cluster_placement.rst` |
| sustained matrix multiply | at least 7/8 of 8 x `LANES` | 7.792 of 8 lane operations per cycle (97.4%), `LANES` = 1 | `runs/bench_and_mutants.rst` |
| tile size | about 28,000 cells, 8 SRAMs | 25,247 cells after synthesis, 31,363 placed | `runs/first_synthesis.rst`, `runs/tile_placement.rst` |
| shared logic size | about 16,000 cells | 74,648 logic cells after synthesis | `signoff` size; listed in `signoff/pending` |
| tile outline | near-square, aspect <= 1.3, 52% | 113.94 um square, 51.6% | `runs/tile_placement.rst` |
| cluster outline | two rows of four tiles above a strip, channels <= 12 um | 501.8 x 311.9 um, channels 9.6 to 10.0 um, strip 65.9 um | `runs/cluster_placement.rst` |
| SLVT share | at most 32% of cells | tile 6.0%, strip 7.1% | placement reports |
| static IR drop, cluster share | 2.0% at the workload's power | grid-only 1.22% (VDD), 1.24% (VSS) at the estimated current | `runs/cluster_grid_drop.rst` |
| insertion delay | 600 ps on `clk`, 700 ps on `clk_ctrl` | not measured, no clock tree | |
| hold, shift and capture | clean at SS and FF | not measured | |
| scan chains | 16, balanced within 5%, lockup latches | not stitched | |
| four-state reset check | no control output unknown after reset | passes, three scenarios | `make xcheck` |
| mutants | 26 of 30 and 14 of 20 caught | cluster 26 and 19, tile 27 and 15 | `runs/bench_and_mutants.rst` |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; the full run has not been made | `make test` |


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
| `make test` | the CI checks: model tests, the four-state reset check, `signoff` lock, design, bench and mutants at both levels, the tile flow through global placement with its floorplan check, and `signoff --early` at both levels |
| `make sim` | the cluster testbench on the RTL, outside `signoff` |
| `make model` | the Murphi models of the link protocol and the coalescer (needs rumur) |
| `make cases` | regenerates the testbench's expected data from the reference model |
| `make place-tile`, `make place-cluster` | the flow through placement, level by level |

The test command is `make test`.

## Open

- The cluster misses timing by 942 ps at placement. The worst paths run
  through the stream ports' gather answer and link senders across the
  strip (`runs/cluster_placement.rst`).
- The shared logic is 74,648 logic cells against the 48,000 that the
  locked size allows, because of the storage the specification requires.
- Clock trees, scan stitching, routing, GDS, the hand-off views and the full
  `signoff` run at both levels are not built yet, and nor are the scan shift
  simulation, flat timing, insertion-delay and shift IR-drop scripts.
- Five mutants survive in the cluster draw and eight in the tile's, though
  both levels pass the bars. The cluster's are explained in
  `runs/bench_and_mutants.rst`; the tile's have not been analysed.
- Coverage and gate-level simulation have not been run.

