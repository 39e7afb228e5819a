# ----------------------------------------------------------------------------
# port_slack.tcl
# Worst slack of each exu_cluster port alone, one corner a session
# ----------------------------------------------------------------------------

# A measurement for the cluster port budgets, with no verdict: for each input
# port (bus) the worst slack of the paths from it, for each output the worst
# slack of the paths to it, at SS for setup and at FF for hold, on a cluster
# sign-off run's database and extraction, under the constraints named.
#   PORT_SLACK_RUN   the cluster's sign-off folder (build/signoff/exu_cluster)
#   PORT_SLACK_SDC   the constraints to time against
#   PORT_SLACK_CORNER SS or FF
# openroad -no_init -no_splash -exit scripts/port_slack.tcl
# The Liberty list is the one that the sign-off run's timing session read.

proc fail {message} { puts "FAIL port slack: $message"; exit 1 }
foreach name {PORT_SLACK_RUN PORT_SLACK_SDC PORT_SLACK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run    $::env(PORT_SLACK_RUN)
set corner $::env(PORT_SLACK_CORNER)
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set session [file join $run timing func $corner sta.tcl]
foreach file [list $session $run/layout/final.odb $run/parasitics/$corner.spef $::env(PORT_SLACK_SDC)] {
    if {![file readable $file]} { fail "no $file" }
}
source [file join [file dirname [info script]] signoff_libs.tcl]
set libs [signoff_libs $session]

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)

set side [expr {$corner eq "SS" ? "max" : "min"}]
set bases {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} base
    if {$base ni {clk} && $base ni $bases} { lappend bases $base }
}
if {[llength $bases] < 40} { fail "only [llength $bases] ports" }
puts "port slack, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], constraints $::env(PORT_SLACK_SDC)"
foreach base [lsort $bases] {
    set ports {}
    foreach port [get_ports -quiet ${base}*] {
        if {[regexp "^[string map {[ \\[ ] \\]} $base](\\\[\\d+\\\])?\$" [get_full_name $port]]} { lappend ports $port }
    }
    set direction [get_property [lindex $ports 0] direction]
    if {$direction ni {input output}} continue
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $side $from $ports -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts [format "%-6s %-22s %9s" $direction $base "unconstrained"]
        continue
    }
    puts [format "%-6s %-22s %9.1f" $direction $base [get_property [lindex $paths 0] slack]]
}
