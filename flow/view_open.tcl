# =============================================================================
# view_open.tcl  Kit views and final database for the hand-off views
# =============================================================================

source flow/config.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 4}]

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}

# A session that times nothing sets view_corners to {}
if {[llength $view_corners] > 1} {
    define_corners {*}$view_corners
    foreach corner $view_corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach corner $view_corners {
        foreach lib $corner_libs($corner) {
            read_liberty $lib
        }
    }
}

read_db $build_dir/final.odb

# A name in the SDC that matches nothing only warns in OpenSTA. Stop on it.
proc read_checked_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set sdc_log [utl::teeStringEnd]
    foreach line [split $sdc_log "\n"] {
        if {[regexp {not found|no valid objects|not allowed} $line]} {
            utl::error FLW 300 "$file names nothing: $line"
        }
    }
}

# Parasitics file, its date, rules file and capacitance scale, for the views'
# headers. Scaling one extraction serves the slow and the fast corner only
# while the rules file holds one corner model.
proc extraction {spef} {
    source flow/settings/route.tcl
    set handle [open $rcx_rules]
    set rules [read $handle]
    close $handle
    if {![regexp -line {^DensityRate\s+(\d+)} $rules -> models] || $models != 1} {
        utl::error FLW 301 "[file tail $rcx_rules] holds no single corner model, so one extraction cannot serve both corners"
    }
    set handle [open $spef]
    set date ""
    set scale ""
    while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        regexp {^\*DATE "(.*)"} $line -> date
        regexp {^// Capacitance scale ([0-9.]+) for the (\w+) corner} $line -> scale corner
    }
    close $handle
    if {$date eq ""} {
        utl::error FLW 302 "$spef has no *DATE line"
    }
    set result [dict create spef [file tail $spef] date $date rules [file tail $rcx_rules]]
    if {$scale ne ""} {
        dict set result scale $scale
        dict set result corner $corner
    }
    return $result
}
