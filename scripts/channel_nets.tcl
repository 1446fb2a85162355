# =============================================================================
# channel_nets.tcl  Nets and cells at the macro channels' mouths
# =============================================================================

# Usage: CHANNEL_DB=build/flow/11_route_repair.odb CHANNEL_OUT=channel_report \
#            openroad -exit -no_init scripts/channel_nets.tcl

set_thread_count 4

foreach variable {CHANNEL_DB CHANNEL_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        utl::error FLW 201 "$variable is not set"
    }
}

# A failing run leaves no report behind
set report_dir build/$::env(CHANNEL_OUT)
file mkdir $report_dir
file delete $report_dir/channel_nets.rpt

set database $::env(CHANNEL_DB)
if {![file isfile $database]} {
    utl::error FLW 202 "$database names no file"
}

# The flow's databases hold the technology and every master, and read_db
# replaces whatever was read before it, so no LEF is read
read_db $database
if {[ord::get_db_tech] eq "NULL" || [ord::get_db_block] eq "NULL"} {
    utl::error FLW 203 "$database holds no technology or no block"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    utl::error FLW 204 "no RM_IHPSG13_1P_* macro in $database"
}

set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
if {!$routed} {
    utl::error FLW 205 "$database holds no global-route guide"
}

# Set A faces south (R0) over its channel and set B faces north (MX) under it
set die_centre [[$block getDieArea] xCenter]
set channels {}
foreach upper $macros {
    set upper_name [$upper getName]
    if {![regexp {^u_syndrome_([a-z]+)\..*bank_a_(low|high)\.} $upper_name -> family side]} {
        continue
    }
    set lower [$block findInst [string map {bank_a_ bank_b_} $upper_name]]
    if {$lower eq "NULL" || [lsearch -exact $macros $lower] < 0} {
        utl::error FLW 206 "$upper_name has no set B macro"
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"
            || [$upper_box xMin] != [$lower_box xMin] || [$lower_box yMax] >= [$upper_box yMin]} {
        utl::error FLW 207 "$upper_name and [$lower getName] do not face each other across a channel"
    }
    set left   [$upper_box xMin]
    set right  [$upper_box xMax]
    set bottom [$lower_box yMax]
    set top    [$upper_box yMin]
    set mouth  [expr {($left + $right) / 2 < $die_centre ? $right : $left}]
    lappend channels [dict create name "$family $side" family $family upper $upper lower $lower \
        left $left right $right bottom $bottom top $top mouth $mouth]
}
if {[llength $channels] == 0} {
    utl::error FLW 208 "no set A macro of a syndrome bank in $database"
}

# West column north to south, then the east column
set channels [lsort -command {apply {{a b} {
    set order [string compare [lindex [dict get $b name] 1] [lindex [dict get $a name] 1]]
    if {$order == 0} {
        set order [expr {[dict get $b top] - [dict get $a top]}]
    }
    return [expr {$order < 0 ? -1 : $order > 0}]
}}} $channels]

# -----------------------------------------------------------------------------
# Cut lines on the gcell grid
# -----------------------------------------------------------------------------

# A guide joins the centres of its end gcells, so a net crosses the mouth
# when a horizontal guide spans the gcell edge nearest to the macro edge. The
# cut runs over the gcell rows whose centres lie in the channel.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    utl::error FLW 209 "$database has no gcell grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [concat [$gcell_grid getGridY] [[$block getDieArea] yMax]]

set cut_channels {}
foreach channel $channels {
    set mouth [dict get $channel mouth]
    set edge  [lindex $grid_x 0]
    foreach x $grid_x {
        if {abs($x - $mouth) < abs($edge - $mouth)} {
            set edge $x
        }
    }
    set band {}
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
        set low  [lindex $grid_y $row]
        set high [lindex $grid_y $row+1]
        set centre [expr {($low + $high) / 2}]
        if {$centre >= [dict get $channel bottom] && $centre <= [dict get $channel top]} {
            if {[llength $band] == 0} {
                set band [list $low $high]
            } else {
                lset band 1 $high
            }
        }
    }
    if {[llength $band] == 0} {
        utl::error FLW 210 "channel [dict get $channel name] holds no gcell row"
    }
    dict set channel edge $edge
    dict set channel band_bottom [lindex $band 0]
    dict set channel band_top    [lindex $band 1]
    lappend cut_channels $channel
}
set channels $cut_channels

