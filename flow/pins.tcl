# =============================================================================
# pins.tcl  Stream pins south, clock, ring and test pins west
# =============================================================================

set previous_stage 02_macros
source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# -----------------------------------------------------------------------------
# South edge in the hub's order
# -----------------------------------------------------------------------------

set south_pins {}
for {set i 0} {$i < 128} {incr i} {
    lappend south_pins "in_data\[$i\]" "out_data\[$i\]"
}
for {set i 0} {$i < 16} {incr i} {
    lappend south_pins "in_tag\[$i\]" "out_tag\[$i\]"
}
lappend south_pins in_valid out_valid in_ready out_ready

# The row of pins is centred on the die, on the Metal4 track grid
set span [expr {([llength $south_pins] - 1) * $stream_pin_pitch}]
set x    [expr {round(($die_width - $span) / 2.0 / $track_pitch_x) * $track_pitch_x}]
foreach name $south_pins {
    place_pin -pin_name $name -layer $stream_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $stream_pin_pitch}]
}

# -----------------------------------------------------------------------------
# West edge below the west macro column
# -----------------------------------------------------------------------------

set west_pins {core_clk core_rst_n ring_clk ring_rst_n test_mode scan_en}
for {set i 0} {$i < 8} {incr i} {
    lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend west_pins ring_in_valid ring_out_valid
for {set i 0} {$i < 16} {incr i} {
    lappend west_pins "ring_in_data\[$i\]" "ring_out_data\[$i\]"
}

# Listed north to south, so that the ring pins sit nearest the ring logic in
# the south-west corner
set y [expr {$side_pin_bottom + ([llength $west_pins] - 1) * $side_pin_pitch}]
foreach name $west_pins {
    place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $side_pin_pitch}]
}

# -----------------------------------------------------------------------------
# Every signal port placed
# -----------------------------------------------------------------------------

set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed $name] < 0} {
        utl::error FLW 20 "port $name has no place on the edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    utl::error FLW 21 "a port is listed twice"
}

write_db $build_dir/03_pins.odb
