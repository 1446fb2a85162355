# =============================================================================
# eco2_route.tcl  Second ECO round: detailed route and antennas
# =============================================================================

set previous_stage 16_eco2
set route_stage    17_eco2_route
set eco_label      eco2
source flow/eco_reroute.tcl
