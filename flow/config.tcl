# =============================================================================
# config.tcl  Physical flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and kit
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core follows from the cell area after repair, so this one figure sets
# the outline. It is the standard-cell area measured after repair on the
# first synthesis of the whole RTL (scan flops and repair buffers included).
set cell_area_after_repair  754300.0
set target_utilization      0.54
set utilization_tolerance   0.015
set aspect_ratio            1.5
set core_margin_x           10.08
set core_margin_y           11.34
set site                    CoreSite
set site_width              0.48
set row_height              3.78

# Tracks on the cells' grid rather than the technology LEF's pitches
set track_pitch_x           0.48
set track_pitch_y           0.42
set track_layers            {Metal1 Metal2 Metal3 Metal4 Metal5}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Slots from north to south in each column: instance path pattern, column
# (bits 0 to 63 west, 64 to 127 east), orientation and space left below it.
# Set A sits above its channel with pins south (R0), set B below it with pins
# north (MX). The solver store at the foot faces south.
set macro_channel     120.96
set macro_back_gap    7.56
set macro_halo        10.0
set macro_slots {
    {*u_syndrome_diag*bank_a_low*   west  R0  channel}
    {*u_syndrome_diag*bank_b_low*   west  MX  back}
    {*u_syndrome_anti*bank_a_low*   west  R0  channel}
    {*u_syndrome_anti*bank_b_low*   west  MX  back}
    {*u_syndrome_row*bank_a_low*    west  R0  channel}
    {*u_syndrome_row*bank_b_low*    west  MX  back}
    {*u_solver*store_low*           west  R0  none}
    {*u_syndrome_diag*bank_a_high*  east  R0  channel}
    {*u_syndrome_diag*bank_b_high*  east  MX  back}
    {*u_syndrome_anti*bank_a_high*  east  R0  channel}
    {*u_syndrome_anti*bank_b_high*  east  MX  back}
    {*u_syndrome_row*bank_a_high*   east  R0  channel}
    {*u_syndrome_row*bank_b_high*   east  MX  back}
    {*u_solver*store_high*          east  R0  none}
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Stream pins are on Metal4 so that Metal2 stays free for the dense bit-sliced
# input and output registers under them.
set stream_pin_layer  Metal4
set stream_pin_pitch  8.64
set side_pin_layer    Metal3
set side_pin_pitch    1.68
set side_pin_bottom   20.16

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Five taps per rail at 10, 30, 50, 70 and 90% of the die width. The TopMetal1
# pitch is a fifth of the tap spacing, so that a VDD and a VSS strap end at
# every tap, a quarter pitch to either side.
set tap_fractions        {0.1 0.3 0.5 0.7 0.9}
set tap_pin_length       10.0
set top_strap_width      16.0
set top_straps_per_tap   5
set rail_width           0.44
set stack_max_columns    4
set band_strap_width     13.0
set band_strap_count     4
set band_pair_pitch      44.0
set macro_strap_width    4.0
set macro_strap_pitch    20.0

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set place_density        0.60
set scan_chain_count     8
set ring_scan_chain      7
set scan_stripe_height   20.0
set layer_adjustments    {Metal1 0.8 Metal2 0.5 Metal3 0.2 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set min_signal_layer     Metal1
set max_signal_layer     TopMetal1
set max_wns_fraction     0.05
set congestion_map_floor 70

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_units {u_input u_fanout u_syndrome_row u_syndrome_diag u_syndrome_anti u_solver u_output u_ring u_mbist}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The macros' clock pins hang on an earlier level after the
# tree is built, so that they are clocked ahead of the register leaves.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  120
set macro_clock_buffer   sg13g2_buf_8
set macro_clock_offset   0.5
set macro_offset_window  0.1
set setup_margin         0.10
set hold_margin          0.10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set antenna_ratio_margin 30
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration  64
set rcx_rules            $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
