# =============================================================================
# antennas.tcl  Antenna diodes and the detailed routes they need
# =============================================================================

set previous_stage 12_detail_route
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/antenna_rounds.tcl

file mkdir $build_dir/reports

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_arguments [list \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/antenna_route_drc.rpt \
    -verbose 1]

# A rerouted net can break an antenna rule again, so each round of diodes
# is followed by another detailed route. The fill placed before the detailed
# route leaves no free site, so it is taken out for the diodes and placed
# again before the route.
set round 0
while {[check_antennas -report_file $build_dir/reports/antennas_$round.rpt] > 0 && $round < $antenna_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin {*}[antenna_round_options $round]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/13_antennas.odb
