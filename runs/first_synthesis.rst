First synthesis and the choice of LANES
=======================================

Both levels were synthesized with the project's own script (``flow/synth.tcl``:
Yosys, Kogge-Stone adders, ABC mapping for delay over LVT, RVT and SLVT at
SS, flip-flops as DFFHQNx1), once with ``LANES`` = 2 and once with ``LANES`` =
1, from the same RTL (commit ``7048373``). The counts are the netlist's cells,
buffers and ties included; the cluster's count is its own logic, with the
tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANES`` = 1
     - ``LANES`` = 2
     - plan
   * - tile cells
     - 25,563
     - 42,961
     - 28,000
   * - tile flip-flops
     - 3,831
     - 6,023 (earlier RTL)
     - 3,400
   * - cluster's own cells
     - 75,073
     - 79,888
     - 16,000
   * - cluster's own flip-flops
     - 21,626
     - not counted
     - 
   * - all cells, 8 tiles and the strip
     - 279,577
     - 423,576
     - about 240,000 placed

``LANES`` is set to 1. It comes nearest the tile's 28,000 cells (9% under,
against 53% over with two lanes) and the block's 240,000 (16% over, against
76%). The tile's flip-flop count matches the plan's 3,400 scan flip-flops
within 13%. Peak throughput is then 8 lane operations per cycle, and the
workload's goal (7/8 of the peak) scales with it.

The shared logic is 4.7 times its estimate and stays off it. Its storage,
which the specification requires, is already about 15,400 flip-flops before
any logic: 16 stream channels of two 256-bit beats (8,192), 16 coalescer lines
of 256 bits (4,096) and their addresses, the AXI4 data registers (512) and
the stream ports' link FIFOs. The plan's 16,000 cells cannot hold that. The
first mapping of the memory system was 107,113 cells; clock-gating every wide
register bank, dropping the channels' copies of their settings and leaner
beat counters took it to 54,210 (RVT only, flattened), with identical port
traces in the unit bench. The remaining miss is listed in signoff/pending.
