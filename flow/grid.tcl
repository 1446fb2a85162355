# =============================================================================
# grid.tcl  Power grid and the ten north supply taps
# =============================================================================

set previous_stage 04_scan
source flow/open.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Rows under the band
# -----------------------------------------------------------------------------

# The Metal5 band along the north edge spreads the taps' current to every
# TopMetal1 strap. A rail under a band strap of the other net could not reach
# TopMetal1, so no row is left under the band. Over the top macros the band
# is their Metal5 grid.
set band_height [expr {$band_strap_count * $band_pair_pitch}]
set band_bottom [expr {round(($core_top - $band_height) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} {
        odb::dbRow_destroy $row
    }
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps, VDD a quarter pitch west of each tap and VSS a quarter
# pitch east. Offsets count from the core's edge to the first strap's centre,
# and values are kept on a 10 nm grid.
set tap_spacing [expr {([lindex $tap_fractions 1] - [lindex $tap_fractions 0]) * $die_width}]
set top_pitch   [expr {round($tap_spacing / $top_straps_per_tap / 0.02) * 0.02}]
set first_vdd   [expr {[lindex $tap_fractions 0] * $die_width - $top_pitch / 4.0}]
set first_vdd   [expr {$first_vdd - floor(($first_vdd - $core_left - $top_strap_width / 2.0) / $top_pitch) * $top_pitch}]
set top_offset  [expr {round(($first_vdd - $core_left) / 0.01) * 0.01}]
set top_spacing [expr {$top_pitch / 2.0 - $top_strap_width}]

set band_offset  [expr {round(($core_top - $core_bottom - $band_height + $band_pair_pitch / 4.0) / 0.01) * 0.01}]
set band_spacing [expr {$band_pair_pitch / 2.0 - $band_strap_width}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
    -pitch $top_pitch -spacing $top_spacing -offset $top_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer Metal5 -width $band_strap_width \
    -pitch $band_pair_pitch -spacing $band_spacing -offset $band_offset \
    -number_of_straps $band_strap_count

# Narrow stacks from the rails keep Metal2 to Metal5 open under the straps
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $stack_max_columns
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

set band_macros {}
set other_macros {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_names [[$inst getMaster] getName]] < 0} {
        continue
    }
    # The instance list is read as regular expressions
    set pattern "^[string map {. \\. \[ \\[ \] \\]} [$inst getName]]\$"
    if {[[$inst getBBox] yMax] > $band_bottom} {
        lappend band_macros $pattern
    } else {
        lappend other_macros $pattern
    }
}

define_pdn_grid -name band_sram_grid -macro -instances $band_macros -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid band_sram_grid -layers {Metal4 Metal5}

# Metal5 stripes across the macros' Metal4 supply pins. The pitch puts at
# least two VDD stripes over the periphery's VDD! pins in either orientation.
define_pdn_grid -name sram_grid -macro -instances $other_macros -grid_over_boundary -voltage_domains CORE \
    -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins -failed_via_report $build_dir/failed_vias.rpt

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# Every net between a channel and the centre column crosses the channel's
# mouth horizontally on Metal3 and Metal5, and a TopMetal1 strap of each net
# stands within about 35 um of each mouth. The core grid's stack from every
# rail to such a strap blocks one Metal3 and two Metal5 tracks in each gcell
# row, about a tenth of the mouth, which was the overflow left at the mouths
# (run r13). Inside the channels, within mouth_via_reach of a mouth, the
# stacks are taken out; the rails there are fed from the next strap of their
# net, one strap pitch further on, at a fraction of a millivolt more drop.
set column_west [$core xMin]
set column_east [$core xMax]
set spans(west) {}
set spans(east) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set column_west [expr {max($column_west, [$box xMax])}]
        lappend spans(west) [list [$box yMin] [$box yMax]]
    } else {
        set column_east [expr {min($column_east, [$box xMin])}]
        lappend spans(east) [list [$box yMin] [$box yMax]]
    }
}
set reach [expr {round($mouth_via_reach * $dbu)}]
set mouths {}
foreach side {west east} edge [list $column_west $column_east] {
    set sorted [lsort -integer -index 0 $spans($side)]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set low  [lindex $sorted [expr {$i - 1}] 1]
        set high [lindex $sorted $i 0]
        if {$high - $low >= round($macro_channel * $dbu)} {
            lappend mouths [list [expr {$edge - $reach}] $low [expr {$edge + $reach}] $high]
        }
    }
}
if {[llength $mouths] != 6} {
    utl::error FLW 43 "[llength $mouths] channel mouths found, 6 expected"
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach mouth $mouths {
                lassign $mouth x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y > $y0 && $y < $y1} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
if {$removed == 0} {
    utl::error FLW 44 "no grid via found in the channel mouths"
}
utl::report "$removed grid vias taken out of [llength $mouths] channel mouths"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# A VDD and a VSS pin on TopMetal1 at each tap, over the ends of the two
# straps nearest to it
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach fraction $tap_fractions {
        set tap_x [expr {$fraction * $die_width}]
        set best {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $top_layer || [$box yMax] < [$die yMax]} {
                    continue
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {($net_name eq "VDD" && $centre > $tap_x) || ($net_name eq "VSS" && $centre < $tap_x)} {
                    continue
                }
                set distance [expr {abs($centre - $tap_x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [$box xMin] [$box xMax]]
                }
            }
        }
        if {$best eq "" || [lindex $best 0] > $top_pitch / 2.0} {
            utl::error FLW 40 "no $net_name strap at the tap at [format %.1f $tap_x] um"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer [lindex $best 1] [expr {[$die yMax] - round($tap_pin_length * $dbu)}] \
            [lindex $best 2] [$die yMax]
        $bpin setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/05_grid.odb
