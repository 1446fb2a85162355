# =============================================================================
# sdc_flatten.tcl  Mode constraints as one self-contained SDC
# =============================================================================

# The copy keeps the comments and the SDC commands in order, with the sourced
# files inlined. Variables set to a query stay, and those set to a value (a
# mode's period or budget, a reference pin) give way to it. Anything the copy
# cannot resolve is an error.

namespace eval sdc_flatten {
    variable sandbox ""
    variable values  {}
    variable kept    {}
    variable dropped {}
    variable sources {}
    variable arrival_script /opt/signoff/sdc.tcl
    variable arrival_note   {}
}

# Lines of the copy of a mode file
proc sdc_flatten::copy {file globals reference_pins note dropped_commands} {
    variable sandbox [interp create -safe]
    variable values  {}
    variable kept    {}
    variable sources {}
    variable dropped $dropped_commands
    variable arrival_note $note

    dict for {name value} $globals {
        $sandbox eval [list set ::$name $value]
    }
    interp alias $sandbox at_mean_arrival {} sdc_flatten::reference $reference_pins

    set lines [script [read_file $file] $file]
    interp delete $sandbox
    return $lines
}

# Files inlined by the last copy, the mode file first
proc sdc_flatten::inlined {} {
    variable sources
    return $sources
}

# Description on the ruled banner of a file
proc sdc_flatten::description {file} {
    foreach line [split [read_file $file] "\n"] {
        if {[regexp {^# \S+\s\s+(.*)$} $line -> text]} {
            return $text
        }
    }
    error "$file has no banner"
}

proc sdc_flatten::read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc sdc_flatten::reference {pins clock} {
    if {![dict exists $pins $clock]} {
        error "at_mean_arrival $clock chose no reference pin in the session"
    }
    return [list -clock $clock -reference_pin "\[get_pins {[dict get $pins $clock]}\]"]
}

# Blank lines, comment lines and whole commands, in order
proc sdc_flatten::items {text file} {
    set items {}
    set command ""
    foreach line [split $text "\n"] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                lappend items [list blank ""]
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend items [list comment $line]
                continue
            }
            set command $line
        } else {
            append command "\n" $line
        }
        if {[info complete $command]} {
            lappend items [list command $command]
            set command ""
        }
    }
    if {$command ne ""} {
        error "$file ends inside a command: [lindex [split $command "\n"] 0]"
    }
    return $items
}

# Copy of a script, paragraph by paragraph. The comments of a paragraph whose
# commands all vanish go to the next paragraph, unless a ruled title or the
# end of the file comes first. The banner of a sourced file goes.
proc sdc_flatten::script {text file} {
    variable sources
    if {$file ne ""} {
        lappend sources $file
    }
    set lines {}
    set paragraph {}
    set carried {}
    set first [expr {$file ne ""}]
    foreach item [concat [items $text $file] {{blank ""}}] {
        if {[lindex $item 0] ne "blank"} {
            lappend paragraph $item
            continue
        }
        if {![llength $paragraph]} {
            continue
        }
        set ruled [regexp {^# =+$} [lindex $paragraph 0 1]]
        if {$ruled} {
            set carried {}
        }
        if {$first && $ruled} {
            set out {}
        } else {
            lassign [paragraph $paragraph] out orphans
            if {[llength $out]} {
                set out [concat $carried $out]
                set carried {}
            } else {
                lappend carried {*}$orphans
            }
        }
        set first 0
        set paragraph {}
        while {[llength $out] && [lindex $out 0] eq ""} {
            set out [lrange $out 1 end]
        }
        if {[llength $out]} {
            if {[llength $lines]} {
                lappend lines ""
            }
            lappend lines {*}$out
        }
    }
    return $lines
}

# Lines of a paragraph, and the comments left when its commands all vanish
proc sdc_flatten::paragraph {items} {
    set out {}
    set comments {}
    set commands 0
    set emitted  0
    set replaced 0
    foreach item $items {
        lassign $item kind body
        if {$kind eq "comment"} {
            lappend out [list comment $body]
            lappend comments $body
            continue
        }
        incr commands
        lassign [command $body] lines replaces
        if {[llength $lines]} {
            incr emitted
        }
        if {$replaces} {
            set replaced 1
        }
        foreach line $lines {
            lappend out [list line $line]
        }
    }
    if {$commands > 0 && $emitted == 0} {
        return [list {} $comments]
    }
    set result {}
    foreach entry $out {
        if {$replaced && [lindex $entry 0] eq "comment"} {
            continue
        }
        lappend result [lindex $entry 1]
    }
    return [list $result {}]
}

# Copy of one command, as {lines replaces-the-paragraph's-comments}
proc sdc_flatten::command {text} {
    variable sandbox
    variable values
    variable kept
    variable dropped
    variable arrival_script
    variable arrival_note

    regexp {^\s*(\S+)} $text -> name
    switch -- $name {
        set {
            if {![regexp {^\s*set\s+(?:::)?(\w+)\s+(.+)$} $text -> variable expression]} {
                error "unread set: $text"
            }
            if {[regexp {^\[(get_|all_)} $expression]} {
                dict set kept $variable 1
                return [list [split [substitute $text] "\n"] 0]
            }
            dict set values $variable [$sandbox eval $text]
            return {{} 0}
        }
        if {
            if {![string is list $text] || [llength $text] != 3} {
                error "only an if without else is resolved: [lindex [split $text "\n"] 0]"
            }
            lassign $text - condition body
            if {[$sandbox eval [list expr $condition]]} {
                return [list [script [dedent $body] ""] 0]
            }
            return {{} 0}
        }
        source {
            if {![regexp {^\s*source\s+(\S+)\s*$} $text -> file]} {
                error "unread source: $text"
            }
            if {$file eq $arrival_script} {
                return [list $arrival_note 1]
            }
            if {[file pathtype $file] ne "relative" || ![file exists $file]} {
                error "$file is no file of the project"
            }
            return [list [concat {""} [script [read_file $file] $file]] 0]
        }
    }
    if {$name in $dropped} {
        return {{} 0}
    }
    return [list [split [substitute $text] "\n"] 0]
}

# Values in place of the variables that hold them. Spaces that aligned a
# variable's name in a column are closed up where a value replaced it.
proc sdc_flatten::substitute {text} {
    variable values
    variable kept
    set result ""
    set start 0
    set replaced 0
    while {[regexp -start $start -indices {(\{\*\})?\$(?:::)?(\w+)} $text match expand name]} {
        lassign $match from to
        set variable [string range $text {*}$name]
        append result [string range $text $start [expr {$from - 1}]]
        if {[dict exists $values $variable]} {
            set value [dict get $values $variable]
            set replaced 1
            if {[lindex $expand 0] >= 0} {
                append result [join $value " "]
            } elseif {[llength $value] == 1} {
                append result $value
            } else {
                error "\$$variable holds several words but is not expanded: $text"
            }
        } elseif {[dict exists $kept $variable]} {
            append result [string range $text $from $to]
        } else {
            error "\$$variable is set nowhere before its use: $text"
        }
        set start [expr {$to + 1}]
    }
    append result [string range $text $start end]
    if {$replaced} {
        regsub -all -line {(\S)[ \t]{2,}} $result {\1 } result
    }
    return $result
}

proc sdc_flatten::dedent {body} {
    set lines [split [string trim $body "\n"] "\n"]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^(\s*)} $line -> lead
            set indent [expr {min($indent, [string length $lead])}]
        }
    }
    set result {}
    foreach line $lines {
        lappend result [string range $line $indent end]
    }
    return [join $result "\n"]
}
