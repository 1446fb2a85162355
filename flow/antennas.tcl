# =============================================================================
# antennas.tcl  Antenna diodes and the detailed routes they need
# =============================================================================

set previous_stage 12_detail_route
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

file mkdir $build_dir/reports

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_arguments [list \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/antenna_route_drc.rpt \
    -verbose 1]

# A rerouted net can break an antenna rule again, so each round of diodes
# is followed by another detailed route.
set round 0
while {[check_antennas -report_file $build_dir/reports/antennas_$round.rpt] > 0 && $round < 3} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/13_antennas.odb
