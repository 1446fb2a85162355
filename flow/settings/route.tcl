# =============================================================================
# route.tcl  Global route, detailed route and extraction settings
# =============================================================================

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 keeps two thirds of its tracks and Metal3 40% for the detailed
# router's pin access and vias, so the global route does not fill the layers
# under the cells' pins. The upper layers keep the usual 15%. With half of
# Metal3 held back, the gcells just inside the channel mouths were one track
# short (run r12).
set layer_adjustments    {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set congestion_map_floor 70

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set antenna_ratio_margin 30
set antenna_diode        sg13g2_antennanp
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration  64
set route_threads        14
set rcx_rules            $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
