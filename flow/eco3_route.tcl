# =============================================================================
# eco3_route.tcl  Third ECO: detailed route and antennas
# =============================================================================

set previous_stage 18_eco3
set route_stage    19_eco3_route
set eco_label      eco3
source flow/eco_reroute.tcl
