# =============================================================================
# gentian_ec.sdc  Clocks, port budgets and crossings of gentian_ec
# =============================================================================

# The mode files set ::gentian_mode and their case analysis, then source this
# file. Read alone, as the physical flow reads it, it times the functional
# mode, whose case analysis it then sets itself.
if {![info exists ::gentian_mode]} {
    set ::gentian_mode func

    # Test pins tied low in the mission configuration
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # SRAMs on their functional port while the BIST controller is idle
    set_case_analysis 0 [get_pins */A_BIST_EN]
}

# =============================================================================
# Clocks
# =============================================================================

set core_period [dict get {func 8.333 mbist 8.333 shift 50.0} $::gentian_mode]
set ring_period [dict get {func 40.0  mbist 40.0  shift 50.0} $::gentian_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Port electrical environment
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [get_ports {in_ready out_valid out_data[*] out_tag[*]}]
set_load 0.020 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so this comes after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# =============================================================================
# core_clk interfaces
# =============================================================================

# Input stream and output ready
set stream_inputs [get_ports {in_valid in_data[*] in_tag[*] out_ready}]
set_input_delay {*}$core_outside -max 3.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# Output stream and input ready
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core_outside -max 3.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# =============================================================================
# ring_clk interfaces
# =============================================================================

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# =============================================================================
# Crossings between ring_clk and core_clk
# =============================================================================

# Crossing registers by launching clock: handshake requests and acknowledges,
# held words and the configuration_needed level
set ring_launched [get_cells {
    u_ring.u_configuration_source.request_reg
    u_ring.u_configuration_source.held_data*
    u_ring.u_status_destination.acknowledge_reg
}]
set core_launched [get_cells {
    u_ring.u_status_source.request_reg
    u_ring.u_status_source.held_data*
    u_ring.u_configuration_destination.acknowledge_reg
    u_ring.u_core.configuration_needed_reg
}]

# The clocks are asynchronous. A request, an acknowledge or configuration_needed
# enters a two-flop synchronizer, and a held word stays stable from before its
# request rises until its acknowledge returns, so the destination loads it two
# or more cycles after it settled. No cycle relation exists. The bound keeps
# every such path under one core_clk period, so a word always settles before
# its synchronized request is seen. Clock latency is left out because the two
# trees share nothing that would make it meaningful.
set_max_delay 8.0 -ignore_clock_latency -from $ring_launched -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from $core_launched -to [get_clocks ring_clk]

# Hold has no meaning where the capture clock has no fixed phase to the launch
set_false_path -hold -from $ring_launched -to [get_clocks core_clk]
set_false_path -hold -from $core_launched -to [get_clocks ring_clk]

# =============================================================================
# Scan interface
# =============================================================================

# Chains 0 to 6 hold core_clk registers and chain 7 the ring_clk registers.
# Outside shift the ports keep the budget of their clock's functional ports.
set scan_budget_core [dict get {func 3.3  mbist 3.3  shift 20.0} $::gentian_mode]
set scan_budget_ring [dict get {func 18.0 mbist 18.0 shift 20.0} $::gentian_mode]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $scan_budget_core $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0               $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $scan_budget_core $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0               $core_scan_outputs

set_input_delay  {*}$ring_outside -max $scan_budget_ring [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $scan_budget_ring [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0               [get_ports {scan_out[7]}]

# scan_en is timed in shift only, where both clocks are the tester's 50 ns
# clock in phase, so the core_clk reference serves the ring_clk flops too.
set_input_delay {*}$core_outside -max $scan_budget_core [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0               [get_ports scan_en]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Each reset pin is referenced to its own clock only so that the timer has a
# start point, and the bound below replaces the cycle relation.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# core_rst_n and ring_rst_n are asynchronous to both clocks. Outside test mode
# each pin reaches only the first stage of its reset synchronizer, which
# resolves a late arrival, so no cycle relation exists. The bound keeps the
# pin's net delay inside the specification's limit for asynchronous inputs.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports

# A late reset edge is taken one cycle later by the synchronizer, so a hold
# check on the raw pin would protect nothing.
set_false_path -hold -from $reset_ports
