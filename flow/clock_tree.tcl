# =============================================================================
# clock_tree.tcl  Clock trees, SRAM clock offset and repair
# =============================================================================

set previous_stage 08_detail_place
set flow_corners   {slow fast}
source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# Late arrival of a rising clock edge at a pin, at the slow corner, in ns
proc rise_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 100 "no clock arrival at $pin_name"
    }
    return $latest
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# Each macro's A_CLK and A_BIST_CLK share one net. They are taken off core_clk
# here and hung on an earlier level once the register tree is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        foreach name {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $name]
            if {[[$iterm getNet] getName] ne "core_clk"} {
                utl::error FLW 101 "[$inst getName]/$name is not on core_clk"
            }
            $iterm disconnect
        }
    }
}

# -----------------------------------------------------------------------------
# Clock gates off the tree
# -----------------------------------------------------------------------------

# Left on the clock, the tree builder takes the gates' clock pins for macro
# sinks and hangs all of them on one early tree from the root, so that each
# gate is clocked about 1.3 ns ahead of the register that launches its
# enable (Design Specification, section 6.1.2). They are taken off the clock
# here, their registers get a tree of their own below each gate, and each
# gate is then hung on the register tree net whose arrival lines its
# registers up with the free ones.
set gates {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} {
        continue
    }
    set clk [$inst findITerm CLK]
    set clock [[$clk getNet] getName]
    if {$clock ni {core_clk ring_clk}} {
        utl::error FLW 103 "[$inst getName]/CLK is on $clock, not on a clock port"
    }
    set gated [[$inst findITerm GCLK] getNet]
    lappend gates [list $inst $clock $gated]
    $clk disconnect
}
utl::report "[llength $gates] clock gates taken off the clock"

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

set cts_flags [list \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance]
# One call builds the register trees of both clocks and a tree below each
# gate, rooted at the gate's output: a second call stopped with CTS-0065
# (trial cg3).
set clock_nets {core_clk ring_clk}
foreach gate $gates {
    lappend clock_nets [[lindex $gate 2] getName]
}
clock_tree_synthesis {*}$cts_flags -clk_nets [join $clock_nets " "]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates in the register tree
# -----------------------------------------------------------------------------

# Register tree nets of a clock that can take one more load, as {net driver
# x y} lists. Nets below the gates, the macro feeds and the root net are left
# out.
proc tree_net_list {clock} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match clkbuf*_${clock}* [[$driver getInst] getName]]} {
            continue
        }
        # Leaf buffers given to gated registers bear the clock's name too
        if {[gate_of [[$driver getInst] findITerm A]] ne ""} {
            continue
        }
        if {[llength [$net getITerms]] > $::cts_cluster_size} {
            continue
        }
        lassign [$driver getAvgXY] -> x y
        lappend found [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $x $y]
    }
    return $found
}

# The same with the arrival at each driver and the weight of the distance
# to it: {net driver arrival x y weight}. The clock's root net is one more,
# at its port with no arrival, for a gate whose leaves lie deeper than the
# free leaves (ring_clk's copies gate: 545 leaves against 67 free ones). Its
# distance carries no weight, since its feed buffer's wire leaves the root
# net unloaded and no tree net is earlier.
proc tree_nets {clock} {
    set found {}
    foreach entry [tree_net_list $clock] {
        lassign $entry net name x y
        lappend found [list $net $name [rise_arrival $name] $x $y 1.0]
    }
    set port [[ord::get_db_block] findBTerm $clock]
    set box  [$port getBBox]
    lappend found [list [$port getNet] $clock 0.0 \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0]
    return $found
}

# Late arrivals at the slow corner of a clock's register leaves on the tree
# itself, and the leaves behind each gate
proc leaf_arrivals {clock} {
    set free {}
    set gated [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} {
            continue
        }
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        if {$gate eq ""} {
            lappend free [rise_arrival $name]
        } else {
            dict lappend gated $gate $name
        }
    }
    return [list $free $gated]
}

