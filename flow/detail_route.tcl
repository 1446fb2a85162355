# =============================================================================
# detail_route.tcl  Fill cells and detailed route
# =============================================================================

set previous_stage 11_route_repair
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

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

# The row channels' mouths need more Metal3 than they have, so the router's
# violations fell only from 16,488 to 14,479 between its second and third
# iterations, each taking 15 to 20 minutes. The route stops after three
# iterations with what is left, and on 14 threads, since nothing else runs
# beside it.
set first_route_iterations 3
set_thread_count 14

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_arguments [list \
    -droute_end_iter $first_route_iterations \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1]
detailed_route {*}$route_arguments

write_db $build_dir/12_detail_route.odb
check_antennas -report_file $build_dir/reports/route_antennas.rpt

