# =============================================================================
# scan.tcl  Scan flop swap ahead of the power grid
# =============================================================================

set previous_stage 03_pins
source flow/open.tcl

# scan_replace crashes on IHP once the power grid exists, so the swap comes
# here. The chains are stitched by location after global placement.
set flops_before [llength [all_registers -edge_triggered]]
scan_replace

set block [ord::get_db_block]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
utl::report "$scan_flops scan flops of $flops_before registers"
if {[llength $plain_flops] > 0} {
    utl::error FLW 30 "[llength $plain_flops] flops were not swapped, for example [lindex $plain_flops 0]"
}

write_db $build_dir/04_scan.odb
