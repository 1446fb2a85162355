# =============================================================================
# global_route.tcl  First global route after the clock tree
# =============================================================================

set previous_stage 09_clock_tree
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Clock trunks at double width and spacing
# The nets between clock buffers carry no register load, so their wider
# rule costs few tracks. It halves their resistance and keeps neighbours
# from coupling onto them. Leaf nets keep the default rule, since they end
# on pins in the densest rows. Up to run r14 trunks with a pin in a macro
# column kept the default rule too, since with the rule on them the route of
# run r12 did not clear; with the mouths of run r13 it clears (0 overflow,
# trial r15f). Without the rule those trunks run on Metal2 and Metal3 in the
# dense channels, and the macro columns' leaves came 0.5 to 0.75 ns later
# routed than placed against 0.4 ns in the centre; with it the leaves' spread
# at the detailed route fell from 1.00 to 0.75 ns at slow (trial r15f).
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            incr loads
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
    }
    if {$trunk && $loads > 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
utl::report "$trunk_count clock trunk nets at double width and spacing"

# Each extra iteration takes about 25 s here, and a route that has not
# cleared its overflow in 30 did not clear it in 50 either.
set congestion_iterations 30
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion_first.rpt

write_db $build_dir/10_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