# -----------------------------------------------------------------------------
# Tracks across each mouth
# -----------------------------------------------------------------------------

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL" && [$grid getNumGridPatternsY] > 0} {
        lappend layers [$layer getName]
    }
}
if {[llength $layers] == 0} {
    utl::error FLW 211 "$database has no horizontal track grid"
}

foreach channel $channels {
    set name [dict get $channel name]
    foreach layer_name $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set count 0
        for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
            lassign [$grid getGridPatternY $pattern] origin lines step
            for {set line 0} {$line < $lines} {incr line} {
                set y [expr {$origin + $line * $step}]
                if {$y >= [dict get $channel bottom] && $y <= [dict get $channel top]} {
                    incr count
                }
            }
        }
        if {$count == 0} {
            utl::error FLW 212 "mouth of channel $name has no $layer_name track"
        }
        set tracks($name,$layer_name) $count
    }
}

# -----------------------------------------------------------------------------
# Guides crossing each mouth
# -----------------------------------------------------------------------------

# Vertical layers only run along the cut, so their guides are not counted
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni $layers} {
            continue
        }
        set box [$guide getBox]
        foreach channel $channels {
            set edge [dict get $channel edge]
            if {[$box xMin] < $edge && [$box xMax] > $edge
                    && [$box yMin] < [dict get $channel band_top] && [$box yMax] > [dict get $channel band_bottom]} {
                set crossing([dict get $channel name],$layer_name,[$net getId]) $net
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Tracing to registers and macro pins
# -----------------------------------------------------------------------------

# Tokens name the unit and the role of a register or macro pin. The family
# suffix (row, diag, anti) ties a token to the channels of that family.
proc register_token {name} {
    if {[regexp {^u_fanout\.(row|diag|anti)_beat} $name -> family]} {
        return beat.$family
    }
    if {[regexp {^u_fanout\.(row|diag|anti)_hit} $name -> family]} {
        return control.$family
    }
    if {[regexp {^u_syndrome_([a-z]+)\.(.*)$} $name -> family rest]} {
        if {[regexp {u_collar\.} $rest]} {
            return bist.$family
        }
        if {[regexp {^g_[a-z]+\.u_bank_[ab]_(low|high)\.read_data} $rest]} {
            return read.$family
        }
        if {[string match macro_write_data* $rest]} {
            return data.$family
        }
        return control.$family
    }
    if {[regexp {^u_solver\..*u_collar\.} $name]} {
        return bist.solver
    }
    if {[string match u_solver.write_data* $name]} {
        return write
    }
    if {[string match u_mbist.* $name]} {
        return bist
    }
    if {[string match u_solver.* $name]} {
        return solver
    }
    return [lindex [split $name .] 0]
}

proc macro_token {inst pin} {
    set family solver
    regexp {^u_syndrome_([a-z]+)\.} [$inst getName] -> family
    switch -glob -- $pin {
        A_BIST* { set role bist }
        A_CLK   { return clock }
        A_DIN*  { set role din }
        A_DOUT* { set role dout }
        default { set role control }
    }
    if {$family eq "solver"} {
        return [expr {$role eq "bist" ? "bist.solver" : "solver"}]
    }
    return $role.$family
}

proc port_token {name} {
    switch -glob -- $name {
        scan_*  { return scan }
        *rst_n  { return reset }
        *clk    { return clock }
        default { return port }
    }
}

proc is_register {master} {
    return [string match sg13g2_sdf* [$master getName]]
}

proc is_flow_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Registers and macro pins that drive a net, through any logic
proc sources {net} {
    global source_memo
    set id [$net getId]
    if {[info exists source_memo($id)]} {
        return $source_memo($id)
    }
    set source_memo($id) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [port_token [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found [macro_token $inst [[$iterm getMTerm] getName]]
        } elseif {[is_register $master]} {
            lappend found [register_token [$inst getName]]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[sources [$input getNet]]
                }
            }
        }
    }
    set source_memo($id) [lsort -unique $found]
    return $source_memo($id)
}

