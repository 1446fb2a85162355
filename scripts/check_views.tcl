# =============================================================================
# check_views.tcl  Hand-off Liberty, netlists and constraints in OpenSTA
# =============================================================================

# VIEW_CHECK names one check: liberty, netlist, physical_netlist,
# spef_CORNER or sdc_MODE.
# Each reads its views in a session of its own, with the kit's slow views.
source flow/config.tcl
source flow/parasitics.tcl
foreach variable {VIEW_DIR FLOW_BUILD VIEW_CHECK} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  check_views            $variable is not set"
        exit 1
    }
}
set view_dir   $::env(VIEW_DIR)
set build_dir  $::env(FLOW_BUILD)
set view_check $::env(VIEW_CHECK)
set log_dir    $build_dir/logs
file mkdir $log_dir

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

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Warnings and errors that a step printed
proc complaints {log} {
    return [regexp -all -inline -line {^(?:Warning|Error).*$} [read_text $log]]
}

# Netlist linked against the kit's slow views
proc link_netlist {netlist log} {
    global corner_libs design
    foreach lib $corner_libs(slow) {
        read_liberty $lib
    }
    log_begin $log
    set linked 0
    if {[file exists $netlist]} {
        read_verilog $netlist
        set linked [link_design $design]
    }
    log_end
    return $linked
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Clock-to-output delays by output pin, the largest value of its tables
proc clock_to_output {text} {
    set delays {}
    set pin ""
    set timing_type ""
    set table ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set timing_type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            set timing_type $type
        } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> group]} {
            set table $group
        } elseif {[regexp {^\s*values\("([^"]*)"} $line -> numbers]
                  && $timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set worst [tcl::mathfunc::max {*}[split $numbers ", "]]
            if {![dict exists $delays $pin] || $worst > [dict get $delays $pin]} {
                dict set delays $pin $worst
            }
        }
    }
    return $delays
}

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

if {$view_check eq "liberty"} {
    set defined_pins {}
    foreach line [split [read_text constraints/gentian_ec.pins] "\n"] {
        if {[lindex $line 0] eq "pin"} {
            lappend defined_pins [lindex $line 1]
        }
    }
    set delays {}
    foreach corner {slow fast} {
        set lib_file $view_dir/${design}_$corner.lib
        set log $log_dir/views_check_$corner.log
        if {![file exists $lib_file]} {
            result liberty_$corner 0 "$lib_file is missing"
            continue
        }
        log_begin $log
        set library [read_liberty $lib_file]
        log_end
        set text [read_text $lib_file]
        set names {}
        foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
            if {![$pin is_bus]} {
                lappend names [get_name $pin]
            }
        }
        set missing [difference $defined_pins $names]
        set added   [difference $names $defined_pins]
        set supplies [regexp -all {pg_pin\("(VDD|VSS)"\)} $text]
        set problems [complaints $log]
        result liberty_$corner [expr {$library ne "" && [llength $defined_pins] == 348 && [llength $missing] == 0
                                      && [llength $added] == 0 && $supplies == 2 && [llength $problems] == 0}] \
            "[llength $names] signal pins, [llength $missing] defined ones missing, [llength $added] not defined, $supplies supply pg_pins, [llength $problems] warnings or errors[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"

        # Corner and extraction named in the comment, voltage as the kit's
        regexp {\n\s*comment\s*:\s*"([^"]*)"} $text -> comment
        regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
        regexp {_(\d+)p(\d+)V_} [file tail [lindex $corner_libs($corner) 0]] -> volts hundredths
        set kit_voltage $volts.$hundredths
        # Each view rests on its own corner's parasitics
        set scale $rcx_corner_scale($corner)
        set parasitics ""
        regexp {parasitics ([^;]*)} $comment -> parasitics
        result header_$corner [expr {[string match "*at corner $corner *" $comment] && $voltage == $kit_voltage
                                     && [string match "${design}_$corner.spef of *, capacitance scale $scale for the $corner corner" $parasitics]}] \
            "nom_voltage $voltage (kit $kit_voltage), parasitics $parasitics"
        dict set delays $corner [clock_to_output $text]
    }

    # A fast view written with the slow corner loaded keeps the slow clock-to-output
    if {[dict exists $delays slow] && [dict exists $delays fast]} {
        set slow [dict get $delays slow]
        set fast [dict get $delays fast]
        set slower 0
        set ratios {}
        dict for {pin delay} $slow {
            if {![dict exists $fast $pin] || [dict get $fast $pin] >= $delay} {
                incr slower
            } else {
                lappend ratios [expr {[dict get $fast $pin] / $delay}]
            }
        }
        set range [expr {[llength $ratios] ? [format "%.2f to %.2f" [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]] : "none"}]
        result corner_delays [expr {[dict size $slow] > 0 && $slower == 0 && [dict size $fast] == [dict size $slow]}] \
            "[dict size $slow] outputs with clock-to-output, $slower not faster at fast; fast over slow $range"
    }
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Cells of each master in the DEF, from which the GDS is streamed
proc def_counts {def} {
    set counts {}
    set handle [open $def]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS } $line]
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            dict incr counts $master
        }
    }
    close $handle
    return $counts
}

