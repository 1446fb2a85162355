# =============================================================================
# parasitics.tcl  Extraction of the routed database, read back by corner
# =============================================================================

# The extraction rules describe the nominal process only. The slow corner is
# timed with their capacitances times 1.12 and the fast corner with 0.88, the
# spread that sign-off gives this rules file, so that the ECO repairs on the
# figures that sign-off reads.
#
# The extraction is written as SPEF and read back for each corner. Timing on
# the extraction held in the session (extract_parasitics alone) annotated the
# slow corner with no wire capacitance in a two-corner session: run r13's
# worst setup path read +4.25 ns there and -1.93 ns from the same extraction
# read back.
array set rcx_corner_scale {slow 1.12 fast 0.88}

# Nets whose connection section the writer leaves empty, which the reader
# refuses, may be left out of the read-back copy up to this count. On the
# antenna stage's database of run r13 the extractor could not order the wire
# of the net from the core_clk port to the root buffer (ODB-0395, RCX-0114).
set spef_empty_net_limit 4

# Copies a SPEF without the nets whose *CONN section is empty, and returns
# their names
proc spef_without_empty_nets {in out} {
    set fin  [open $in r]
    set fout [open $out w]
    fconfigure $fin  -buffersize 4000000
    fconfigure $fout -buffersize 4000000
    set dropped {}
    set held {}
    array set names {}
    # 0 copy, 1 after *D_NET, 2 after *CONN, 3 dropping to *END
    set state 0
    while {[gets $fin line] >= 0} {
        switch $state {
            0 {
                if {[string match {\*D_NET *} $line]} {
                    set held [list $line]
                    set state 1
                } else {
                    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
                        set names($index) $name
                    }
                    puts $fout $line
                }
            }
            1 {
                lappend held $line
                if {$line eq "*CONN"} {
                    set state 2
                } else {
                    puts $fout [join $held "\n"]
                    set state 0
                }
            }
            2 {
                if {[regexp {^\*(CAP|RES|END)} $line]} {
                    set index [lindex [lindex $held 0] 1]
                    lappend dropped [expr {[info exists names($index)] ? $names($index) : $index}]
                    set state [expr {[string match {\*END*} $line] ? 0 : 3}]
                } else {
                    puts $fout [join $held "\n"]
                    puts $fout $line
                    set state 0
                }
            }
            3 {
                if {[string match {\*END*} $line]} {
                    set state 0
                }
            }
        }
    }
    close $fin
    close $fout
    if {$state != 0} {
        utl::error FLW 150 "$in ends inside a net"
    }
    return $dropped
}

# Extracts the routed database and reads the extraction back for each of the
# session's corners, scaled for that corner. Files go to DIR as NAME_CORNER.spef;
# with NOMINAL, the unscaled extraction is also written to that file.
proc read_corner_parasitics {dir name {nominal ""}} {
    global rcx_rules rcx_corner_scale flow_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    if {$nominal ne ""} {
        write_checked_spef $dir/${name}_nominal_written.spef $nominal nominal
    }
    # adjust_rc scales the extraction as extracted, not its last scaled state,
    # so each corner takes its own factor. Up to release 1.1.1 the fast corner
    # took 0.88 / 1.12 after the slow one and was read at 0.786 times nominal.
    foreach corner $flow_corners {
        if {![info exists rcx_corner_scale($corner)]} {
            utl::error FLW 151 "no capacitance scale for corner $corner"
        }
        set factor $rcx_corner_scale($corner)
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_checked_spef $dir/${name}_${corner}_written.spef $dir/${name}_${corner}.spef $corner
        read_spef -corner $corner $dir/${name}_${corner}.spef
    }
}

# Writes the session's extraction to FILE through a copy without empty nets
proc write_checked_spef {written file label} {
    global spef_empty_net_limit
    write_spef $written
    set dropped [spef_without_empty_nets $written $file]
    file delete $written
    if {[llength $dropped] > $spef_empty_net_limit} {
        utl::error FLW 152 "[llength $dropped] nets with no connections in the $label extraction"
    }
    foreach net $dropped {
        utl::warn FLW 153 "SPEF net $net has no connections and is left without wire parasitics ($label)"
    }
}
