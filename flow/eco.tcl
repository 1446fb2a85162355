# =============================================================================
# eco.tcl  Timing ECO on the routed database
# =============================================================================

set previous_stage 13_antennas
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl
source flow/settings/route.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

set eco_max_wire_length 600

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
utl::report "Before the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell's master and place before the repair, so that the nets whose
# pins change or move can be rerouted afterwards
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

unset_case_analysis [get_pins */A_BIST_EN]
repair_design -max_wire_length $eco_max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_pins */A_BIST_EN]

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
utl::report "[dict size $touched] nets rerouted after the repair"

# Fill goes back in either way. The detailed route runs only where a net
# changed, since a route of the whole block costs about ten minutes even for
# no change.
if {[dict size $touched] > 0} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
}
filler_placement $fill_cells
global_connect
check_placement -verbose

if {[dict size $touched] > 0} {
    set_thread_count $route_threads
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    detailed_route \
        -droute_end_iter $route_end_iteration \
        -output_drc $build_dir/reports/eco_route_drc.rpt \
        -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

write_db $build_dir/14_eco.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
utl::report "After the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
