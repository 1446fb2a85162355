# =============================================================================
# view_layout.tcl  Abstract and netlists of the final database
# =============================================================================

set view_corners {}
source flow/view_open.tcl

set view_dir $build_dir/views
file mkdir $view_dir
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $view_dir/gentian_ec.lef

# Physical-only cells drive nothing: fill, decap and antenna diodes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical_only {}
dict for {name master} $masters {
    set drives 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
            set drives 1
        }
    }
    if {!$drives} {
        lappend physical_only $name
    }
}
utl::report "Physical-only cells: [join [lsort $physical_only] {, }]"

write_verilog $view_dir/gentian_ec_physical.v
write_verilog -remove_cells $physical_only $view_dir/gentian_ec.v
