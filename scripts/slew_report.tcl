# =============================================================================
# slew_report.tcl  Worst data-net slew against the repair margin
# =============================================================================

# Usage: SLEW_DB=build/flow/final.odb SLEW_SPEF_SLOW=build/flow/final_slow.spef \
#            SLEW_SPEF_FAST=build/flow/final_fast.spef \
#            openroad -exit -no_init scripts/slew_report.tcl
#
# Every repair_design of the flow keeps each net 30% inside the Liberty's slew
# limit. This report reads the routed database on each corner's extraction and
# fails on any data pin above 70% of its limit. The standard cells' limit is
# 2.5074 ns on every pin. The SRAM pins are held to 70% of 0.5952 ns, the
# lower of the two limits in their Liberty, which is stricter than their own
# limit for the few pins that have 1.0 ns. Clock network pins are left out,
# since the clock tree has its own slew target.

set flow_corners   {slow fast}
set ::clock_tree_built 1
source flow/config.tcl
source flow/settings/place.tcl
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

foreach variable {SLEW_DB SLEW_SPEF_SLOW SLEW_SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL slew_report: $variable is not set or names no file"
        exit 1
    }
}
read_db $::env(SLEW_DB)
read_sdc $sdc_file
read_spef -corner slow $::env(SLEW_SPEF_SLOW)
read_spef -corner fast $::env(SLEW_SPEF_FAST)

# Test and BIST enables free, as the repairs leave them, so that the nets
# that switch only in shift or BIST are judged too
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins */A_BIST_EN]

set fraction [expr {1.0 - $repair_slew_margin / 100.0}]
array set limit {cell 2.5074 macro 0.5952}

# -----------------------------------------------------------------------------
# Data pins by kind
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach kind {cell macro} {
    set rows($kind) {}
    set count($kind) 0
}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "FAIL slew_report: no slew at [get_full_name $pin]"
        exit 1
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    incr count($kind)
    lappend rows($kind) [list [get_full_name $pin] [[$inst getMaster] getName] $slew]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failures {}
foreach kind {cell macro} {
    set bound [expr {$fraction * $limit($kind)}]
    set sorted [lsort -real -decreasing -index 2 $rows($kind)]
    set over 0
    foreach row $sorted {
        if {[lindex $row 2] > $bound} {
            incr over
        }
    }
    puts ""
    puts [format "%s pins: %d, limit %.4f ns, bound %.3f ns (%.0f%%), %d above the bound" \
        [expr {$kind eq "cell" ? "Standard cell" : "SRAM"}] $count($kind) $limit($kind) $bound \
        [expr {100.0 * $fraction}] $over]
    puts [format "%-64s %-34s %10s %9s" Pin Cell "Slew (ns)" "Of limit"]
    foreach row [lrange $sorted 0 9] {
        lassign $row name master slew
        puts [format "%-64s %-34s %10.3f %8.1f%%" $name $master $slew [expr {100.0 * $slew / $limit($kind)}]]
    }
    if {$count($kind) == 0} {
        lappend failures "no $kind data pins"
    } elseif {$over > 0} {
        set worst [lindex $sorted 0]
        lappend failures [format "%d %s pins above %.3f ns, worst %s at %.3f ns (%.1f%% of %.4f)" $over $kind $bound \
            [lindex $worst 0] [lindex $worst 2] [expr {100.0 * [lindex $worst 2] / $limit($kind)}] $limit($kind)]
    }
}

if {[llength $failures] > 0} {
    puts "FAIL slew_report: [join $failures {; }]"
    exit 1
}
puts [format "PASS slew_report: every data pin within %.0f%% of its slew limit at both corners" [expr {100.0 * $fraction}]]
exit 0
