# ----------------------------------------------------------------------------
# report.tcl
# exu slow-corner timing, clock latencies and cluster pin arrivals
# ----------------------------------------------------------------------------

# Runs through ORFS's 'make run' on REPORT_ODB in RESULTS_DIR, with the slow
# corner alone loaded, as sign-off times one corner a session. The SDC is
# read from the repository, because the flow's copies drop what matched
# nothing.

source $::env(PLATFORM_TCL)
foreach liberty $::env(SLOW_LIB_FILES) {
    read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
set stage [string index $::env(REPORT_ODB) 0]

# ============================================================================
# Parasitics
# ============================================================================
# Placement and the tree take the flow's estimates, global routing its
# routes, and a routed database is extracted. The SDC is read once more
# after that, as at_mean_arrival picks its reference register by latency.
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
if {$stage >= 5 && [string match 5_1_* $::env(REPORT_ODB)]} {
    set parasitics "global route"
    estimate_parasitics -global_routing
} elseif {$stage >= 5} {
    set parasitics "extracted"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    set parasitics "placement estimate"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(BLOCK_SDC)

set report [file join $::env(REPORTS_DIR) timing_[file rootname $::env(REPORT_ODB)].txt]
set handle [open $report w]

proc say {line} {
    global handle
    puts $line
    puts $handle $line
}

# ============================================================================
# Totals
# ============================================================================
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -unique_paths_to_endpoint]]
say [format "TIMING %s slow, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst hold %.1f ps" \
    $::env(REPORT_ODB) $parasitics [expr {$wns * 1e12}] [expr {$tns * 1e12}] $failing [expr {$whs * 1e12}]]

