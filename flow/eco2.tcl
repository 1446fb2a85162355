# =============================================================================
# eco2.tcl  Second ECO round: repair on the first round's route
# =============================================================================

set previous_stage 15_eco_route
set eco_stage      16_eco2
set eco_label      eco2
source flow/eco_repair.tcl
