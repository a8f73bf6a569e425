# Extraction for the repair on the routed database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set out_dir $build_dir/5_route

read_db $out_dir/5_3_eco.odb

# Rename nets that share an instance's name
# The tree's buffers drive nets of their own names. In the SPEF, a node of
# such a net (name:index) reads as a pin of the instance, so STA drops the
# net's parasitics (STA-1652 on 62 clock nets, run 41).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "route_extract: $renamed nets renamed apart from instances"
if {$renamed} {
  write_db $out_dir/5_3_eco.odb
}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
