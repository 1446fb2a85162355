# =============================================================================
# floorplan.tcl  Outline, macro, pin and grid settings
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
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

# Rail stacks are taken out of the channels within this distance of a mouth,
# which reaches the nearest strap of each net on either side of the mouth
set mouth_via_reach      60.0
