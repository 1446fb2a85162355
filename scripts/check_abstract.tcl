# =============================================================================
# check_abstract.tcl  Hand-off abstract against the pin definition
# =============================================================================

source flow/config.tcl

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

if {![info exists ::env(VIEW_DIR)]} {
    utl::error FLW 310 "VIEW_DIR names no view folder"
}
set lef_file $::env(VIEW_DIR)/$design.lef
if {![file exists $lef_file]} {
    utl::error FLW 311 "$lef_file is missing"
}
read_lef $tech_lef
read_lef $lef_file

set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 312 "$lef_file holds no macro $design"
}

proc microns {values} {
    global dbu
    return [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]
}

# Definition written at RTL freeze
set definition_file constraints/gentian_ec.pins
set die {}
set expected {}
set unparsed 0
set handle [open $definition_file]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        die {
            set die [lrange $line 1 4]
        }
        core {
        }
        pin - tap {
            lappend expected [list [lindex $line 0] [lindex $line 1] [lindex $line 2] {*}[lrange $line 3 6]]
        }
        default {
            incr unparsed
        }
    }
}
close $handle
result definition [expr {$unparsed == 0 && [llength $die] == 4}] \
    "$definition_file: [llength $expected] boxes, $unparsed lines unparsed"

# Size and origin
set size [microns [list [$master getWidth] [$master getHeight]]]
set die_size [list [format %.3f [expr {[lindex $die 2] - [lindex $die 0]}]] [format %.3f [expr {[lindex $die 3] - [lindex $die 1]}]]]
result size [expr {$size eq $die_size && [$master getType] eq "BLOCK"}] \
    "[join $size { x }] um, class [$master getType], die [join $die_size { x }] um"

# Signal pins and supply taps, each box on its layer
set actual {}
set signal_pins 0
set supply_pins 0
set supply_ports 0
foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "tap" : "pin"}]
    if {$kind eq "tap"} {
        incr supply_pins
    } else {
        incr signal_pins
    }
    foreach mpin [$mterm getMPins] {
        if {$kind eq "tap"} {
            incr supply_ports
        }
        foreach box [$mpin getGeometry] {
            lappend actual [list $kind [$mterm getName] [[$box getTechLayer] getName] \
                {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
        }
    }
}
set signal_expected [llength [lsearch -all -index 0 $expected pin]]
set tap_expected    [llength [lsearch -all -index 0 $expected tap]]
result signal_pins [expr {$signal_pins == $signal_expected && $signal_pins > 0}] \
    "$signal_pins signal pins, $signal_expected defined"
result supply_taps [expr {$supply_ports == $tap_expected && $supply_pins == 2}] \
    "$supply_ports taps on $supply_pins supply pins, $tap_expected defined"

# Entries of the first list that the second lacks
proc difference {first second} {
    set missing {}
    foreach entry $first {
        if {$entry ni $second} {
            lappend missing $entry
        }
    }
    return $missing
}

set missing [difference $expected $actual]
set added   [difference $actual $expected]
result pin_boxes [expr {[llength $missing] == 0 && [llength $added] == 0}] \
    "[llength $missing] defined boxes missing or moved, [llength $added] not defined[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"

# Obstructions on every routing layer from Metal1 to TopMetal1 and on no other
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set wanted [lrange $routing_layers [lsearch $routing_layers Metal1] [lsearch $routing_layers TopMetal1]]
set obstructed {}
set outside 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $obstructed} {
        lappend obstructed [$layer getName]
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        incr outside
    }
}
result obstructions [expr {[lsort $obstructed] eq [lsort $wanted] && [llength $wanted] > 0 && $outside == 0}] \
    "on [join $obstructed {, }], wanted [join $wanted {, }], $outside boxes outside the outline"

puts "\n$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
