# =============================================================================
# eco3.tcl  Third ECO: late core_clk branches and SRAM pin slew
# =============================================================================

# The clock tree stage balances the tree on placement estimates, and a few
# tree nets can route far heavier than estimated. In run r25, clknet_7_45_0
# routed at 0.34 pF on an sg13g2_buf_8, its 15 leaves came 0.08 ns after
# every other core_clk leaf, and core_clk skew read 0.455 ns at slow against
# 0.4 ns; with an sg13g2_buf_16 there the same wires gave 0.374 ns. This stage
# finds each core_clk leaf later than the earliest leaf plus clock_eco_bound
# on the slow extraction and gives the buffer with the slowest output slew on
# its path the next larger size.
#
# The same rebuilt route can leave an SRAM data input far over its 0.595 ns
# slew limit where the wire to a pin on the macro's far edge detours: in run
# r25 nine A_DIN pins of the solver stores read 0.92 to 1.29 ns, each on
# about 0.43 pF, although the second round had sized their drivers up and
# buffered them at the driver. Each such pin therefore gets a buffer of its
# own just outside the macro edge that holds the pin, so that the long wire
# ends on a standard cell input.
#
# Only the cells that change move, and the route stage rebuilds the wires
# from the guides, as in the ECO rounds.

set previous_stage 17_eco2_route
set eco_stage      18_eco3
set eco_label      eco3
set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl
source flow/settings/route.tcl
source flow/parasitics.tcl
source flow/slew_eco.tcl
source flow/macro_diodes.tcl

set block [ord::get_db_block]
file mkdir $build_dir/reports

read_corner_parasitics $build_dir ${eco_label}_before

# Arrival of a rising clock edge at a pin at the slow corner, as the clock
# report takes it: the mean of the early and the late arrival, in ns
proc slow_mean_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow } [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        utl::error FLW 181 "no clock arrival at [get_full_name $pin]"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# core_clk register leaves and their arrivals
proc core_clk_leaves {} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} {
            continue
        }
        lappend leaves [list $pin [slow_mean_arrival $pin]]
    }
    return $leaves
}

proc leaf_spread {leaves} {
    set times [lmap leaf $leaves {lindex $leaf 1}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The buffer with the slowest output slew on a leaf's path up to the root,
# through clock gates, or an empty string
proc slowest_buffer_above {iterm} {
    set slowest ""
    set worst -1.0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set slew [get_property [get_pins [$driver getName]/X] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set slowest $driver
            }
            set input [$driver findITerm A]
        } elseif {[string match $::clock_gate_cell $master]} {
            set input [$driver findITerm CLK]
        } else {
            break
        }
        set net [$input getNet]
    }
    return $slowest
}

# Leaves later than the earliest one by more than this are late (ns). The
# clock report's target is 0.4 ns.
set clock_eco_bound 0.37
set clock_eco_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set leaves [core_clk_leaves]
lassign [leaf_spread $leaves] earliest latest
utl::report [format "core_clk leaves %.3f to %.3f ns at slow, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]

# -----------------------------------------------------------------------------
# Resize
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

set chosen [dict create]
set late 0
foreach leaf $leaves {
    lassign $leaf pin arrival
    if {$arrival <= $earliest + $clock_eco_bound} {
        continue
    }
    incr late
    set buffer [slowest_buffer_above [sta::sta_to_db_pin $pin]]
    if {$buffer eq ""} {
        utl::warn FLW 182 "[get_full_name $pin]: no buffer above it"
        continue
    }
    dict set chosen [$buffer getName] $buffer
}
set resized 0
dict for {name buffer} $chosen {
    set master [[$buffer getMaster] getName]
    set size [lsearch -exact $clock_eco_sizes $master]
    if {$size < 0 || $size == [llength $clock_eco_sizes] - 1} {
        utl::warn FLW 183 "$name ($master) has no larger size, left"
        continue
    }
    set larger [lindex $clock_eco_sizes [expr {$size + 1}]]
    utl::report [format "%s: %s to %s, output slew %.3f ns" $name $master $larger \
        [get_property [get_pins $name/X] slew_max]]
    replace_cell $name $larger
    incr resized
}
utl::report "$late late core_clk leaves, $resized buffers resized"

# -----------------------------------------------------------------------------
# Weak buffers on SRAM inputs above the repair margin
# -----------------------------------------------------------------------------

# The BIST data of each collar reaches its macro's 64 A_BIST_DIN pins through
# the fanout buffers of placement repair, single-drive buffers with six or
# seven pins and diodes each. Every ECO round adds diodes to these nets and
# rebuilds their wires, and their slew moves with each route: in run r27 the
# route after this stage took net13177 (five A_BIST_DIN pins of the row bank A
# high, on an sg13g2_buf_1) from 0.489 ns to 0.654 ns against the 0.5952 ns
# limit, and left 179 SRAM pins above 70% of it. So each buffer that drives an
# SRAM data input above the repair margin on this extraction gets the size
# that slew_eco_larger gives (at least a drive of 4). Clock pins are left to
# the clock part above.

set macro_slew_limit 0.5952
set macro_slew_bound [expr {(1.0 - $repair_slew_margin / 100.0) * $macro_slew_limit}]
set weak [dict create]
set above 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![$iterm isInputSignal] || $name in {A_CLK A_BIST_CLK}} {
            continue
        }
        set slew [get_property [get_pins [$inst getName]/$name] slew_max]
        if {$slew <= $macro_slew_bound} {
            continue
        }
        incr above
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                set master [[$driver getMaster] getName]
                if {[string match sg13g2_buf_* $master] && [slew_eco_larger $master] ne ""} {
                    dict set weak [$driver getName] [list $master [slew_eco_larger $master] [$net getName] $slew]
                } else {
                    dict set left [$net getName] $master
                }
            }
        }
    }
}
dict for {name entry} $weak {
    lassign $entry master larger net slew
    replace_cell $name $larger
    utl::report [format "%s on %s: %s to %s, SRAM pin slew %.3f ns" $name $net $master $larger $slew]
}
utl::report [format "%d SRAM input pins above %.3f ns, %d buffers driving them sized up" \
    $above $macro_slew_bound [dict size $weak]]
