# =============================================================================
# view_sdc.tcl  Hand-off constraints of one mode
# =============================================================================

set view_mode    $::env(VIEW_MODE)
set view_corners {slow fast}
source flow/view_open.tcl
source scripts/sdc_flatten.tcl

foreach corner $view_corners {
    read_spef -corner $corner $build_dir/views/gentian_ec_$corner.spef
}

# The mode's files as the sign-off command reads them, so that at_mean_arrival
# picks each clock's reference pin on the routed layout at both corners
set ::clock_tree_built 1
set mode_file constraints/$view_mode.sdc
read_checked_sdc $mode_file

set reference_pins {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $reference_pins $clock]} {
        utl::error FLW 303 "$clock has two reference pins, [dict get $reference_pins $clock] and $pin"
    }
    dict set reference_pins $clock $pin
}

# Fixed reference pins stand in for the sign-off command's own script
set note [list \
    "# Port delays count from the mean clock arrival at the registers. Each" \
    "# clock's reference pin is the register clock pin nearest that mean at the" \
    "# slow and the fast corner of the routed layout:"]
dict for {clock pin} $reference_pins {
    lappend note [format "#   %-10s %s" $clock $pin]
}

set extractions [lmap corner $view_corners {extraction $build_dir/views/gentian_ec_$corner.spef}]
set description [sdc_flatten::description $mode_file]

# Hand-off copy, and the timing views' copy without set_driving_cell
foreach {file dropped} [list \
        $build_dir/views/gentian_ec_$view_mode.sdc {} \
        $build_dir/view_model_$view_mode.sdc      {set_driving_cell}] {
    set lines [sdc_flatten::copy $mode_file {clock_tree_built 1} $reference_pins $note $dropped]
    set ruler "# [string repeat = 77]"
    set header [list $ruler "# [file tail $file]  $description" $ruler ""]
    lappend header \
        "# Mode $view_mode from [join [sdc_flatten::inlined] { and }], as one file" \
        "# that sources nothing. Reference pins from $build_dir/final.odb with" \
        "# [join [lmap extraction $extractions {dict get $extraction spef}] { and }] of [dict get [lindex $extractions 0] date]."
    if {[llength $dropped]} {
        lappend header \
            "# set_driving_cell is left out, since write_timing_model counts the clock" \
            "# port's driving cell into every arc."
    }
    file mkdir [file dirname $file]
    set handle [open $file w]
    puts $handle [join [concat $header {""} $lines] "\n"]
    close $handle
    utl::report "Wrote $file"
}
