# =============================================================================
# check_targets.tcl  Placed design against floorplan and scan targets
# =============================================================================

source flow/config.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
if {![info exists ::env(CHECK_DB)]} {
    utl::error FLW 100 "CHECK_DB names no database"
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Buffers, and the delay cells that hold repair puts into scan paths
proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Entries of the first list that the second lacks
proc struct_difference {first second} {
    set present {}
    foreach entry $second {
        dict set present $entry 1
    }
    set missing {}
    foreach entry $first {
        if {![dict exists $present $entry]} {
            lappend missing $entry
        }
    }
    return $missing
}

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set aspect [expr {[$die dx] / double([$die dy])}]
result outline [expr {abs($aspect - $aspect_ratio) < 0.005 * $aspect_ratio}] \
    [format "die %.2f x %.2f um, aspect %.4f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# Fill cells are not counted
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [lsearch -exact $fill_cells [$master getName]] >= 0} {
        continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]

# The specification measures utilization on the placed design after repair.
# On the routed database the clock trees and the later repairs are counted
# too, so the figure is printed there and judged only by the placed check.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    puts [format "NOTE  %-22s %.2f%% on the routed database, judged on the placed design only" utilization [expr {100 * $utilization}]]
} else {
    result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%%, target %.0f%% +- %.1f points" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

result macro_count [expr {[llength $macros] == [llength $macro_slots]}] "[llength $macros] macros"

foreach slot $macro_slots {
    lassign $slot pattern column orientation below
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result macro_slot 0 "$pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    set name [$inst getName]

    # No 90-degree turn, and the slot's own orientation
    set orient [$inst getOrient]
    result macro_orientation [expr {$orient in {R0 MX MY R180} && $orient eq $orientation}] "$name $orient"

    # Flush with its column's core edge
    if {$column eq "west"} {
        set offset [expr {[$box xMin] - [$core xMin]}]
    } else {
        set offset [expr {[$core xMax] - [$box xMax]}]
    }
    result macro_flush [expr {$offset >= 0 && $offset < $site_width * $dbu}] \
        [format "%s %.2f um from the %s core edge" $name [expr {$offset / double($dbu)}] $column]

    # Pins face open space at least a channel deep: the next macro of the
    # column or the core edge in the direction of the pins
    set clock_pin [[$inst findITerm A_CLK] getBBox]
    if {abs([$clock_pin yMin] - [$box yMin]) < $dbu} {
        set face south
        set space [expr {[$box yMin] - [$core yMin]}]
        foreach other $macros {
            set ob [$other getBBox]
            if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMax] <= [$box yMin]} {
                set space [expr {min($space, [$box yMin] - [$ob yMax])}]
            }
        }
    } elseif {abs([$clock_pin yMax] - [$box yMax]) < $dbu} {
        set face north
        set space [expr {[$core yMax] - [$box yMax]}]
        foreach other $macros {
            set ob [$other getBBox]
            if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMin] >= [$box yMax]} {
                set space [expr {min($space, [$ob yMin] - [$box yMax])}]
            }
        }
    } else {
        set face side
        set space 0
    }
    result macro_pins_face [expr {$face ne "side" && $space >= ($macro_channel - 1.0) * $dbu}] \
        [format "%s pins %s, %.1f um open" $name $face [expr {$space / double($dbu)}]]
}