if {[info exists left]} {
    dict for {net master} $left {
        utl::report "Above the margin, driver left as it is: $net ($master)"
    }
}

# -----------------------------------------------------------------------------
# SRAM input pins over their slew limit
# -----------------------------------------------------------------------------

# Nets that this stage changes are estimated, every other net keeps its
# extraction (as in eco_repair.tcl)
est::set_parasitics_src placement

set pin_buffer      sg13g2_buf_4
set pin_buffer_gap  5.0
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach entry [slew_eco_violators] {
    lassign $entry pin_name limit value check
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set macro [$iterm getInst]
    if {$check ne "slew" || ![[$macro getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
    }
    set pin [$iterm getBBox]
    set edge [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set gap $pin_buffer_gap
    set sides [list \
        [expr {abs([$pin yMin] - [$edge yMin])}] [list $x [expr {[$edge yMin] / double($dbu) - $gap}]] \
        [expr {abs([$edge yMax] - [$pin yMax])}] [list $x [expr {[$edge yMax] / double($dbu) + $gap}]] \
        [expr {abs([$pin xMin] - [$edge xMin])}] [list [expr {[$edge xMin] / double($dbu) - $gap}] $y] \
        [expr {abs([$edge xMax] - [$pin xMax])}] [list [expr {[$edge xMax] / double($dbu) + $gap}] $y]]
    set nearest ""
    foreach {distance location} $sides {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set place $location
        }
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    set name eco3_pin_$buffered
    insert_buffer -buffer_cell $pin_buffer -net $net -load_pins [list $pin_name] \
        -location $place -buffer_name $name -net_name ${name}_net
    utl::report [format "%s: %s at %.1f %.1f (slew %.3f ns, limit %s)" $pin_name $name {*}$place $value $limit]
    incr buffered
}
utl::report "$buffered SRAM input pins buffered at the macro edge"

# The same extraction with the new sizes and buffers, before any wire moves
lassign [leaf_spread [core_clk_leaves]] earliest latest
utl::report [format "On the old wires: core_clk leaves %.3f to %.3f ns at slow, skew %.3f ns" \
    $earliest $latest [expr {$latest - $earliest}]]
foreach entry [slew_eco_violators] {
    utl::report "On the old wires, still over its limit: [join $entry { }]"
}


# -----------------------------------------------------------------------------
# Placement and guides, as in an ECO round (eco_repair.tcl)
# -----------------------------------------------------------------------------

# SRAM pin diodes for the nets that this stage made
set diode_master [[ord::get_db] findMaster $antenna_diode]
set added [place_macro_diodes $block $diode_master ${eco_label}_macro_diode $macro_diode_reach 0]
utl::report "$added diodes at SRAM pins and at the loads of SRAM outputs"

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

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
utl::report "$changed cells new, resized or moved"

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
