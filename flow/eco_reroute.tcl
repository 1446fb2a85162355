# =============================================================================
# eco_reroute.tcl  One ECO round's detailed route, sourced by eco_route.tcl
#                  and eco2_route.tcl
# =============================================================================

# The round's repair removes the wires of the nets that it touched and gives
# them new guides. Those nets are routed around the wires of all others, and
# their antennas repaired, in sessions of their own (held_wires.tcl).
#
# The calling script sets previous_stage, route_stage (the database written)
# and eco_label.

set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/parasitics.tcl

file mkdir $build_dir/reports

source flow/held_wires.tcl
set block [ord::get_db_block]

set violations [route_around_held $eco_label]
if {$violations > 0} {
    utl::warn FLW 182 "$eco_label route ends with $violations violations"
}
check_antennas -report_file $build_dir/reports/${eco_label}_antennas.rpt
check_placement -verbose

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