# Registers and macro pins that a net reaches, through any logic
proc sinks {net} {
    global sink_memo
    set id [$net getId]
    if {[info exists sink_memo($id)]} {
        return $sink_memo($id)
    }
    set sink_memo($id) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [port_token [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend found [macro_token $inst $pin]
        } elseif {[is_register $master]} {
            switch -- $pin {
                D       { lappend found [register_token [$inst getName]] }
                SCD     -
                SCE     { lappend found scan }
                RESET_B { lappend found reset }
                CLK     { lappend found clock }
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        }
    }
    set sink_memo($id) [lsort -unique $found]
    return $sink_memo($id)
}

# Class of a path from the tokens at its two ends. A path that touches no
# register or macro of the channel's own family belongs to another unit, as
# family (other syndrome families alone), solver or other.
proc path_class {family from to} {
    set tokens [concat $from $to]
    if {[lsearch -glob $tokens *.$family] < 0} {
        if {[lsearch -regexp $tokens {\.(row|diag|anti)$}] >= 0} {
            return family
        }
        if {[lsearch -regexp $tokens {^(solver|write|bist\.solver)$}] >= 0} {
            return solver
        }
        return other
    }
    # u_solver's logic that merges this family's data with another family's
    # belongs to u_solver
    set foreign [lsearch -all -inline -regexp $from {\.(row|diag|anti)$}]
    set foreign [lsearch -all -inline -not -glob $foreign *.$family]
    if {[llength $foreign] > 0 && [lsearch -glob $to *.$family] < 0 && "solver" in $to} {
        return solver
    }
    if {[lsearch -glob $from dout.*] >= 0 || [lsearch -glob $to din.*] >= 0} {
        return macro
    }
    if {[lsearch -glob $from read.*] >= 0 && "solver" in $to} {
        return read
    }
    if {"write" in $from} {
        return write
    }
    if {[lsearch -glob $tokens bist*] >= 0} {
        return bist
    }
    if {[lsearch -glob $from beat.*] >= 0 || "u_fanout" in $from} {
        return beat
    }
    if {[lsearch -glob $to data.*] >= 0 && [lsearch -regexp $from {^(data|read)\.}] >= 0} {
        return beat
    }
    if {[llength $to] > 0 && [lsearch -all -inline -not -exact $to scan] eq ""} {
        return scan
    }
    return control
}

# Class of a register by its own name, or of a tie cell by the pin it holds
proc owner_class {family token} {
    switch -glob -- $token {
        write    { return write }
        u_fanout { return beat }
        bist     { return bist }
    }
    if {![string match *.$family $token]} {
        return other
    }
    switch -glob -- $token {
        beat.* - data.* { return beat }
        read.*          { return read }
        din.* - dout.*  { return macro }
        bist.*          { return bist }
        default         { return control }
    }
}

proc inside_box {channel box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x >= [dict get $channel left] && $x <= [dict get $channel right]
          && $y >= [dict get $channel bottom] && $y <= [dict get $channel top]}
}

proc has_pin_inside {channel net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq [dict get $channel upper] || $inst eq [dict get $channel lower]} {
            return 1
        }
        if {[inside_box $channel [$inst getBBox]]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[inside_box $channel [$bterm getBBox]]} {
            return 1
        }
    }
    return 0
}

