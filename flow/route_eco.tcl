# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set out_dir $build_dir/5_route
lassign [split $::env(ECO_SESSION) /] mode corners
set corners [split $corners +]
set database $out_dir/5_3_eco.odb

read_db $database
load_corners $corners
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $root_dir/constraints/$top.sdc
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

proc report_slack {label} {
  global corners mode
  set line [format "route_eco: %s %-6s setup %.1f ps" $mode $label [sta::worst_slack -max]]
  foreach corner $corners {
    append line [format ", hold %s %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
  }
  puts $line
}
report_slack before
set slew_before [sta::max_slew_violation_count]
puts "route_eco: $slew_before pins over the slew limit"

# Note each cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the clock networks out of the repair
# In a mode where a test clock is no clock, repair_design takes its nets for
# data nets and buffers them up to the clock multiplexers, which are kept as
# built (RSZ-3006 on shift_phase3 in func, run 37). The tree's nets are
# marked as clock nets in the database.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "route_eco: [llength $clock_nets] clock nets kept out of the repair"

# Keep the nets of untouchable cells out of the repair too
# A buffer cannot be put in front of a dont-touch pin, and the repair stops
# with RSZ-3006 where it tries (the clock divider's scan input, run 41).
set fixed_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend fixed_nets $net
    }
  }
}
puts "route_eco: [llength $fixed_nets] nets of dont-touch cells kept out of the repair"

# Keep hold repair off the link inputs that the tree stage leaves alone
# As in the tree stage's hold sessions, a hold buffer on an edge link would
# cost the functional mode more setup than the link has. Each port is
# followed through its buffers to the tile pin.
set link_nets {}
if {[dict exists $cts_hold_untouched $mode]} {
  foreach bterm [$block getBTerms] {
    set named 0
    foreach pattern [dict get $cts_hold_untouched $mode] {
      if {[string match $pattern [$bterm getName]]} {
        set named 1
      }
    }
    if {!$named || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend link_nets $net
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
puts "route_eco: [llength $link_nets] link input nets kept out of the repair in $mode"

# Global route settings of the global route stage
# Without them the incremental global route ran on the stock layer reserve
# and routing layers, and had not ended after 25 minutes on 4,314 nets (run 37).
if {![info exists route_global_signal_layers]} {
  set route_global_signal_layers $signal_layers
}
set_routing_layers -signal $route_global_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Drive each output port's buffer from its register directly where the
# repair leaves less than its margin
# Synthesis hangs an output buffer at the end of the register's fanout tree,
# and the repair cannot rebuffer a tree with a dont-touch load
# (s_axil_phase, three stages, -25.0 ps before and +1.5 ps after the repair in
# run 41). Where only buffers and
# inverters lie between, the port buffer is moved to the register's output
# net, through one new inverter where the stages invert.
proc drive_ports_from_registers {} {
  global route_port_inverter route_setup_margin
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $route_setup_margin]
  foreach path_end $paths {
    set port [get_full_name [$path_end pin]]

    # Walk back from the port buffer through buffers and inverters
    set buffer [port_buffer [$block findBTerm $port]]
    if {$buffer eq ""} {
      puts "route_eco: $port left as it is, no buffer at the port"
      continue
    }
    set inversions 0
    set stages 0
    set start ""
    set driver [net_driver [[$buffer findITerm A] getNet]]
    while {$driver ne ""} {
      set cell [[[$driver getInst] getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        set start $driver
        break
      }
      if {[string match INV* $cell]} {
        incr inversions
      } elseif {![string match BUF* $cell]} {
        break
      }
      incr stages
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$start eq "" || $stages == 0} {
      puts "route_eco: $port left as it is"
      continue
    }

    # Move the port buffer to the register's output net
    set start_net [$start getNet]
    set buffer_input [$buffer findITerm A]
    set start_name "[[$start getInst] getName]/[[$start getMTerm] getName]"
    set kept [$start_net isDoNotTouch]
    $start_net setDoNotTouch 0
    $buffer_input disconnect
    if {$inversions % 2 == 0} {
      $buffer_input connect $start_net
      $start_net setDoNotTouch $kept
      puts "route_eco: $port driven from $start_name through its buffer alone, $stages stages fewer"
      continue
    }
    set name port_driver_[regsub -all {\W} $port _]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $route_port_inverter] $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$inverter findITerm A] connect $start_net
    [$inverter findITerm Y] connect $net
    $buffer_input connect $net
    $start_net setDoNotTouch $kept
    lassign [[$start getInst] getLocation] register_x register_y
    lassign [$buffer getLocation] buffer_x buffer_y
    $inverter setLocation [expr {($register_x + $buffer_x) / 2}] [expr {($register_y + $buffer_y) / 2}]
    $inverter setPlacementStatus PLACED
    puts "route_eco: $port driven from $start_name through $name and its buffer, [expr {$stages - 1}] stages fewer"
  }
}

# Return the buffer that drives a port, or nothing
proc port_buffer {bterm} {
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Return the output pin that drives a net, or nothing
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer test_clk ahead of the test controller's registers
# The tree stage builds no tree for test_clk, so its port net drives the
# Johnson counter and the scan-enable sampling register directly, which the
# sign-off clocks check refuses in every mode (run 50). One buffer at the
# registers' centre drives them. A later session finds no register on the
# port net and adds nothing.
proc buffer_test_clock {} {
  global route_test_clock_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm test_clk] getNet]
  set loads {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend loads $iterm
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
  }
  if {![llength $loads]} {
    return
  }
  set kept [$port_net isDoNotTouch]
  $port_net setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $route_test_clock_buffer] test_clk_buffer]
  set net [odb::dbNet_create $block test_clk_buffered]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $port_net setDoNotTouch $kept

  # Keep the new clock net out of this session's repair too
  global clock_nets
  $net setDoNotTouch 1
  lappend clock_nets $net

  # Take off the port net's wires, which still reach the registers
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  $buffer setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  puts "route_eco: test_clk buffered by $route_test_clock_buffer ahead of [llength $loads] registers"
}

