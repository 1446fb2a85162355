# =============================================================================
# views.tcl  Hand-off timing view of one corner
# =============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too, so each corner runs alone.
set view_corner  $::env(VIEW_CORNER)
set view_mode    $::env(VIEW_MODE)
set view_corners [list $view_corner]
source flow/view_open.tcl

# The copy of the mode's constraints without set_driving_cell, because
# write_timing_model counts the clock port's driving cell into every arc
set ::clock_tree_built 1
set model_sdc $build_dir/view_model_$view_mode.sdc
read_checked_sdc $model_sdc
set spef $build_dir/views/gentian_ec_$view_corner.spef
read_spef $spef

set lib_file $build_dir/views/gentian_ec_$view_corner.lib
file mkdir [file dirname $lib_file]
write_timing_model -library_name gentian_ec_$view_corner -cell_name gentian_ec $lib_file

# Corner, mode and extraction in the library's comment
set extraction [extraction $spef]
if {![dict exists $extraction scale]} {
    utl::error FLW 307 "$spef names no capacitance scale"
}
set libraries [lmap lib $corner_libs($view_corner) {file tail $lib}]
set comment [join [list \
    "gentian_ec from $build_dir/final.odb at corner $view_corner ([join $libraries {, }])" \
    "mode $view_mode ([file tail $model_sdc], constraints/$view_mode.sdc without set_driving_cell)" \
    "parasitics [dict get $extraction spef] of [dict get $extraction date], extracted by OpenRCX with [dict get $extraction rules], capacitance scale [dict get $extraction scale] for the [dict get $extraction corner] corner"] \
    "; "]

set handle [open $lib_file]
set text [read $handle]
close $handle
if {[regsub {\n  comment\s*: "";} $text "\n  comment                        : \"$comment\";" text] != 1} {
    utl::error FLW 304 "$lib_file has no empty comment attribute to fill"
}

# The model lists the supply ports as plain inputs. They become pg_pins on
# the corner's voltage, as the abstract has them.
if {![regexp {\n  nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
    utl::error FLW 305 "$lib_file has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "\n  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    set plain "\n    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set supply "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    if {[string first $plain $text] < 0} {
        utl::error FLW 306 "$lib_file has no plain input pin $name to make a pg_pin"
    }
    set text [string map [list $plain $supply] $text]
}
regsub {\n  nom_voltage\s*: [0-9.]+;} $text "&$voltage_maps" text
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::report "Wrote $lib_file"
