# =============================================================================
# eco.tcl  First ECO round: repair on the antenna stage's route
# =============================================================================

set previous_stage 13_antennas
set eco_stage      14_eco
set eco_label      eco
source flow/eco_repair.tcl
