# ----------------------------------------------------------------------------
# boundary_budgets.tcl
# Cluster port arrivals through the linked hierarchy
# ----------------------------------------------------------------------------

# Run by sta from scripts/hierarchy.mk on the flat session of flat_timing.tcl,
# once for each mode and corner, with both levels' constraints of that mode.
# Every time is counted from the clock arrival at the cluster's reference
# register, the one the cluster's constraints take through at_mean_arrival:
# its late arrival for setup, its early arrival for hold. A group holds its
# budget when the top's arrival lies within it and the cluster takes the
# budget itself: at SS the latest arrival is at most the -max delay and the
# latest that the cluster takes at least that, at FF the earliest arrival is
# at least the -min delay and the earliest that the cluster takes at most.
#
# func counts every group but the scan ports, since both levels' func
# constraints hold scan_en at 0. scan_shift counts the groups with a -max
# delay of their own, scan_en's, from the cluster pin to every SE pin.

set flat_procedures_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset flat_procedures_only
set check "boundary budgets"

require_files {FLAT_TOP_NETLIST FLAT_CLUSTER_NETLIST FLAT_TOP_SPEF FLAT_CLUSTER_SPEF FLAT_MODE FLAT_CORNER FLAT_REPORTS}
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set check   "boundary budgets $mode $corner"
if {$mode ni {func scan_shift}} { fail "mode $mode is neither func nor scan_shift" }
set side    [expr {$corner eq "SS" ? "max" : "min"}]
set cluster_sdc [file join $repository constraints exu_cluster.$mode.sdc]
if {[info exists ::env(BOUNDARY_CLUSTER_SDC)] && $::env(BOUNDARY_CLUSTER_SDC) ne ""} {
    set cluster_sdc $::env(BOUNDARY_CLUSTER_SDC)
}
set top_sdc [file join $repository constraints exu.$mode.sdc]
set scan_ports {scan_en scan_in scan_out}

# ============================================================================
# Budgets of the cluster's constraints
# ============================================================================
# {kind names latest earliest counted}: each group of the mode's -max input
# or output delays, with the -min input delay given to its ports. A delay
# is a number of ps or [expr {BUDGET + ALLOWANCE}] (-max) or
# [expr {BUDGET - ALLOWANCE}] (-min): the budget is the first term, and the
# allowance is what the cluster alone takes beyond it. In scan_shift a -max
# delay on all inputs or all outputs is the half period that the top's
# ports take as well, so it splits nothing between the levels and is no
# group. Every other delay line fails the check.
if {![file readable $cluster_sdc]} { fail "no cluster constraints $cluster_sdc" }
set handle [open $cluster_sdc]
set text [read $handle]
close $handle
set number {(-?[0-9.]+|\[expr \{-?[0-9.]+ [-+] [0-9.]+\}\])}
set pattern [string map [list NUMBER $number] \
    {^\s*set_(input|output)_delay\s+\S+\s+-(min|max)\s+NUMBER\s+\[get_ports\s+\{([^\}]*)\}\]\s*$}]
set general {^\s*set_(input|output)_delay\s+\S+\s+-max\s+[0-9.]+\s+\[(all_inputs -no_clocks|all_outputs)\]\s*$}
proc budget_of {value side} {
    if {[string is double -strict $value]} { return $value }
    regexp {^\[expr \{(-?[0-9.]+) ([-+]) ([0-9.]+)\}\]$} $value -> budget sign allowance
    if {($side eq "max") != ($sign eq "+")} { fail "allowance $value goes the wrong way for -$side" }
    return $budget
}
set earliest {}
set latest {}
set shared 0
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
    if {[regexp {^\s*set_output_delay\s+\S+\s+-min\s+0\s+\[all_outputs\]\s*$} $line]} continue
    if {$mode eq "scan_shift" && [regexp $general $line]} { incr shared; continue }
    if {![regexp $pattern $line -> kind limit delay names]} {
        fail "unparsed delay line in $cluster_sdc: $line"
    }
    set budget [budget_of $delay $limit]
    if {$limit eq "min"} {
        if {$kind ne "input"} { fail "output -min other than 0 on all outputs: $line" }
        foreach name $names { dict set earliest $name $budget }
    } else {
        lappend latest [list $kind $names $budget]
    }
}
set budgets {}
foreach entry $latest {
    lassign $entry kind names delay
    set minimum 0.0
    if {$kind eq "input"} {
        set minimums {}
        foreach name $names {
            if {![dict exists $earliest $name]} {
                fail "input group {$names} has no -min delay of its own in $cluster_sdc"
            }
            lappend minimums [dict get $earliest $name]
        }
        set minimums [lsort -unique -real $minimums]
        if {[llength $minimums] > 1} { fail "input group {$names} has -min delays [join $minimums {, }] in $cluster_sdc" }
        set minimum [lindex $minimums 0]
    }
    set scan [llength [lmap name $names { if {$name ni $scan_ports} continue; set name }]]
    set counted [expr {$mode eq "scan_shift" || !$scan}]
    lappend budgets [list $kind $names $delay $minimum $counted]
}
set counted_groups [lmap entry $budgets { if {![lindex $entry 4]} continue; lindex $entry 1 0 }]
if {$mode eq "func" && [llength $counted_groups] < 10} {
    fail "only [llength $counted_groups] port budgets read from $cluster_sdc"
}
if {$mode eq "scan_shift" && "scan_en" ni [concat {*}[lmap entry $budgets { lindex $entry 1 }]]} {
    fail "scan_en has no -max delay of its own in $cluster_sdc"
}
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)\s} $text -> period]} {
    fail "no clock period in $cluster_sdc"
}

