# =============================================================================
# macro_timing.tcl  SRAM read slack, input hold and delay cells
# =============================================================================

# Usage: MACRO_DB=build/flow/final.odb MACRO_SPEF=build/flow/final_slow.spef \
#            MACRO_CORNER=slow openroad -exit -no_init scripts/macro_timing.tcl
# One corner is loaded per session, with its own scaled extraction.

source flow/config.tcl
set_thread_count $threads

foreach variable {MACRO_DB MACRO_SPEF MACRO_CORNER} {
    if {![info exists ::env($variable)]} {
        puts "FAIL macro_timing: $variable is not set"
        exit 1
    }
}
set corner $::env(MACRO_CORNER)
if {![info exists corner_libs($corner)]} {
    puts "FAIL macro_timing: no corner $corner"
    exit 1
}
foreach variable {MACRO_DB MACRO_SPEF} {
    if {![file exists $::env($variable)]} {
        puts "FAIL macro_timing: $::env($variable) does not exist"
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
# Read path and input hold per macro
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set failures 0
puts [format "%-50s %-6s %10s %10s %10s %10s" Macro Corner "Read (ns)" "A_DIN hold" "A_ADDR hold" "A_WEN hold"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set row [list [worst_slack -through [get_pins $name/A_DOUT*] -path_delay max]]
    foreach pins {A_DIN* A_ADDR* A_WEN} {
        lappend row [worst_slack -to [get_pins $name/$pins] -path_delay min]
    }
    if {[lsearch -exact $row -] >= 0} {
        incr failures
    }
    puts [format "%-50s %-6s %10s %10s %10s %10s" $name $corner {*}$row]
}

# -----------------------------------------------------------------------------
# Delay cells by the pin they drive
# -----------------------------------------------------------------------------

set counts [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set kind "register or port"
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set kind "SRAM [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
            break
        }
    }
    dict incr counts $kind
}
puts ""
puts [format "%-24s %6s" "Delay cells driving" Count]
foreach kind [lsort [dict keys $counts]] {
    puts [format "%-24s %6d" $kind [dict get $counts $kind]]
}

if {$failures > 0} {
    puts "FAIL macro_timing: $failures macros with an untimed read path or input"
    exit 1
}
exit 0
