# =============================================================================
# gate_timing.tcl  Setup and hold of the clock gates' enables
# =============================================================================

# Usage: MACRO_DB=build/flow/final.odb MACRO_SPEF=build/flow/final_slow.spef \
#            MACRO_CORNER=slow openroad -exit -no_init scripts/gate_timing.tcl
# One corner is loaded per session, with its own scaled extraction, under the
# flow's constraints (functional case analysis). For each clock gate: the
# clock arrival at its clock pin, the worst setup and hold slack at its enable
# pin and its test enable, and the register that launches the worst setup
# path. A gate whose enable is not timed, or a negative slack, fails.

source flow/config.tcl
set_thread_count $threads

foreach variable {MACRO_DB MACRO_SPEF MACRO_CORNER} {
    if {![info exists ::env($variable)]} {
        puts "FAIL gate_timing: $variable is not set"
        exit 1
    }
}
set corner $::env(MACRO_CORNER)
if {![info exists corner_libs($corner)]} {
    puts "FAIL gate_timing: no corner $corner"
    exit 1
}
foreach variable {MACRO_DB MACRO_SPEF} {
    if {![file exists $::env($variable)]} {
        puts "FAIL gate_timing: $::env($variable) does not exist"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(MACRO_DB)
read_sdc $sdc_file
read_spef $::env(MACRO_SPEF)

# Worst slack in ns of the paths that match, or "-" where none is timed
proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        return -
    }
    return [format %.3f [expr {[$path slack] * 1e9}]]
}

# -----------------------------------------------------------------------------
# Enable checks per gate
# -----------------------------------------------------------------------------

sta::worst_slack_cmd max
proc late_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

set block [ord::get_db_block]
set failures {}
set gates 0
set worst_setup ""
set worst_hold ""
puts [format "%-58s %-6s %8s %9s %9s  %s" Gate Corner "CLK (ns)" "Setup" "Hold" "Worst setup from"]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set name [$inst getName]
    # Each path is read before the next search, which frees it
    set setup_path [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay max] 0]
    if {$setup_path eq ""} {
        lappend failures "$name/GATE is not timed for setup"
        continue
    }
    set setup [expr {[$setup_path slack] * 1e9}]
    set start [get_full_name [get_property $setup_path startpoint]]
    set hold_path [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay min] 0]
    if {$hold_path eq ""} {
        lappend failures "$name/GATE is not timed for hold"
        continue
    }
    set hold [expr {[$hold_path slack] * 1e9}]
    if {$setup < 0 || $hold < 0} {
        lappend failures [format "%s setup %.3f hold %.3f ns" $name $setup $hold]
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
    set arrival [late_arrival $name/CLK]
    puts [format "%-58s %-6s %8s %9.3f %9.3f  %s" $name $corner \
        [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] $setup $hold $start]
}
if {$gates == 0} {
    lappend failures "no clock gate in $::env(MACRO_DB)"
}
if {[llength $failures] > 0} {
    puts "FAIL gate_timing: [join $failures {; }]"
    exit 1
}
puts [format "PASS gate_timing: %d gates at %s, worst enable setup %.3f ns, hold %.3f ns" \
    $gates $corner $worst_setup $worst_hold]
exit 0
