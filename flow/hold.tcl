# Hold repair in one mode at one corner

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
lassign [split $::env(HOLD_SESSION) /] mode corner
set database $build_dir/4_cts/4_cts.odb

# Load one corner only
# With several corners loaded, clk_ctrl takes the slow latency up to its
# divider at the fast corner too.
read_db $database
load_corners [list $corner]
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $root_dir/constraints/$top.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Keep hold repair off the link inputs named for this mode
# The edge links have 8 ps of setup to spare in the functional mode, so a
# hold buffer there would cost more than a test mode can gain. Their test-mode
# hold is held instead by the stream regions' window in the tree stage.
if {[info exists cts_hold_untouched] && [dict exists $cts_hold_untouched $mode]} {
  set untouched {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set named 0
    foreach pattern [dict get $cts_hold_untouched $mode] {
      if {[string match $pattern [$bterm getName]]} {
        set named 1
      }
    }
    if {!$named || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    # Follow the port through its buffers to the tile pin
    # The tree stage's functional repair can put a hold buffer in front of
    # the port buffer, and a walk of one cell then left the port buffer's
    # output open to the test-mode repair (29 buffers, 830 ps, in run 32).
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      lappend untouched $net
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
  foreach net $untouched {
    $net setDoNotTouch 1
  }
  puts "hold: [llength $untouched] link input nets kept out of the repair in $mode"
}

# Balance the control clock in the test modes, in each shift session
# A delay cell shrinks less from SS to FF than the divider path that the
# test input skips, so the FF session adds cells where SS left too few.
if {[info exists cts_test_control] && $mode eq "shift"} {
  source $flow_dir/cts_trunk.tcl
  balance_test_control $corner
}
puts [format "hold: %s at %s before repair, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup first where the tree stage left it
if {[info exists cts_setup_sessions] && $::env(HOLD_SESSION) in $cts_setup_sessions} {
  set started [clock seconds]
  repair_timing -setup -setup_margin $cts_setup_margin -max_iterations $cts_setup_iterations
  puts [format "hold: %s at %s after setup repair, setup %.1f ps, tns %.1f ps, in %d s" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {[clock seconds] - $started}]]
}

# Repair hold and legalize the new buffers
set started [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
puts [format "hold: %s at %s hold repair took %d s" $mode $corner [expr {[clock seconds] - $started}]]
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "hold: %s at %s after repair, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {[info exists untouched]} {
  foreach net $untouched {
    $net setDoNotTouch 0
  }
}
write_db $database
