# =============================================================================
# channels.tcl  Bit-slice fences in the channels and south corners
# =============================================================================

# Sourced by global_place.tcl with the grid database open. Each channel
# between a set A macro (R0, pins south) and its set B macro (MX, pins north)
# gets an exclusive region holding the logic that serves only those two
# macros: read registers, forward mux, XOR, write data and address registers,
# the solver read mux and the BIST collars. Below each solver store, the
# south corner holds only the store's own logic and the registers of the
# pins on the corner's edges. Everything else stays out, so the solver's
# datapath sits in the centre column against the macro column, and its buses
# reach the channels through their mouths instead of over the macros. The
# ring unit stays out of the corner too, since most of its nets run to the
# core's logic.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Channels from the macro pairs
# -----------------------------------------------------------------------------

set channel_list {}
foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock] || [$upper getOrient] ne "R0"} {
        continue
    }
    foreach lower [$block getInsts] {
        if {![[$lower getMaster] isBlock] || [$lower getOrient] ne "MX"} {
            continue
        }
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        set gap [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]
        if {[$upper_box xMin] == [$lower_box xMin] && $gap > 0 && $gap < 2 * $macro_channel} {
            lappend channel_list [list $upper $lower]
        }
    }
}
if {[llength $channel_list] != 6} {
    utl::error FLW 110 "[llength $channel_list] macro channels found, 6 expected"
}

# -----------------------------------------------------------------------------
# Bit-slice logic of each channel
# -----------------------------------------------------------------------------

# A net of more fanout than this is a broadcast (clock, reset, scan enable,
# set select) and neither pulls a cell into a channel nor keeps one out.
set broadcast_fanout 40

proc is_broadcast {net} {
    global broadcast_fanout
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        return 1
    }
    return [expr {[llength [$net getITerms]] > $broadcast_fanout}]
}

proc is_movable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

proc owner_of {inst} {
    global owner
    set name [$inst getName]
    return [expr {[info exists owner($name)] ? $owner($name) : ""}]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_broadcast $net]} {
            continue
        }
        foreach other [$net getITerms] {
            lappend found [$other getInst]
        }
    }
    return $found
}

# Cells on the macros' own signal nets and the registers of their wrappers
# (read register and collar) seed the channel. It then grows
# backwards through cells whose loads all belong to it (forward mux, XOR,
# write data and address registers, collar logic) and forwards through cells
# whose inputs all come from it (the solver read mux of the two sets).
# Corners below the solver stores, as boxes with their seeds
set core [$block getCoreArea]
set corner_list {}
foreach store [$block getInsts] {
    if {![[$store getMaster] isBlock] || [$store getOrient] ne "R0"} {
        continue
    }
    set below 0
    foreach pair $channel_list {
        if {[lsearch -exact $pair $store] >= 0} {
            set below 1
        }
    }
    if {!$below} {
        lappend corner_list $store
    }
}
if {[llength $corner_list] != 2} {
    utl::error FLW 111 "[llength $corner_list] solver stores found, 2 expected"
}

# An input pin claims its driver only when its net reaches no other macro.
# With strict set, it must reach nothing but the seeding macros, so a bus
# register that also feeds the banks' write muxes stays free.
set claimed {}
proc claim_nets_of {iterms region macros strict} {
    global claimed
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_broadcast $net]} {
            continue
        }
        set shared 0
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                set load [$other getInst]
                if {[$other isInputSignal] && [lsearch -exact $macros $load] < 0 \
                        && ($strict || [[$load getMaster] isBlock])} {
                    set shared 1
                }
            }
        }
        if {$shared} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[is_movable $inst]} {
                dict lappend claimed [$inst getName] $region
            }
        }
    }
}

foreach pair $channel_list {
    set region [[lindex $pair 0] getName]
    set rounds($region) 32
    foreach macro $pair {
        set wrapper_region([regsub {\.u_macro$} [$macro getName] {}]) $region
        claim_nets_of [$macro getITerms] $region $pair 0
    }
}

