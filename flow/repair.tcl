# =============================================================================
# repair.tcl  Port buffers, slew, capacitance and fanout repair
# =============================================================================

set previous_stage 06_global_place
source flow/open.tcl

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/07_repair.odb