# The clock gate above a register's clock pin, or nothing
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc gated_mean {pins} {
    set values {}
    foreach pin $pins {
        lappend values [rise_arrival $pin]
    }
    return [mean $values]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Each gate is fed by a buffer of its own, placed at the driver of the
# register tree net that it hangs on, so that the wire to the gate loads the
# feed buffer and not the tree: hung on tree nets directly, the gates' wires
# spread the free leaves over 0.40 ns at slow against 0.14 ns without gates
# (run r23a, stopped at the route repair stage). Each feed buffer first hangs
# on the register tree net nearest its gate, so that the gate's registers are
# clocked while their tree is padded and measured; hung on the root net, the
# 43 core_clk gates' wire slowed the whole tree by about 0.9 ns (trial cg5).
set gate_buffer_master [[ord::get_db] findMaster $gate_clock_buffer]
foreach clock {core_clk ring_clk} {
    set nets [tree_net_list $clock]
    foreach gate $gates {
        lassign $gate inst gate_clock
        if {$gate_clock ne $clock} {
            continue
        }
        lassign [$inst getLocation] gate_x gate_y
        set best ""
        foreach entry $nets {
            lassign $entry net -> x y
            if {[llength [$net getITerms]] > $cts_cluster_size} {
                continue
            }
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net $x $y]
            }
        }
        if {$best eq ""} {
            utl::error FLW 106 "no $clock tree net can take clock gate [$inst getName]"
        }
        lassign $best -> net x y
        set base [string map [list . _ "\\\[" _ "\\\]" _ "\[" _ "\]" _] [$inst getName]]
        set feed     [odb::dbInst_create $block $gate_buffer_master "${base}_clock_feed_buffer"]
        set feed_net [odb::dbNet_create $block "${base}_clock_feed"]
        $feed_net setSigType CLOCK
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [$feed findITerm X] connect $feed_net
        [$inst findITerm CLK] connect $feed_net
        [$feed findITerm A] connect $net
        set gate_feed([$inst getName]) $feed
        set gate_base([$inst getName]) $base
    }
}
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Registers without a leaf buffer
# -----------------------------------------------------------------------------

# The tree builder hangs a few registers on a branch buffer directly, one
# level short, and they are clocked about 0.15 ns ahead of every other leaf.
# Each such group gets a leaf buffer of its own (trial r17c).
set padded 0
foreach clock {core_clk ring_clk} {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1 && ![string match clkbuf_leaf_* [get_full_name $driver]]
            && [string match clkbuf_* [get_full_name $driver]]} {
            dict lappend groups [get_full_name $driver] $pin
        }
    }
    dict for {driver pins} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $pins]
        insert_buffer -load_pins $pins -buffer_cell [lindex $cts_buffers end] \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name clkbuf_leaf_pad_$clock -net_name clknet_leaf_pad_$clock
        incr padded
    }
}
utl::report "$padded register groups given a leaf buffer"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock offset
# -----------------------------------------------------------------------------

# Mean arrival of core_clk's free register leaves at the slow corner. The
# gates are placed after the macros, each to line its leaves up with this
# mean, so that the macros take their tree nets first: placed after the
# gates, one macro stayed 0.12 ns off its target (trials cg7 and cg9).
lassign [leaf_arrivals core_clk] free_leaves
set leaf_count [llength $free_leaves]
if {$leaf_count == 0} {
    utl::error FLW 102 "no core_clk register leaves"
}
set leaf_mean [mean $free_leaves]
set macro_target [expr {$leaf_mean - $macro_clock_offset}]
utl::report [format "core_clk free register leaves: %d, mean arrival %.3f ns, SRAM target %.3f ns" \
    $leaf_count $leaf_mean $macro_target]

# Register tree nets that can take one more load, with the arrival at their
# driver; nets behind a clock gate are left out
set tree_nets [tree_nets core_clk]

