# =============================================================================
# slew_eco.tcl  Slew and load repair on the extraction read back,
#               sourced by eco_repair.tcl
# =============================================================================

# repair_design judges a net on the extraction but sizes its driver on its own
# wire estimates, which are about half as heavy as the extraction on this
# design (trial r15i). On the second ECO round's database of trial r15g it left
# 17 SRAM input pins over their 0.595 ns limit at slow: single-drive buffers
# and scan flops 100 to 300 um from the pin (u_store_low A_DIN[8]: a buf_1,
# 0.113 pF, 0.956 ns at the pin), and two hold delay cells. The procedures
# below size those drivers up on the extraction itself, where STA reads the
# resized driver on the net's extracted wire, and put a buffer right after a
# driver that has no larger size, so that the buffer drives the net.
# Pins over their capacitance limit are repaired the same way: in run r20
# repair_design found u_store_high's A_DOUT[61] at 75 fF against 64 fF on the
# extraction in both ECO rounds and did not repair it (why was not traced).

# A driver is sized up to at least this drive (or the next one above its own),
# so that it clears the limit by a margin on the route that the round
# rebuilds; rounds repeat for pins still over
set slew_eco_drive   4
set slew_eco_rounds  4
set slew_eco_buffer  sg13g2_buf_4

# Pins over their slew or capacitance limit at any corner, as
# {pin limit value check} lists, read from report_check_types. A line that
# is neither a header nor a pin stops the flow, and so does a pin count
# other than STA's own violation count.
proc slew_eco_violators {} {
    set found {}
    foreach {check option column count} {
        slew        -max_slew        Slew sta::max_slew_violation_count
        capacitance -max_capacitance Cap  sta::max_capacitance_violation_count
    } {
        sta::redirect_string_begin
        report_check_types $option -violators -digits 4
        set text [sta::redirect_string_end]
        set listed 0
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || $line eq "max $check" || [regexp {^-+$} $line]
                || [regexp "^Pin\\s+Limit\\s+$column\\s+Slack\$" $line]} {
                continue
            }
            if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
                lappend found [list $pin $limit $value $check]
                incr listed
            } else {
                utl::error FLW 160 "Unparsed line in the $check report: $line"
            }
        }
        if {$listed != [$count]} {
            utl::error FLW 161 "The $check report lists $listed pins, STA counts [$count]"
        }
    }
    return $found
}

# The smallest drive of a cell of the same function that the library has,
# above the cell's own and at least slew_eco_drive, else the largest above its
# own, or an empty string
proc slew_eco_larger {master} {
    global slew_eco_drive
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    set larger ""
    foreach next {2 4 8 16} {
        if {$next > $drive && [llength [get_lib_cells -quiet */${base}_$next]] > 0} {
            set larger ${base}_$next
            if {$next >= $slew_eco_drive} {
                return $larger
            }
        }
    }
    return $larger
}

# Sizes up, or buffers at its output, the driver of every pin over its
# limit; returns the pins still over their limit
proc repair_extracted_slew {} {
    global slew_eco_rounds slew_eco_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set buffered 0
    # Nets split by a buffer here keep their extracted wire in STA, the
    # driver side with it, so they are judged again only after the route
    set split {}
    for {set round 0} {$round < $slew_eco_rounds} {incr round} {
        set over [slew_eco_violators]
        if {[llength $over] == 0} {
            break
        }
        set done {}
        foreach entry $over {
            lassign $entry pin_name limit value check
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} {
                utl::warn FLW 162 "Slew ECO: $pin_name is no single pin, left"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $net] != 1 || [llength $driver] != 1} {
                utl::warn FLW 163 "Slew ECO: $pin_name has no net with one driving pin, left"
                continue
            }
            set net_name [get_full_name $net]
            if {[dict exists $done $net_name]} {
                continue
            }
            dict set done $net_name 1
            if {[dict exists $split $net_name]} {
                continue
            }
            set dnet [sta::sta_to_db_net $net]
            if {[$dnet getSigType] ne "SIGNAL"} {
                utl::warn FLW 164 "Slew ECO: $pin_name is on [$dnet getSigType] net $net_name, left"
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            set larger [slew_eco_larger $master]
            if {$larger ne ""} {
                replace_cell [$inst getName] $larger
                incr resized
                utl::report "Slew ECO: [$inst getName] $master -> $larger ($pin_name $check [format %.3f $value], limit $limit)"
            } else {
                set box [[sta::sta_to_db_pin $driver] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set name slew_eco_$round\_$buffered
                insert_buffer -buffer_cell $slew_eco_buffer -net $net_name \
                    -location [list $x $y] -buffer_name $name -net_name ${name}_net
                incr buffered
                dict set split $net_name 1
                dict set split [get_full_name [get_nets -of_objects $driver]] 1
                utl::report "Slew ECO: $name after [$inst getName] ($master, no larger size) for $pin_name ($check [format %.3f $value], limit $limit)"
            }
        }
    }
    set left {}
    set unjudged 0
    foreach entry [slew_eco_violators] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $entry 0]]]
        if {[llength $net] == 1 && [dict exists $split [get_full_name $net]]} {
            incr unjudged
        } else {
            lappend left $entry
        }
    }
    utl::report "Slew ECO: $resized drivers sized up, $buffered buffers added, [llength $left] pins still over their limit, $unjudged on nets split by a buffer (judged after the route)"
    return $left
}

# Weak drivers
# -----------------------------------------------------------------------------

# Gates that the library has in one size only (sg13g2_xnor2_1 and
# sg13g2_o21ai_1 among them) cannot be sized up, and on a long net a small
# error in the repair's wire estimate costs tenths of a nanosecond after the
# route: run r19's first ECO round ended at -0.68 ns on an o21ai_1 driving
# 0.147 pF (1.81 ns) and an xnor2_1 driving 0.188 pF (1.88 ns). Such a
# driver on a path below the setup margin gets a buffer at its output, so
# that the buffer drives the net.
set weak_driver_load  0.05
set weak_driver_paths 200

# Output pins of single-size cells that drive at least weak_driver_load on
# the worst setup paths under MARGIN, as {pin cell capacitance} triples
proc weak_drivers {margin} {
    global weak_driver_load weak_driver_paths
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count $weak_driver_paths -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 4
    set text [sta::redirect_string_end]
    set found {}
    set path {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> cap pin cell]} {
            if {$cap >= $weak_driver_load && [slew_eco_larger $cell] eq "" && ![string match *buf* $cell]} {
                lappend path [list $pin $cell $cap]
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$slack < $margin} {
                lappend found {*}$path
            }
            set path {}
        }
    }
    return [lsort -unique -index 0 $found]
}

# Buffers the output of each weak driver; returns the count. The driver's
# net keeps its extracted wire in STA until the route.
proc buffer_weak_drivers {margin} {
    global slew_eco_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach entry [weak_drivers $margin] {
        lassign $entry pin_name cell cap
        set pin [get_pins $pin_name]
        set net_name [get_full_name [get_nets -of_objects $pin]]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set name weak_driver_$count
        insert_buffer -buffer_cell $slew_eco_buffer -net $net_name \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        utl::report "Weak driver: $name after $pin_name ($cell, [format %.3f $cap] pF)"
        incr count
    }
    return $count
}
