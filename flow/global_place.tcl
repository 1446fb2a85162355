# =============================================================================
# global_place.tcl  Global placement and scan stitching
# =============================================================================

set previous_stage 05_grid
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven placement stays off with the fences: its buffering of a net
# that runs between fences stopped with RSZ-2008 (wire step options empty).
# Routability-driven placement stays off too, since its inflation over the
# macro columns cannot remove demand that only a route round the macros
# meets. Placement repair and the repairs after the tree take over. With the
# fences the placer diverged below an overflow of 0.25 and fell back to a
# clustered snapshot. A slower growth of the density penalty keeps it stable,
# and it stops at 0.15, leaving the rest to detailed placement.
source flow/channels.tcl
global_placement -density $place_density -overflow $place_overflow -max_phi_coef $place_max_phi

# The fences have done their work once the channel logic is placed. Kept,
# they would push every later repair and hold buffer of a channel net out
# of the channel.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# SRAM read registers beside their pins
# -----------------------------------------------------------------------------

# Where a read register's loads all lie beyond its macro pin in one
# direction, its wire length is the same anywhere between pin and loads, so
# the placer may leave it far from the pin: release 1.1.1 placed
# u_store_high's read_data[61] register 274 um from A_DOUT[61], whose net the
# ECO then had to buffer under the capacitance limit, while 895 of the 896
# read registers lay within 100 um. Each read register further than the
# reach is moved out of the macro beside its pin; the repair stage's
# detailed placement legalizes it.
set moved_registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[$loads getInst] findITerm CLK] eq "NULL"} {
            continue
        }
        set register [$loads getInst]
        lassign [$iterm getAvgXY] -> pin_x pin_y
        lassign [$register getLocation] x y
        set width  [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        if {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($dbu) <= $read_register_reach} {
            continue
        }
        set gaps [list \
            [expr {abs($pin_y - [$box yMin])}] [expr {abs($pin_y - [$box yMax])}] \
            [expr {abs($pin_x - [$box xMin])}] [expr {abs($pin_x - [$box xMax])}]]
        set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        switch $edge {
            0 { set new [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $height}]] }
            1 { set new [list [expr {$pin_x - $width / 2}] [$box yMax]] }
            2 { set new [list [expr {[$box xMin] - $width}] [expr {$pin_y - $height / 2}]] }
            3 { set new [list [$box xMax] [expr {$pin_y - $height / 2}]] }
        }
        utl::report [format "Read register %s moved %.0f um to its pin %s" [$register getName] \
            [expr {(abs([lindex $new 0] - $x) + abs([lindex $new 1] - $y)) / double($dbu)}] \
            "[$inst getName]/[[$iterm getMTerm] getName]"]
        $register setLocation {*}$new
        incr moved_registers
    }
}
utl::report "$moved_registers SRAM read registers moved beside their pins"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/stitch.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_log]} {
    utl::error FLW 63 "unconstrained endpoints after scan stitching"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/06_global_place.odb
