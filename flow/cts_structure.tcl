# Cluster clock structure

source [file join [file dirname [info script]] cts_trunk.tcl]
set block [ord::get_db_block]
set stage_started [clock seconds]
set step_started $stage_started

proc step_done {name} {
  global step_started stage_started
  set now [clock seconds]
  puts [format "cts: %s took %d s (%d s into the stage)" $name [expr {$now - $step_started}] [expr {$now - $stage_started}]]
  set step_started $now
}

# Return the instances whose names match a pattern
proc matching_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# Return the mean of the tile clock pins' arrivals plus the tile's own tree, keyed by corner
proc tile_register_mean {} {
  global tile_pins cts_tile_tree cts_corners
  set pins [arrival_spread $tile_pins clk]
  set mean {}
  foreach corner $cts_corners {
    dict set mean $corner [expr {[dict get $pins $corner mean] + [dict get $cts_tile_tree $corner]}]
  }
  return $mean
}

# Report a group of clock pins at every corner, against a reference when given
proc report_arrivals {label spread {reference {}}} {
  global cts_corners
  set text {}
  foreach corner $cts_corners {
    set line [format "%s %.1f to %.1f, mean %.1f" $corner [dict get $spread $corner min] [dict get $spread $corner max] \
      [dict get $spread $corner mean]]
    if {[dict exists $reference $corner]} {
      set origin [dict get $reference $corner]
      append line [format " (%+.1f to %+.1f, mean %+.1f)" [expr {[dict get $spread $corner min] - $origin}] \
        [expr {[dict get $spread $corner max] - $origin}] [expr {[dict get $spread $corner mean] - $origin}]]
    }
    lappend text $line
  }
  puts "cts: $label: [join $text {; }] ps"
}

