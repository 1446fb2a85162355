# =============================================================================
# repair.tcl  Port buffers, slew, capacitance and fanout repair
# =============================================================================

set previous_stage 06_global_place
source flow/open.tcl
source flow/settings/place.tcl

estimate_parasitics -placement

# The functional case analysis holds scan_en, test_mode and the SRAMs' BIST
# enables constant, and buffer_ports and repair_design then leave those nets
# unbuffered (scan_en alone drives every scan flop). Repair sees them free,
# and the same case analysis is set again for the reports.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins */A_BIST_EN]

buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins */A_BIST_EN]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/07_repair.odb
