# =============================================================================
# held_wires.tcl  ECO route around the untouched nets' wires
# =============================================================================

# An ECO round routes only the nets that its repair touched. Every other net
# keeps its wire, so the timing that the repair read on the extraction stays.
#
# The detailed router takes a stored wire as the start of that net's route,
# and on this design it stops on wires that end on off-grid pins (DRT-1010,
# trials r14c, r15a and r15c). A special net's shapes are fixed obstacles to
# it instead. So the untouched nets are made special for the route, with
# their wires copied into special shapes. In a session read from the
# database, the route then ended in an allocation failure (trial r18a); read
# from a DEF written after the copy, it runs (trial r18b). The route therefore
# runs in an OpenROAD session of its own (held_route.tcl) on that DEF, and the
# new wires come back as lists of wire steps.

# Wire steps
# -----------------------------------------------------------------------------

# A wire as a list of steps: path, rule, point, point_ext, tech_via, via,
# rect. The router writes no junction, short or terminal step, and a wire
# that holds one stops the flow.
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_RULE {
                lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend steps [list point {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend steps [list via [[$decoder getVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                set shape [$wire getShape $id]
                lappend steps [list rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } \
            default {
                utl::error FLW 178 "Wire of [[$wire getNet] getName] holds step $op, which is not copied"
            }
    }
    return $steps
}

# Builds the wire of NET from STEPS
proc build_wire {net steps} {
    set block [ord::get_db_block]
    set tech  [[$block getDb] getTech]
    set wire  [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set path {}
    set x 0
    set y 0
    foreach step $steps {
        set kind [lindex $step 0]
        # A rule follows its path step
        if {$kind eq "rule"} {
            lassign $path layer type
            set rule [$block findNonDefaultRule [lindex $step 1]]
            if {$rule eq "NULL"} {
                set rule [$tech findNonDefaultRule [lindex $step 1]]
            }
            $encoder newPath $layer $type [$rule getLayerRule $layer]
            set path {}
            continue
        }
        if {$path ne ""} {
            $encoder newPath {*}$path
            set path {}
        }
        switch -- $kind {
            path {
                set path [list [$tech findLayer [lindex $step 1]] [lindex $step 2]]
            }
            point {
                lassign $step - x y
                $encoder addPoint $x $y
            }
            point_ext {
                lassign $step - x y extension
                $encoder addPoint $x $y $extension
            }
            tech_via {
                $encoder addTechVia [$tech findVia [lindex $step 1]]
            }
            via {
                $encoder addVia [$block findVia [lindex $step 1]]
            }
            rect {
                lassign $step - xlo ylo xhi yhi
                $encoder addRect [expr {$xlo - $x}] [expr {$ylo - $y}] [expr {$xhi - $x}] [expr {$yhi - $y}]
            }
        }
    }
    $encoder end
    return $wire
}

# Held nets
# -----------------------------------------------------------------------------

# Net name -> {wire guides} of every held net
array set held_wires {}

# Guides of NET as {layer via_layer xlo ylo xhi yhi congested jumper
# connected_to_term} lists, layers by name. The guide file of write_guides
# leaves out the via layer and the three flags.
proc held_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc restore_guides {net guides} {
    set tech [[[ord::get_db_block] getDb] getTech]
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer via_layer xlo ylo xhi yhi congested jumper term
        set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
            [odb::new_Rect $xlo $ylo $xhi $yhi] $congested]
        if {$jumper} {
            $guide setIsJumper 1
        }
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# Makes every routed signal net outside TOUCHED (a dict of net names) special,
# with its wire copied into special shapes and detached, and its guides set
# aside, since the router refuses guides on a net that it does not route
# (DRT-0218)
proc hold_wires {touched} {
    global held_wires
    set block [ord::get_db_block]
    set itr  [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {[$shape isVia]} {
                    set xy  [$shape getViaXY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] NONE
                } else {
                    set dx [expr {[$shape xMax] - [$shape xMin]}]
                    set dy [expr {[$shape yMax] - [$shape yMin]}]
                    set direction [expr {$dx >= $dy ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE \
                        $direction [expr {min($dx, $dy)}]
                }
            }
        }
        set held_wires([$net getName]) [list $wire [held_guides $net]]
        $wire detach
        $net clearGuides
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
    }
    return [array size held_wires]
}

# Gives every held net its wire and guides back
proc release_wires {} {
    global held_wires
    set block [ord::get_db_block]
    foreach name [array names held_wires] {
        lassign $held_wires($name) wire guides
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        restore_guides $net $guides
        $wire attach $net
    }
    set count [array size held_wires]
    array unset held_wires
    array set held_wires {}
    return $count
}

# ECO route
# -----------------------------------------------------------------------------

# The detailed router keeps its view of the design from its first call in a
# session, so a net released there is still special to it in the next call
# (DRT-0218 on the released nets, trial r18c). Each probe and route therefore
# runs in a new session, which releases its nets before it routes.
#
# Probes run until one names no held net. A route pass other than the last
# stops at held_route_iterations, and the last has the flow's limit.
set held_probe_iterations 3
set held_probe_passes     6
set held_route_iterations 30
set held_route_passes     2

# Runs held_route.tcl on the DEF at PREFIX in MODE (probe or route) with
# ITERATIONS, releasing the held nets in RELEASED first. Returns the file
# that the run wrote.
proc run_held_route {prefix pass mode iterations released} {
    set ::env(HELD_PREFIX)     $prefix
    set ::env(HELD_MODE)       $mode
    set ::env(HELD_ITERATIONS) $iterations
    set ::env(HELD_RELEASED)   ${prefix}_released_$pass.txt
    set stream [open $::env(HELD_RELEASED) w]
    puts $stream [join $released "\n"]
    close $stream
    set result ${prefix}_${mode}_$pass.tcl
    set ::env(HELD_RESULT) $result
    file delete $result
    set log ${prefix}_${mode}_$pass.log
    if {[catch {exec openroad -exit -no_init flow/held_route.tcl > $log 2>@1} message]} {
        utl::error FLW 179 "[file tail $prefix] $mode $pass: the held route stopped ([string range $message 0 200]), see $log"
    }
    if {![file exists $result]} {
        utl::error FLW 180 "[file tail $prefix] $mode $pass: the held route wrote no result, see $log"
    }
    return $result
}

# Routes every signal net without a wire around the wires of all others, and
# repairs antennas on the nets that it routes. Short probe routes first find
# the held wires that a new connection cannot pass (a held wire over a new
# cell's pin, for one): those nets lose their wires and are routed too. A
# route that ends with violations is run again, with the held nets that they
# name released. Returns the route's violation count.
proc route_around_held {label} {
    global build_dir held_wires held_probe_passes held_probe_iterations
    global held_route_passes held_route_iterations route_end_iteration fill_cells
    set block [ord::get_db_block]

    # DEF with the held nets special, and the guides of every net
    set routed {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
            dict set routed [$net getName] 1
        }
    }
    set prefix $build_dir/held_$label
    set count [hold_wires $routed]
    write_def ${prefix}.def
    set stream [open ${prefix}_guides.tcl w]
    puts $stream "# Written by flow/held_wires.tcl"
    puts $stream "array set held_route_guides {}"
    foreach name [dict keys $routed] {
        puts $stream [list set held_route_guides($name) [held_guides [$block findNet $name]]]
    }
    foreach name [array names held_wires] {
        puts $stream [list set held_route_guides($name) [lindex $held_wires($name) 1]]
    }
    close $stream
    release_wires
    utl::report "$label: [dict size $routed] nets to route around $count held wires"

    set released {}
    set mode probe
    set routes 0
    for {set pass 0} {1} {incr pass} {
        if {$mode eq "probe"} {
            set iterations $held_probe_iterations
        } elseif {$routes + 1 < $held_route_passes} {
            set iterations $held_route_iterations
        } else {
            set iterations $route_end_iteration
        }
        # The file sets held_route_violations, held_route_blocking,
        # held_route_wires (net name, steps, ...) and held_route_diodes
        source [run_held_route $prefix $pass $mode $iterations $released]
        utl::report "$label $mode $pass: $held_route_violations violations, [llength $held_route_blocking] held nets in them"
        if {$mode eq "route"} {
            incr routes
            if {$held_route_violations == 0 || $routes == $held_route_passes} {
                break
            }
        }
        lappend released {*}$held_route_blocking
        if {[llength $held_route_blocking] == 0 || $pass + 1 >= $held_probe_passes} {
            set mode route
        }
    }

    # Diodes of the route's antenna rounds, each as {name master x y
    # orientation {pin net ...}}
    if {[llength $held_route_diodes] > 0} {
        remove_fillers
        foreach diode $held_route_diodes {
            lassign $diode name master_name x y orientation pins
            set master [[$block getDb] findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach {pin net_name} $pins {
                [$inst findITerm $pin] connect [$block findNet $net_name]
            }
        }
        filler_placement $fill_cells
        global_connect
    }

    foreach {name steps} $held_route_wires {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 181 "$label: routed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        build_wire $net $steps
    }
    utl::report "$label: [expr {[llength $held_route_wires] / 2}] wires built, [llength $released] of them on held nets that were released, [llength $held_route_diodes] diodes, $held_route_violations violations"
    return $held_route_violations
}
