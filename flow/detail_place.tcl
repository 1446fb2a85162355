# =============================================================================
# detail_place.tcl  Legal placement and placed timing
# =============================================================================

set previous_stage 07_repair
source flow/open.tcl
source flow/settings/place.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/08_detail_place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Worst setup path into each unit's registers and macros
foreach unit $report_units {
    set endpoints [get_pins -quiet [list ${unit}*/D ${unit}*/A_*]]
    if {[llength $endpoints] == 0} {
        continue
    }
    puts "\nWorst path into $unit"
    report_checks -path_delay max -to $endpoints -format end
}
foreach clock {core_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew}
}

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/placed.png
