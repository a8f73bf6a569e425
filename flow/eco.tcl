# Threshold-voltage swap on the routed database

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
set final_dir $build_dir/final

read_db $final_dir/$top.odb
load_corners $route_corners
if {[info exists eco_mode]} {
  set ::SIGNOFF_MODE $eco_mode
}
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$top.sdc
foreach corner $route_corners {
  read_spef -corner $corner $final_dir/$top.spef
}

# Report the slack before the swap
proc report_slack {label} {
  global route_corners
  set line [format "eco: %-7s setup %.1f ps" $label [sta::worst_slack -max]]
  foreach corner $route_corners {
    append line [format ", hold %s %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
  }
  puts $line
}
report_slack before

# Return the next faster flavour of a cell, or nothing
# Only combinational cells are swapped, since the flip-flops, latches and
# clock gates set the clock tree's balance.
proc faster_cell {name} {
  global dont_use_cells
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
    return ""
  }
  set faster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $faster]} {
      return ""
    }
  }
  return $faster
}

# Return the worst hold slack on any pin of an instance
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the cells of the failing paths, one flavour a round
# A cell is kept where its output has less than eco_hold_guard of hold
# slack, since the faster flavour takes a few ps off the short paths too.
set swapped 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_path_count -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      foreach inst [get_cells -quiet -of_objects $pin] {
        dict set candidates [get_full_name $inst] $inst
      }
    }
  }
  set round_swaps 0
  dict for {name inst} $candidates {
    set faster [faster_cell [get_property $inst ref_name]]
    if {$faster eq "" || [hold_slack $inst] < $eco_hold_guard} {
      continue
    }
    replace_cell $inst $faster
    incr round_swaps
  }
  set swapped [expr {$swapped + $round_swaps}]
  puts [format "eco: round %d, %d paths within %s ps, %d cells swapped" $round [llength $paths] $eco_setup_margin $round_swaps]
  if {$round_swaps == 0} {
    break
  }
}
report_slack after
puts "eco: $swapped cells swapped in all"

# Write the database, DEF and netlists again
# The wires are unchanged, so the extracted parasitics still hold.
if {$swapped > 0} {
  write_db $final_dir/$top.odb
  write_def $final_dir/$top.def
  write_verilog $final_dir/$top.v
  write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells TAPCELL*] $final_dir/${top}_power.v
}