# ============================================================================
# Worst path per group
# ============================================================================
# Groups follow the top's data flow: cluster pins by their port name, top
# ports by theirs. The cluster's Liberty has setup checks, so all_registers
# counts its pins as register inputs, and top registers are taken by cell
# name instead.
set registers       [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set register_inputs [get_pins -quiet -of_objects $registers -filter "name == D"]
set clusters        [get_cells -quiet -filter "ref_name == $::env(CLUSTER_MACRO)" *]

proc cluster_pins {pattern} {
    global clusters
    return [get_pins -quiet -of_objects $clusters -filter "name =~ $pattern"]
}

set groups [list \
    "load ports to load registers"   [list -from [get_ports {load_data* load_offset* load_size* load_signed* load_valid* load_tag*}] -to $register_inputs] \
    "load tags to cluster selects"   [list -through [cluster_pins load_next_*]] \
    "load registers to clusters"     [list -through [concat [cluster_pins load_valid*] [cluster_pins load_tag*] [cluster_pins load_data*] [cluster_pins load_parity*]]] \
    "pending tags to peer interlock" [list -through [cluster_pins peer_pending_*]] \
    "result tags to peer selects"    [list -through [cluster_pins peer_result_*]] \
    "results to spine registers"     [list -through [cluster_pins result_*] -to $register_inputs] \
    "spine registers to clusters"    [list -through [cluster_pins spine_*]] \
    "spine registers to result ports" [list -to [get_ports result_*]] \
    "scheduler ports to clusters"    [list -from [get_ports {issue_valid* issue_index* dispatch_*}]] \
    "clusters to scheduler ports"    [list -to [get_ports {issue_ready* issue_hold* wakeup_*}]] \
    "register block to clusters"     [list -through [concat [cluster_pins cluster_enable] [cluster_pins debug_valid] [cluster_pins debug_tag*] [cluster_pins parity_inject]]] \
    "clusters to register block"     [list -through [concat [cluster_pins debug_done] [cluster_pins debug_data*] [cluster_pins debug_parity_error] [cluster_pins parity_error_*]]] \
    "core reset"                     [list -through [cluster_pins rst_n]] \
    "scan chains through clusters"   [list -through [concat [cluster_pins scan_in*] [cluster_pins scan_out*]]] \
    "AXI ports"                      [list -through [get_ports s_axi_*]] \
]

say ""
say [format "%-34s %10s  %s" group "slack ps" "worst endpoint"]
foreach {name options} $groups {
    if {[lsearch -exact $options {}] >= 0} {
        error "report: group '$name' matches no pin"
    }
    # One path comes back per clock group, and the worst counts.
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {![llength $paths]} {
        error "report: group '$name' has no timed path"
    }
    set path [lindex [lsort -real -index 0 [lmap candidate $paths {
        list [get_property $candidate slack] $candidate
    }]] 0 1]
    say [format "%-34s %10.1f  %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# ============================================================================
# Clock latencies
# ============================================================================
# Mean of early and late, as the port budgets count them. The cluster's
# registers lie its own insertion (from its Liberty view) behind its pin.
source $::env(BLOCK_FLOW_DIR)/insertion.tcl

proc instance_of {pin} {
    regexp {^(.*)/[^/]*$} [get_full_name $pin] -> instance
    return $instance
}

proc clock_pin_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
        error "report: [get_full_name $pin] has no clk arrival"
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
}

say ""
set references {}
foreach pin [get_pins -of_objects $clusters -filter "name == clk"] {
    set arrival [expr {$stage >= 4 ? [clock_pin_arrival $pin] : 0.0}]
    set range [cluster_insertion $::env(CLUSTER_LIB_SLOW) [get_property $pin slew_max_rise]]
    set inside [expr {[llength $range] ? ([lindex $range 0] + [lindex $range 1]) / 2 : 0.0}]
    dict set references [instance_of $pin] [expr {$arrival + $inside}]
    say [format "CLOCK %-28s pin %6.1f ps, slew %5.1f ps, registers %6.1f ps" [get_full_name $pin] $arrival \
        [get_property $pin slew_max_rise] [expr {$arrival + $inside}]]
}
foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] - latencies means
    if {![dict size $means]} {
        say "CLOCK $clock top registers ideal"
        continue
    }
    set values [lmap {pin corners} $latencies {sta::time_sta_ui [lindex [dict values $corners] 0]}]
    say [format "CLOCK %-28s top registers %d, mean %6.1f ps, %6.1f to %6.1f ps" $clock [llength $values] \
        [sta::time_sta_ui [lindex [dict values $means] 0]] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ============================================================================
# Arrivals at cluster inputs
# ============================================================================
# Each cluster input group's budget is its input delay in the cluster's
# constraints, counted from the cluster's own registers. The arrival here is
# the latest at any pin of the group, less that cluster's register clock.
set cluster_sdc [file join [file dirname $::env(BLOCK_SDC)] $::env(CLUSTER_MACRO).func.sdc]
set sdc_handle [open $cluster_sdc]
set budgets {}
foreach line [split [read $sdc_handle] "\n"] {
    # A delay is a number or [expr {BUDGET + ALLOWANCE}]; the budget is kept.
    if {[regexp {^\s*set_input_delay\s+\S+\s+-max\s+(?:\[expr \{)?([0-9.]+)(?: \+ [0-9.]+\}\])?\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> budget names]} {
        lappend budgets [list $names $budget]
    } elseif {[regexp {^\s*set_input_delay\s+\S+\s+-max\s} $line]} {
        error "report: unparsed input budget in $cluster_sdc: $line"
    }
}
close $sdc_handle
if {![llength $budgets]} {
    error "report: no input budgets read from $cluster_sdc"
}

say ""
say [format "%-28s %8s %8s %8s  %s" "cluster input group" budget arrival over "worst pin"]
set arrivals_file [file rootname $report].arrivals
close [open $arrivals_file w]
foreach entry $budgets {
    lassign $entry names budget
    set worst ""
    foreach base $names {
        foreach pin [get_pins -quiet -of_objects $clusters -filter "name =~ $base*"] {
            if {[get_name $pin] ne $base && ![string match "$base\\\[*" [get_name $pin]]} {
                continue
            }
            set late {}
            foreach property {arrival_max_rise arrival_max_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    lappend late $value
                }
            }
            if {![llength $late]} {
                continue
            }
            set arrival [expr {[tcl::mathfunc::max {*}$late] - [dict get $references [instance_of $pin]]}]
            if {$worst eq "" || $arrival > [lindex $worst 0]} {
                set worst [list $arrival $pin]
            }
        }
    }
    if {$worst eq ""} {
        error "report: cluster input group '$names' has no arrival"
    }
    lassign $worst arrival pin
    say [format "%-28s %8.1f %8.1f %8.1f  %s" [lindex $names 0] $budget $arrival [expr {$arrival - $budget}] [get_full_name $pin]]
    report_checks -through $pin -path_delay max -fields {input_pins fanout cap slew} -digits 1 >> $arrivals_file
}

# ============================================================================
# Cluster power
# ============================================================================
# The cluster's timing view carries no power, so the top's own report gives
# each cluster instance what its Liberty holds. Default activities, slow
# corner.
if {$stage >= 6} {
    report_power -instances $clusters -digits 4 > [file rootname $report].power
    report_power -digits 4 >> [file rootname $report].power
}

# ============================================================================
# Worst paths in full
# ============================================================================
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > [file rootname $report].paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> [file rootname $report].paths
puts "Reports in $report, [file rootname $report].paths and [file rootname $report].arrivals"
