# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of exu with the six clusters linked
# ----------------------------------------------------------------------------

# Run by sta from scripts/hierarchy.mk, which sets the FLAT_* inputs.

set repository [file normalize [file join [file dirname [info script]] ..]]
set check      "flat timing"

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc require_files {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
        if {[string match *_NETLIST $name] || [string match *_SPEF $name] || [string match *_SDC $name]} {
            if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
        }
    }
}

# ============================================================================
# Libraries
# ============================================================================
# Every Vt of the cell list at one corner. The payload macro has a typical
# view only and is read last, so the session keeps ps and fF.
proc read_flat_libraries {corner} {
    if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
    suppress_msg 1212
    set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set directory $flow/platforms/asap7/lib/NLDM
    foreach vt {L R SL} {
        foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                           OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                           SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            read_liberty $directory/asap7sc7p5t_$file
        }
    }
    read_liberty $directory/fakeregfile_32x46.lib
}

# ============================================================================
# Netlists
# ============================================================================
# Tap and filler cells have no Liberty and become black boxes. Any other
# unresolved cell, the cluster above all, stops the run. Returns the six
# cluster instances.
proc link_flat {top_netlist cluster_netlist} {
    suppress_msg 198 199
    read_verilog $cluster_netlist
    read_verilog $top_netlist
    if {![link_design exu]} { fail "exu does not link" }

    set unlinked {}
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} continue
        if {[$instance liberty_cell] ne "NULL"} continue
        set reference [get_property $instance ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $reference]} {
            dict lappend unlinked $reference [get_full_name $instance]
        }
    }
    dict for {reference instances} $unlinked {
        fail "[llength $instances] instances of $reference are unlinked, first [lindex $instances 0]"
    }

    set clusters {}
    for {set index 0} {$index < 6} {incr index} {
        set name "g_cluster\[$index\].u_cluster"
        set instance [get_cells -quiet $name]
        if {$instance eq "" || ![get_property $instance is_hierarchical]} {
            fail "$name is not linked to the cluster netlist"
        }
        lappend clusters $name
    }
    set count [llength [get_cells -quiet -filter "ref_name == exu_cluster" *]]
    if {$count != 6} { fail "$count instances of exu_cluster, 6 expected" }
    return $clusters
}

# ============================================================================
# Parasitics
# ============================================================================
# The top SPEF must come from flat_timing.py, with the clusters' port nets
# stitched in, and is read last so that its networks of the nets across the
# boundary stand. Every driver with a load must be annotated. Ties and
# unloaded nets (dummy clock loads, unread ports) carry no delay and are let
# through.
# The loaded pins among report_parasitic_annotation's unannotated list.
proc loaded_unannotated {text} {
    set missing {}
    foreach line [split $text "\n"] {
        if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
        if {[string length $indent] == 1} {
            set driver $name
            set pins [get_pins -quiet $name]
            set net  [expr {$pins eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pins]}]
            if {$net eq "" || $net eq "NULL"} continue
            if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq "" &&
                [get_ports -quiet -of_objects $net -filter "direction == output"] eq ""} continue
        }
        set cell [get_cells -quiet -of_objects [get_pins -quiet $driver]]
        if {$cell ne "" && [regexp {^TIE(HI|LO)} [get_property $cell ref_name]]} continue
        lappend missing $name
    }
    return $missing
}

proc read_flat_parasitics {clusters top_spef cluster_spef} {
    foreach cluster $clusters {
        read_spef -path $cluster $cluster_spef
    }
    read_spef $top_spef

    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set missing [loaded_unannotated $text]
    if {[llength $missing]} {
        fail "[llength $missing] loaded pins have no parasitics, first [lindex $missing 0]"
    }
}

# ============================================================================
# Session
# ============================================================================
# Libraries, the linked netlists and their parasitics, then the top's
# constraints. The SDC propagates the clocks once the tree is built. Its
# port budgets then count from the mean arrival over every register it sees,
# the clusters' own included. The top's SPEF is read again because set_load
# in the SDC is timed wrongly until it is. Returns the six cluster instances.
proc open_flat_session {corner sdc} {
    read_flat_libraries $corner
    set clusters [link_flat $::env(FLAT_TOP_NETLIST) $::env(FLAT_CLUSTER_NETLIST)]
    read_flat_parasitics $clusters $::env(FLAT_TOP_SPEF) $::env(FLAT_CLUSTER_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::env(FLAT_TOP_SPEF)
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
    return $clusters
}

if {[info exists flat_procedures_only]} return

# ============================================================================
# Run
# ============================================================================
require_files {FLAT_TOP_NETLIST FLAT_CLUSTER_NETLIST FLAT_TOP_SPEF FLAT_CLUSTER_SPEF FLAT_MODE FLAT_CORNER FLAT_REPORTS}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check  "flat timing $mode $corner"
set sdc    [file join $repository constraints exu.$mode.sdc]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc $::env(FLAT_SDC) }
if {![file readable $sdc]} { fail "no constraints $sdc" }

file mkdir $::env(FLAT_REPORTS)
set stem    [file join $::env(FLAT_REPORTS) ${mode}_$corner]
set started [clock seconds]

set clusters [open_flat_session $corner $sdc]

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "clock [get_name $clock] is not propagated" }
}

# ============================================================================
# Totals
# ============================================================================
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set report [open $stem.txt w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "flat timing of exu, mode $mode, corner $corner"
say "top netlist      $::env(FLAT_TOP_NETLIST)"
say "top SPEF         $::env(FLAT_TOP_SPEF)"
say "cluster netlist  $::env(FLAT_CLUSTER_NETLIST)"
say "cluster SPEF     $::env(FLAT_CLUSTER_SPEF)"
say "constraints      $sdc"
say ""
say [format "%-8s %10s %12s" check "WNS ps" "TNS ps"]
say [format "%-8s %10.1f %12.1f" setup $setup_wns $setup_tns]
say [format "%-8s %10.1f %12.1f" hold $hold_wns $hold_tns]

# ============================================================================
# Paths across a cluster boundary
# ============================================================================
# The boundary is every pin of the six instances but the clock.
set boundary {}
foreach cluster $clusters {
    foreach pin [get_pins $cluster/*] {
        if {[get_name $pin] ne "clk"} { lappend boundary $pin }
    }
}

# The regions a path runs through, in order: the top or a cluster instance.
proc regions {path} {
    set visited {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set region top
        if {[regexp {^g_cluster\[(\d)\]\.u_cluster/} $name -> index]} { set region "c$index" }
        if {[lindex $visited end] ne $region} { lappend visited $region }
    }
    return [join $visited ">"]
}

foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no $kind path crosses a cluster boundary" }
    say ""
    say "worst $kind paths across a cluster boundary"
    say [format "%9s  %-20s %-60s %s" "slack ps" regions startpoint endpoint]
    foreach path $paths {
        say [format "%9.1f  %-20s %-60s %s" [get_property $path slack] [regions $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    # The paths found above are written in full, to avoid a second search
    # through every boundary pin.
    sta::set_report_path_fields 0 0 0 1 1 1 0 0
    sta::redirect_file_begin $stem.$kind.paths
    sta::report_path_ends $paths
    sta::redirect_file_end
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $stem.$kind.paths
}

# ============================================================================
# Verdict
# ============================================================================
say ""
say "run time [expr {[clock seconds] - $started}] s"
close $report
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts [format "%s flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (limit 0 ps)" \
    $verdict $mode $corner $setup_wns $setup_tns $hold_wns]
if {$verdict ne "PASS" && ![info exists flat_keep_session]} { exit 1 }
