# =============================================================================
# macro_diodes.tcl  Antenna diodes at the SRAMs' pins
# =============================================================================

# check_antennas sees neither the gates nor the metal inside an SRAM, so it
# repairs neither the nets into SRAM inputs nor the nets out of SRAM outputs.
# The SRAM's own wire already gives an address input a ratio of up to 70 on
# Metal2 (its LEF), and an SRAM output's driver protects the gates that it
# drives only from the pin's layer up. Every SRAM input pin therefore gets a
# diode beside it, and so does every cell input on an SRAM output, whatever
# the route. Only missing diodes are added, so that an ECO round that buffers
# such a pin gets one for the new net.

# SRAM pins and the cell inputs on SRAM outputs, each as a net and a target
# point in database units
proc macro_diode_targets {block diode_master} {
    set targets {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set edge [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                lappend targets [list $net $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] \
                    [expr {([$pin yMin] + [$pin yMax]) / 2}] $edge]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || $master eq $diode_master} {
                        continue
                    }
                    lassign [$load getAvgXY] -> x y
                    lappend targets [list $net $load $x $y ""]
                }
            }
        }
    }
    return $targets
}

# Distance from a target point to the nearest diode on its net (database
# units), or -1 without one
proc nearest_macro_diode {net diode_master x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $diode_master} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        set distance [expr {$dx + $dy}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Row segments by their lower edge, as a dict of y to rows, and a sorted list
# of those y values (database units)
proc row_levels {block} {
    set levels [dict create]
    foreach row [$block getRows] {
        dict lappend levels [[$row getBBox] yMin] $row
    }
    return [list $levels [lsort -integer [dict keys $levels]]]
}

# The nearest free diode site to a point (database units), as a list of x, y
# and orientation, or an empty list. A site is free until a diode of this
# session takes it.
proc nearest_diode_site {levels diode_master x y} {
    upvar #0 macro_diode_taken taken
    lassign $levels rows heights
    set width  [$diode_master getWidth]
    set centre [expr {$y - [$diode_master getHeight] / 2}]
    set count  [llength $heights]
    set upper  [lsearch -sorted -integer -bisect $heights $centre]
    set lower  $upper
    incr upper
    set best ""
    while {$lower >= 0 || $upper < $count} {
        set down [expr {$lower >= 0 ? abs($centre - [lindex $heights $lower]) : inf}]
        set up   [expr {$upper < $count ? abs([lindex $heights $upper] - $centre) : inf}]
        if {$down <= $up} {
            set level [lindex $heights $lower]
            set dy $down
            incr lower -1
        } else {
            set level [lindex $heights $upper]
            set dy $up
            incr upper
        }
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        foreach row [dict get $rows $level] {
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set sites [expr {$width / $site_width}]
            set last  [expr {([$box xMax] - [$box xMin]) / $site_width - $sites}]
            set first [expr {max(0, min($last, round(($x - $width / 2.0 - [$box xMin]) / $site_width)))}]
            for {set step 0} {$first - $step >= 0 || $first + $step <= $last} {incr step} {
                if {$best ne "" && $dy + max(0, ($step - 1) * $site_width) >= $best_cost} {
                    break
                }
                foreach site [list [expr {$first - $step}] [expr {$first + $step}]] {
                    if {$site < 0 || $site > $last} {
                        continue
                    }
                    set free 1
                    for {set offset 0} {$offset < $sites} {incr offset} {
                        if {[info exists taken($row,[expr {$site + $offset}])]} {
                            set free 0
                            break
                        }
                    }
                    set site_x [expr {[$box xMin] + $site * $site_width}]
                    set cost [expr {$dy + abs($site_x + $width / 2.0 - $x)}]
                    if {$free && ($best eq "" || $cost < $best_cost)} {
                        set best [list $site_x $level [$row getOrient] $row $site $sites]
                        set best_cost $cost
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best site_x level orient row site sites
    for {set offset 0} {$offset < $sites} {incr offset} {
        set taken($row,[expr {$site + $offset}]) 1
    }
    return [list $site_x $level $orient]
}

# Adds a diode to each target without one within reach (um). A pin's diode
# goes to the nearest site outside the macro edge that holds the pin, a load's
# to the nearest site to the load. With claim set, the diodes take their
# sites LOCKED and only avoid each other, so that the detailed placement that
# follows moves the other cells aside, and are left PLACED by
# release_macro_diodes after it. Without it they start at the point and the
# detailed placement puts them on the nearest free site.
proc place_macro_diodes {block diode_master prefix reach claim} {
    global macro_diode_taken macro_diodes_claimed
    array unset macro_diode_taken
    set macro_diodes_claimed {}
    set dbu    [$block getDbUnitsPerMicron]
    set limit  [expr {round($reach * $dbu)}]
    set height [$diode_master getHeight]
    set levels [row_levels $block]
    set added  0
    foreach target [macro_diode_targets $block $diode_master] {
        lassign $target net iterm x y edge
        set distance [nearest_macro_diode $net $diode_master $x $y]
        if {$distance >= 0 && $distance <= $limit} {
            continue
        }
        if {$edge ne ""} {
            set sides [list \
                [expr {$y - [$edge yMin]}] [list $x [expr {[$edge yMin] - $height / 2}]] \
                [expr {[$edge yMax] - $y}] [list $x [expr {[$edge yMax] + $height / 2}]] \
                [expr {$x - [$edge xMin]}] [list [$edge xMin] $y] \
                [expr {[$edge xMax] - $x}] [list [$edge xMax] $y]]
            set nearest ""
            foreach {side location} $sides {
                if {$nearest eq "" || $side < $nearest} {
                    set nearest $side
                    lassign $location x y
                }
            }
        }
        set name ${prefix}_$added
        while {[$block findInst $name] ne "NULL"} {
            set name ${prefix}_${added}_[incr suffix]
        }
        set diode [odb::dbInst_create $block $diode_master $name]
        set site ""
        if {$claim} {
            set site [nearest_diode_site $levels $diode_master $x $y]
        }
        if {$site ne ""} {
            lassign $site site_x site_y orient
            $diode setOrient $orient
            $diode setLocation $site_x $site_y
            $diode setPlacementStatus LOCKED
            lappend macro_diodes_claimed $diode
        } else {
            $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - $height / 2}]
            $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect $net
        incr added
    }
    return $added
}

proc release_macro_diodes {} {
    global macro_diodes_claimed
    foreach diode $macro_diodes_claimed {
        $diode setPlacementStatus PLACED
    }
    set macro_diodes_claimed {}
}

# Targets and the largest distance to their nearest diode after placement.
# A diode that legalization moved out of reach is reported, and the next ECO
# round adds another.
proc check_macro_diodes {block diode_master reach} {
    set dbu     [$block getDbUnitsPerMicron]
    set count   0
    set largest 0
    foreach target [macro_diode_targets $block $diode_master] {
        lassign $target net iterm x y
        set distance [nearest_macro_diode $net $diode_master $x $y]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$distance < 0} {
            utl::error FLW 184 "$name has no diode on its net [$net getName]"
        }
        if {$distance > round($reach * $dbu)} {
            utl::warn FLW 185 [format "%s: nearest diode %.1f um away, reach %.1f um" \
                $name [expr {$distance / double($dbu)}] $reach]
        }
        set largest [expr {max($largest, $distance)}]
        incr count
    }
    utl::report [format "%d SRAM pins and loads, nearest diode at most %.1f um away" \
        $count [expr {$largest / double($dbu)}]]
}