set overlaps 0
foreach first $macros {
    set fb [$first getBBox]
    if {[$fb xMin] < [$core xMin] || [$fb xMax] > [$core xMax] || [$fb yMin] < [$core yMin] || [$fb yMax] > [$core yMax]} {
        incr overlaps
    }
    foreach second $macros {
        set sb [$second getBBox]
        if {$first ne $second && [$fb xMin] < [$sb xMax] && [$sb xMin] < [$fb xMax] && [$fb yMin] < [$sb yMax] && [$sb yMin] < [$fb yMax]} {
            incr overlaps
        }
    }
}
result macro_legal [expr {$overlaps == 0}] "$overlaps macros outside the core or overlapping"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No cell within a macro's halo, and none under the north supply band
set halo [expr {round($macro_halo * $dbu) - 1}]
set band_bottom [expr {[$core yMax] - round($band_strap_count * $band_pair_pitch * $dbu)}]
set intruders {}
foreach inst $cells {
    set cb [$inst getBBox]
    if {[$cb yMax] > $band_bottom} {
        lappend intruders [$inst getName]
        continue
    }
    foreach macro $macros {
        set mb [$macro getBBox]
        if {[$cb xMin] < [$mb xMax] + $halo && [$cb xMax] > [$mb xMin] - $halo && [$cb yMin] < [$mb yMax] + $halo && [$cb yMax] > [$mb yMin] - $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a halo or under the band [lrange $intruders 0 2]"

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

set expected_south {}
for {set i 0} {$i < 128} {incr i} {
    lappend expected_south "in_data\[$i\]" "out_data\[$i\]"
}
for {set i 0} {$i < 16} {incr i} {
    lappend expected_south "in_tag\[$i\]" "out_tag\[$i\]"
}
lappend expected_south in_valid out_valid in_ready out_ready

set south {}
set west  {}
set elsewhere {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend elsewhere [$bterm getName]
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin] && $layer eq $stream_pin_layer} {
        lappend south [list [$box xMin] [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box xMin] == [$die xMin] && $layer eq $side_pin_layer} {
        lappend west [list [$box yMax] [$bterm getName]]
    } else {
        lappend elsewhere [$bterm getName]
    }
}
result pin_sides [expr {[llength $elsewhere] == 0}] "[llength $south] south, [llength $west] west, [llength $elsewhere] elsewhere [lrange $elsewhere 0 2]"

set south [lsort -integer -index 0 $south]
set order {}
set pitches {}
set previous ""
foreach pin $south {
    lappend order [lindex $pin 1]
    if {$previous ne ""} {
        lappend pitches [expr {[lindex $pin 2] - $previous}]
    }
    set previous [lindex $pin 2]
}
result pin_order [expr {$order eq $expected_south}] "south edge in the hub's order, west to east"
set pitch_dbu [expr {round($stream_pin_pitch * $dbu)}]
result pin_pitch [expr {[llength [lsort -unique $pitches]] == 1 && [lindex $pitches 0] == $pitch_dbu}] \
    "south pitch [lsort -unique $pitches] dbu, $stream_pin_pitch um wanted"

set lowest_west [$core yMax]
foreach macro $macros {
    if {[[$macro getBBox] xMin] < [expr {([$die xMin] + [$die xMax]) / 2}]} {
        set lowest_west [expr {min($lowest_west, [[$macro getBBox] yMin])}]
    }
}
set high_west 0
foreach pin $west {
    set high_west [expr {max($high_west, [lindex $pin 0])}]
}
result pin_west [expr {[llength $west] > 0 && $high_west < $lowest_west}] \
    [format "west pins up to %.2f um, west column from %.2f um" [expr {$high_west / double($dbu)}] [expr {$lowest_west / double($dbu)}]]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set chip_layer [$tech findLayer TopMetal2]
set on_top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $chip_layer} {
                incr on_top2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $chip_layer} {
                incr on_top2
            }
        }
    }
}
# Signals may use Metal1 to TopMetal1, and the flow keeps them inside that
set bottom_level [[$tech findLayer $min_signal_layer] getRoutingLevel]
set envelope_bottom [[$tech findLayer Metal1] getRoutingLevel]
set envelope_top    [[$tech findLayer TopMetal1] getRoutingLevel]
result routing_layers [expr {$bottom_level >= $envelope_bottom && $top_level <= $envelope_top \
        && [$block getMaxRoutingLayer] == $top_level && $on_top2 == 0}] \
    "signal layers $min_signal_layer to $max_signal_layer (block top level [$block getMaxRoutingLayer]), $on_top2 shapes on TopMetal2"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

set supply_terms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_terms [$bterm getName]
    }
}
result tap_nets [expr {[lsort $supply_terms] eq {VDD VSS}}] "supply ports: $supply_terms"

set top_pitch [expr {([lindex $tap_fractions 1] - [lindex $tap_fractions 0]) * [$die dx] / $top_straps_per_tap}]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        result tap_pins 0 "no $net_name port"
        continue
    }
    set centres {}
    set bad 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] != [$die yMax]} {
                incr bad
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set missing {}
    foreach fraction $tap_fractions {
        set tap [expr {$fraction * [$die dx]}]
        set hits 0
        foreach centre $centres {
            set distance [expr {$net_name eq "VDD" ? $tap - $centre : $centre - $tap}]
            if {$distance > 0 && $distance < $top_pitch / 2.0} {
                incr hits
            }
        }
        if {$hits != 1} {
            lappend missing $fraction
        }
    }
    result tap_pins [expr {[llength $centres] == [llength $tap_fractions] && $bad == 0 && [llength $missing] == 0}] \
        "$net_name: [llength $centres] pins, $bad off TopMetal1 or the north edge, taps missed at $missing"
}

