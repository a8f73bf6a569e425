# Detailed route of the repaired database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set out_dir $build_dir/5_route
set database $out_dir/5_3_eco.odb

# Read the database that the last repair session wrote
# The route runs in a session of its own, because the repair's timing data
# and parasitics stayed in memory beside the router: the route of run 53
# reached 47 GB in its tenth pass and was stopped by the machine.
read_db $database
set block [ord::get_db_block]
if {![info exists route_global_signal_layers]} {
  set route_global_signal_layers $signal_layers
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Return a free place (dbu) for an instance, a few sites along its row
proc free_place {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site [[[$inst getMaster] getSite] getWidth]
  set core [$block getCoreArea]
  foreach sites {1 -1 2 -2 3 -3 4 -4} {
    set x_min [expr {[$box xMin] + $sites * $site}]
    set x_max [expr {[$box xMax] + $sites * $site}]
    if {$x_min < [$core xMin] || $x_max > [$core xMax]} {
      continue
    }
    set free 1
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x_max && [$other_box xMax] > $x_min &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list [expr {[lindex [$inst getLocation] 0] + $sites * $site}] [lindex [$inst getLocation] 1]]
    }
  }
  return {}
}

# Route in detail
# The router can stop with DRT-1231 at a pin that reaches a few nanometres
# into a worker's box, none of whose access points lies inside it (run 37,
# the scan-enable pin of an untouched register). The wires of that pin's
# net are then taken off, and the route starts again. Should the same pin
# stop it again, its cell is moved along its row by the fewest free sites
# and its nets follow in the incremental global route. At most five
# attempts are made.
set route_command [list detailed_route -output_drc $out_dir/route_eco_drc.rpt -droute_end_iter $route_eco_iterations -verbose 1]
set stopped_pins {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log $route_command} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log]
  if {$attempt >= 5 || ![llength $pins]} {
    error "route_eco: detailed route failed: $message"
  }

  # Take off the wires of each new pin's net
  # Every pin that an attempt names is handled, since the router's threads
  # can stop at several.
  set new_pins 0
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "route_eco: detailed route failed at $inst_name/$pin_name, which is not in the design"
    }
    if {"$inst_name/$pin_name" in $stopped_pins} {
      continue
    }
    lappend stopped_pins "$inst_name/$pin_name"
    incr new_pins
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_eco: no access point at $inst_name/$pin_name, its net's wires taken off"
  }
  if {$new_pins} {
    puts "route_eco: route again"
    continue
  }

  # Move a standard cell that stops the route again
  # A tile is never moved, since its place is the floorplan's.
  lassign [lrange $pins 1 2] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    error "route_eco: detailed route failed again at tile pin $inst_name/$pin_name"
  }
  set place [free_place $inst]
  if {![llength $place]} {
    error "route_eco: detailed route failed again at $inst_name/$pin_name, whose cell has no free place beside it"
  }
  set_routing_layers -signal $route_global_signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
  $inst setLocation {*}$place
  global_route -end_incremental -congestion_report_file $out_dir/congestion_eco_$attempt.rpt
  set_routing_layers -signal $signal_layers -clock $clock_layers
  check_placement
  puts [format "route_eco: no access point at %s/%s again, its cell moved to (%.3f, %.3f) um, route again" \
    $inst_name $pin_name [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}
puts "route_eco: [detailed_route_num_drvs] router violations after the last pass"
write_db $database
