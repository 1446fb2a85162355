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

# Wire parasitics for the estimates before extraction. The technology LEF's
# figures read run r14's route repair database at +0.19 ns, where its routed
# extraction read -3.02 ns. The flow platform's per-layer figures, correlated
# against the same extraction rules, read -1.51 ns there (trial r15i). They
# are taken from the platform's file as it stands, with each capacitance
# times 1.12 at the slow corner and 0.88 at the fast corner, the spread that
# the ECO and sign-off give the extraction (parasitics.tcl), and the wire
# figures are the averages of the layers that signals and clock trunks use.
proc flow_layer_rc {corners} {
    set file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set channel [open $file]
    set text [read $channel]
    close $channel
    set layers 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
            foreach corner $corners {
                set scale [dict get {slow 1.12 fast 0.88} $corner]
                set_layer_rc {*}[corner_option $corners $corner] -layer $layer \
                    -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            }
            incr layers
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via resistance]} {
            foreach corner $corners {
                set_layer_rc {*}[corner_option $corners $corner] -via $via -resistance $resistance
            }
        } elseif {[regexp {^\s*set_layer_rc} $line]} {
            utl::error FLW 4 "unread line in $file: $line"
        }
    }
    if {$layers < 5} {
        utl::error FLW 5 "$file gives $layers metal layers, five expected"
    }
    foreach corner $corners {
        set_wire_rc {*}[corner_option $corners $corner] -signal -layers {Metal2 Metal3}
        set_wire_rc {*}[corner_option $corners $corner] -clock  -layers {Metal4 Metal5}
    }
}
# A session with one corner has no named corner
proc corner_option {corners corner} {
    return [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
}
flow_layer_rc $flow_corners