set clusters [open_flat_session $corner $top_sdc]

# ============================================================================
# Reference registers
# ============================================================================
# The register of each instance whose mean clock arrival is nearest the
# instance's mean, as at_mean_arrival picks it inside the cluster.
proc reference_times {cluster} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string first "$cluster/" $name] != 0} continue
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found clk]} continue
        lappend pins [list [lindex [dict values [dict get $found clk]] 0] $pin]
    }
    if {[llength $pins] < 1000} { fail "$cluster has [llength $pins] clocked registers" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 0}]] / [llength $pins]}]
    set best [lindex [lsort -real -index 0 [lmap entry $pins {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]
    set vertex [lindex [$best vertices] 0]
    set times {}
    foreach limit {min max} {
        set values [dict values [::clock_arrival::edges $vertex rise $limit]]
        if {![llength $values]} { fail "no $limit clock arrival at [get_full_name $best]" }
        dict set times $limit [sta::time_sta_ui [tcl::mathfunc::$limit {*}$values]]
    }
    dict set times mean [sta::time_sta_ui $mean]
    dict set times pin [get_full_name $best]
    return $times
}

sta::worst_slack_cmd max
set references {}
foreach cluster $clusters {
    dict set references $cluster [reference_times $cluster]
}

# ============================================================================
# Pin times
# ============================================================================
# A cluster port is a hierarchical pin and has no timing of its own, so the
# leaf pins of its net inside the instance stand for it: the loads of an
# input, the driver of an output. The latest (setup) or earliest (hold)
# arrival over both edges, and the slack of that edge. Properties come in
# the session's units (ps).
proc leaf_pins {pin kind} {
    set cluster [instance_of $pin]
    set direction [expr {$kind eq "input" ? "input" : "output"}]
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set leaf [$pins next]
        if {![$leaf is_leaf]} continue
        if {[string first "$cluster/" [get_full_name $leaf]] != 0} continue
        if {[get_property $leaf direction] ne $direction} continue
        lappend found $leaf
    }
    $pins finish
    return $found
}

proc pin_time {pin side} {
    set best {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack   [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack]} continue
        if {abs($arrival) > 1e6 || abs($slack) > 1e6} continue
        if {$best eq "" ||
            ($side eq "max" && $arrival > [lindex $best 0]) || ($side eq "min" && $arrival < [lindex $best 0])} {
            set best [list $arrival $slack $edge]
        }
    }
    return $best
}

proc instance_of {pin} {
    regexp {^(.*)/[^/]*$} [get_full_name $pin] -> instance
    return $instance
}

proc cluster_of {pin} {
    if {![regexp {^(g_cluster\[\d\]\.u_cluster)/} [get_full_name $pin] -> cluster]} {
        fail "[get_full_name $pin] is in no cluster"
    }
    return $cluster
}

# ============================================================================
# Path anatomy
# ============================================================================
# The top's part of a path, up to the cluster pin: the launch, each cell
# with its kind, and the wire before each cell.
proc cell_kind {instance reference} {
    set name [get_name $instance]
    if {[regexp {^hold} $name]} { return "hold buffer" }
    if {[regexp {^(BUF|INV|HB)} $reference]} { return repeater }
    if {[regexp {^(SDF|DFF|ASYNC)} $reference]} { return register }
    return logic
}

proc anatomy {path stop reference} {
    set lines {}
    set previous ""
    set sums [dict create wire 0.0 repeater 0.0 "hold buffer" 0.0 logic 0.0 register 0.0]
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous eq ""} {
            lappend lines [format "    %-16s %8s %8.1f  %s" launch "" [expr {$time - $reference}] $name]
        } elseif {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
            dict set sums wire [expr {[dict get $sums wire] + $time - $previous}]
        } else {
            set instance [get_cells -quiet -of_objects $pin]
            if {$instance ne ""} {
                set kind [cell_kind $instance [get_property $instance ref_name]]
                dict set sums $kind [expr {[dict get $sums $kind] + $time - $previous}]
                lappend lines [format "    %-16s %8.1f %8.1f  %s (%s)" $kind [expr {$time - $previous}] \
                                   [expr {$time - $reference}] $name [get_property $instance ref_name]]
            }
        }
        set previous $time
        if {$name eq $stop} break
    }
    lappend lines [format "    %-16s %8.1f" "wire, total" [dict get $sums wire]]
    return [list $lines $sums]
}

