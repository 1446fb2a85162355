# =============================================================================
# floorplan.tcl  Outline, rows and routing tracks
# =============================================================================

source flow/open.tcl
source flow/settings/floorplan.tcl

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_log]} {
    utl::error FLW 2 "unconstrained endpoints in the netlist"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Die of aspect 3:2 whose core, inside a uniform margin, holds cells and
# macros at the target utilization
set core_area   [expr {($cell_area_after_repair + $macro_area) / $target_utilization}]
set mx          $core_margin_x
set my          $core_margin_y
set a           $aspect_ratio
set b           [expr {2 * $mx + 2 * $a * $my}]
set die_height  [expr {($b + sqrt($b * $b - 4 * $a * (4 * $mx * $my - $core_area))) / (2 * $a)}]
set core_width  [expr {round(($a * $die_height - 2 * $mx) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $my) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $mx}]
set die_height  [expr {$core_height + 2 * $my}]

utl::report [format "Macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]] \
    -site      $site

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

write_db $build_dir/01_floorplan.odb
