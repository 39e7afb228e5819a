# ----------------------------------------------------------------------------
# boundary_no_min.sdc
# Cluster budgets with an input group lacking its -min
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 760 [get_ports {issue_valid issue_index}]
set_input_delay  {*}$outside -max 860 [get_ports {dispatch_valid dispatch_index dispatch_payload}]
set_input_delay  {*}$outside -min 35  [get_ports {dispatch_valid dispatch_index dispatch_payload}]
