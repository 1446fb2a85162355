# =============================================================================
# eco_route.tcl  First ECO round: detailed route and antennas
# =============================================================================

set previous_stage 14_eco
set route_stage    15_eco_route
set eco_label      eco
source flow/eco_reroute.tcl
