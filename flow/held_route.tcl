# =============================================================================
# held_route.tcl  Detailed route of an ECO round's nets around held wires
# =============================================================================

# Run by route_around_held (held_wires.tcl) on the DEF that it writes, in
# which the held nets are special. A probe writes the held nets that the
# route's violations name. A route that ends clean goes on with the antenna
# rounds, and writes the routed nets' wires and the diodes that it added.

source flow/config.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/antenna_rounds.tcl
source flow/held_wires.tcl

set prefix     $::env(HELD_PREFIX)
set mode       $::env(HELD_MODE)
set iterations $::env(HELD_ITERATIONS)
set result     $::env(HELD_RESULT)

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
read_def ${prefix}.def
source ${prefix}_guides.tcl
set block [ord::get_db_block]

# Released nets
# -----------------------------------------------------------------------------

set stream [open $::env(HELD_RELEASED) r]
set released [split [string trim [read $stream]] "\n"]
close $stream
foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        utl::error FLW 184 "Net $name to release is not a held net"
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [info exists held_route_guides([$net getName])]} {
        restore_guides $net $held_route_guides([$net getName])
    }
}

# Route
# -----------------------------------------------------------------------------

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Violations in a route's report, and the held nets named in them
proc route_violations {report} {
    set block [ord::get_db_block]
    set stream [open $report r]
    set text [read $stream]
    close $stream
    set blocking {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 183 "$report names net $name, which is not in the design"
        }
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set blocking $name 1
        }
    }
    return [list [regexp -all -line {^violation type:} $text] [dict keys $blocking]]
}

set report [file rootname $result].rpt
detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1
lassign [route_violations $report] violations blocking
utl::report "[file tail $result]: $violations violations, [llength $blocking] held nets in them"

# Antenna rounds
# -----------------------------------------------------------------------------

# Held nets are special, so check_antennas judges the routed nets alone.
# check_placement is left to the calling session, since here every cell
# under a held wire reads as blocked (DPL-0010, run r19).
set diodes {}
if {$mode eq "route" && $violations == 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set round 0
    while {[check_antennas -report_file [file rootname $result]_antennas_$round.rpt] > 0 && $round < $antenna_rounds} {
        remove_fillers
        repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin {*}[antenna_round_options $round]
        filler_placement $fill_cells
        set report [file rootname $result]_antennas_$round.drc.rpt
        detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1
        lassign [route_violations $report] violations blocking
        utl::report "Antenna round $round: $violations violations, [llength $blocking] held nets in them"
        incr round
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] eq $antenna_diode} {
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend pins [[$iterm getMTerm] getName] [$net getName]
                }
            }
            set location [$inst getLocation]
            lappend diodes [list [$inst getName] $antenna_diode {*}$location [$inst getOrient] $pins]
        }
    }
}

# Result
# -----------------------------------------------------------------------------

set stream [open $result w]
puts $stream "# Written by flow/held_route.tcl"
puts $stream [list set held_route_violations $violations]
puts $stream [list set held_route_blocking $blocking]
puts $stream [list set held_route_diodes $diodes]
set wires {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend wires [$net getName] [wire_steps [$net getWire]]
    }
}
puts $stream [list set held_route_wires $wires]
close $stream
