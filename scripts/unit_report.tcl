# =============================================================================
# unit_report.tcl  Cells, flops, clock gates and area by unit
# =============================================================================

# Usage: UNIT_DB=build/flow/final.odb openroad -exit -no_init scripts/unit_report.tcl
# Counts the standard cells of the database by unit, leaving out fill, tap,
# decap and antenna cells. The netlist is flat, so only registers, macros and
# clock gates keep their unit's name: a register, macro or gate belongs to
# the unit that its name starts with, and a combinational cell to the unit of
# the first register or macro found in whose data input cone it lies (a
# breadth-first walk back from data, address and enable pins, not through
# scan data, clocks or resets). The clock tree is counted apart; "top" holds
# the cells in no unit's input cone (port buffers, ties, output logic). A
# database that cannot be read, or one without standard cells, fails.

source flow/config.tcl
source flow/settings/place.tcl

if {![info exists ::env(UNIT_DB)] || ![file exists $::env(UNIT_DB)]} {
    puts "FAIL unit_report: UNIT_DB is not set or names no file"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups [concat $report_units {clock_tree top}]
foreach unit $groups {
    set cells($unit) 0
    set flops($unit) 0
    set gates($unit) 0
    set area($unit)  0.0
}

proc counted {master} {
    set name [$master getName]
    return [expr {!([string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
        || [string match sg13g2_antenna* $name] || [string match *tap* $name])}]
}

# Units of the named cells: registers, macros and clock gates
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sequential [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
    if {!$sequential} {
        continue
    }
    foreach candidate $report_units {
        if {[string match ${candidate}.* [$inst getName]]} {
            dict set owner [$inst getName] $candidate
            lappend queue $inst
        }
    }
}

# Walk back through combinational cells from each named cell's data inputs
set skipped {CLK A_CLK A_BIST_CLK SCD SCE RESET_B}
for {set k 0} {$k < [llength $queue]} {incr k} {
    set inst [lindex $queue $k]
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [$driver findITerm CLK] ne "NULL"
                || [dict exists $owner [$driver getName]]} {
                continue
            }
            dict set owner [$driver getName] $unit
            lappend queue $driver
        }
    }
}

set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![counted $master]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $owner $name]} {
        set unit [dict get $owner $name]
    } elseif {[string match clkbuf_* $name] || [string match *_clock_buffer $name]
              || [string match *_clock_feed_buffer $name] || [string match *_clock_lead_buffer $name]
              || [string match clock_diode_* $name]} {
        set unit clock_tree
    } else {
        set unit top
    }
    incr cells($unit)
    incr total
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        incr flops($unit)
    }
    if {[string match sg13g2_slgcp_* [$master getName]]} {
        incr gates($unit)
    }
    set area($unit) [expr {$area($unit) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {$total == 0} {
    puts "FAIL unit_report: no standard cell in $::env(UNIT_DB)"
    exit 1
}
puts [format "%-16s %8s %8s %6s %12s" Unit Cells Flops Gates "Area (um2)"]
set sum_area 0.0
foreach unit $groups {
    puts [format "%-16s %8d %8d %6d %12.0f" $unit $cells($unit) $flops($unit) $gates($unit) $area($unit)]
    set sum_area [expr {$sum_area + $area($unit)}]
}
puts [format "%-16s %8d %8s %6s %12.0f" total $total "" "" $sum_area]
exit 0