# -----------------------------------------------------------------------------
# Frozen outline, pins and taps
# -----------------------------------------------------------------------------

# Every box of the definition written at RTL freeze, and no other, must be in
# the layout, so that the block drops beside the hub without a pin moving.
set definition_file constraints/gentian_ec.pins
if {![file exists $definition_file]} {
    result pin_definition 0 "$definition_file is missing"
} else {
    proc microns {box} {
        global dbu
        set values {}
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend values [format %.3f [expr {$value / double($dbu)}]]
        }
        return $values
    }
    set expected {}
    set unparsed 0
    set handle [open $definition_file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        switch -- [lindex $line 0] {
            die - core {
                lappend expected [list [lindex $line 0] {*}[lrange $line 1 4]]
            }
            pin - tap {
                lappend expected [list [lindex $line 1] [lindex $line 2] {*}[lrange $line 3 6]]
            }
            default {
                incr unparsed
            }
        }
    }
    close $handle
    set actual [list [list die {*}[microns $die]] [list core {*}[microns $core]]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend actual [list [$bterm getName] [[$box getTechLayer] getName] {*}[microns $box]]
            }
        }
    }
    set moved   [llength [struct_difference $expected $actual]]
    set added   [llength [struct_difference $actual $expected]]
    result pin_definition [expr {$unparsed == 0 && $moved == 0 && $added == 0 && [llength $expected] > 2}] \
        "[llength $expected] boxes defined, $moved missing or moved, $added not defined, $unparsed lines unparsed"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Walks from a clock pin back through buffers and clock gates to the port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A first synchronizer stage takes its D, through buffers and inverters at
# most, from an input port or from a flop of another clock domain. A chain
# must not end on one. The walk through buffers alone passed chain 7 of run
# r13, which ends on a first stage driven through an inverter.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[is_buffer $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set clock [$driver findITerm CLK]
        return [expr {$clock ne "NULL" && [$driver findITerm SCD] ne "NULL" && [clock_source $clock] ne $domain}]
    }
    return 0
}

# Scan inputs that a net reaches, looking through buffers
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set mterm [[$iterm getMTerm] getName]
            set inst  [$iterm getInst]
            if {$mterm eq "SCD"} {
                lappend loads $inst
            } elseif {$mterm eq "A" && [is_buffer [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $loads
}

# Port that a net reaches, looking through buffers
proc port_reached {net name} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [is_buffer [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}

set seen {}
set core_lengths {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set domain [expr {$k == $ring_scan_chain ? "ring_clk" : "core_clk"}]
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set wrong  0
    set last   ""
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            set broken "a net feeds [llength $loads] scan inputs"
            break
        }
        set inst [lindex $loads 0]
        if {[lsearch -exact $seen $inst] >= 0} {
            set broken "[$inst getName] is in two chains"
            break
        }
        lappend seen $inst
        incr length
        if {[clock_source [$inst findITerm CLK]] ne $domain} {
            incr wrong
        }
        set last $inst
        set net  [[$inst findITerm Q] getNet]
    }
    if {$broken eq "" && ![port_reached $net "scan_out\[$k\]"]} {
        set broken "the chain does not reach scan_out\[$k\]"
    }

    # The last flop must not be the first stage of a synchronizer
    set ends_on_sync [expr {$last ne "" && [first_stage $last $domain]}]
    result scan_chain [expr {$broken eq "" && $length > 0 && $wrong == 0 && !$ends_on_sync}] \
        "chain $k: $length $domain flops, $wrong of another clock, ends on a synchronizer $ends_on_sync $broken"
    if {$k != $ring_scan_chain} {
        lappend core_lengths $length
    }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
result scan_balance [expr {$longest - $shortest <= 1}] "core_clk chains $shortest to $longest flops"
result scan_coverage [expr {[llength $seen] == [llength $scan_flops]}] "[llength $seen] of [llength $scan_flops] scan flops in a chain"

# Every scan enable comes from scan_en, through buffers only
set unreached 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    set found 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
            set found 1
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [is_buffer [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    if {!$found} {
        incr unreached
    }
}
result scan_enable [expr {$unreached == 0}] "$unreached scan flops whose enable is not scan_en"

puts "\n$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