# Return the unit whose region holds a point (um), or the nearest one of a list
proc unit_at {x y units} {
  global regions
  set best ""
  set best_distance 1e30
  foreach unit $units {
    foreach box [dict get $regions $unit] {
      lassign $box x_min y_min x_max y_max
      set dx [expr {max($x_min - $x, 0.0, $x - $x_max)}]
      set dy [expr {max($y_min - $y, 0.0, $y - $y_max)}]
      if {$dx + $dy < $best_distance} {
        set best $unit
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

# Return a point (um) moved into the nearest box of a unit's region
proc into_region {x y unit} {
  global regions
  set best ""
  set best_distance 1e30
  foreach box [dict get $regions $unit] {
    lassign $box x_min y_min x_max y_max
    set inside_x [expr {min(max($x, $x_min + 1.0), $x_max - 1.0)}]
    set inside_y [expr {min(max($y, $y_min + 1.0), $y_max - 1.0)}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $inside_x $inside_y]
      set best_distance $distance
    }
  }
  return $best
}

# Time the clocks through the tree as it is built
set_propagated_clock [all_clocks]

# Find the tiles, their columns and the clock pin
set tile_pins {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend columns $x $inst
  lappend tile_pins [get_pins [$inst getName]/clk]
}
set column_x {}
set lower_tiles {}
set upper_tiles {}
foreach x [lsort -integer [dict keys $columns]] {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  if {[llength $pair] != 2} {
    error "column at [to_microns $x] um has [llength $pair] tiles, not two"
  }
  lappend column_x [to_microns $x]
  lappend lower_tiles [lindex $pair 0]
  lappend upper_tiles [lindex $pair 1]
}
set lower_edge [to_microns [[[lindex $lower_tiles 0] getBBox] yMin]]
set upper_edge [to_microns [[[lindex $upper_tiles 0] getBBox] yMin]]
set clock_port [$block findBTerm $cts_trunk_port]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [to_microns [$port_box yMin]]
set clock_input [$clock_port getNet]
puts [format "cts: %d tile columns at %s um, lower tiles from %.2f um, upper tiles from %.2f um, %s pin at (%.2f, %.2f) um" \
  [llength $column_x] [join [lmap x $column_x {format %.2f $x}] {, }] $lower_edge $upper_edge $cts_trunk_port $port_x $port_y]

# Find each column's multiplexer by the tiles it drives
set column_multiplexers {}
foreach inst [matching_insts $cts_column_multiplexers] {
  foreach iterm [loads_of [[$inst findITerm Y] getNet]] {
    set column [lsearch -exact $lower_tiles [$iterm getInst]]
    if {$column >= 0} {
      dict set column_multiplexers $column $inst
    }
  }
}
if {[dict size $column_multiplexers] != [llength $column_x]} {
  error "found [dict size $column_multiplexers] column multiplexers for [llength $column_x] columns"
}
load_rows

# Place the root buffer beside the clock pin
set root_y [expr {$port_y + $cts_root_height}]
set root [add_buffer $cts_root_cell clock_root_buffer $clock_input $port_x $root_y]
set root_net [output_net $root]

# Build the tile trunk
# Two trunk drivers stand between the column pairs, and a pair driver over
# each pair feeds the two column multiplexers under their columns' pins.
set trunk_y [expr {$lower_edge - $cts_trunk_depth}]
set multiplexer_y [expr {$lower_edge - $cts_multiplexer_depth}]
set lower_buffer_y [expr {$lower_edge - $cts_pin_buffer_depth}]
set upper_buffer_y [expr {$upper_edge - $cts_pin_buffer_depth}]
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set trunk_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set column_nets {}
set link_sinks {}
foreach side {west east} pair {0 1} {
  set trunk_driver [add_buffer $cts_trunk_cell clock_trunk_driver_$side $root_net $trunk_x $trunk_y]
  set pair_driver [add_buffer $cts_trunk_cell clock_pair_driver_$side [output_net $trunk_driver] [lindex $pair_x $pair] $trunk_y]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set x [lindex $column_x $column]
    set multiplexer [dict get $column_multiplexers $column]
    $multiplexer swapMaster [[ord::get_db] findMaster $cts_multiplexer_cell]
    place_cell $multiplexer $x $multiplexer_y
    move_pins [list [$multiplexer findITerm A1]] [output_net $pair_driver]
    set column_net [[$multiplexer findITerm Y] getNet]
    set lower [lindex $lower_tiles $column]
    set upper [lindex $upper_tiles $column]
    dict set column_nets $column $column_net

    # Keep the column's other sinks, its stream port's link side, for its region
    set sinks {}
    foreach iterm [loads_of $column_net] {
      if {[$iterm getInst] ni [list $lower $upper]} {
        lappend sinks $iterm
      }
    }
    dict set link_sinks $column $sinks

    # Lower tile: delay cells and a pin buffer below its pin
    set pin_buffer [add_buffer $cts_pin_cell clock_pin_buffer_[$lower getName] $column_net $x $lower_buffer_y]
    move_pins [list [$lower findITerm clk]] [output_net $pin_buffer]
    set delayed [build_chain clock_lower_delay_$column $cts_delay_cell $cts_lower_delay_cells $column_net [expr {$x - 3.0}] $lower_buffer_y]
    move_pins [list [$pin_buffer findITerm A]] $delayed

    # Upper tile: a crossing driver beside the lower pin buffer, straight over the lower tile
    set crossing [add_buffer $cts_crossing_cell clock_crossing_driver_$column $column_net [expr {$x + 2.0}] $lower_buffer_y]
    set pin_buffer [add_buffer $cts_pin_cell clock_pin_buffer_[$upper getName] [output_net $crossing] $x $upper_buffer_y]
    move_pins [list [$upper findITerm clk]] [output_net $pin_buffer]
  }
}

# Size the shared multiplexer and put it beside the root
set shared_multiplexer [place_rtl_cell $cts_shared_multiplexer $cts_multiplexer_cell [expr {$port_x + 4.0}] $root_y]
move_pins [list [$shared_multiplexer findITerm A1]] $root_net
set stray [loads_of $clock_input]
if {[llength $stray] != 1} {
  error "the $cts_trunk_port net still drives [llength $stray] pins besides the root buffer"
}
estimate_parasitics -placement
set tiles [arrival_spread $tile_pins clk]
report_arrivals "tile clock pins" $tiles
foreach column [dict keys $column_multiplexers] {
  set lower [arrival_spread [list [get_pins [[lindex $lower_tiles $column] getName]/clk]] clk]
  set upper [arrival_spread [list [get_pins [[lindex $upper_tiles $column] getName]/clk]] clk]
  puts [format "cts: column %d lower pin %.1f ps at SS, %.1f ps at FF, upper pin %.1f ps at SS, %.1f ps at FF" $column \
    [dict get $lower SS mean] [dict get $lower FF mean] [dict get $upper SS mean] [dict get $upper FF mean]]
}
step_done "tile trunk"

# Read the strip regions of the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/$cts_region_source
set regions {}
foreach region [[[$floorplan getChip] getBlock] getRegions] {
  regsub {^region_} [$region getName] {} unit
  foreach box [$region getBoundaries] {
    dict lappend regions $unit [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
}
odb::dbDatabase_destroy $floorplan
set stream_units [lsort [lsearch -all -inline -glob [dict keys $regions] stream*]]
if {[llength $stream_units] != [llength $column_x] || ![dict exists $regions $cts_control_unit]} {
  error "the floorplan's regions [dict keys $regions] do not match the columns and units"
}

# Split the memory core's region into quarters of equal clock load
# One tree over the whole band took four H levels and three balancing
# buffers above its gates, and its registers clocked 105 ps apart and
# 190 ps after the tile registers' mean at SS. Quarters under the tile
# columns held 61, 490, 831 and 234 of the core's clock pins with the strip
# of runs 38 to 40, and the third one's tree was four stages deeper than the
# second's, 85.6 ps late with its chain at one cell. The quarters are split
# instead where each holds a quarter of the core's gates and ungated
# registers, a gate counted at its registers' centre, where it is placed.
set quarter_x {}
foreach iterm [loads_of [[$shared_multiplexer findITerm Y] getNet]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sum_x 0.0
    set sum_y 0.0
    set registers [loads_of [[$inst findITerm GCLK] getNet]]
    foreach load $registers {
      lassign [centre_of [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {![llength $registers]} {
      continue
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
  } else {
    lassign [centre_of $inst] x y
  }
  if {[unit_at $x $y [dict keys $regions]] eq $cts_split_unit} {
    lappend quarter_x $x
  }
}
set quarter_x [lsort -real $quarter_x]
set quarter_edges [list -1e30]
foreach share {1 2 3} {
  lappend quarter_edges [lindex $quarter_x [expr {[llength $quarter_x] * $share / 4}]]
}
lappend quarter_edges 1e30
set quarter_units {}
foreach column [lsearch -all $stream_units *] {
  set left [lindex $quarter_edges $column]
  set right [lindex $quarter_edges [expr {$column + 1}]]
  set unit $cts_split_unit$column
  foreach box [dict get $regions $cts_split_unit] {
    lassign $box x_min y_min x_max y_max
    if {$x_max > $left && $x_min < $right} {
      dict lappend regions $unit [list [expr {max($x_min, $left)}] $y_min [expr {min($x_max, $right)}] $y_max]
    }
  }
  lappend quarter_units $unit
}
puts [format "cts: memory core split at %s um, %d clock pins" \
  [join [lmap edge [lrange $quarter_edges 1 3] {format %.1f $edge}] {, }] [llength $quarter_x]]
set band_y 0.0
set band_area 0.0
foreach box [dict get $regions $cts_split_unit] {
  lassign $box x_min y_min x_max y_max
  set area [expr {($x_max - $x_min) * ($y_max - $y_min)}]
  set band_y [expr {$band_y + $area * ($y_min + $y_max) / 2}]
  set band_area [expr {$band_area + $area}]
}
set band_y [expr {$band_y / $band_area}]
dict unset regions $cts_split_unit
set shared_units [concat $quarter_units $cts_direct_units]
set clock_units [concat $stream_units $shared_units]
puts "cts: [dict size $regions] strip regions read from $cts_region_source"

# Move each clock gate to the centre of its registers, inside its unit's region, and size it for them
# A gate is sized before the tree is built, since a gate resized later would
# move its registers away from the balance.
proc place_gates {net units} {
  global cts_gate_sizes
  set moved 0
  foreach iterm [loads_of $net] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set votes {}
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
      lassign [centre_of [$load getInst]] x y
      dict incr votes [unit_at $x $y $units]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    }
    if {!$registers} {
      continue
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lassign [into_region [expr {$sum_x / $registers}] [expr {$sum_y / $registers}] $unit] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    set size ""
    foreach {fanout cell} $cts_gate_sizes {
      if {$registers > $fanout} {
        set size $cell
      }
    }
    if {$size ne ""} {
      set flavour [lindex [split [[$gate getMaster] getName] _] end]
      $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    }
    incr moved
  }
  return $moved
}
set shared_net [[$shared_multiplexer findITerm Y] getNet]
set control_multiplexer [[$block findInst $cts_control_multiplexer] getName]
set control_net [[[$block findInst $control_multiplexer] findITerm Y] getNet]
set column_gates 0
dict for {column net} $column_nets {
  incr column_gates [place_gates $net [list [lindex $stream_units $column]]]
}
puts "cts: [place_gates $shared_net $shared_units] clock gates of clk, $column_gates of the column clocks and [place_gates $control_net [list $cts_control_unit]] of clk_ctrl placed at their registers"

# Trace the divider back from its buffer, through its output inverter to its register
lassign $cts_divider_buffer name cell
set divider_buffer [$block findInst $name]
$divider_buffer swapMaster [[ord::get_db] findMaster $cell]
set divider [list $divider_buffer]
set inst $divider_buffer
while {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
  set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  set divider [linsert $divider 0 $inst]
}
set divider_register [lindex $divider 0]
puts "cts: divider [join [lmap inst $divider {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] {, }]"

# Sort the strip's registers and gates into the regions
# The divider and the lockup latch behind it stay on the shared multiplexer,
# so the latch holds the divider's scan bit for the half cycle by which the
# divider clocks ahead of the next register of its chain. The shared clock's
# registers are sorted by place, and those placed in a stream region, in the
# control region or outside every region join the nearest region of the
# shared clock. A column clock's registers join their stream region wherever
# they are placed, because the clock they shift on follows the net.
set divider_latches {}
foreach iterm [loads_of [[$divider_register findITerm QN] getNet]] {
  if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
    lappend divider_latches [$iterm getInst]
  }
}
puts "cts: [llength $divider_latches] lockup latch behind the divider stays on its clock"
set region_sinks {}
foreach iterm [loads_of $shared_net] {
  set inst [$iterm getInst]
  if {$inst eq $divider_register || $inst in $divider_latches} {
    continue
  }
  lassign [centre_of $inst] x y
  dict lappend region_sinks [unit_at $x $y $shared_units] $iterm
}
dict for {column sinks} $link_sinks {
  dict set region_sinks [lindex $stream_units $column] $sinks
}
foreach unit $clock_units {
  if {![dict exists $region_sinks $unit]} {
    error "no register of clk falls in the $unit region"
  }
  puts "cts: $unit region has [llength [dict get $region_sinks $unit]] clock pins of clk"
}

# Return the centre (um) of the bounding box of a list of pins
proc pin_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Put the strip root buffer beside the shared multiplexer
set strip_root [add_buffer $cts_trunk_cell clock_strip_root_buffer $shared_net [expr {$port_x + 8.0}] $root_y]
set strip_net [output_net $strip_root]

# Return the net after a chain of delay cells for each of a list of units, fed by an H
# Two trunk drivers between the column pairs feed a pair driver over each
# pair, which drives the chains of its two columns.
proc build_h {name input y units} {
  global trunk_x pair_x column_x cts_trunk_cell cts_delay_cell cts_region_delays
  set nets {}
  foreach side {west east} pair {0 1} {
    set trunk_driver [add_buffer $cts_trunk_cell clock_${name}_trunk_driver_$side $input $trunk_x $y]
    set pair_driver [add_buffer $cts_trunk_cell clock_${name}_pair_driver_$side [output_net $trunk_driver] [lindex $pair_x $pair] $y]
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set unit [lindex $units $column]
      set net [build_chain clock_region_delay_$unit $cts_delay_cell [dict get $cts_region_delays [string trimright $unit 0123456789]] \
        [output_net $pair_driver] [lindex $column_x $column] $y]
      $net rename clock_region_$unit
      dict set nets $unit $net
    }
  }
  return $nets
}

# Build the band trunk at the memory core's height
set region_nets [build_h band $strip_net $band_y $quarter_units]
puts [format "cts: band trunk at %.1f um" $band_y]

# Feed each stream region from its column multiplexer through a delay chain at the region's top centre
dict for {column net} $column_nets {
  set unit [lindex $stream_units $column]
  lassign [lindex [dict get $regions $unit] 0] x_min y_min x_max y_max
  set delayed [build_chain clock_region_delay_$unit $cts_delay_cell [dict get $cts_region_delays stream] $net \
    [lindex $column_x $column] [expr {$y_max - 1.0}]]
  $delayed rename clock_region_$unit
  dict set region_nets $unit $delayed
}

# Feed the loader from the strip root through its delay wires
# The second wire runs back from the far buffer to the region's centre.
set core [$block getCoreArea]
set core_middle [to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach unit $cts_direct_units {
  lassign [pin_centre [dict get $region_sinks $unit]] x y
  set delayed [build_chain clock_region_delay_$unit $cts_delay_cell [dict get $cts_region_delays $unit] $strip_net $x $y]
  set near [add_buffer $cts_wire_cell clock_delay_wire_${unit}_0 $delayed [expr {$x + 2.0}] $y]
  set length [dict get $cts_delay_wires $unit]
  set far_x [expr {$x < $core_middle ? $x + $length : $x - $length}]
  set far [add_buffer $cts_wire_cell clock_delay_wire_${unit}_1 [output_net $near] $far_x $y]
  [output_net $far] rename clock_region_$unit
  dict set region_nets $unit [output_net $far]
  puts [format "cts: %s region fed at (%.1f, %.1f) um, delay wires to %.1f um and back" $unit $x $y $far_x]
}
dict for {unit iterms} $region_sinks {
  move_pins $iterms [dict get $region_nets $unit]
}
step_done "strip trunk and region chains"

# Place the divider beside the root
# The cells of its next value and the lockup latch that reads its output
# join it, since placement left them about 45 um away, and that wire made the
# divider 70 ps slower at SS.
set offset 4.0
set neighbours {}
foreach iterm [concat [[[$divider_register findITerm QN] getNet] getITerms] [list [[[$divider_register findITerm D] getNet] getFirstOutput]]] {
  set inst [$iterm getInst]
  if {$inst ni $divider && $inst ni $neighbours} {
    lappend neighbours $inst
  }
}
foreach inst [concat $divider $neighbours] {
  place_cell $inst [expr {$port_x - $offset}] $root_y
  set offset [expr {$offset + 2.0}]
}
puts "cts: [llength $neighbours] cells of the divider's next value and chain placed beside it"

# Put the control clock beside the divider
# The control multiplexer drives its delay cells and the control trunk
# driver, whose wire reaches the control region's tree.
set control_multiplexer [place_rtl_cell $control_multiplexer $cts_multiplexer_cell [expr {$port_x - $offset - 2.0}] $root_y]
set control_sinks [loads_of $control_net]
set delayed [build_chain clock_control_delay $cts_delay_cell $cts_control_delays $control_net \
  [expr {$port_x - $offset - 4.0}] $root_y 0]
set control_trunk [add_buffer $cts_trunk_cell clock_control_trunk_driver $delayed [expr {$port_x - $offset - 6.0}] $root_y]
move_pins $control_sinks [output_net $control_trunk]
[output_net $control_trunk] rename clock_region_$cts_control_unit
dict set region_nets $cts_control_unit [output_net $control_trunk]
lassign [pin_centre $control_sinks] x y
puts [format "cts: control region's %d clock pins centred %.1f um from the control trunk driver" [llength $control_sinks] \
  [expr {abs($x - [lindex [centre_of $control_trunk] 0]) + abs($y - [lindex [centre_of $control_trunk] 1])}]]
step_done "control clock"

# Legalize the gates and move the logic off the fixed clock cells
detailed_placement
step_done "legalization before the tree"

# Build one tree under each region root
# The builder follows clock gates only on nets that the constraints make
# clocks, and given nets by name it leaves the gates' registers unbuffered.
# So while it runs, each region root is a clock of its own in place of the
# constraints' clocks. It builds nothing above the region roots, and it
# balances each gate's branch against the ungated registers by the gate's
# insertion delay, which is its default.
foreach clock [all_clocks] {
  delete_clock $clock
}
dict for {unit net} $region_nets {
  set driver [$net getFirstOutput]
  create_clock -name [$net getName] -period 1111 [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}
clock_tree_synthesis -root_buf $cts_region_root_cell -buf_list $cts_region_buffers \
  -dont_use_dummy_load -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
foreach clock [all_clocks] {
  delete_clock $clock
}
read_sdc $root_dir/constraints/$top.sdc
set_propagated_clock [all_clocks]
step_done "region trees"
detailed_placement
estimate_parasitics -placement
step_done "legalization of the trees"

# Find the registers of each region
set region_pins {}
dict for {unit net} $region_nets {
  dict set region_pins $unit [register_pins $net]
}

# Take the builder's balancing buffer off an ungated branch that clocks late
# The builder puts a buffer in front of each region's ungated registers to
# match its gated ones, and in the first trees it overshot by 16 to 36 ps at
# SS. Where the ungated registers' mean is later than the gated ones' by more
# than half that buffer's delay, the buffer is removed.
set corner [lindex $cts_corners 0]
set trimmed 0
dict for {unit net} $region_nets {
  set regs_net [$block findNet [$net getName]_regs]
  if {$regs_net eq "NULL"} {
    continue
  }
  set clock [expr {$unit eq $cts_control_unit ? "clk_ctrl" : "clk"}]
  set all [dict get $region_pins $unit]
  set ungated [register_pins $regs_net]
  if {[llength $ungated] == [llength $all]} {
    continue
  }
  set all_mean [dict get [arrival_spread $all $clock] $corner mean]
  set ungated_mean [dict get [arrival_spread $ungated $clock] $corner mean]
  set gated_mean [expr {($all_mean * [llength $all] - $ungated_mean * [llength $ungated]) / ([llength $all] - [llength $ungated])}]
  set buffer [[$regs_net getFirstOutput] getInst]
  set step [expr {[dict get [late_arrivals [get_pins [$buffer getName]/Y] $clock] $corner] - [dict get [late_arrivals [get_pins [$buffer getName]/A] $clock] $corner]}]
  puts [format "cts: %s ungated registers %+.1f ps from the gated ones at %s, behind %s of %.1f ps" $unit \
    [expr {$ungated_mean - $gated_mean}] $corner [$buffer getName] $step]
  if {$ungated_mean - $gated_mean > $step / 2} {
    move_pins [loads_of $regs_net] [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $regs_net
    incr trimmed
  }
}
if {$trimmed} {
  estimate_parasitics -placement
}
puts "cts: $trimmed balancing buffers taken off ungated branches"

# Return the correction to the clk_ctrl arrivals at each corner, in ps
# With several corners loaded, OpenSTA gives clk_ctrl the source latency of
# the first corner at every corner. The part below the divider's buffer is
# right, so the buffer's own arrival, the data arrival at its input through
# the divider register plus its delay, replaces the source latency. The
# difference at the first corner, where the latency is right, is the
# method's own error (the derate on the buffer) and is taken off.
proc control_correction {} {
  global cts_divider_buffer cts_corners
  set name [lindex $cts_divider_buffer 0]
  sta::worst_slack_cmd max
  set generated [late_arrivals [get_pins $name/Y] clk_ctrl]
  set data [data_arrivals [get_pins $name/A] clk]
  set correction {}
  foreach corner $cts_corners {
    sta::redirect_string_begin
    report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -max -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {A \^ -> Y \^.*?Delay = ([-0-9.eE+]+)} $text -> delay]} {
      error "no rising delay of $name at $corner"
    }
    set error [expr {[dict get $data $corner] + $delay - [dict get $generated $corner]}]
    if {![info exists first]} {
      set first $error
    }
    dict set correction $corner [expr {$error - $first}]
  }
  return $correction
}

# Return the latest rising data arrival at a pin launched by a clock, in ps, keyed by corner
proc data_arrivals {pin clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^]} [$path tag] -> corner name] || $name ne $clock
        || [string match "*clock prop*" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Set the region chains against the tile registers' mean at SS and FF
# Each chain takes the count that makes the larger of its two offsets
# smallest. A cell added at the head delays the region by what the first
# cell takes, so that is the step at each corner.
proc balance_chain {name pins clock target {offsets {}}} {
  global clock_chains cts_corners cts_delay_limit
  set spread [arrival_spread $pins $clock $offsets]
  set cells [dict get $clock_chains $name cells]
  set count [llength $cells]
  if {$count} {
    set probe [lindex $cells 0]
    set input [late_arrivals [get_pins [$probe getName]/A] $clock]
    set output [late_arrivals [get_pins [$probe getName]/Y] $clock]
    foreach corner $cts_corners {
      dict set clock_chains $name step $corner [expr {[dict get $output $corner] - [dict get $input $corner]}]
    }
  }
  set best $count
  set best_offset 1e30
  for {set candidate [dict get $clock_chains $name minimum]} {$candidate <= $cts_delay_limit} {incr candidate} {
    set worst 0.0
    foreach corner $cts_corners {
      set step [dict get $clock_chains $name step $corner]
      set offset [expr {[dict get $spread $corner mean] + ($candidate - $count) * $step - [dict get $target $corner]}]
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$worst < $best_offset - 0.5} {
      set best $candidate
      set best_offset $worst
    }
  }
  if {$best != $count} {
    set_chain_length $name $best
  }
  return [list $count $best $best_offset]
}

# Aim the stream regions a little after the tile registers
# Each is the only register group of this level on its column's shift phase,
# so the link budgets of that phase count from its mean. An input delay gets
# no credit for the clock path that its reference shares with the tile pin,
# and the upper tile's inputs sit on the later of the column's two pins.
proc stream_target {target} {
  global cts_stream_offset
  dict for {corner value} $target {
    dict set target $corner [expr {$value + $cts_stream_offset}]
  }
  return $target
}

for {set round 0} {$round < 3} {incr round} {
  set target [tile_register_mean]
  set changed 0
  foreach unit $clock_units {
    set unit_target [expr {$unit in $stream_units ? [stream_target $target] : $target}]
    lassign [balance_chain clock_region_delay_$unit [dict get $region_pins $unit] clk $unit_target] count best offset
    puts [format "cts: %s chain %d delay cells, set to %d (planned worst offset %.1f ps)" $unit $count $best $offset]
    if {$count != $best} {
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
set target [tile_register_mean]
set strip_pins {}
foreach unit $clock_units {
  report_arrivals "$unit region" [arrival_spread [dict get $region_pins $unit] clk] $target
  lappend strip_pins {*}[dict get $region_pins $unit]
}
set strip [arrival_spread $strip_pins clk]
report_arrivals "strip registers on clk" $strip $target

# Stop where a stream region leaves its window at FF
lassign $cts_stream_window earliest latest
foreach unit $stream_units {
  set offset [expr {[dict get [arrival_spread [dict get $region_pins $unit] clk] FF mean] - [dict get $target FF]}]
  if {$offset < $earliest || $offset > $latest} {
    error [format "%s region clocks %+.1f ps from the tile registers' mean at FF, outside %+d to %+d ps" \
      $unit $offset $earliest $latest]
  }
}
report_arrivals "tile clock pins" [arrival_spread $tile_pins clk]
step_done "region balance"

# Set the control chain against the strip registers' mean at SS and FF
set strip_mean {}
foreach corner $cts_corners {
  dict set strip_mean $corner [dict get $strip $corner mean]
}
set correction [control_correction]
puts "cts: clk_ctrl arrivals corrected by [join [lmap {corner value} $correction {format {%s %+.1f} $corner $value}] {, }] ps"
for {set round 0} {$round < 3} {incr round} {
  lassign [balance_chain clock_control_delay [dict get $region_pins $cts_control_unit] clk_ctrl $strip_mean $correction] count best offset
  puts [format "cts: control chain %d delay cells, set to %d (planned worst offset %.1f ps)" $count $best $offset]
  if {$count == $best} {
    break
  }
  estimate_parasitics -placement
  set correction [control_correction]
}
report_arrivals "clk_ctrl registers" [arrival_spread [dict get $region_pins $cts_control_unit] clk_ctrl $correction] $strip_mean
step_done "control balance"

# Keep repair off the structure
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || $inst in [concat [dict values $column_multiplexers] $control_multiplexer $shared_multiplexer $divider]} {
    $inst setDoNotTouch 1
  }
}
