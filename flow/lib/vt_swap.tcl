# ----------------------------------------------------------------------------
# vt_swap.tcl
# Setup by Vt swap on the routed database
# ----------------------------------------------------------------------------

# Runs as POST_DETAIL_ROUTE_TCL on the routed design of either level. Cells
# on paths within a margin of the extracted timing are swapped to SLVT,
# which keeps their footprint and pins, so no wire moves and the router's
# result stands. Cluster run 10 chose its swaps on the global-route
# estimate, which its sign-off extraction found 20 ps optimistic at the
# output ports.

# ============================================================================
# Choice on extracted wiring
# ============================================================================
# Extraction reorders the routed wires of the database it runs in, and the
# streamed GDS of such a run lacked three M2 shapes, so the swaps are chosen
# by vt_swap_select.tcl in a session of its own on a copy of this database.
set copy  5_2_route_eco.odb
set swaps $::env(RESULTS_DIR)/5_2_route_eco_swaps.tcl
write_db $::env(RESULTS_DIR)/$copy
file delete -force $swaps
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec env ECO_ODB=$copy ECO_SWAPS=$swaps $openroad -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_LIB_DIR)/vt_swap_select.tcl >@ stdout 2>@ stderr
if {![file readable $swaps]} {
    error "ECO: vt_swap_select.tcl wrote no swap list"
}
file delete $::env(RESULTS_DIR)/$copy

# ============================================================================
# Swaps
# ============================================================================
source $swaps
utl::info FLW 936 "ECO: [llength [split [string trim [exec cat $swaps]] \n]] cells swapped to SLVT"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