# Repair slew, setup and hold
global_route -start_incremental
buffer_test_clock
if {[lindex $corners 0] eq "SS"} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin -max_iterations $route_eco_setup_iterations
  drive_ports_from_registers
}
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
foreach net [concat $clock_nets $fixed_nets $link_nets] {
  $net setDoNotTouch 0
}

# Legalize only the new and resized cells
# Every other cell is locked, so that its routed wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the nets of the new, resized and moved cells
# The incremental global route takes their wires off itself and frees the
# tracks that they held. Wires taken off here beforehand stay counted as
# used, and with 4,314 such nets the global route had not ended after
# 1 hour 52 minutes (run 37); left to the router, it took 8 seconds.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "route_eco: [dict size $touched] nets of new and changed cells"
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion_eco.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave the detailed route to its own session after the last one
# Each route of the cluster takes hours (3 hours 50 minutes in run 50), so
# it runs once, after the last session. The nets changed here keep their new
# global routes, and the next session reads them without parasitics.

if {$::env(ECO_SESSION) eq [lindex $route_eco_sessions end]} {
  # Route every signal net again from its global route
  # Started on the routed database, the route stopped with DRT-1231 three
  # times in run 51, each time losing every pass before it: at the north pins
  # of tiles (0,1) and (0,2), whose nets carried the first route's shorts,
  # then, with those 88 nets taken off, at the SE pins of two strip
  # registers, in the first and in the third pass. The first SE pin ends
  # 26 nm past x = 83.79 um, a multiple of seven gcells, which is taken to
  # be a worker's edge (the router's default worker size, not read from its
  # log). The route of the same design from its global route (run 50)
  # stopped nowhere in 30 passes. So the wires of every signal net are taken
  # off here, and the route starts from the global routes, which every net
  # keeps.
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "route_eco: wires of $unwired nets taken off, the route starts from the global routes"
  puts "route_eco: $mode at [join $corners +] repaired, detailed route next, in a session of its own"
} else {
  puts "route_eco: $mode at [join $corners +] repaired, detailed route left to its own session"
}
write_db $database
