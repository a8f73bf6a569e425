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

RESULTS_TABLE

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

OPEN_LIST
