# =============================================================================
# global_route.tcl  First global route after the clock tree
# =============================================================================

set previous_stage 09_clock_tree
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The last tracks of overflow at the row channels' mouths cost about a minute
# an iteration and were not removed in 50, so the router stops after 10 and
# the detailed router resolves what is left.
set congestion_iterations 10
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion_first.rpt

write_db $build_dir/10_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