# ============================================================================
# Groups
# ============================================================================
set where  [file join $::env(FLAT_REPORTS) boundary_${mode}_$corner.txt]
set report [open $where w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "cluster port times through the hierarchy, mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
say "constraints $top_sdc, $cluster_sdc"
say "top SPEF $::env(FLAT_TOP_SPEF), cluster SPEF $::env(FLAT_CLUSTER_SPEF)"
say ""
dict for {cluster times} $references {
    say [format "reference %-22s mean %6.1f ps, early %6.1f ps, late %6.1f ps  %s" $cluster \
        [dict get $times mean] [dict get $times min] [dict get $times max] [dict get $times pin]]
}
say ""
if {$side eq "max"} {
    say "Inputs: the top's latest arrival against the budget, and the latest the cluster takes (arrival + slack)."
    say "Outputs: the time the cluster drives its pin, and the latest the top takes; the budget is $period less the delay."
} else {
    say "The top's earliest arrival at a cluster input and the earliest the cluster takes (arrival - slack)."
}
say ""
say [format "%-22s %-6s %8s %9s %9s %9s  %-6s %s" group kind budget arrival taken margin "" "worst pin"]

set anatomies {}
set misses {}
set uncounted {}
foreach entry $budgets {
    lassign $entry kind names delay minimum counted
    set budget [expr {$kind eq "input" ? $delay : $period - $delay}]
    if {$side eq "min"} { set budget $minimum }
    set worst {}
    set tightest {}
    foreach base $names {
        foreach cluster $clusters {
            foreach port [get_pins -quiet [list $cluster/$base "$cluster/$base\[*\]"]] {
                foreach pin [leaf_pins $port $kind] {
                    set found [pin_time $pin $side]
                    if {$found eq ""} continue
                    lassign $found arrival slack edge
                    set arrival [expr {$arrival - [dict get $references $cluster $side]}]
                    set taken   [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                    if {$worst eq "" || ($side eq "max" && $arrival > [lindex $worst 0]) ||
                        ($side eq "min" && $arrival < [lindex $worst 0])} {
                        set worst [list $arrival $pin]
                    }
                    if {$tightest eq "" || $slack < [lindex $tightest 1]} {
                        set tightest [list $taken $slack $pin]
                    }
                }
            }
        }
    }
    if {$worst eq ""} { fail "group [lindex $names 0] has no timed pin" }
    lassign $worst arrival pin
    lassign $tightest taken slack tight_pin
    set over [expr {$side eq "max" ? $arrival > $budget || $taken < $budget : $arrival < $budget || $taken > $budget}]
    if {$side eq "min" && $kind eq "output"} { set over [expr {$slack < 0}] }
    set verdict [expr {$over ? "MISS" : "ok"}]
    if {!$counted} {
        set verdict "($verdict)"
        lappend uncounted [lindex $names 0]
    } elseif {$over} {
        lappend misses [lindex $names 0]
    }
    say [format "%-22s %-6s %8.1f %9.1f %9.1f %9.1f  %-6s %s" [lindex $names 0] $kind $budget $arrival $taken $slack \
        $verdict [get_full_name $pin]]

    if {$kind eq "input"} {
        set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
        if {![llength $paths]} { fail "no path through [get_full_name $pin]" }
        lassign [anatomy [lindex $paths 0] [get_full_name $pin] [dict get $references [cluster_of $pin] $side]] \
            lines sums
        lappend anatomies [list [lindex $names 0] [get_full_name [get_property [lindex $paths 0] startpoint]] \
                               [get_full_name $pin] $lines]
    }
}

if {[llength $uncounted]} {
    say ""
    say "Not counted, verdict in brackets: [join $uncounted {, }]. Both levels' func constraints hold"
    say "scan_en at 0, so scan_en has no arrival in this mode and scan_in and scan_out carry no"
    say "function. scan_en is counted in scan_shift."
}
if {$shared} {
    say ""
    say "Every other port takes the half period at the cluster pin, as at the top's port, so the"
    say "levels do not split the period on it. Flat timing in scan_shift times those paths whole."
}
say ""
say "top part of the path to each input group's worst pin (delay, then time from the reference)"
foreach entry $anatomies {
    lassign $entry group start pin lines
    say ""
    say "$group: $start to $pin"
    foreach line $lines { say $line }
}
close $report
set total [expr {[llength $budgets] - [llength $uncounted]}]
set aside [expr {[llength $uncounted] ? ", [join $uncounted {, }] not counted" : ""}]
if {[llength $misses]} {
    puts "FAIL $check: [llength $misses] of $total groups outside their budget ([join $misses {, }])$aside, report $where"
    exit 1
}
puts "PASS $check: $total groups within their budgets$aside, report $where"
