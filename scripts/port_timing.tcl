# ----------------------------------------------------------------------------
# port_timing.tcl
# Worst slack of the exu ports by interface
# ----------------------------------------------------------------------------

proc fail {message} { puts "FAIL port timing: $message"; exit 1 }

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# Interfaces of the interface document, section Top Ports, as the SDC
# groups them, each with the mode that times it. Patterns match the port
# name without its bit index. func holds scan_en at 0, so scan_en is timed
# in scan_shift only.
set groups {
    {Scheduler, issue and dispatch}     func       {issue_valid issue_index dispatch_valid dispatch_index dispatch_payload}
    {Scheduler, ready, hold and wakeup} func       {issue_ready issue_hold wakeup_valid wakeup_tag}
    {Reorder buffer, results}           func       {result_valid result_tag result_data}
    {Load-store unit, load return}      func       {load_valid load_tag load_data load_offset load_size load_signed}
    {Core reset and scan}               func       {rst_n scan_in scan_out}
    {Scan enable}                       scan_shift {scan_en}
    {AXI4-Lite}                         func       {axi_rst_n s_axi_*}
}
set clock_ports {clk axi_clk}
set repository [file normalize [file join [file dirname [info script]] ..]]

# ============================================================================
# Table of both corners
# ============================================================================
# Without PORT_TIMING_CORNER the session loads no design and only joins the
# figures of an SS and an FF session, each with both modes' groups.
proc read_figures {file corner} {
    if {![file readable $file]} { fail "no $file" }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    lassign [lindex $lines 0] title run sdc shift_sdc
    if {$title ne "port timing $corner"} { fail "$file holds no $corner figures" }
    lappend ::origins $run $sdc $shift_sdc
    set rows {}
    foreach line [lrange $lines 1 end] {
        if {[catch {llength $line} count] || $count != 11} { fail "unparsed line in $file: $line" }
        lassign $line group direction ports edges clocks budget hold_budget slack from to mode
        if {![string is double -strict $slack]} { fail "unparsed slack in $file: $line" }
        dict set rows [list $group $direction] [lrange $line 2 end]
    }
    if {![dict size $rows]} { fail "no figures in $file" }
    return $rows
}

proc wrap {text width} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} { lappend lines $line; set line $word
        } elseif {$line eq ""} { set line $word
        } else { append line " $word" }
    }
    lappend lines $line
}