# Masters of the buffers and delay cells that the flow added on a net
proc flow_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[is_flow_buffer [$iterm getInst]]} {
            lappend found [[[$iterm getInst] getMaster] getName]
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Net classes
# -----------------------------------------------------------------------------

set classes {beat read write bist control macro scan clock buffers passing other}
array set class_title {
    beat    "beat data"
    read    "read data"
    write   "write data"
    bist    "BIST"
    control "control"
    macro   "macro pins"
    scan    "scan"
    clock   "clock"
    buffers "hold/repair"
    passing "passing"
    other   "other units"
    family  "families"
    solver  "u_solver"
}
array set class_budget {beat 64 read 64 write 64 control 30}
set traced_classes {beat read write bist control macro scan family solver other}

foreach channel $channels {
    set name   [dict get $channel name]
    set family [dict get $channel family]
    foreach class $classes {
        foreach layer_name [concat $layers all] {
            set nets($name,$class,$layer_name) {}
        }
    }
    foreach kind {buffers passing other} {
        foreach class [concat $traced_classes hold repair] {
            set traced($name,$kind,$class) 0
        }
    }
    foreach class $classes {
        set ends($name,$class) 0
    }
    set seen {}
    foreach key [lsort [array names crossing "$name,*"]] {
        set net $crossing($key)
        set layer_name [lindex [split $key ,] end-1]
        set id [$net getId]
        if {![dict exists $seen $id]} {
            set path [path_class $family [sources $net] [sinks $net]]
            if {[$net getSigType] eq "CLOCK"} {
                set class clock
            } elseif {![has_pin_inside $channel $net]} {
                set class passing
            } elseif {[flow_buffers $net] ne ""} {
                set class buffers
            } elseif {$path in {family solver other}} {
                set class other
            } else {
                set class $path
            }
            if {$class in {buffers passing other}} {
                incr traced($name,$class,$path)
                set buffers [flow_buffers $net]
                if {[lsearch -glob $buffers sg13g2_dlygate*] >= 0} {
                    incr traced($name,$class,hold)
                }
                if {[lsearch -glob $buffers sg13g2_buf_*] >= 0} {
                    incr traced($name,$class,repair)
                }
            }
            if {$class eq "clock"} {
                incr ends($name,clock)
            } else {
                incr ends($name,[expr {$path in {family solver other} ? "other" : $path}])
            }
            dict set seen $id $class
            lappend nets($name,$class,all) $id
        }
        lappend nets($name,[dict get $seen $id],$layer_name) $id
    }
}

# -----------------------------------------------------------------------------
# Cells in each channel box
# -----------------------------------------------------------------------------

foreach channel $channels {
    foreach class $classes {
        set cells([dict get $channel name],$class) 0
    }
    set cell_area([dict get $channel name]) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
        if {![inside_box $channel $box]} {
            continue
        }
        set from {}
        set to   {}
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
                set clocked 1
            }
            if {[$iterm isInputSignal]} {
                lappend from {*}[sources $net]
            } elseif {[$iterm isOutputSignal]} {
                lappend to {*}[sinks $net]
            }
        }
        set owners {}
        if {[is_register $master]} {
            set owners [list [register_token [$inst getName]]]
        }
        # Tie cells belong to the register or macro whose pin they hold
        if {[string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        set owner [$load getInst]
                        if {[[$owner getMaster] isBlock]} {
                            lappend owners [macro_token $owner [[$load getMTerm] getName]]
                        } elseif {$owner ne $inst} {
                            lappend owners [register_token [$owner getName]]
                        }
                    }
                }
            }
        }
        set family [dict get $channel family]
        if {$clocked} {
            set class clock
        } elseif {[is_flow_buffer $inst]} {
            set class buffers
        } elseif {[llength $owners] > 0} {
            set class [owner_class $family [lindex $owners 0]]
        } else {
            set class [path_class $family [lsort -unique $from] [lsort -unique $to]]
        }
        if {$class in {family solver}} {
            set class other
        }
        incr cells([dict get $channel name],$class)
        set cell_area([dict get $channel name]) [expr {$cell_area([dict get $channel name])
            + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}

# -----------------------------------------------------------------------------
# Bit-slice registers inside and outside each channel box
# -----------------------------------------------------------------------------

# Registers at the end of a net, through the flow's buffers and delay cells
proc buffered_registers {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "back" && ![$iterm isOutputSignal]) || ($direction eq "forward" && ![$iterm isInputSignal])} {
            continue
        }
        if {[is_register [$inst getMaster]]} {
            lappend found $inst
        } elseif {[is_flow_buffer $inst]} {
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $next ne $net && [$next getSigType] ni {POWER GROUND}} {
                    lappend found {*}[buffered_registers $next $direction]
                }
            }
        }
    }
    return $found
}

