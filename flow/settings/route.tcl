# =============================================================================
# route.tcl  Global route, detailed route and extraction settings
# =============================================================================

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 keeps two thirds of its tracks and Metal3 30% for the detailed
# router's pin access and vias, so the global route does not fill the layers
# under the cells' pins. Metal4 keeps the usual 15%. Metal5 carries no pin
# and, at the channel mouths, most of the horizontal traffic between the
# channels and the centre column, so it keeps 5%. With 50% of Metal3 and 15%
# of Metal5 held back, the gcells just inside the mouths were one or two
# tracks short (runs r12 and r13).
set layer_adjustments    {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}
set congestion_map_floor 70

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set antenna_ratio_margin 30
set antenna_diode        sg13g2_antennanp
set macro_diode_reach    30.0
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration  64
set route_threads        14
set rcx_rules            $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
