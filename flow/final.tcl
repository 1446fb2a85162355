# =============================================================================
# final.tcl  Routed database, netlist, DEF, SDC and parasitics
# =============================================================================

set previous_stage 19_eco3_route
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/route.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

# Fill cells carry no function and stay out of the netlist
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc     $build_dir/final.sdc

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

# final.spef holds the nominal extraction that the views scale by corner.
# final_slow.spef and final_fast.spef, read below, are the scaled copies that
# the own reports read.
read_corner_parasitics $build_dir final $build_dir/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
