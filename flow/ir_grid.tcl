# Grid-only supply drop of the cluster

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
set out_dir $build_dir/ir_grid
file mkdir $out_dir

read_db $build_dir/2_floorplan/2_floorplan.odb
foreach lib [concat [corner_libs TT] [macro_libs TT]] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load each tile with the estimated current
# The plan's power density, raised by the 1.25 margin of the drop target, is
# spread over the tiles, which hold nearly all of the cluster's logic.
set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] * 1e-6}]
  set power [expr {$ir_power_density * $ir_power_scale * $area}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr tiles
}
puts [format "ir_grid: %d tiles at %.1f mW each" $tiles [expr {$power * 1e3}]]

# Feed each rail from its bumps
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] \
  -bump_size [expr {int($bump_pad)}] -bump_interval 2
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $out_dir/$net.voltage.csv
}
