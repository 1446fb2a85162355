# =============================================================================
# clock.tcl  Clock tree and repair margin settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The macros' clock pins are fed from an earlier level after
# the tree is built, so that they are clocked ahead of the register leaves.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  120
set macro_clock_buffer   sg13g2_buf_8
set macro_clock_offset   0.5
set macro_offset_window  0.1
# Each macro feed and each clock gate is placed, measured and moved up to
# this many times (two passes left two macros 0.14 ns off their target
# once the gates shared the tree nets, trial cg6)
set feed_passes          3
set setup_margin         0.10
set hold_margin          0.10

# The ECO rounds rebuild every wire after their repair, and run r17's first
# round lost 0.66 ns of setup in that route, so they repair to a wider margin.
set eco_setup_margin     0.40

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Each gate is fed by its own buffer from the register tree net whose
# arrival lines its leaves up with the free leaves, within the window, and a
# tree net 100 um further off costs as much as 0.05 ns of error. The feed's
# delay is first taken as the estimate and then measured. A gate still early
# by more than the window gets a lead buffer ahead of its feed.
set clock_gate_cell      sg13g2_slgcp_*
set gate_clock_buffer    sg13g2_buf_4
set gate_feed_estimate   0.15
set gate_target_window   0.03
set gate_distance_weight 0.0005
# An ECO round gives a gate whose leaves come after every free leaf the next
# larger feed buffer (gate_feed_eco.tcl)
set gate_feed_sizes      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
