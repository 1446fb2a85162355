# =============================================================================
# gate_feed_eco.tcl  Stronger feed buffers for late clock gates
# =============================================================================

# A gate's feed wire runs up to 1,300 um from its register tree net, and its
# routed delay can far exceed the clock tree stage's estimate. In run r23 one
# feed detoured to 1,495 um for 647 um of distance, and the 26 leaves behind
# its gate came 0.21 ns after the latest free leaf (core_clk skew 0.546 ns at
# slow). A core_clk gate whose latest leaf on the extraction comes after the
# latest free leaf therefore gets the next larger buffer at its clock pin. On
# run r23's final database and extraction an sg13g2_buf_8 there brought that
# gate's leaves to 3.113 ns and the skew to 0.344 ns.

# Late arrival of a rising clock edge at a pin at the slow corner, in ns
proc slow_rise_arrival {pin} {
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
        utl::error FLW 178 "no clock arrival at [get_full_name $pin]"
    }
    return $latest
}

# The clock gate above a register's clock pin, or nothing
proc clock_gate_above {iterm} {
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
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc resize_late_gate_feeds {} {
    global gate_feed_sizes
    sta::worst_slack_cmd max

    # Latest free leaf, and the latest leaf behind each gate
    set free_latest ""
    set gate_latest [dict create]
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} {
            continue
        }
        set arrival [slow_rise_arrival $pin]
        set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
        if {$gate eq ""} {
            if {$free_latest eq "" || $arrival > $free_latest} {
                set free_latest $arrival
            }
        } elseif {![dict exists $gate_latest $gate] || $arrival > [dict get $gate_latest $gate]} {
            dict set gate_latest $gate $arrival
        }
    }
    if {$free_latest eq "" || [dict size $gate_latest] == 0} {
        utl::error FLW 179 "no free or no gated core_clk leaves"
    }

    set resized 0
    dict for {gate latest} $gate_latest {
        if {$latest <= $free_latest} {
            continue
        }
        set feed ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set feed [$iterm getInst]
            }
        }
        set size [lsearch -exact $gate_feed_sizes [[$feed getMaster] getName]]
        if {$size < 0 || $size == [llength $gate_feed_sizes] - 1} {
            utl::warn FLW 180 [format "%s: leaves to %.3f ns, latest free leaf %.3f ns, feed %s not resized" \
                [$gate getName] $latest $free_latest [[$feed getMaster] getName]]
            continue
        }
        set master [lindex $gate_feed_sizes [expr {$size + 1}]]
        utl::report [format "%s: leaves to %.3f ns, latest free leaf %.3f ns, feed %s to %s" \
            [$gate getName] $latest $free_latest [$feed getName] $master]
        replace_cell [$feed getName] $master
        incr resized
    }
    return $resized
}
