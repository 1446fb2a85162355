# =============================================================================
# open.tcl  Kit views and the previous stage's database
# =============================================================================

source flow/config.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
# Placement times the slow corner alone. From the clock tree on, a stage sets
# flow_corners to {slow fast} so that hold is repaired at both.
if {![info exists flow_corners]} {
    set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $corner_libs($flow_corners) {
        read_liberty $lib
    }
}

if {[info exists previous_stage]} {
    read_db $build_dir/$previous_stage.odb
} else {
    read_verilog $netlist
    link_design $design
}

# A name in the SDC that matches nothing only warns in OpenSTA. Stop on it.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects|not allowed} $line]} {
        utl::error FLW 1 "SDC names nothing: $line"
    }
}

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock  -layers {Metal4 Metal5}
