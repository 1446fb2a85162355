# =============================================================================
# route_repair.tcl  Repair on global-route parasitics and the final route
# =============================================================================

set previous_stage 10_global_route
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/layer_rc.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl
source flow/settings/route.tcl
source flow/macro_diodes.tcl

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
# BIST enables are left free here. Scan shift paths need no such step for
# timing, since the scan flops' SCD checks carry no condition on SCE in the
# kit's Liberty; but the nets that switch only in test, scan_en's tree among
# them, are constant under the functional case analysis, and repair_design
# leaves a constant net alone. So the test enables are free for the slew,
# capacitance and fanout repair too: in run r14 one buffer of scan_en's tree
# drove 499 fF against 300 fF in shift.
unset_case_analysis [get_pins */A_BIST_EN]
unset_case_analysis [get_ports {test_mode scan_en}]

repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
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
# Clock trunk diodes
# -----------------------------------------------------------------------------

# Every buffer and clock gate input on a clock trunk gets a diode beside it before the final
# global route. A trunk that breaks an antenna rule after the detailed route
# is otherwise given its diode then and routed again around the finished
# signal wires, and that wire becomes its guide for the ECO routes. In run
# r18 the antenna stage so lengthened seven trunks, one macro's feed from
# 0.073 to 0.235 pF, and core_clk's skew at slow went from 0.331 ns on the
# detailed route to 0.672 ns.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set clock_diodes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set trunk 1
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match $clock_gate_cell $master]} {
            set trunk 0
        }
    }
    if {!$trunk} {
        continue
    }
    foreach iterm $loads {
        lassign [$iterm getAvgXY] -> x y
        set diode [odb::dbInst_create $block $diode_master "clock_diode_$clock_diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr clock_diodes
    }
}
utl::report "$clock_diodes diodes at clock trunk loads"

# SRAM pin diodes
set added [place_macro_diodes $block $diode_master macro_diode $macro_diode_reach 1]
utl::report "$added diodes at SRAM pins and at the loads of SRAM outputs"
detailed_placement
release_macro_diodes
global_connect
check_macro_diodes $block $diode_master $macro_diode_reach

# -----------------------------------------------------------------------------
# Final global route
# -----------------------------------------------------------------------------

# The incremental routes print no usage table, so the repaired placement is
# routed once more in full. Its overflow is written for the detailed route
# stage, which does not start on an overflowed route.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    utl::error FLW 92 "no overflow total in the global route's report"
}
set overflow_file [open $build_dir/reports/overflow.txt w]
puts $overflow_file "overflow $overflow"
close $overflow_file
utl::report "global route overflow after repair: $overflow"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Diodes go in on the global route, where their incremental route is cheap.
# The detailed route's own changes are checked again after it.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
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

# Load on the macros' read data and slew at their inputs, worst per macro,
# at the first corner. The bit-slice fences put the read registers and the
# address and write data registers right at these pins.
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set scene [sta::cmd_scene]
set pin_report [open $build_dir/reports/macro_pins.rpt w]
puts $pin_report [format "%-52s %14s %14s %14s" Macro "A_DOUT load" "A_ADDR slew" "A_DIN slew"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set load 0.0
    foreach pin [get_pins $name/A_DOUT*] {
        set load [expr {max($load, [[get_nets -of_objects $pin] capacitance $scene max])}]
    }
    puts $pin_report [format "%-52s %11.1f fF %11.3f ns %11.3f ns" $name [expr {$load * 1e15}] \
        [worst_slew [get_pins $name/A_ADDR*]] [worst_slew [get_pins $name/A_DIN*]]]
}
close $pin_report
puts [exec cat $build_dir/reports/macro_pins.rpt]

foreach clock {core_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew}
}

exit
