# =============================================================================
# clock_report.tcl  SRAM clock offset, skew and insertion delay
# =============================================================================

# Usage: CLOCK_DB=build/flow/final.odb CLOCK_SPEF=build/flow/final.spef \
#            openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_OFFSET_WINDOW (two numbers in ns) bounds the slow-corner offset.

set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

foreach variable {CLOCK_DB CLOCK_SPEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL clock_report: $variable is not set or names no file"
        exit 1
    }
}
read_db $::env(CLOCK_DB)
read_sdc $sdc_file
read_spef $::env(CLOCK_SPEF)

set window {0.35 0.65}
if {[info exists ::env(CLOCK_OFFSET_WINDOW)]} {
    set window $::env(CLOCK_OFFSET_WINDOW)
}
set skew_limit 0.4
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

# Rising-edge clock arrivals at a pin, early and late, by corner, in ns
proc arrivals {pin_name} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                dict lappend found $corner [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}]
}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Register leaves
# -----------------------------------------------------------------------------

set failures {}
foreach clock {core_clk ring_clk} {
    foreach corner $flow_corners {
        set leaves($clock,$corner) {}
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} {
            continue
        }
        dict for {corner times} [arrivals $name] {
            lappend leaves($clock,$corner) [mean $times]
        }
    }
}

puts [format "%-9s %-6s %7s %10s %10s %10s %10s" Clock Corner Leaves "Mean (ns)" "Min (ns)" "Max (ns)" "Skew (ns)"]
foreach clock {core_clk ring_clk} {
    foreach corner $flow_corners {
        set values $leaves($clock,$corner)
        if {[llength $values] == 0} {
            lappend failures "no $clock leaves at $corner"
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set leaf_mean($clock,$corner) [mean $values]
        puts [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $values] \
            $leaf_mean($clock,$corner) $low $high [expr {$high - $low}]]
        if {$clock eq "core_clk" && $corner eq "slow" && $high - $low > $skew_limit} {
            lappend failures [format "core_clk skew %.3f ns at slow, over %.2f ns" [expr {$high - $low}] $skew_limit]
        }
    }
}

# -----------------------------------------------------------------------------
# SRAM clock offset
# -----------------------------------------------------------------------------

puts ""
puts [format "%-52s %-6s %12s %12s" Macro Corner "A_CLK (ns)" "Offset (ns)"]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    dict for {corner times} [arrivals "[$inst getName]/A_CLK"] {
        set arrival [mean $times]
        set offset  [expr {$leaf_mean(core_clk,$corner) - $arrival}]
        puts [format "%-52s %-6s %12.3f %12.3f" [$inst getName] $corner $arrival $offset]
        if {$corner eq "slow" && ($offset < [lindex $window 0] || $offset > [lindex $window 1])} {
            lappend failures "[$inst getName] offset [format %.3f $offset] ns at slow, outside $window"
        }
    }
}
if {$macros != 14} {
    lappend failures "$macros macros, 14 expected"
}

if {[llength $failures] > 0} {
    puts "FAIL clock_report: [join $failures {; }]"
    exit 1
}
puts "PASS clock_report: core_clk skew within $skew_limit ns at slow, $macros macros clocked [lindex $window 0] to [lindex $window 1] ns ahead of the core_clk leaves"
exit 0
