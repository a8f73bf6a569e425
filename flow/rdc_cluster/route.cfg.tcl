# Cluster routing settings

set route_threads 14
set route_corners {SS}
set route_layer_adjustment 0.25
# Lower layers are reserved more than upper ones, so that the global route
# moves long wires up. With the strip placed in regions, the horizontal
# layers overflowed between x = 250 and 350 um, where the memory core meets
# the AXI4 pins (1,039 after three rounds, M2, M4 and M6 only, with M5 and M7
# at 16% and 2%), and the route did not converge in over an hour. Less
# reserve on the horizontal layers gave no overflow in 3 minutes.
set route_layer_adjustments {M2 0.30 M3 0.35 M4 0.15 M5 0.15 M6 0.05 M7 0.10 M8 1.0}

# Global route over the tiles
# The global router closes its top layer over any macro that is obstructed
# on the layer below, so with M7 on top it closed M7 over the tiles and sent
# each clock crossing to an upper tile round the lower tile. It routes up to
# M8 instead, which gets no capacity (above), so that M7 stays open over the
# tiles. The detailed route still ends at M7.
set route_global_signal_layers M2-M8
# Resistance-aware routing takes the clock nets and the most critical nets to
# the low-resistance layers. Without it, two of the four crossings gave way
# to the upper tiles' own input nets, which cross on M7 beside the clock pin,
# and took 26 to 72 um of extra wire, mostly on M6.
set route_global_args {-resistance_aware}

set route_slew_margin 15
set route_setup_margin 5
set route_hold_margin 5
# The detailed route runs until no marker is left, at most this many passes.
set route_iterations 30

# No repair on the global route's estimate
# At the cluster, repair_design took 45 minutes and hold repair had not
# finished its first pass after 40 more, with incremental routing on 114,000
# nets, so the cluster goes to detailed routing as globally routed.
set route_repair 0

# Fill
# The filler placer needs fill cells of every threshold-voltage flavour in use.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Repair on the routed database
# Each session is one mode at its corners, on parasitics extracted from the
# routed wires. Slew, capacitance and setup are repaired at SS, hold at both
# corners. With both corners loaded, clk_ctrl takes the slow latency up to its
# divider at FF too, which misstates hold only on the few paths between clk
# and clk_ctrl, whose setup slack is large. Capture gets a session of its own,
# since the routed wires move its hold as they move shift's.
set route_eco_sessions {func/SS+FF shift/SS+FF capture/SS+FF}
set route_eco_setup_iterations 200
