# ----------------------------------------------------------------------------
# boundary_scan_en_half_period.sdc
# Bad input for scripts/boundary_budgets.tcl: scan_en with half the shift period
# ----------------------------------------------------------------------------
# The cluster's scan shift constraints with scan_en at 5000 ps, the half
# period that the top's port already takes, so that the top's wiring has no
# time left. The check must fail on the scan_en group at SS.

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# scan_en is timed in this mode from the cluster pin to the SE pin of every
# scan flop and clock gate, both for the shift paths and for the functional
# paths that the capture cycle takes, so no case analysis holds it.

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
# Port budgets, half the shift period on every port
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]

# scan_en at the top's own port budget
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en}]

# hold: the top's earliest arrivals, which its wiring sets in every mode,
# as in the functional constraints
set_input_delay  {*}$outside -min [expr {50 - 40}] [get_ports {issue_valid}]
set_input_delay  {*}$outside -min [expr {35 - 15}] [get_ports {issue_index}]
set_input_delay  {*}$outside -min [expr {75 - 45}] [get_ports {dispatch_valid}]
set_input_delay  {*}$outside -min [expr {70 - 40}] [get_ports {dispatch_index}]
set_input_delay  {*}$outside -min [expr {65 - 25}] [get_ports {dispatch_payload}]
set_input_delay  {*}$outside -min 60  [get_ports {peer_pending_r_valid peer_pending_r_tag peer_pending_p_valid peer_pending_p_tag}]
set_input_delay  {*}$outside -min 60  [get_ports {peer_result_valid}]
set_input_delay  {*}$outside -min [expr {60 - 5}] [get_ports {peer_result_tag}]
set_input_delay  {*}$outside -min [expr {0 - 35}] [get_ports {spine_valid}]
set_input_delay  {*}$outside -min [expr {-18 - 45}] [get_ports {spine_tag}]
set_input_delay  {*}$outside -min [expr {-22 - 30}] [get_ports {spine_data spine_parity}]
set_input_delay  {*}$outside -min [expr {40 - 35}] [get_ports {load_valid}]
set_input_delay  {*}$outside -min 20  [get_ports {load_tag}]
set_input_delay  {*}$outside -min [expr {15 - 20}] [get_ports {load_data}]
set_input_delay  {*}$outside -min [expr {15 - 30}] [get_ports {load_parity}]
set_input_delay  {*}$outside -min [expr {45 - 25}] [get_ports {load_next_valid}]
set_input_delay  {*}$outside -min [expr {40 - 30}] [get_ports {load_next_tag}]
set_input_delay  {*}$outside -min [expr {60 - 25}] [get_ports {rst_n}]
set_input_delay  {*}$outside -min [expr {55 - 25}] [get_ports {cluster_enable}]
set_input_delay  {*}$outside -min [expr {20 - 20}] [get_ports {debug_valid}]
set_input_delay  {*}$outside -min [expr {40 - 20}] [get_ports {debug_tag}]
set_input_delay  {*}$outside -min 35  [get_ports {parity_inject}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -min 0   [all_outputs]
