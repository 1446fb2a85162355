# =============================================================================
# macros.tcl  SRAM columns, channels and keep-outs
# =============================================================================

set previous_stage 01_floorplan
source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Macros by master and instance path
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_names [[$inst getMaster] getName]] >= 0} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength $macro_slots]} {
    utl::error FLW 10 "[llength $macros] macros in the netlist, [llength $macro_slots] slots"
}

# -----------------------------------------------------------------------------
# Columns, north to south
# -----------------------------------------------------------------------------

set next_top(west) $core_top
set next_top(east) $core_top

foreach slot $macro_slots {
    lassign $slot pattern column orientation below
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 11 "slot $pattern matches [llength $found] macros"
    }
    set inst   [lindex $found 0]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    if {$column eq "west"} {
        set x $core_left
    } else {
        set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
    }
    set rows [expr {floor(($next_top($column) - $height - $core_bottom) / $row_height)}]
    set y    [expr {$core_bottom + $rows * $row_height}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    utl::report [format "%-44s %-4s %-3s at (%8.2f, %8.2f)" [$inst getName] $column $orientation $x $y]

    switch $below {
        channel { set space $macro_channel }
        back    { set space $macro_back_gap }
        default { set space 0.0 }
    }
    set next_top($column) [expr {$y - $space}]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/02_macros.odb
