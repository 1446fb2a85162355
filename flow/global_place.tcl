# =============================================================================
# global_place.tcl  Global placement and scan stitching
# =============================================================================

set previous_stage 05_grid
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven placement stays off with the fences: its buffering of a net
# that runs between fences stopped with RSZ-2008 (wire step options empty).
# Routability-driven placement stays off too, since its inflation over the
# macro columns cannot remove demand that only a route round the macros
# meets. Placement repair and the repairs after the tree take over. With the
# fences the placer diverged below an overflow of 0.25 and fell back to a
# clustered snapshot. A slower growth of the density penalty keeps it stable,
# and it stops at 0.15, leaving the rest to detailed placement.
source flow/channels.tcl
global_placement -density $place_density -overflow $place_overflow -max_phi_coef $place_max_phi

# The fences have done their work once the channel logic is placed. Kept,
# they would push every later repair and hold buffer of a channel net out
# of the channel.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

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
