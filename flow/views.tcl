# =============================================================================
# views.tcl  Hand-off abstract and timing views of one corner
# =============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too, so each corner runs alone.
set view_corner    $::env(VIEW_CORNER)
set flow_corners   [list $view_corner]
set previous_stage final
set ::clock_tree_built 1
source flow/open.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_spef $build_dir/final.spef
write_timing_model -library_name gentian_ec_$view_corner $view_dir/gentian_ec_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/gentian_ec.lef
}