proc rst_table {header rows widths} {
    foreach row [concat [list $header] $rows] {
        set widths [lmap cell $row width $widths { tcl::mathfunc::max $width {*}[lmap word [split $cell " "] { string length $word }] }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set out [list $rule]
    foreach row [concat [list $header] $rows] at [concat header [lrepeat [llength $rows] body]] {
        set cells [lmap cell $row width $widths { wrap $cell $width }]
        set height [tcl::mathfunc::max {*}[lmap cell $cells { llength $cell }]]
        for {set line 0} {$line < $height} {incr line} {
            lappend out [string trimright [join [lmap cell $cells width $widths { format %-${width}s [lindex $cell $line] }] " "]]
        }
        if {$at eq "header"} { lappend out $rule }
    }
    lappend out $rule
    join $out \n
}

if {![info exists ::env(PORT_TIMING_CORNER)]} {
    set origins {}
    set setup [read_figures [setting PORT_TIMING_SETUP] SS]
    set hold  [read_figures [setting PORT_TIMING_HOLD] FF]
    if {[lsort [dict keys $setup]] ne [lsort [dict keys $hold]]} { fail "the SS and FF figures cover different groups" }

    lassign $::origins run sdc shift_sdc
    if {$::origins ne [list $run $sdc $shift_sdc $run $sdc $shift_sdc]} {
        fail "the SS and FF figures come from different runs or constraints: $::origins"
    }
    puts "Port timing of exu, times in ps: setup at SS and hold at FF, each group in the mode that times it"
    puts "Sign-off run $run, constraints $sdc (func) and $shift_sdc (scan_shift)"
    puts ""
    puts [format "%-34s %-6s %-10s %5s %-12s %-12s %6s %6s %9s %9s" Interface Dir Mode Ports Edge Clock Setup Hold "Setup SS" "Hold FF"]
    puts [format "%-34s %-6s %-10s %5s %-12s %-12s %6s %6s %9s %9s" "" "" "" "" "" "" budget budget slack slack]
    dict for {key figures} $setup {
        lassign $key group direction
        lassign $figures ports edges clocks budget hold_budget slack from to mode
        set other [dict get $hold $key]
        if {[lrange $other 0 4] ne [lrange $figures 0 4] || [lindex $other 8] ne $mode} {
            fail "$group $direction differs between SS and FF"
        }
        puts [format "%-34s %-6s %-10s %5d %-12s %-12s %6s %6s %+9.1f %+9.1f" $group $direction $mode $ports \
            [join $edges ,] [join $clocks ,] $budget $hold_budget $slack [lindex $other 5]]
    }
    puts ""
    puts "Worst paths"
    foreach {corner figures} [list "setup SS" $setup "hold FF" $hold] {
        dict for {key values} $figures {
            lassign $key group direction
            puts [format "%-8s %-34s %-6s %+9.1f  %s -> %s" $corner $group $direction {*}[lrange $values 5 7]]
        }
    }

    # The datasheet's table: input figure first where a group has both, and
    # the mode beside the budget of a group that func does not time
    set rows {}
    foreach {group group_mode patterns} $groups {
        set directions [lmap direction {input output} { if {![dict exists $setup [list $group $direction]]} continue; set direction }]
        if {![llength $directions]} { fail "no figures for $group" }
        set edges {}
        set clocks {}
        foreach direction $directions {
            lassign [dict get $setup [list $group $direction]] ports group_edges group_clocks
            foreach edge $group_edges { if {$edge ni $edges} { lappend edges $edge } }
            foreach clock $group_clocks { if {$clock ni $clocks} { lappend clocks $clock } }
        }
        set edges [lmap edge {north east south west} { if {$edge ni $edges} continue; set edge }]
        lappend rows [list $group [join $edges ", "] [join [lmap clock $clocks { string cat `` $clock `` }] ", "] \
            [join [lmap direction $directions { string cat "$direction " [lindex [dict get $setup [list $group $direction]] 3] \
                [expr {$group_mode eq "func" ? "" : " in ``$group_mode``"}] }] ", "] \
            [join [lmap direction $directions { format %+.1f [lindex [dict get $setup [list $group $direction]] 5] }] " / "] \
            [join [lmap direction $directions { format %+.1f [lindex [dict get $hold [list $group $direction]] 5] }] " / "]]
    }
    puts ""
    puts [rst_table {Interface Edge Clock {Budget (ps)} {Setup, SS (ps)} {Hold, FF (ps)}} $rows {18 6 11 13 14 14}]
    exit 0
}

# ============================================================================
# Inputs
# ============================================================================
set run    [setting PORT_TIMING_RUN]
set sdc    [setting PORT_TIMING_SDC]
set corner [setting PORT_TIMING_CORNER]
set out    [setting PORT_TIMING_OUT]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set side   [expr {$corner eq "SS" ? "max" : "min"}]
set mode   func
if {[info exists ::env(PORT_TIMING_MODE)] && $::env(PORT_TIMING_MODE) ne ""} { set mode $::env(PORT_TIMING_MODE) }
if {$mode ni {func scan_shift}} { fail "mode $mode is neither func nor scan_shift" }
set shift_sdc [file join $repository constraints exu.scan_shift.sdc]
if {[info exists ::env(PORT_TIMING_SHIFT_SDC)] && $::env(PORT_TIMING_SHIFT_SDC) ne ""} {
    set shift_sdc $::env(PORT_TIMING_SHIFT_SDC)
}
set session $run/timing/$mode/$corner/sta.tcl
set spef    $run/parasitics/$corner.spef
set sdc_procedures /opt/signoff/sdc.tcl
foreach file [list $session $run/layout/final.odb $spef $sdc $shift_sdc $sdc_procedures] {
    if {![file readable $file]} { fail "no $file" }
}

source [file join [file dirname [info script]] signoff_libs.tcl]
set libs [signoff_libs $session]
if {![llength [lsearch -all -glob $libs */exu_cluster_*.lib]]} { fail "no exu_cluster view in the Liberty list of $session" }
foreach lib $libs {
    if {![file readable $lib]} { fail "no $lib, read by $session" }
}
set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)\s*$} [exec head -c 4096 $spef]] 1]
if {$divider eq ""} { fail "no *DIVIDER line at the head of $spef" }

# ============================================================================
# Design, as the sign-off session times it
# ============================================================================
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

source $sdc_procedures
set ::clock_tree_built 1
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries fix each net's reduced model, as in sign-off,
# so the extraction is read again once the constraints are in.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ============================================================================
# Ports into groups
# ============================================================================
set sources {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
}
if {[lsort $sources] ne [lsort $clock_ports]} { fail "the clocks start at [lsort $sources], not at $clock_ports" }