proc drives_nothing {master} {
    foreach pin [get_lib_pins -quiet */$master/*] {
        if {[get_property $pin direction] in {output inout tristate}} {
            return 0
        }
    }
    return 1
}

if {$view_check in {netlist physical_netlist}} {
    set netlist [expr {$view_check eq "netlist" ? "$view_dir/$design.v" : "$view_dir/${design}_physical.v"}]
    set log $log_dir/views_check_$view_check.log
    set linked [link_netlist $netlist $log]
    set problems [complaints $log]
    result $view_check [expr {$linked && [llength $problems] == 0}] \
        "[file tail $netlist] linked: $linked, [llength $problems] warnings or errors[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"

    set counts {}
    if {$linked} {
        foreach cell [get_cells *] {
            dict incr counts [get_property $cell ref_name]
        }
    }
    set expected {}
    set physical_only {}
    dict for {master count} [def_counts $build_dir/final.def] {
        if {[drives_nothing $master]} {
            lappend physical_only $master
            if {$view_check eq "netlist"} {
                continue
            }
        }
        dict set expected $master $count
    }
    set differ {}
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        if {$have != $want} {
            lappend differ "$master $have for $want"
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    result ${view_check}_cells [expr {[dict size $expected] > 0 && [llength $differ] == 0}] \
        "$total cells; physical-only [join [lsort $physical_only] {, }] [expr {$view_check eq "netlist" ? "left out" : "kept"}]; [llength $differ] masters differ from final.def[expr {[llength $differ] ? ": [lindex $differ 0]" : ""}]"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Every driver of a net annotated. The tree's dummy loads drive no net. The
# SPEF holds the antenna diodes' pins, so it is read with the netlist that
# keeps the physical-only cells (with the other one, run r14's views gave
# 1,975 reader warnings and 85 drivers unannotated).
#
# Each corner's view must hold the nominal extraction's capacitance times
# that corner's scale, net by net, and say so in its header.
proc net_capacitances {spef} {
    set totals {}
    set handle [open $spef]
    fconfigure $handle -buffersize 4000000
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            dict set totals [lindex $line 1] [lindex $line 2]
        }
    }
    close $handle
    return $totals
}

if {[regexp {^spef_(\w+)$} $view_check -> corner]} {
    set spef $view_dir/${design}_$corner.spef
    set log $log_dir/views_check_spef_$corner.log
    set linked [link_netlist $view_dir/${design}_physical.v $log.link]
    log_begin $log
    if {[file exists $spef]} {
        read_spef $spef
        report_parasitic_annotation -report_unannotated
    }
    log_end
    set text [read_text $log]
    set unannotated {}
    set open_outputs 0
    set summaries [regexp -all {Found \d+ (?:partially )?unannotated drivers} $text]
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match "Warning*" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [$pin net] ne "NULL"} {
            lappend unannotated $name
        } else {
            incr open_outputs
        }
    }
    set problems [complaints $log]
    result spef_$corner [expr {$linked && $summaries == 2 && [llength $unannotated] == 0 && [llength $problems] == 0}] \
        "[file tail $spef]: [llength $unannotated] drivers of a net unannotated, $open_outputs outputs on no net, [llength $problems] warnings or errors[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"

    set scale [expr {[info exists rcx_corner_scale($corner)] ? $rcx_corner_scale($corner) : ""}]
    set stated ""
    set stated_corner ""
    if {[file exists $spef]} {
        set handle [open $spef]
        while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
            regexp {^// Capacitance scale ([0-9.]+) for the (\w+) corner} $line -> stated stated_corner
        }
        close $handle
    }
    set nominal $build_dir/final.spef
    set compared 0
    set off {}
    if {$scale ne "" && [file exists $spef] && [file exists $nominal]} {
        set view_caps    [net_capacitances $spef]
        set nominal_caps [net_capacitances $nominal]
        dict for {net cap} $nominal_caps {
            if {![dict exists $view_caps $net]} {
                lappend off "$net missing"
                continue
            }
            incr compared
            set view_cap [dict get $view_caps $net]
            if {abs($view_cap - $cap * $scale) > 1e-5 * $cap * $scale + 1e-9} {
                lappend off "$net $view_cap for [expr {$cap * $scale}]"
            }
        }
        if {[dict size $view_caps] != [dict size $nominal_caps]} {
            lappend off "[dict size $view_caps] nets for [dict size $nominal_caps]"
        }
    }
    result spef_${corner}_scale [expr {$scale ne "" && $stated eq $scale && $stated_corner eq $corner && $compared > 0 && [llength $off] == 0}] \
        "header states scale [expr {$stated eq "" ? "none" : "$stated for $stated_corner"}] (corner $corner: [expr {$scale eq "" ? "none" : $scale}]); $compared nets against [file tail $nominal], [llength $off] off[expr {[llength $off] ? ": [lindex $off 0]" : ""}]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# write_sdc of the constraints as read, with the reference pins set aside,
# since the sign-off command's script picks them afresh in every session
proc written_sdc {file} {
    write_sdc -no_timestamp $file
    set text [read_text $file]
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $text {-reference_pin REFERENCE} text
    regsub -all {\-reference_pin \[get_pins [^\]]*\]} $text {-reference_pin REFERENCE} text
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    return $text
}

if {[regexp {^sdc_(\w+)$} $view_check -> mode]} {
    set ::clock_tree_built 1
    set written $log_dir/views_check_sdc_$mode

    # The project's constraint files, read in a session of their own
    if {[info exists ::env(VIEW_SDC_SOURCE)]} {
        link_netlist $view_dir/$design.v $written.source.log
        read_sdc constraints/$mode.sdc
        written_sdc $written.source.sdc
        exit 0
    }

    set copy $view_dir/${design}_$mode.sdc
    set log $log_dir/views_check_sdc_$mode.log
    set linked [link_netlist $view_dir/$design.v $log.link]
    if {![file exists $copy]} {
        result sdc_$mode 0 "$copy is missing"
    } else {
        log_begin $log
        read_sdc $copy
        log_end
        set problems [complaints $log]
        set clocks [llength [all_clocks]]
        result sdc_$mode [expr {$linked && [llength $problems] == 0 && $clocks == 2}] \
            "$clocks clocks, [llength $problems] warnings or errors[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"

        # Self-contained, and every exception with its reason above it
        set text [read_text $copy]
        set sources [regexp -all -line {^\s*source\s} $text]
        set exceptions 0
        set unexplained {}
        foreach paragraph [split [regsub -all {\n\s*\n} $text "\x01"] "\x01"] {
            set commented 0
            foreach line [split $paragraph "\n"] {
                if {[string match "#*" [string trim $line]]} {
                    set commented 1
                } elseif {[regexp {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_logic_\w+)\s} $line -> command]} {
                    incr exceptions
                    if {!$commented} {
                        lappend unexplained $line
                    }
                }
            }
        }
        result sdc_${mode}_alone [expr {$sources == 0 && $exceptions > 0 && [llength $unexplained] == 0}] \
            "$sources source commands, $exceptions exceptions, [llength $unexplained] without a comment above[expr {[llength $unexplained] ? ": [lindex $unexplained 0]" : ""}]"

        # The copy constrains exactly as the project's files do
        set copy_text [written_sdc $written.copy.sdc]
        set ::env(VIEW_SDC_SOURCE) 1
        set status [catch {exec sta -no_init -exit [info script] >& $written.source.log} message]
        if {$status || ![file exists $written.source.sdc]} {
            result sdc_${mode}_same 0 "constraints/$mode.sdc could not be read: $message"
        } else {
            set source_text [read_text $written.source.sdc]
            set copy_lines   [split $copy_text "\n"]
            set source_lines [split $source_text "\n"]
            set differ 0
            foreach line $copy_lines {
                if {$line ni $source_lines} {
                    incr differ
                }
            }
            foreach line $source_lines {
                if {$line ni $copy_lines} {
                    incr differ
                }
            }
            result sdc_${mode}_same [expr {$differ == 0 && [llength $copy_lines] > 10}] \
                "[llength $copy_lines] lines of write_sdc, $differ differ from constraints/$mode.sdc read with its sources"
        }
    }
}

if {$passed + $failed == 0} {
    puts "FAIL  check_views            no check is named $view_check"
    exit 1
}
puts "\n$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
