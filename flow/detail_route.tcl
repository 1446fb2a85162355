# =============================================================================
# detail_route.tcl  Fill cells and detailed route
# =============================================================================

set previous_stage 11_route_repair
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Clean global route
# -----------------------------------------------------------------------------

set overflow_file [open $build_dir/reports/overflow.txt]
if {![regexp {^overflow (\d+)} [read $overflow_file] -> overflow]} {
    utl::error FLW 120 "no overflow figure from the global route"
}
close $overflow_file
if {$overflow > 0} {
    utl::error FLW 121 "global route has $overflow tracks of overflow"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break rule M1.b. The router
# then sees every rail that the fill adds.
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer
detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

write_db $build_dir/12_detail_route.odb
check_antennas -report_file $build_dir/reports/route_antennas.rpt
