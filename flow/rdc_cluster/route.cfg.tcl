# Cluster routing settings

set route_threads 14
set route_corners {SS}
set route_layer_adjustment 0.25
set route_slew_margin 15
set route_setup_margin 5
set route_hold_margin 5
set route_iterations 64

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
