# =============================================================================
# func.sdc  Functional mode, core_clk 120 MHz and ring_clk 25 MHz
# =============================================================================

set ::gentian_mode func

# Test pins are tied low in the mission configuration
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The SRAMs take their functional port while the BIST controller is idle
set_case_analysis 0 [get_pins */A_BIST_EN]

source constraints/gentian_ec.sdc
