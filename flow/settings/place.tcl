# =============================================================================
# place.tcl  Placement, scan and signal layer settings
# =============================================================================

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density        0.60
set place_overflow       0.15
set place_max_phi        1.02
set scan_chain_count     8
set ring_scan_chain      7
set scan_stripe_height   20.0

# repair_design keeps every net this far inside the Liberty's slew and
# capacitance limits (percent). Without a margin, release 1.1.1's worst setup
# path ran through an o21ai_1 that drove 137 fF at 2.05 ns of slew, 82% of
# the 2.51 ns limit, behind six single-drive fanout buffers in a row.
set repair_slew_margin   30
set repair_cap_margin    20

# An SRAM read register further than this from its macro pin after global
# placement is moved beside the pin (um)
set read_register_reach  100.0

# Signals stay off Metal1, whose tracks between the followpins are the cells'
# pin access. TopMetal1 is the only vertical layer over the SRAMs, which
# block Metal1 to Metal4, so buses that cross a macro column climb to it.
set min_signal_layer     Metal2
set max_signal_layer     TopMetal1

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_units {u_input u_fanout u_syndrome_row u_syndrome_diag u_syndrome_anti u_solver u_output u_ring u_mbist}
