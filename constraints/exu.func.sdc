# ----------------------------------------------------------------------------
# exu.func.sdc
# exu functional mode constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Both clocks share the waveform origin, so every crossing is timed as a
# synchronous single-cycle path.
create_clock -name clk     -period 1250 -waveform {0 625}  [get_ports clk]
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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

# The payload macros lie inside the cluster views and take their 10% derate
# in the cluster's own constraints.

# ============================================================================
# Mode
# ============================================================================
# Functional operation holds scan_en low. scan_en itself, the shift paths
# and the clock gates' test enables are timed in scan_shift, at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port budgets against the mean register clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# scheduler: issue and payload write in, ready, hold and wakeup out
set scheduler_inputs  [get_ports {issue_valid issue_index dispatch_valid dispatch_index dispatch_payload}]
set scheduler_outputs [get_ports {issue_ready issue_hold wakeup_valid wakeup_tag}]
set_input_delay  {*}$core -max 500 $scheduler_inputs
set_output_delay {*}$core -max 560 $scheduler_outputs

# load-store unit: load return
set load_inputs [get_ports {load_valid load_tag load_data load_offset load_size load_signed}]
set_input_delay  {*}$core -max 625 $load_inputs

# reorder buffer: results
set result_outputs [get_ports {result_valid result_tag result_data}]
set_output_delay {*}$core -max 560 $result_outputs

# core reset and scan on clk (chains 0 to 25)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat rst_n scan_en $core_scan_in]]
set core_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core -max 625 $core_inputs
set_output_delay {*}$core -max 625 $core_outputs

# AXI4-Lite register slave and its reset on axi_clk
set axi_inputs  [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wdata s_axi_wstrb
                            s_axi_bready s_axi_arvalid s_axi_araddr s_axi_arprot s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
                            s_axi_rdata s_axi_rresp}]
set_input_delay  {*}$axi -max 1250 $axi_inputs
set_output_delay {*}$axi -max 1250 $axi_outputs

# scan chain 26 runs on axi_clk
set_input_delay  {*}$axi -max 625 [get_ports {scan_in[26]}]
set_output_delay {*}$axi -max 625 [get_ports {scan_out[26]}]

# hold: no credit from outside
set_input_delay  {*}$core -min 0 [concat $scheduler_inputs $load_inputs $core_inputs]
set_output_delay {*}$core -min 0 [concat $scheduler_outputs $result_outputs $core_outputs]
set_input_delay  {*}$axi  -min 0 [concat $axi_inputs [get_ports {scan_in[26]}]]
set_output_delay {*}$axi  -min 0 [concat $axi_outputs [get_ports {scan_out[26]}]]