# One buffer at each macro's clock pins, fed over its own wire by a second
# buffer at the tree net whose arrival with both buffers' delay comes nearest
# the target. The feed buffer keeps that wire, up to 800 um long, off the
# register tree: hung on the tree net directly, five east macros slowed their
# branch of the tree by about 0.15 ns (trial r17b). The delay is estimated,
# measured, and the choice made again with the measured delay, and each
# macro keeps the best of its placements.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set report [open $build_dir/reports/macro_clock.rpt w]
puts $report [format "%-52s %-40s %9s %9s %9s" Macro Source Arrival Offset Leaf]
foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] -> pin_x pin_y
    set base [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer_master "${base}_clock_buffer"]
    set net    [odb::dbNet_create $block "${base}_clock"]
    $net setSigType CLOCK
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] [expr {$pin_y}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    $pin connect $net
    [$inst findITerm A_BIST_CLK] connect $net

    set feed     [odb::dbInst_create $block $macro_buffer_master "${base}_clock_feed_buffer"]
    set feed_net [odb::dbNet_create $block "${base}_clock_feed"]
    $feed_net setSigType CLOCK
    $feed setPlacementStatus PLACED
    [$feed findITerm X] connect $feed_net
    [$buffer findITerm A] connect $feed_net

    set estimate 0.3
    set source ""
    for {set pass 0} {$pass < $feed_passes} {incr pass} {
        set best ""
        foreach entry $tree_nets {
            lassign $entry tree_net name arrival x y
            # A net already at the fanout limit takes no further feed buffer
            if {[llength [$tree_net getITerms]] > $cts_cluster_size
                && [[$feed findITerm A] getNet] ne $tree_net} {
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set error [expr {abs($arrival + $estimate - $macro_target) + 0.0002 * $distance}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $tree_net $name $arrival $x $y]
            }
        }
        lassign $best -> tree_net name arrival source_x source_y
        if {$source ne ""} {
            [$feed findITerm A] disconnect
        }
        [$feed findITerm A] connect $tree_net
        $feed setLocation $source_x $source_y
        set source $name
        estimate_parasitics -placement
        set measured [rise_arrival "[$inst getName]/A_CLK"]
        set estimate [expr {$measured - $arrival}]
        set error [expr {abs($measured - $macro_target)}]
        if {$pass == 0 || $error < [lindex $kept 0]} {
            set kept [list $error $tree_net $name $source_x $source_y]
        }
        if {$error <= $macro_offset_window} {
            break
        }
    }
    # Back to the best placement where a later pass did worse
    if {[lindex $kept 0] < $error} {
        lassign $kept -> tree_net name source_x source_y
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $tree_net
        $feed setLocation $source_x $source_y
        set source $name
        estimate_parasitics -placement
        set measured [rise_arrival "[$inst getName]/A_CLK"]
    }
    puts $report [format "%-52s %-40s %9.3f %9.3f %9.3f" [$inst getName] $source $measured \
        [expr {$leaf_mean - $measured}] $leaf_mean]
}
close $report
puts [exec cat $build_dir/reports/macro_clock.rpt]

# -----------------------------------------------------------------------------
# Clock gate arrivals
# -----------------------------------------------------------------------------

# Each gate's feed buffer is hung on the tree net nearest in arrival to the
# gate's target, with a first estimate of the feed's delay; once all are
# hung, the delay is measured and feeds outside the window are moved again.
# Each gate keeps the best of its placements.
set report [open $build_dir/reports/clock_gates.rpt w]
puts $report [format "%-56s %-9s %6s %-44s %8s %8s %8s %8s" \
    Gate Clock Leaves Source "CLK (ns)" "Target" "Leaves" "Free"]
