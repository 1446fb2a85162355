# =============================================================================
# pictures.tcl  Small layout picture for the README and run records
# =============================================================================

set tech_lef  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lefs [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(PICTURE_DB)

# Placed cells and macros without the supply straps, drawn wide enough that
# the cells show, then scaled down for the run records
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
