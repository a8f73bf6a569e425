# Tile routing settings

set route_threads 12
set route_corners {SS FF}
set route_layer_adjustment 0.25
set route_slew_margin 15
# The routed tile read 6.5 ps less setup slack than the global route at one
# input, so repair on the global route aims 15 ps past zero.
set route_setup_margin 15
set route_hold_margin 10
set route_iterations 64

# Repair once more on the global route's estimate
set route_repair 1

# Fill
# The filler placer needs fill cells of every threshold-voltage flavour in use.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
