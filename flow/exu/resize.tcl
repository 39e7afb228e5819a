# ----------------------------------------------------------------------------
# resize.tcl
# exu scan enable released for repair_design
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, which would keep
# repair_design off its net. The case analysis is dropped for this stage,
# and again where the clock tree stage reads the constraints (clock.tcl).
unset_case_analysis [get_ports scan_en]
