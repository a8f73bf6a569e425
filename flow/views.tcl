# Tile views for the cluster

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out_dir $build_dir/views
file mkdir $out_dir

# Load one corner only
# With several corners loaded, every view would take the slow clock-to-output
# delays, which hides hold misses at the cluster.
read_db $build_dir/$view_source
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
  read_liberty $lib
}

# Read the functional budgets without port drivers, and scan_en free
# write_timing_model would otherwise count the driver into every arc. The
# flow's constraints are the functional ones with scan_en left free, so the
# view carries scan_en's setup and hold arcs, which time the cluster's scan
# enable into each tile in the test modes. The cluster holds scan_en at 0 in
# its functional mode.
set routed [string match final/* $view_source]
set ::write_views 1
set ::SIGNOFF_MODE flow
set ::clock_tree_built $routed
read_sdc $root_dir/constraints/$top.sdc

# Take the wires from extraction once the tile is routed
if {$routed} {
  read_spef $build_dir/final/$top.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model and, once, the abstract
write_timing_model -library_name ${top}_$role $out_dir/${top}_$role.lib
puts "views: wrote ${top}_$role.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  puts "views: wrote $top.lef"
}
