# =============================================================================
# clock_eco_route.tcl  Clock ECO: detailed route and antennas
# =============================================================================

set previous_stage 18_clock_eco
set route_stage    19_clock_eco_route
set eco_label      clock_eco
source flow/eco_reroute.tcl
