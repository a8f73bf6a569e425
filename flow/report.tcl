# Placement report

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4
set out_dir $build_dir/3_place

read_db $out_dir/3_place.odb
foreach lib [concat [corner_libs SS] [macro_libs SS]] {
  read_liberty $lib
}
read_sdc $root_dir/constraints/$top.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set figures [open $out_dir/figures.txt w]
proc figure {name value} {
  puts $::figures [format "%-28s %s" $name $value]
  puts [format "report: %-28s %s" $name $value]
}

# Count unconstrained endpoints
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_check -> unconstrained
set channel [open $out_dir/check_setup.txt w]
puts $channel $setup_check
close $channel
figure unconstrained_endpoints $unconstrained

# Setup at the slow corner
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
with_output_to_variable paths {
  puts "Register to register"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -fields {fanout} -digits 1
  puts "Input to register"
  report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] \
    -group_path_count 3 -fields {fanout} -digits 1
  puts "Register to output"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] \
    -group_path_count 3 -fields {fanout} -digits 1
}
set channel [open $out_dir/worst_paths.txt w]
puts $channel $paths
close $channel

# Count failing endpoints by the unit that holds them
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
}
set units {}
foreach line [split $endpoints "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> endpoint]} {
    set unit [lindex [split [string trimleft $endpoint \\] "./"] 0]
    if {![string match u_* $unit]} {
      set unit ports
    }
    dict incr units $unit
  }
}
dict for {unit count} $units {
  figure "failing_endpoints_$unit" $count
}
foreach {label from to} [list reg_to_reg $registers $data_pins input_to_reg [all_inputs] $data_pins \
                          reg_to_output $registers [all_outputs]] {
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
  if {$path ne ""} {
    figure worst_${label}_ps [format "%.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Area, utilization and threshold-voltage mix
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  figure vt_${flavour}VT_pct [format %.1f [expr {100.0 * $count / $cells}]]
}

# Check supplies and legality
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
close $figures

# Estimate congestion by a short global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/congestion.rpt

# Fail on endpoints that no constraint reaches
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, see $out_dir/check_setup.txt"
}
