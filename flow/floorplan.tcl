# Floorplan

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
set out_dir $build_dir/2_floorplan
file mkdir $out_dir

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [macro_libs SS]] {
  read_liberty $lib
}
read_verilog $build_dir/1_synth/$top.v
link_design $top
read_sdc $root_dir/constraints/$top.sdc

# Size the die and the rows
# The cluster is sized around its tiles, so it follows the tile's abstract.
if {$level eq "rdc_cluster"} {
  set master [[ord::get_db] findMaster $tile_master]
  set tile_width [ord::dbu_to_microns [$master getWidth]]
  set tile_height [ord::dbu_to_microns [$master getHeight]]
  set width [expr {2 * $edge_margin + 4 * $tile_width + 3 * $tile_channel}]

  # Size the strip from the shared logic's own area
  # Scan flip-flops, taps and repair add to the synthesized area before the
  # strip is filled to its target utilization.
  set logic_area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    if {[string match DFF* [$cell getName]]} {
      incr flops
    }
  }
  set strip_area [expr {($logic_area + $flops * $scan_flop_growth) * (1 + $strip_growth) / ($strip_utilization / 100.0)}]
  set strip_height [expr {max($strip_height, $strip_area / ($width - 2 * $core_margin) + $core_margin)}]
  puts [format "floorplan: shared logic %.0f um2 with %d flip-flops, strip %.2f um tall" $logic_area $flops $strip_height]
  set height [expr {$strip_height + 2 * $tile_height + $tile_channel + $edge_margin}]
  set width [expr {ceil($width / 0.054) * 0.054}]
  set height [expr {ceil($height / 0.27) * 0.27}]
  set die_area [list 0 0 $width $height]
  set core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "floorplan: die %s um, core %.2f x %.2f um, %d instances" $die_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [llength [$block getInsts]]]
write_db $out_dir/2_1_floorplan.odb
