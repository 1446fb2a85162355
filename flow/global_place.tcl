# =============================================================================
# global_place.tcl  Global placement and scan stitching
# =============================================================================

set previous_stage 05_grid
source flow/open.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/stitch.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_log]} {
    utl::error FLW 63 "unconstrained endpoints after scan stitching"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/06_global_place.odb
