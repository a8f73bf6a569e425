# Detailed route until the layout is clean

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set out_dir $build_dir/5_route

read_db $out_dir/5_1_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail, reporting the markers after every pass
# The route runs to the end in one session. Given a routed database, the
# router keeps its wires but starts its schedule again, and on the tile the
# first two passes of such a second session made no progress (1,048 to
# 1,062 violations, where one session reaches 577 in its next pass).
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_iterations -verbose 1
puts "route: [detailed_route_num_drvs] router violations after the last pass"
write_db $out_dir/5_2_routed.odb
