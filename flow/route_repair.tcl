# =============================================================================
# route_repair.tcl  Repair on global-route parasitics and the final route
# =============================================================================

set previous_stage 10_global_route
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The repair runs in a session of its own on the stored route. In the session
# that had just routed, every buffer that repair_design inserted was routed
# again at once, and the repair had not ended after 30 minutes.
set max_wire_length 600
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Long nets that detour round the macros are longer than placement estimated.
# Without a wire length bound repair_design only resized their drivers, and a
# single-drive gate of the solver read mux (sg13g2_o21ai_1 has no stronger
# variant) kept a 0.24 pF net with a 3.6 ns slew. The bound buffers such nets.
# BIST paths into the macros are repaired with the functional ones, so the
# BIST enables are left free here. Scan shift paths need no such step, since
# the scan flops' SCD checks carry no condition on SCE in the kit's Liberty.
unset_case_analysis [get_pins */A_BIST_EN]

repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

set_case_analysis 0 [get_pins */A_BIST_EN]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Diodes are added after the detailed route. Here the incremental route that
# repair_antennas runs stops on the row channels' congestion (GRT-0232), since
# it does not allow any, so the faults are only counted.
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt

write_guides $build_dir/reports/route.guide
write_db $build_dir/11_route_repair.odb

# -----------------------------------------------------------------------------
# Congestion map
# -----------------------------------------------------------------------------

# The congestion heat map exists only in a GUI session, so this stage runs
# under openroad -gui on an offscreen display. Gcells below the floor of the
# map are left clear, since rails and straps alone fill half of an empty one.
gui::dump_heatmap Routing $build_dir/reports/congestion.csv
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin $congestion_map_floor
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution [expr {[$die dx] / double($dbu) / 1600}] $build_dir/congestion.png

set heat_file [open $build_dir/reports/congestion.csv]
set heat [lrange [split [read $heat_file] "\n"] 1 end]
close $heat_file

# -----------------------------------------------------------------------------
# Track use in each channel
# -----------------------------------------------------------------------------

# A channel lies between two macros of a column that face their pins into it.
# Its use is the number of nets whose guides cross the channel's mouth on
# each horizontal layer, against the tracks of that layer in its height.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels {}
foreach upper $macros {
    foreach lower $macros {
        set ub [$upper getBBox]
        set lb [$lower getBBox]
        if {[$ub xMin] != [$lb xMin] || [$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
            continue
        }
        set gap [expr {([$ub yMin] - [$lb yMax]) / double($dbu)}]
        if {$gap > 0 && $gap < 2 * $macro_channel} {
            set west [expr {[$ub xMin] < [[$block getDieArea] xCenter]}]
            set mouth [expr {$west ? [$ub xMax] : [$ub xMin]}]
            lappend channels [list [$upper getName] $mouth [$ub xMin] [$ub xMax] [$lb yMax] [$ub yMin]]
        }
    }
}

set horizontal {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {
        lappend horizontal [$layer getName]
    }
}

set guide_file [open $build_dir/reports/route.guide]
set guides [split [read $guide_file] "\n"]
close $guide_file

set report [open $build_dir/reports/channels.rpt w]
puts $report [format "%-40s %-9s %6s %6s %6s %9s %9s" Channel Layer Nets Tracks Use "Mean map" "Max map"]
foreach channel $channels {
    lassign $channel name mouth left right bottom top
    foreach layer $horizontal {
        set crossing($layer) {}
    }
    set net ""
    foreach line $guides {
        if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
            set net $line
        } elseif {[llength $line] == 5} {
            lassign $line x1 y1 x2 y2 layer
            if {[info exists crossing($layer)] && $x1 < $mouth && $x2 > $mouth && $y2 > $bottom && $y1 < $top} {
                lappend crossing($layer) $net
            }
        }
    }
    set cells 0
    set sum   0.0
    set worst 0.0
    foreach line $heat {
        if {[scan $line "%f,%f,%f,%f,%f" x0 y0 x1 y1 value] != 5} {
            continue
        }
        set x [expr {($x0 + $x1) / 2.0 * $dbu}]
        set y [expr {($y0 + $y1) / 2.0 * $dbu}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            incr cells
            set sum   [expr {$sum + $value}]
            set worst [expr {max($worst, $value)}]
        }
    }
    if {$cells == 0} {
        utl::error FLW 90 "no congestion data over the channel below $name"
    }
    foreach layer $horizontal {
        set pitch  [[[ord::get_db_tech] findLayer $layer] getPitchY]
        set tracks [expr {($top - $bottom) / $pitch}]
        set nets   [llength [lsort -unique $crossing($layer)]]
        puts $report [format "%-40s %-9s %6d %6d %5.0f%% %8.0f%% %8.0f%%" $name $layer $nets $tracks \
            [expr {100.0 * $nets / $tracks}] [expr {$sum / $cells}] $worst]
    }
}
close $report
puts [exec cat $build_dir/reports/channels.rpt]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout
foreach clock {core_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew}
}

exit
