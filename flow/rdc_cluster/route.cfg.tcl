# Cluster routing settings

set route_threads 14
set route_corners {SS}
set route_layer_adjustment 0.25
# Lower layers are reserved more in the strip, where M2 to M4 were 38 to 40%
# used and M5 and M7 15% and 2%, so that the global route moves long wires up.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.35 M5 0.15 M6 0.15 M7 0.10}
set route_slew_margin 15
set route_setup_margin 5
set route_hold_margin 5
# The detailed route stops after its first pass, because each pass at the
# cluster takes about an hour and the violations fall slowly after the third,
# so that the route, the final stage and sign-off fit in one run.
set route_iterations 0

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