# A corner grows only a few levels from its pins, or it would pull in the
# solver's return logic with the output slices.
foreach store $corner_list {
    set region [$store getName]
    set rounds($region) 3
    set wrapper_region([regsub {\.u_macro$} [$store getName] {}]) $region
    claim_nets_of [$store getITerms] $region [list $store] 1
    set box [$store getBBox]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [is_broadcast $net]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && [$pin_box yMin] <= [$core yMin]} {
                    claim_nets_of [$net getITerms] $region {} 0
                } elseif {[$pin_box xMin] <= [$core xMin] && [$box xMin] == [$core xMin]} {
                    claim_nets_of [$net getITerms] $region {} 0
                }
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {![is_movable $inst]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^([^.]+\.[^.]+\.[^.]+)\.} $name -> wrapper] && [info exists wrapper_region($wrapper)]} {
        dict lappend claimed $name $wrapper_region($wrapper)
    } elseif {[string match u_solver.u_store_*.* $name] && [regexp {^([^.]+\.[^.]+)\.} $name -> wrapper] \
            && [info exists wrapper_region($wrapper)]} {
        dict lappend claimed $name $wrapper_region($wrapper)
    }
}
set candidates {}
foreach {name regions} $claimed {
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1} {
        set owner($name) [lindex $regions 0]
        lappend candidates {*}[neighbours [$block findInst $name]]
    }
}

set round 0
while {[llength $candidates] > 0 && $round < 32} {
    incr round
    set next {}
    # Candidates are visited by name, because the handles' text follows memory
    # addresses, and a cell claimed early in a round changes what its
    # neighbours see, so the regions would differ from run to run.
    set names {}
    foreach inst $candidates {
        lappend names [$inst getName]
    }
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {![is_movable $inst] || [owner_of $inst] ne ""} {
            continue
        }
        set load_owners  {}
        set input_owners {}
        set foreign 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [is_broadcast $net] || [$iterm isClocked]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend load_owners [owner_of [$load getInst]]
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    set foreign 1
                }
            } elseif {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    set foreign 1
                } else {
                    lappend input_owners [owner_of [$driver getInst]]
                }
            }
        }
        if {$foreign} {
            continue
        }
        set loads  [lsort -unique $load_owners]
        set inputs [lsort -unique $input_owners]
        if {[llength $loads] == 1 && [lindex $loads 0] ne ""} {
            set region [lindex $loads 0]
        } elseif {[llength $inputs] == 1 && [lindex $inputs 0] ne "" && [llength $input_owners] > 1} {
            set region [lindex $inputs 0]
        } else {
            continue
        }
        if {$round > $rounds($region)} {
            continue
        }
        set owner([$inst getName]) $region
        lappend next {*}[neighbours $inst]
    }
    set candidates $next
}
utl::report "bit-slice logic found in $round rounds"

# -----------------------------------------------------------------------------
# Exclusive regions
# -----------------------------------------------------------------------------

# A channel's region spans the gap between the macros' keep-outs, so the
# cells sit right under the pins they serve. A corner's region spans the
# store's width from the core's south edge to the store's keep-out.
set halo [expr {round($macro_halo * $dbu)}]
set region_boxes {}
foreach pair $channel_list {
    lassign $pair upper lower
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    lappend region_boxes [list [$upper getName] [$upper_box xMin] [expr {[$lower_box yMax] + $halo}] \
        [$upper_box xMax] [expr {[$upper_box yMin] - $halo}]]
}
foreach store $corner_list {
    set box [$store getBBox]
    lappend region_boxes [list [$store getName] [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $halo}]]
}

foreach entry $region_boxes {
    lassign $entry owner_name x0 y0 x1 y1
    set region_name "fence_[string map {. _} [regsub {\.u_macro$} $owner_name {}]]"
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $region_name]
    set count 0
    set area  0.0
    foreach name [lsort [array names owner]] {
        if {$owner($name) eq $owner_name} {
            set inst [$block findInst $name]
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    set region_area [expr {($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu)}]
    utl::report [format "%-48s %6d cells %10.0f um2, %5.1f%% of the region" $region_name $count $area \
        [expr {100.0 * $area / $region_area}]]
}
