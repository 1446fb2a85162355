# =============================================================================
# config.tcl  Design, kit views and corners
# =============================================================================

set design       gentian_ec
set threads      8
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist      [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/gentian_ec.v"}]
set sdc_file     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/gentian_ec.sdc"}]

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_names  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach name $macro_names {
    lappend corner_libs(slow) $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
}