foreach channel $channels {
    set name [dict get $channel name]
    foreach group {write read beat} {
        set slice($name,$group,in)  0
        set slice($name,$group,out) 0
    }
    foreach macro [list [dict get $channel upper] [dict get $channel lower]] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            switch -glob -- [[$iterm getMTerm] getName] {
                A_DIN*  { set group write; set direction back }
                A_DOUT* { set group read;  set direction forward }
                default { continue }
            }
            foreach register [lsort -unique [buffered_registers $net $direction]] {
                incr slice($name,$group,[expr {[inside_box $channel [$register getBBox]] ? "in" : "out"}])
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^u_fanout\.(row|diag|anti)_beat\\?\[([0-9]+)\\?\]} [$inst getName] -> family bit]} {
        continue
    }
    set name "$family [expr {$bit < 64 ? "low" : "high"}]"
    foreach channel $channels {
        if {[dict get $channel name] eq $name} {
            incr slice($name,beat,[expr {[inside_box $channel [$inst getBBox]] ? "in" : "out"}])
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc rule {width character} {
    return [string repeat $character $width]
}

set report [open $report_dir/channel_nets.rpt w]
set stamp [file rootname $database].hash
puts $report "Database    $database"
if {[file isfile $stamp]} {
    puts $report "Stage stamp [string trim [exec cat $stamp]]"
}
puts $report ""
puts $report "A net crosses a mouth where one of its global-route guides on a horizontal"
puts $report "layer spans the gcell edge nearest the macro column's inner edge, in a gcell"
puts $report "row whose centre lies between the two macros. Tracks are those between the"
puts $report "macros. Each net takes the first class that fits: clock, passing (no pin in"
puts $report "the channel box), hold/repair (a buffer or delay cell of the flow at an"
puts $report "end), then the class of the registers and macro pins at its ends, traced"
puts $report "through buffers and logic. A cell is counted where the centre of its box"
puts $report "lies, by the class of its own path or of the register whose pin it ties."
puts $report "Traced counts every crossing net by the registers at its ends alone, so the"
puts $report "hold/repair and passing nets fall in the class of the path they carry."
puts $report ""

set width 82
puts $report [rule $width =]
puts $report [format "%-14s %12s %8s %8s %8s %8s %8s %8s" Mouth "Macro edge" "Cut x" Bottom Top Height Cells Fill]
puts $report [rule $width =]
foreach channel $channels {
    set name [dict get $channel name]
    set total_cells 0
    foreach class $classes {
        incr total_cells $cells($name,$class)
    }
    set box_area [expr {double([dict get $channel right] - [dict get $channel left])
        * ([dict get $channel top] - [dict get $channel bottom])}]
    puts $report [format "%-14s %12.2f %8.2f %8.2f %8.2f %8.2f %8d %7.1f%%" $name \
        [expr {[dict get $channel mouth] / double($dbu)}] [expr {[dict get $channel edge] / double($dbu)}] \
        [expr {[dict get $channel band_bottom] / double($dbu)}] [expr {[dict get $channel band_top] / double($dbu)}] \
        [expr {([dict get $channel top] - [dict get $channel bottom]) / double($dbu)}] \
        $total_cells [expr {100.0 * $cell_area($name) / $box_area}]]
}
puts $report [rule $width =]
puts $report "Positions in um. Height is the space between the two macros, and fill is"
puts $report "the cells' area over the channel box's."
puts $report ""

set width [expr {14 + 14 + 8 * [llength $layers] + 4 * 8}]
set header [format "%-14s %-14s" Mouth Class]
foreach layer_name $layers {
    append header [format " %7s" $layer_name]
}
append header [format " %7s %7s %7s %7s" Nets Traced Plan Cells]
puts $report [rule $width =]
puts $report $header
puts $report [rule $width =]
foreach layer_name [concat $layers all] {
    set grand($layer_name) 0
}
set grand_cells 0
foreach channel $channels {
    set name [dict get $channel name]
    foreach layer_name [concat $layers all] {
        set sum($layer_name) 0
    }
    set sum_cells 0
    set plan 0
    foreach class $classes {
        set line [format "%-14s %-14s" $name $class_title($class)]
        foreach layer_name [concat $layers all] {
            set count [llength $nets($name,$class,$layer_name)]
            append line [format " %7d" $count]
            incr sum($layer_name) $count
        }
        if {$class in {buffers passing}} {
            append line [format " %7s" -]
        } else {
            append line [format " %7d" $ends($name,$class)]
        }
        if {[info exists class_budget($class)]} {
            append line [format " %7d" $class_budget($class)]
            incr plan $class_budget($class)
        } else {
            append line [format " %7s" -]
        }
        append line [format " %7d" $cells($name,$class)]
        incr sum_cells $cells($name,$class)
        puts $report $line
    }
    puts $report [rule $width -]
    set line [format "%-14s %-14s" $name total]
    foreach layer_name [concat $layers all] {
        append line [format " %7d" $sum($layer_name)]
        incr grand($layer_name) $sum($layer_name)
    }
    append line [format " %7d %7d %7d" $sum(all) $plan $sum_cells]
    incr grand_cells $sum_cells
    puts $report $line
    set line [format "%-14s %-14s" $name tracks]
    set all_tracks 0
    foreach layer_name $layers {
        append line [format " %7d" $tracks($name,$layer_name)]
        incr all_tracks $tracks($name,$layer_name)
    }
    append line [format " %7d" $all_tracks]
    puts $report $line
    set line [format "%-14s %-14s" $name use]
    foreach layer_name $layers {
        append line [format " %6.0f%%" [expr {100.0 * $sum($layer_name) / $tracks($name,$layer_name)}]]
    }
    puts $report $line
    puts $report [rule $width =]
}
set line [format "%-14s %-14s" "all mouths" total]
foreach layer_name [concat $layers all] {
    append line [format " %7d" $grand($layer_name)]
}
append line [format " %7d %7s %7d" $grand(all) "" $grand_cells]
puts $report $line
puts $report [rule $width =]
puts $report ""

array set column_title {
    beat beat read read write write bist BIST control control macro macro scan scan
    family families solver u_solver other other hold hold repair repair
}
set header [format "%-14s %-12s" Mouth Class]
foreach column [concat $traced_classes hold repair] {
    append header [format " %8s" $column_title($column)]
}
set width [string length $header]
puts $report "Nets of the hold/repair, passing and other units' classes by the registers"
puts $report "at their ends. Families are paths of the other syndrome families alone, and"
puts $report "hold and repair count the nets with a delay cell or a buffer at an end."
puts $report ""
puts $report [rule $width =]
puts $report $header
puts $report [rule $width =]
foreach channel $channels {
    set name [dict get $channel name]
    foreach kind {buffers passing other} {
        set line [format "%-14s %-12s" $name $class_title($kind)]
        foreach column [concat $traced_classes hold repair] {
            append line [format " %8d" $traced($name,$kind,$column)]
        }
        puts $report $line
    }
    puts $report [rule $width [expr {$channel eq [lindex $channels end] ? "=" : "-"}]]
}
puts $report ""

puts $report "Registers at the two macros' A_DIN and A_DOUT pins, through buffers, and the"
puts $report "family's u_fanout beat registers of the channel's bit range, by where they"
puts $report "are placed."
puts $report ""
set width 64
puts $report [rule $width =]
puts $report [format "%-14s %16s %16s %16s" Mouth "A_DIN in/out" "A_DOUT in/out" "Beat in/out"]
puts $report [rule $width =]
foreach channel $channels {
    set name [dict get $channel name]
    set line [format "%-14s" $name]
    foreach group {write read beat} {
        append line [format " %16s" "$slice($name,$group,in) / $slice($name,$group,out)"]
    }
    puts $report $line
}
puts $report [rule $width =]
close $report

puts [exec cat $report_dir/channel_nets.rpt]