foreach clock {core_clk ring_clk} {
    set clock_gates {}
    foreach gate $gates {
        if {[lindex $gate 1] eq $clock} {
            lappend clock_gates [lindex $gate 0]
        }
    }
    if {[llength $clock_gates] == 0} {
        continue
    }
    lassign [leaf_arrivals $clock] free gated
    if {[llength $free] == 0} {
        utl::error FLW 104 "no free $clock register leaves"
    }
    set free_mean [mean $free]
    set candidates [tree_nets $clock]
    foreach inst $clock_gates {
        set name [$inst getName]
        if {![dict exists $gated $name]} {
            utl::error FLW 105 "clock gate $name clocks no register"
        }
        # Depth: from the gate's clock pin to the mean of its leaves
        set gate_leaves($name) [dict get $gated $name]
        set gate_target($name) [expr {$free_mean - ([gated_mean $gate_leaves($name)] - [rise_arrival "$name/CLK"])}]
        set gate_estimate($name) $gate_feed_estimate
        set gate_best($name) ""
    }
    for {set pass 0} {$pass < $feed_passes} {incr pass} {
        set moved 0
        foreach inst $clock_gates {
            set name [$inst getName]
            if {$pass > 0 && abs($gate_measured($name) - $gate_target($name)) <= $gate_target_window} {
                continue
            }
            set feed_pin [$gate_feed($name) findITerm A]
            lassign [$inst getLocation] gate_x gate_y
            set best ""
            foreach entry $candidates {
                lassign $entry tree_net net_name arrival x y weight
                if {[llength [$tree_net getITerms]] > $cts_cluster_size && [$feed_pin getNet] ne $tree_net} {
                    continue
                }
                set distance [expr {$weight * (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
                set error [expr {abs($arrival + $gate_estimate($name) - $gate_target($name)) + $gate_distance_weight * $distance}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $tree_net $net_name $arrival $x $y]
                }
            }
            if {$best eq ""} {
                utl::error FLW 106 "no $clock tree net can take clock gate $name"
            }
            lassign $best -> tree_net gate_source($name) gate_source_arrival($name) x y
            set gate_place($name) [list $tree_net $gate_source($name) $gate_source_arrival($name) $x $y]
            $feed_pin disconnect
            $feed_pin connect $tree_net
            $gate_feed($name) setLocation $x $y
            incr moved
        }
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
        foreach inst $clock_gates {
            set name [$inst getName]
            set gate_measured($name) [rise_arrival "$name/CLK"]
            set gate_estimate($name) [expr {$gate_measured($name) - $gate_source_arrival($name)}]
            set error [expr {abs($gate_measured($name) - $gate_target($name))}]
            if {$gate_best($name) eq "" || $error < [lindex $gate_best($name) 0]} {
                set gate_best($name) [list $error $gate_measured($name) {*}$gate_place($name)]
            }
        }
    }
    # Back to the best placement where a later pass did worse
    set restored 0
    foreach inst $clock_gates {
        set name [$inst getName]
        lassign $gate_best($name) error measured tree_net source source_arrival x y
        if {$error < abs($gate_measured($name) - $gate_target($name))} {
            set feed_pin [$gate_feed($name) findITerm A]
            $feed_pin disconnect
            $feed_pin connect $tree_net
            $gate_feed($name) setLocation $x $y
            set gate_source($name) $source
            incr restored
        }
    }
    if {$restored > 0} {
        estimate_parasitics -placement
        foreach inst $clock_gates {
            set gate_measured([$inst getName]) [rise_arrival "[$inst getName]/CLK"]
        }
    }
    # A gate still early by more than the window gets a second buffer ahead
    # of its feed buffer, at the same place, and keeps it where that brings
    # its clock pin nearer the target
    set leads {}
    foreach inst $clock_gates {
        set name [$inst getName]
        if {$gate_measured($name) >= $gate_target($name) - $gate_target_window} {
            continue
        }
        set feed_pin [$gate_feed($name) findITerm A]
        set tree_net [$feed_pin getNet]
        set lead     [odb::dbInst_create $block $gate_buffer_master "$gate_base($name)_clock_lead_buffer"]
        set lead_net [odb::dbNet_create $block "$gate_base($name)_clock_lead"]
        $lead_net setSigType CLOCK
        $lead setLocation {*}[$gate_feed($name) getLocation]
        $lead setPlacementStatus PLACED
        [$lead findITerm X] connect $lead_net
        $feed_pin disconnect
        $feed_pin connect $lead_net
        [$lead findITerm A] connect $tree_net
        lappend leads [list $name $lead $lead_net $tree_net]
    }
    if {[llength $leads] > 0} {
        estimate_parasitics -placement
        set reverted 0
        foreach entry $leads {
            lassign $entry name lead lead_net tree_net
            set measured [rise_arrival "$name/CLK"]
            if {abs($measured - $gate_target($name)) < abs($gate_measured($name) - $gate_target($name))} {
                set gate_measured($name) $measured
                set gate_source($name) "$gate_source($name)+lead"
                continue
            }
            set feed_pin [$gate_feed($name) findITerm A]
            $feed_pin disconnect
            $feed_pin connect $tree_net
            odb::dbInst_destroy $lead
            odb::dbNet_destroy $lead_net
            incr reverted
        }
        if {$reverted > 0} {
            estimate_parasitics -placement
        }
        utl::report "[expr {[llength $leads] - $reverted}] of [llength $leads] early $clock gates keep a lead buffer"
    }
    foreach inst $clock_gates {
        set name [$inst getName]
        puts $report [format "%-56s %-9s %6d %-44s %8.3f %8.3f %8.3f %8.3f" $name $clock \
            [llength $gate_leaves($name)] $gate_source($name) $gate_measured($name) $gate_target($name) \
            [gated_mean $gate_leaves($name)] $free_mean]
    }
}
close $report
puts [exec cat $build_dir/reports/clock_gates.rpt]


detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# BIST paths into the macros are repaired with the functional ones, so the
# BIST enables are left free here. Scan shift paths need no such step, since
# the scan flops' SCD checks carry no condition on SCE in the kit's Liberty.
unset_case_analysis [get_pins */A_BIST_EN]

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

set_case_analysis 0 [get_pins */A_BIST_EN]

detailed_placement
check_placement -verbose
write_db $build_dir/09_clock_tree.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout
