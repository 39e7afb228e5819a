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
# Mode
# ============================================================================
# Functional operation holds scan_en low, as the top's functional constraints
# do. scan_en is timed in scan_shift, against its budget there. The cluster's
# timing views are written from these constraints without this line
# (Makefile, VIEW_SDC), so that they carry the scan_en pin's setup and hold
# values into the top's scan_shift timing.
set_case_analysis 0 [get_ports scan_en]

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

# Each port's latest and earliest arrival at SS and FF, measured on the top
# through the linked clusters, and set between the top's arrival and what
# the cluster takes (specification, cluster port budgets). Where the cluster
# alone times a port more leniently than the linked hierarchy, the budget
# carries an allowance of that difference: a setup allowance added to the
# latest arrival, or a hold allowance taken from the earliest, written as
# [expr {budget +/- allowance}].

# scheduler: issue and payload write, ready, hold and wakeup
set_input_delay  {*}$outside -max 860 [get_ports {issue_valid}]
set_input_delay  {*}$outside -max 790 [get_ports {issue_index}]
set_input_delay  {*}$outside -max 850 [get_ports {dispatch_valid}]
set_input_delay  {*}$outside -max 880 [get_ports {dispatch_index}]
set_input_delay  {*}$outside -max 925 [get_ports {dispatch_payload}]
set_output_delay {*}$outside -max 850 [get_ports {issue_ready}]
set_output_delay {*}$outside -max 965 [get_ports {issue_hold}]
set_output_delay {*}$outside -max 920 [get_ports {wakeup_valid}]
set_output_delay {*}$outside -max 970 [get_ports {wakeup_tag}]

# own result bus, to the spine registers and the peers' bypass select
set_output_delay {*}$outside -max 1000 [get_ports {result_valid result_tag result_data result_parity}]

# interlock: own pending tags out, the peers' in
set_output_delay {*}$outside -max 920 [get_ports {pending_r_valid pending_r_tag pending_p_valid pending_p_tag}]
set_input_delay  {*}$outside -max 700 [get_ports {peer_pending_r_valid peer_pending_r_tag peer_pending_p_valid peer_pending_p_tag}]

# peers' result tags for the bypass select, and their spine registers
set_input_delay  {*}$outside -max 720 [get_ports {peer_result_valid}]
set_input_delay  {*}$outside -max 720 [get_ports {peer_result_tag}]
set_input_delay  {*}$outside -max 450 [get_ports {spine_valid}]
set_input_delay  {*}$outside -max [expr {450 + 10}] [get_ports {spine_tag}]
set_input_delay  {*}$outside -max 280 [get_ports {spine_data spine_parity}]

# load buses from the top's load registers, and the unregistered load tags
set_input_delay  {*}$outside -max 480 [get_ports {load_valid}]
set_input_delay  {*}$outside -max 480 [get_ports {load_tag}]
set_input_delay  {*}$outside -max 300 [get_ports {load_data}]
set_input_delay  {*}$outside -max 480 [get_ports {load_parity}]
set_input_delay  {*}$outside -max 955 [get_ports {load_next_valid}]
set_input_delay  {*}$outside -max [expr {955 + 10}] [get_ports {load_next_tag}]

# register block and reset, from top registers
set_input_delay  {*}$outside -max 700 [get_ports {rst_n}]
set_input_delay  {*}$outside -max 520 [get_ports {cluster_enable}]
set_input_delay  {*}$outside -max 520 [get_ports {debug_valid}]
set_input_delay  {*}$outside -max 520 [get_ports {debug_tag}]
set_input_delay  {*}$outside -max 520 [get_ports {parity_inject}]
set_output_delay {*}$outside -max 800 [get_ports {debug_done debug_data debug_parity_error parity_error_valid parity_error_tag}]

# scan ports, half the period as at the top. scan_en's delays count only
# where its case analysis is dropped: in the flow, which buffers and times
# its net from them, and in the timing views, whose setup and hold values do
# not depend on them.
set_input_delay  {*}$outside -max 625 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out}]

# hold: the top's earliest arrivals, less the hold allowance, and no credit
# at the outputs. A spine copy sits beside its pins, so the cluster takes the
# spine buses ahead of its clock and pads the short write-through itself,
# rather than the top padding the net that also feeds the bypass into the ALU.
set_input_delay  {*}$outside -min [expr {50 - 40}] [get_ports {issue_valid}]
set_input_delay  {*}$outside -min [expr {50 - 30}] [get_ports {issue_index}]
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
