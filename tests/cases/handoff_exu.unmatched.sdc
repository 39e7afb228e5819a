# ----------------------------------------------------------------------------
# handoff_exu.unmatched.sdc
# Top constraints with a port name that matches nothing
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]

# The bad input: issue_index misspelt, as a stale budget after a port rename
set_input_delay -clock clk -max 500 [get_ports {issue_indx}]
