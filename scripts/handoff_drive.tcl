# ----------------------------------------------------------------------------
# handoff_drive.tcl
# Top model values moved to the sign-off driver's delays
# ----------------------------------------------------------------------------

# Sourced by handoff_check.tcl (HANDOFF_CHECK=drive) once the wrapper of the
# top's model is linked and its constraints are read, which gives the delay
# that the sign-off driver has into each model pin, as a chip computes it.
# The model session took every value from an ideal edge at the pin and
# wrote the step that the same driver has on the extracted net
# (HANDOFF_STEPS). On a long input net the two differ: the ideal edge
# already crosses the wire, by 13.2 ps at SS on s_axi_bready, and the
# driver's delay into the net and into a lumped pin differ by up to 8 ps.
# Each setup and hold value, clock tree path, clock-to-output table and
# clock arrival is moved by the difference, so that the model answers the
# sign-off driver as the extracted block does. The late and early model
# and the clock arrivals are written again in place.

require_files {HANDOFF_STEPS HANDOFF_EARLY HANDOFF_PORT_SDC}
set model [lindex $::env(HANDOFF_LIBERTY) end]

set handle [open $::env(HANDOFF_PORT_SDC)]
set port_text [read $handle]
close $handle
if {![regexp {set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*\n} $port_text -> early_derate] ||
    ![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*\n} $port_text -> late_derate]} {
    fail "no early and late cell derate in $::env(HANDOFF_PORT_SDC)"
}

# ============================================================================
# Sign-off steps
# ============================================================================
set clock_steps {}
set data_steps  {}
set handle [open $::env(HANDOFF_STEPS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^clock (\S+) (min|max) (rise|fall) ([-\d.]+)$} $line -> port side edge step]} {
        dict set clock_steps [list $port $side $edge] $step
    } elseif {[regexp {^data (\S+) (\S+) ((setup|hold)_(rising|falling)) (rise|fall) ([-\d.]+)$} $line \
                   -> pin related type - - edge step]} {
        dict set data_steps [list $pin $related $type $edge] $step
    } else {
        fail "unparsed line in $::env(HANDOFF_STEPS): $line"
    }
}
close $handle
if {![dict size $clock_steps] || ![dict size $data_steps]} { fail "no clock or no data step in $::env(HANDOFF_STEPS)" }

# ============================================================================
# Driver delays into the model pins
# ============================================================================
set instance [get_full_name $block]

# clock pins: arrival at the pin less the edge
set clock_shift {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set port [get_full_name $source]
        set pin  [get_pins $instance/$port]
        foreach side {min max} {
            foreach edge {rise fall} {
                set key [list $port $side $edge]
                if {![dict exists $clock_steps $key]} { fail "no sign-off step for clock port $port ($side $edge)" }
                set arrival [get_property $pin arrival_${side}_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    fail "no $side $edge clock arrival at $instance/$port"
                }
                set delay [expr {$arrival - [$clock time $edge] * 1e12}]
                dict set clock_shift $key [expr {[dict get $clock_steps $key] - $delay}]
            }
        }
    }
}

# data pins: the first step of the port's path, once per pin, side and edge
set data_shift {}
set delays     {}
dict for {key step} $data_steps {
    lassign $key name related type edge
    set side [expr {[string match setup_* $type] ? "max" : "min"}]
    set at [list $name $side $edge]
    if {![dict exists $delays $at]} {
        set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 1]
        if {![llength $paths]} { fail "no $side path from $name ($edge) on the model" }
        set points [get_property [lindex $paths 0] points]
        set load   [get_full_name [get_property [lindex $points 1] pin]]
        if {$load ne "$instance/$name"} { fail "the path from $name reaches $load first, not the model pin" }
        dict set delays $at [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    dict set data_shift $key [expr {$step - [dict get $delays $at]}]
}

# ============================================================================
# Values moved
# ============================================================================
# A setup value grows by the data's shift and falls by the capture clock's
# early shift; a hold value the other way round, with the late shift. The
# clock-to-output tables and clock tree paths take their clock's shift,
# divided by the chip's cell derate where the table is kept without it.
proc moved {lines role} {
    set result  {}
    set pin     ""
    set related ""
    set type    ""
    set table   ""
    set edge    ""
    set count   0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin  ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set type    ""
            set table   ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
            set table constraint
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
            set table cell
        } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
            set table transition
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set shift ""
            if {$table eq "constraint" && [regexp {^(setup|hold)_(rising|falling)$} $type -> kind capture]} {
                set key [list $pin $related $type $edge]
                if {![dict exists $::data_shift $key]} { fail "no shift for the $type value of $pin ($edge)" }
                set capture [string map {rising rise falling fall} $capture]
                if {$kind eq "setup"} {
                    set shift [expr {[dict get $::data_shift $key] - [dict get $::clock_shift [list $related min $capture]]}]
                } else {
                    set shift [expr {[dict get $::clock_shift [list $related max $capture]] - [dict get $::data_shift $key]}]
                }
            } elseif {$table eq "cell" && $type in {rising_edge falling_edge}} {
                set side   [expr {$role eq "late" ? "max" : "min"}]
                set derate [expr {$role eq "late" ? $::late_derate : $::early_derate}]
                set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set shift [expr {[dict get $::clock_shift [list $related $side $clock_edge]] / $derate}]
            } elseif {$table eq "cell" && $type in {min_clock_tree_path max_clock_tree_path}} {
                set side [string range $type 0 2]
                set shift [dict get $::clock_shift [list $pin $side $edge]]
            } elseif {$table ne "transition" && $type ne ""} {
                fail "$type table of $pin from $related, which the drive step does not move"
            }
            if {$shift ne ""} {
                set numbers [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $shift}] }]
                set line "$head[join $numbers ,]$tail"
                incr count
            }
        }
        lappend result $line
    }
    return [list $count $result]
}

foreach file [list $model $::env(HANDOFF_EARLY)] role {late early} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    lassign [moved $lines $role] count lines
    if {!$count} { fail "no value moved in $file" }
    set handle [open $file.part w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    file rename -force $file.part $file
    puts "Drive step: $count tables moved in [file tail $file] ($role)"
}

# clock arrivals at the reference register
set handle [open $::env(HANDOFF_INSERTION)]
set lines [split [read $handle] "\n"]
close $handle
set result {}
foreach line $lines {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)$} $line -> name mean early late reference]} {
        set early_shift [dict get $clock_shift [list $name min rise]]
        set late_shift  [dict get $clock_shift [list $name max rise]]
        set line [format "%-8s %8.1f %8.1f %8.1f  %s" $name [expr {$mean + ($early_shift + $late_shift) / 2}] \
            [expr {$early + $early_shift}] [expr {$late + $late_shift}] $reference]
    }
    lappend result $line
}
set handle [open $::env(HANDOFF_INSERTION).part w]
puts -nonewline $handle [join $result "\n"]
close $handle
file rename -force $::env(HANDOFF_INSERTION).part $::env(HANDOFF_INSERTION)

dict for {key shift} $clock_shift {
    puts [format "Clock %s %s %s: sign-off step %+.1f ps, model pin %+.1f ps apart" {*}$key \
        [dict get $clock_steps $key] $shift]
}
set largest {0 ""}
dict for {key shift} $data_shift {
    if {abs($shift) > abs([lindex $largest 0])} { set largest [list $shift $key] }
}
puts [format "Drive step: %d data values moved, the most by %+.1f ps (%s)" [dict size $data_shift] {*}$largest]
exit 0
