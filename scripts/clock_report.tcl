# =============================================================================
# clock_report.tcl  SRAM clock offset, skew and insertion delay
# =============================================================================

# Usage: CLOCK_DB=build/flow/final.odb CLOCK_SPEF_SLOW=build/flow/final_slow.spef \
#            CLOCK_SPEF_FAST=build/flow/final_fast.spef \
#            openroad -exit -no_init scripts/clock_report.tcl
# CLOCK_OFFSET_WINDOW (two numbers in ns) bounds the slow-corner offset.
# CLOCK_GATES is the number of clock gates that the netlist must hold (45).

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

foreach variable {CLOCK_DB CLOCK_SPEF_SLOW CLOCK_SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL clock_report: $variable is not set or names no file"
        exit 1
    }
}
read_db $::env(CLOCK_DB)
read_sdc $sdc_file

# Each corner on its own scaled extraction, as the flow's timing reads it
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)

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

set gates_expected 45
if {[info exists ::env(CLOCK_GATES)]} {
    set gates_expected $::env(CLOCK_GATES)
}

sta::worst_slack_cmd max

# The clock gate above a register's clock pin, found by walking the clock
# net up through the tree's buffers, or nothing for a leaf on the tree itself
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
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
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return [$inst getName]
        }
        if {![string match sg13g2_buf_* $master]} {
            return "?$master"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Register leaves, on the tree and behind each clock gate
# -----------------------------------------------------------------------------

set failures {}
set gate_leaves [dict create]
set gate_clock  [dict create]
foreach clock {core_clk ring_clk} {
    foreach corner $flow_corners {
        set leaves($clock,$corner) {}
        set free($clock,$corner) {}
        set gated($clock,$corner) {}
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} {
            continue
        }
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        if {[string index $gate 0] eq "?"} {
            lappend failures "$name clocked through [string range $gate 1 end], neither buffer nor clock gate"
            continue
        }
        dict for {corner times} [arrivals $name] {
            set time [mean $times]
            lappend leaves($clock,$corner) $time
            if {$gate eq ""} {
                lappend free($clock,$corner) $time
            } else {
                lappend gated($clock,$corner) $time
                dict lappend gate_leaves $gate,$corner $time
            }
        }
        if {$gate ne ""} {
            dict set gate_clock $gate $clock
        }
    }
}

puts [format "%-9s %-6s %-7s %7s %10s %10s %10s %10s" Clock Corner Leaves Count "Mean (ns)" "Min (ns)" "Max (ns)" "Skew (ns)"]
foreach clock {core_clk ring_clk} {
    foreach corner $flow_corners {
        foreach kind {leaves free gated} {
            set values [set ${kind}($clock,$corner)]
            if {[llength $values] == 0} {
                if {$kind eq "leaves"} {
                    lappend failures "no $clock leaves at $corner"
                }
                puts [format "%-9s %-6s %-7s %7d" $clock $corner $kind 0]
                continue
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            if {$kind eq "leaves"} {
                set leaf_mean($clock,$corner) [mean $values]
            }
            puts [format "%-9s %-6s %-7s %7d %10.3f %10.3f %10.3f %10.3f" $clock $corner $kind [llength $values] \
                [mean $values] $low $high [expr {$high - $low}]]
            if {$kind eq "leaves" && $clock eq "core_clk" && $corner eq "slow" && $high - $low > $skew_limit} {
                lappend failures [format "core_clk skew %.3f ns at slow, over %.2f ns" [expr {$high - $low}] $skew_limit]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

puts ""
puts [format "%-56s %-9s %7s %12s %12s %12s" Gate Clock Leaves "CLK (ns)" "Leaves (ns)" "Skew (ns)"]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set name [$inst getName]
    if {![dict exists $gate_leaves $name,slow]} {
        lappend failures "clock gate $name clocks no register leaf"
        puts [format "%-56s %-9s %7d" $name - 0]
        continue
    }
    set values [dict get $gate_leaves $name,slow]
    set clk [dict get [arrivals $name/CLK] slow]
    puts [format "%-56s %-9s %7d %12.3f %12.3f %12.3f" $name [dict get $gate_clock $name] [llength $values] \
        [mean $clk] [mean $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
if {$gates != $gates_expected} {
    lappend failures "$gates clock gates, $gates_expected expected"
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
puts "PASS clock_report: core_clk skew within $skew_limit ns at slow over free and gated leaves, $gates clock gates each clocking registers, $macros macros clocked [lindex $window 0] to [lindex $window 1] ns ahead of the core_clk leaves"
exit 0
