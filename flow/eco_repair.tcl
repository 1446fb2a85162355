# =============================================================================
# eco_repair.tcl  One ECO round's repair, sourced by eco.tcl and eco2.tcl
# =============================================================================

# A round repairs the routed database on its extraction, read back by corner
# as the sign-off command scales it (parasitics.tcl), and gives new guides
# only to the nets of the cells that it adds, resizes or moves. Every signal
# wire is then removed, and the round's route stage (eco_reroute.tcl), in a
# session of its own, rebuilds the wires from the guides, so that the nets
# that the repair did not touch run in the corridors that they had and the
# timing that the repair read stays close. Run r14's ECO routed the whole
# block from a new global route instead: it reached -0.137 ns before that
# route and sign-off read -0.947 ns after it.
#
# The calling script sets previous_stage, eco_stage (the database written)
# and eco_label (the name of the round in reports and SPEF files).

set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl
source flow/settings/route.tcl
source flow/parasitics.tcl
source flow/slew_eco.tcl
source flow/macro_diodes.tcl
source flow/layer_rc.tcl
source flow/gate_feed_eco.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

read_corner_parasitics $build_dir ${eco_label}_before
utl::report "Before $eco_label, extracted and read back by corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# The extraction read back sets no parasitics source, so the resizer timed
# the nets that it changed with no wire (EST-0027) and could not buffer a
# driver (RSZ-0075, 304 times in run r16's first round). With placement
# estimates on the platform's layer figures as the source, the changed nets
# are estimated and every other net keeps its extraction. On run r16's
# antenna database the setup repair then went from -2.13 ns to +0.085 ns with
# 118 buffers (trial r17a), where run r16's had stopped at -0.021 ns with
# none.
est::set_parasitics_src placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -start_incremental -allow_congestion

utl::report "[resize_late_gate_feeds] clock gate feeds resized"

# Slew, capacitance and fanout are repaired with the test enables and the
# BIST enables free, so that the nets that only switch in shift or BIST
# (scan_en's tree among them) are repaired too; the functional case analysis
# holds them constant and repair_design would leave them. Run r14's shift
# mode found one of its buffers driving 499 fF against 300 fF.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins */A_BIST_EN]
# No wire length limit here: the extraction gives every net its real slew
# and load, and on run r16's antenna database the 600 um limit put 171
# buffers on 164 long wires, most of them over macros, which legalization
# then moved up to 242 um. Without it the repair added 7 buffers, the largest
# move was 29 um and setup repair ended as before (trial r17e).
# The margins are the other repairs' (settings/place.tcl), as this is the
# last repair on the routed wires.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Buffer removal is skipped because removing a buffer on a net that the
# incremental global route tracks stops the stage (GRT-0703).
# Pins are not swapped: a swap hands both nets from their extraction to an
# estimate, which on run r17's antenna database read 0.072 pF for a net that
# routed at 0.111 pF (trial r18d), so the repair counted a gain that the route
# did not keep. Without swaps, and with the weak drivers below buffered, the
# second round on run r19's first ECO route read +0.41 ns after its route
# (trial r19a), where the round with swaps read -0.04 ns.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap
utl::report "[buffer_weak_drivers $eco_setup_margin] weak drivers buffered"
repair_timing -hold -hold_margin $hold_margin
# Pins that repair_design left over their slew or capacitance limit on the
# extraction (slew_eco.tcl), with the enables free again
unset_case_analysis [get_ports {test_mode scan_en}]
set slew_left [repair_extracted_slew]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins */A_BIST_EN]
foreach entry $slew_left {
    utl::warn FLW 166 "Still over its limit after $eco_label: [join $entry { }]"
}

# SRAM pin diodes for the nets that the repair made
set diode_master [[ord::get_db] findMaster $antenna_diode]
set added [place_macro_diodes $block $diode_master ${eco_label}_macro_diode $macro_diode_reach 0]
utl::report "$added diodes at SRAM pins and at the loads of SRAM outputs"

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
check_macro_diodes $block $diode_master $macro_diode_reach

# The cells that are new, resized or moved, and the nets on them
set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
utl::report "$changed cells new, resized or moved, [dict size $touched] nets on them"

# The incremental global route gives the touched nets new guides and keeps
# every other net's; every signal wire is then removed (why: eco_reroute.tcl)
global_route -end_incremental -allow_congestion
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
utl::report "$removed signal wires removed, guides kept"

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/$eco_stage.odb
