# ----------------------------------------------------------------------------
# boundary_unread.sdc
# Bad input for scripts/boundary_budgets.tcl: a delay line it does not parse
# ----------------------------------------------------------------------------
# The port list has no braces, a form that the check does not read; it must
# fail rather than drop the port's budget.
set_input_delay  {*}$outside -max 860 [get_ports {issue_valid}]
set_input_delay  {*}$outside -max 450 [get_ports spine_tag]
