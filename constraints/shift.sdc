# =============================================================================
# shift.sdc  Scan shift at 20 MHz on both clocks
# =============================================================================

set ::gentian_mode shift

# test_mode bypasses the reset synchronizers and enables every clock gate
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released for the whole shift, so the flops hold no reset
# arc while the chains move
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# scan_en stays free with its own input delay, so that its path to every scan
# flop and clock gate is timed at the shift clock.
source constraints/gentian_ec.sdc
