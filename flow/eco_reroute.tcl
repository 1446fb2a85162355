# =============================================================================
# eco_reroute.tcl  One ECO round's detailed route, sourced by eco_route.tcl
#                  and eco2_route.tcl
# =============================================================================

# The round's repair leaves every net with guides and no wire: the nets that
# it touched with new guides from its incremental global route, every other
# net with the guides that it had. The detailed route rebuilds the wires here,
# in a session that has not routed globally, as the antenna stage's does, and
# the antenna rounds follow.
#
# A detailed route that starts with some nets routed and others not takes the
# stored wires as its starting route, and on this design it stopped on wires
# that end on off-grid pins (DRT-1010; trials r14c, r15a and r15c, with or
# without a global route in the session); with those wires removed too it
# began with 554,914 violations (trial r15b). So no wire is kept.
#
# The calling script sets previous_stage, route_stage (the database written)
# and eco_label.

set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/antenna_rounds.tcl
source flow/parasitics.tcl

file mkdir $build_dir/reports

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_arguments [list \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/${eco_label}_route_drc.rpt \
    -verbose 1]
detailed_route {*}$route_arguments

set round 0
while {[check_antennas -report_file $build_dir/reports/${eco_label}_antennas_$round.rpt] > 0 && $round < $antenna_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin {*}[antenna_round_options $round]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $build_dir/reports/${eco_label}_antennas.rpt

write_db $build_dir/$route_stage.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

read_corner_parasitics $build_dir ${eco_label}_after
utl::report "After $eco_label and its route, extracted and read back by corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
