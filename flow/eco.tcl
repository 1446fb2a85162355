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
source flow/parasitics.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

set eco_max_wire_length 600

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

read_corner_parasitics $build_dir eco_before
utl::report "Before the ECO, extracted and read back by corner"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell's master and place before the repair, so that the cells that
# the repair adds, resizes or moves can be counted
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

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

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
utl::report "$changed cells new, resized or moved by the repair"

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------

# The block is routed again from a new global route with the flow's own
# settings. An incremental route of the changed nets alone, begun in this
# session without the flow's layer settings, left wires that the detailed
# router refused (DRT-1010, non-orthogonal wires on 103 nets, trial r13b), and
# the detailed route rebuilds every net from its guides in any case.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $build_dir/reports/eco_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    utl::error FLW 140 "no overflow total in the ECO's global route report"
}
if {$overflow > 0} {
    utl::error FLW 141 "the ECO's global route has $overflow tracks of overflow"
}

# Diodes and layer jumpers go in on the new global route, as in route repair,
# since the jumpers of the first global route went with its wires. Without
# this step the new detailed route broke the antenna rule on 313 nets
# (trial r13b).
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin

filler_placement $fill_cells
global_connect
check_placement -verbose

set_thread_count $route_threads
set route_arguments [list \
    -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -verbose 1]
detailed_route {*}$route_arguments

# The new route can break antenna rules that the antenna stage had met, so
# its rounds are repeated here.
set round 0
while {[check_antennas -report_file $build_dir/reports/eco_antennas_$round.rpt] > 0 && $round < 3} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

write_db $build_dir/14_eco.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

read_corner_parasitics $build_dir eco_after
utl::report "After the ECO, extracted and read back by corner"
report_worst_slack -max
report_worst_slack -min
report_tns