set block [ord::get_db_block]
set die [$block getDieArea]
set members {}
set matched {}
set supplies 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} { incr supplies; continue }
    if {$direction ni {input output}} { fail "port $name is $direction" }
    regsub {\[\d+\]$} $name {} base
    set found {}
    foreach {group group_mode patterns} [concat $groups [list Clocks - $clock_ports]] {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { lappend found $group; dict set matched $pattern 1; break }
        }
    }
    if {![llength $found]} { fail "port $name is in no group" }
    if {[llength $found] > 1} { fail "port $name is in [llength $found] groups: [join $found {; }]" }
    if {[lindex $found 0] eq "Clocks"} continue

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name has no pin in the database" }
    set box [$bterm getBBox]
    set distances [list [expr {[$die yMax] - [$box yMax]}] north [expr {[$die xMax] - [$box xMax]}] east \
                        [expr {[$box yMin] - [$die yMin]}] south [expr {[$box xMin] - [$die xMin]}] west]
    set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    dict lappend members [list [lindex $found 0] $direction] [list $name $edge]
}
foreach {group group_mode patterns} $groups {
    foreach pattern $patterns {
        if {![dict exists $matched $pattern]} { fail "pattern $pattern of $group matches no port" }
    }
}

# ============================================================================
# Budgets as the timer holds them
# ============================================================================
set_cmd_units -time ps
set effective [file rootname $out].sdc
write_sdc -no_timestamp -digits 3 $effective
set handle [open $effective]
set delays {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} $line -> \
              direction value clock options name]
        || ![string is double -strict $value]} {
        fail "unparsed line in $effective: $line"
    }
    set limits [regexp -all -inline {(?:^|\s)-(?:min|max)(?=\s|$)} $options]
    if {![llength $limits]} { set limits {max min} }
    foreach limit $limits {
        dict lappend delays $name [list $direction [string trimleft [string trim $limit] -] $clock [format %.0f $value]]
    }
}
close $handle

# ============================================================================
# Worst slack by group
# ============================================================================
puts "port timing, mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], run $run, constraints $sdc, $supplies supply ports"
set figures [list [list "port timing $corner" [file normalize $run] [file normalize $sdc] [file normalize $shift_sdc]]]
foreach {group group_mode patterns} $groups {
    if {$group_mode ne $mode} continue
    foreach direction {input output} {
        if {![dict exists $members [list $group $direction]]} continue
        set ports {}
        set edges {}
        set clocks {}
        set budgets {}
        set hold_budgets {}
        foreach member [dict get $members [list $group $direction]] {
            lassign $member name edge
            lappend ports $name
            if {$edge ni $edges} { lappend edges $edge }
            set limits {}
            foreach delay [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}] {
                lassign $delay kind limit clock value
                if {$kind ne $direction} { fail "$name is an $direction with an $kind delay" }
                dict lappend limits $limit $value
                dict incr clocks $clock
            }
            foreach limit {max min} {
                if {![dict exists $limits $limit]} { fail "$name has no set_${direction}_delay -$limit" }
            }
            foreach value [dict get $limits max] { if {$value ni $budgets} { lappend budgets $value } }
            foreach value [dict get $limits min] { if {$value ni $hold_budgets} { lappend hold_budgets $value } }
        }
        set clocks [lmap {clock count} [lsort -integer -decreasing -stride 2 -index 1 $clocks] { set clock }]

        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths -path_delay $side $from [get_ports $ports] -group_path_count 1 -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
            if {![llength $worst] || [$end slack] < [$worst slack]} { set worst $end }
        }
        if {![llength $worst]} { fail "no timed path $from the ${direction}s of $group" }
        set slack [format %.1f [expr {[$worst slack] * 1e12}]]
        set start [get_full_name [get_property $worst startpoint]]
        set finish [get_full_name [get_property $worst endpoint]]
        puts [format "%-34s %-6s %4d ports %+9.1f ps  %s -> %s" $group $direction [llength $ports] $slack $start $finish]
        lappend figures [list $group $direction [llength $ports] $edges $clocks [join [lsort -real $budgets] /] \
            [join [lsort -real $hold_budgets] /] $slack $start $finish $mode]
    }
}

# ============================================================================
# Groups of scan_shift
# ============================================================================
# The func session runs the scan_shift session of the same run and corner as
# a child and takes its figures, so that each corner's file holds every group.
if {$mode eq "func"} {
    set shift_out [file rootname $out]_scan_shift.figures
    set shift_log [file rootname $out]_scan_shift.log
    file delete $shift_out
    set ::env(PORT_TIMING_MODE) scan_shift
    set ::env(PORT_TIMING_SDC)  $shift_sdc
    set ::env(PORT_TIMING_OUT)  $shift_out
    if {[catch {exec {*}[auto_execok openroad] -no_init -no_splash -threads 2 -exit [info script] > $shift_log 2>@1}]} {
        fail "the scan_shift session failed, see $shift_log: [exec tail -1 $shift_log]"
    }
    set handle [open $shift_out]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] ne [lreplace [lindex $figures 0] 2 2 [file normalize $shift_sdc]]} {
        fail "$shift_out comes from another run or corner: [lindex $lines 0]"
    }
    if {[llength $lines] < 2} { fail "no figures in $shift_out" }
    lappend figures {*}[lrange $lines 1 end]
}

set handle [open $out w]
puts $handle [join $figures \n]
close $handle
