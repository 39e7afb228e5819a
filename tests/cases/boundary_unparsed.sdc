# ----------------------------------------------------------------------------
# boundary_unparsed.sdc
# Bad input for scripts/boundary_budgets.tcl: a budget it cannot read
# ----------------------------------------------------------------------------
# The first line is in a form the check reads; the second gives its allowance
# the wrong way, and the check must fail rather than skip the port.
set_input_delay  {*}$outside -max 860 [get_ports {issue_valid}]
set_input_delay  {*}$outside -max [expr {450 - 10}] [get_ports {spine_tag}]
