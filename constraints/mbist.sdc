# =============================================================================
# mbist.sdc  Memory BIST at the functional clocks
# =============================================================================

set ::gentian_mode mbist

# Test pins are tied low while BIST runs, as in the mission configuration
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Every SRAM takes its BIST port, so the collar paths are timed in place of the
# functional ones
set_case_analysis 1 [get_pins */A_BIST_EN]

source constraints/gentian_ec.sdc
