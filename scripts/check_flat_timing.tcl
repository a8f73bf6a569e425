# Flat timing across the hierarchy

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc report {text} {
  puts "check_flat_timing: $text"
  flush stdout
}

proc fail {text} {
  report "FAIL $text"
  exit 1
}

# Time each mode and corner in a session of its own
# With several corners in one session, the generated clocks' latencies mix
# the corners, so every scene gets a fresh sta as in sign-off.
if {![info exists ::env(FLAT_SCENE)]} {
  set modes {func shift capture}
  if {[info exists ::env(MODES)]} {
    set modes $::env(MODES)
  }
  set misses {}
  foreach mode $modes {
    foreach corner {SS FF} {
      set ::env(FLAT_SCENE) "$mode $corner"
      report "timing $mode at $corner"
      set channel [open "|sta -threads 4 -no_init -exit [file normalize [info script]] 2>@1"]
      set summary ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^(check_flat_timing: |Error)} $line]} {
          puts $line
          flush stdout
        }
        regexp "^check_flat_timing: $mode $corner: (.*)$" $line -> summary
      }
      if {[catch {close $channel}] || $summary eq ""} {
        lappend misses "$mode $corner [expr {$summary eq "" ? "did not finish" : $summary}]"
      }
      foreach check {setup hold} {
        if {[regexp "$check WNS (\\S+) ps" $summary -> slack] && (![info exists worst($check)] || $slack < [lindex $worst($check) 0])} {
          set worst($check) [list $slack "$mode $corner"]
        }
      }
    }
  }
  if {[llength $misses]} {
    fail [join $misses "; "]
  }
  report [format "PASS worst setup %.1f ps (%s), worst hold %.1f ps (%s)" {*}$worst(setup) {*}$worst(hold)]
  exit 0
}

# Scene of this session
# A scene reports a failure to run as its summary, which the session above judges.
lassign $::env(FLAT_SCENE) mode corner
proc fail {text} {
  report "$::mode $::corner: cannot run, $text"
  exit 1
}
set netlist $build_dir/final/$top.v
set spef $build_dir/final/$top.spef
set tile_netlist $root_dir/build/rdc_tile/final/rdc_tile.v
set tile_spef $root_dir/build/rdc_tile/final/rdc_tile.spef
foreach name {netlist spef tile_netlist tile_spef} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

# Read the cells of one corner and the netlists
foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
  read_liberty $lib
}
set files [list $netlist]
if {[info exists tile_master]} {
  lappend files $tile_netlist
}
foreach file $files {
  if {![file exists $file]} {
    fail "no netlist $file"
  }
  report "reading $file"
  read_verilog $file
}
link_design $top

# Read the constraints of the mode, then the wires
# The cluster's constraints leave the SRAMs to the tile's, so their derate for a typical-only view is set here.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$top.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set tiles {}
if {[info exists tile_master]} {
  set tiles [get_cells -filter "ref_name == $tile_master"]
  if {[llength $tiles] == 0} {
    fail "no instance of $tile_master in $netlist"
  }
}
if {$spef eq "none"} {
  report "no parasitics, wires are ideal"
} else {
  set files [list $spef]
  if {[llength $tiles]} {
    lappend files $tile_spef
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "no SPEF $file"
    }
  }
  report "reading $spef"
  read_spef $spef
  if {[llength $tiles]} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
    report "read $tile_spef into [llength $tiles] tiles"
  }

  # Every net with a load must have its wires
  # A port or pin that drives nothing, such as an unused input, has none to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "cannot read the parasitic annotation report"
  }
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 $listed] {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      incr unannotated
    }
  }
  report "$unannotated loaded nets without parasitics, [expr {$listed - $unannotated}] drivers without loads"
}

# Slack of the whole design
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
set worst [expr {min($setup_wns, $hold_wns)}]
set tile_names [lmap tile $tiles {get_full_name $tile}]

# Return the worst slack at any of the pins, with its pin, as {slack pin}
proc worst_at {pins delay} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

# Keep the worse of a kind's slacks, and the worst of all
proc keep {kind check slack text} {
  if {![dict exists $::crossing $kind $check] || $slack < [lindex [dict get $::crossing $kind $check] 0]} {
    dict set ::crossing $kind $check [list $slack $text]
  }
  set ::worst [expr {min($::worst, $slack)}]
}

# Paths into and out of the tiles
# Every path into a tile passes a load of the port's net inside it, and
# every path out passes the port's driver, so the slack at those pins
# covers each crossing without a path search. A port counts as tile to tile
# when the worst path at its load passes through another tile.
set crossing {}
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach port_pin [get_pins -of_objects $tile] {
    set net [get_nets -quiet $tile_name/[get_property $port_pin name]]
    if {$net eq ""} {
      continue
    }
    set direction [get_property $port_pin direction]
    set leaves [get_pins -quiet -of_objects $net -filter "direction == $direction"]
    if {[llength $leaves] == 0 || [sta::is_clock [lindex $leaves 0]]} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst_pin [worst_at $leaves $delay]
      if {$worst_pin eq ""} {
        continue
      }
      lassign $worst_pin slack pin
      set port [get_full_name $port_pin]
      if {$direction eq "output"} {
        keep "out of a tile" $check $slack $port
        continue
      }
      keep "into a tile" $check $slack $port
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $delay]
      if {$path eq "NULL"} {
        continue
      }
      foreach step [$path pins] {
        if {[regexp {^([^/]+)/} [get_full_name $step] -> owner] && $owner ne $tile_name && $owner in $tile_names} {
          keep "tile to tile" $check $slack "$port from $owner"
          break
        }
      }
    }
  }
}
foreach kind {"into a tile" "out of a tile" "tile to tile"} {
  if {![dict exists $crossing $kind]} {
    if {[llength $tiles]} {
      report "$mode $corner $kind: no constrained path"
    }
    continue
  }
  set line "$mode $corner $kind:"
  dict for {check found} [dict get $crossing $kind] {
    append line [format " %s %.1f ps at %s," $check {*}$found]
  }
  report [string trimright $line ,]
}
if {[llength $tiles] == 0} {
  report "$top has no hardened blocks, so no path crosses a tile edge"
}

# Scan enable from its sampling register to every SE pin
# Capture leaves the sampled scan enable free, so these pins carry only its
# paths there. A capture scene with a sampling register must find them.
set sampler [get_cells -quiet -hierarchical u_test_controller.scan_en_sampled*]
if {$mode eq "capture" && [llength $sampler]} {
  set enable_pins [get_pins -quiet -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF* || ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  set line "$mode $corner scan enable, [llength $enable_pins] SE pins:"
  foreach {check delay} {setup max hold min} {
    set found [worst_at $enable_pins $delay]
    if {$found eq ""} {
      report "$mode $corner: no timed path from the scan enable sampler to an SE pin"
      exit 1
    }
    append line [format " %s %.1f ps at %s," $check [lindex $found 0] [get_full_name [lindex $found 1]]]
    set worst [expr {min($worst, [lindex $found 0])}]
  }
  report [string trimright $line ,]
}

# Judge the scene
if {$spef eq "none"} {
  report "$mode $corner: $summary, no parasitics"
  exit 1
}
if {$unannotated > 0} {
  report "$mode $corner: $summary, $unannotated drivers without parasitics"
  exit 1
}
report "$mode $corner: $summary"
if {$worst < 0} {
  exit 1
}
