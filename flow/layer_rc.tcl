# =============================================================================
# layer_rc.tcl  Layer figures for route repair and ECO estimates
# =============================================================================

# Every stage before route repair estimates wires from the technology LEF's
# layer figures, which are about half as heavy as the extraction: run r14's
# route repair database read +0.19 ns on them at global route and -3.02 ns
# once routed and extracted. The flow platform's per-layer figures, correlated
# against the same extraction rules, read -2.06 ns there with each capacitance
# times 1.12 at slow (trial r15i). Taken from placement on (commit d96eca8,
# taken back), they made placement repair insert 6,183 buffers and the first
# global route did not clear its overflow (trial r15j). Route repair works on
# the global route itself and routes its changes incrementally, so it takes
# the platform's figures, as the ECO rounds do for the nets that they change.
# On run r16's global route it repaired -2.08 ns and 678 ns of TNS with 137
# buffers and 105 resized gates (and 410 hold buffers, against 269 in run
# r16), its final global route had no overflow, and after the detailed route
# the extraction read back by corner read -0.89 ns and 11.77 ns of TNS at
# slow, against -3.49 ns and 723.55 ns on run r16's own route (trial r16b).
#
# The figures are read from the platform's file as it stands, with each
# capacitance times 1.12 at the slow corner and 0.88 at the fast corner, the
# spread that the ECO and sign-off give the extraction (parasitics.tcl). A line
# of the file that sets layer figures and is not read stops the stage.
proc flow_layer_rc {corners} {
    set file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {![file readable $file]} {
        utl::error FLW 175 "no layer figures: $file"
    }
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
            utl::error FLW 176 "unread line in $file: $line"
        }
    }
    if {$layers < 5} {
        utl::error FLW 177 "$file gives $layers metal layers, five expected"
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
