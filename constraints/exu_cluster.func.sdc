# ----------------------------------------------------------------------------
# exu_cluster.func.sdc
# exu_cluster functional mode constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Port electrical environment
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload macro has a typical-only Liberty view, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Port budgets against the mean register clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each group's latest arrival, from the top's sign-off wiring
# (specification, cluster port budgets).

# scheduler: issue and payload write, ready, hold and wakeup
set_input_delay  {*}$outside -max 760 [get_ports {issue_valid issue_index}]
set_input_delay  {*}$outside -max 860 [get_ports {dispatch_valid dispatch_index dispatch_payload}]
set_output_delay {*}$outside -max 840 [get_ports {issue_ready issue_hold wakeup_valid wakeup_tag}]

# own result bus, to the spine registers and the peers' bypass select
set_output_delay {*}$outside -max 1000 [get_ports {result_valid result_tag result_data result_parity}]

# interlock: own pending tags out, the peers' in
set_output_delay {*}$outside -max 800 [get_ports {pending_r_valid pending_r_tag pending_p_valid pending_p_tag}]
set_input_delay  {*}$outside -max 700 [get_ports {peer_pending_r_valid peer_pending_r_tag peer_pending_p_valid peer_pending_p_tag}]

# peers' result tags for the bypass select, and their spine registers
set_input_delay  {*}$outside -max 650 [get_ports {peer_result_valid peer_result_tag}]
set_input_delay  {*}$outside -max 450 [get_ports {spine_valid spine_tag}]
set_input_delay  {*}$outside -max 280 [get_ports {spine_data spine_parity}]

# load buses from the top's load registers, and the unregistered load tags
set_input_delay  {*}$outside -max 480 [get_ports {load_valid load_tag}]
set_input_delay  {*}$outside -max 300 [get_ports {load_data load_parity}]
set_input_delay  {*}$outside -max 930 [get_ports {load_next_valid load_next_tag}]

# register block and reset, from top registers
set_input_delay  {*}$outside -max 700 [get_ports {rst_n}]
set_input_delay  {*}$outside -max 520 [get_ports {cluster_enable debug_valid debug_tag parity_inject}]
set_output_delay {*}$outside -max 800 [get_ports {debug_done debug_data debug_parity_error parity_error_valid parity_error_tag}]

# scan ports, half the period as at the top
set_input_delay  {*}$outside -max 625 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out}]

# hold: the top's earliest arrivals, and no credit at the outputs. The
# spine copies sit beside their pins, so the cluster takes a spine bus 45 ps
# ahead of its clock and pads the short write-through itself, rather than
# the top padding the net that also feeds the bypass into the ALU.
set_input_delay  {*}$outside -min 25  [get_ports {issue_valid issue_index}]
set_input_delay  {*}$outside -min 35  [get_ports {dispatch_valid dispatch_index dispatch_payload}]
set_input_delay  {*}$outside -min 60  [get_ports {peer_pending_r_valid peer_pending_r_tag peer_pending_p_valid peer_pending_p_tag}]
set_input_delay  {*}$outside -min 60  [get_ports {peer_result_valid peer_result_tag}]
set_input_delay  {*}$outside -min -45 [get_ports {spine_valid spine_tag}]
set_input_delay  {*}$outside -min -45 [get_ports {spine_data spine_parity}]
set_input_delay  {*}$outside -min 50  [get_ports {load_valid load_tag}]
set_input_delay  {*}$outside -min 35  [get_ports {load_data load_parity}]
set_input_delay  {*}$outside -min 40  [get_ports {load_next_valid load_next_tag}]
set_input_delay  {*}$outside -min 100 [get_ports {rst_n}]
set_input_delay  {*}$outside -min 35  [get_ports {cluster_enable debug_valid debug_tag parity_inject}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -min 0   [all_outputs]
