# ----------------------------------------------------------------------------
# exu.scan_shift.sdc
# exu scan shift constraints, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# scan_en is timed in this mode from its port to the SE pin of every scan
# flop and clock gate, at the top and through the clusters' timing views, for
# the shift paths and for the functional paths that the capture cycle takes,
# so no case analysis holds it.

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
# Port budgets, half the shift period on every port
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# the AXI4-Lite slave, its reset and scan chain 26 on axi_clk, the rest on clk
set axi_inputs  [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wdata s_axi_wstrb
                            s_axi_bready s_axi_arvalid s_axi_araddr s_axi_arprot s_axi_rready scan_in[26]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
                            s_axi_rdata s_axi_rresp scan_out[26]}]
set core_inputs  {}
set core_outputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $axi_inputs} { lappend core_inputs $port }
}
foreach port [all_outputs] {
    if {$port ni $axi_outputs} { lappend core_outputs $port }
}

set_input_delay  {*}$core -max 5000 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_input_delay  {*}$axi  -max 5000 $axi_inputs
set_output_delay {*}$axi  -max 5000 $axi_outputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$axi  -min 0    $axi_inputs
set_output_delay {*}$axi  -min 0    $axi_outputs
