# ----------------------------------------------------------------------------
# abstract.tcl
# exu_cluster abstract LEF or one-corner Liberty view
# ----------------------------------------------------------------------------

# Runs through ORFS's 'make run' with the cluster's configuration, one view a
# session: ABSTRACT_VIEW is lef, slow, fast, typical or budget (the slow
# corner at the port budgets, which the top's flow closes against). ABSTRACT_ODB names the
# cluster database, ABSTRACT_SPEF the flow's parasitics once routed (the
# view extracts its own), and ABSTRACT_OUT the view to write.

set view $::env(ABSTRACT_VIEW)

# ============================================================================
# LEF
# ============================================================================
# Every layer the cluster uses (M1 to M6) is covered whole, so the top
# routes over the cluster on M7 only.
if {$view eq "lef"} {
    read_db $::env(ABSTRACT_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
    exit
}

# ============================================================================
# Liberty, one corner
# ============================================================================
# Only this corner's libraries are loaded, so the clock-to-output of the
# view is this corner's own. The constraints lack set_driving_cell, which
# would otherwise be counted into every arc.
# The view's lines, read and written back after write_timing_model
proc view_lines {} {
    set handle [open $::env(ABSTRACT_OUT)]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

proc write_view {lines} {
    set handle [open $::env(ABSTRACT_OUT) w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
}

set corner [expr {$view eq "budget" ? "slow" : $view}]
set key [string toupper $corner]_LIB_FILES
if {![info exists ::env($key)]} {
    error "abstract: no $key for view $view"
}
source $::env(PLATFORM_TCL)
foreach liberty $::env($key) {
    read_liberty $liberty
}
read_db $::env(ABSTRACT_ODB)

# A routed cluster (ABSTRACT_SPEF set) is read with its tree propagated and
# extracted here as sign-off extracts it, with the vias' resistance, which
# the flow's own SPEF lacks. A cluster after its clock tree stage
# (ABSTRACT_TREE) takes its tree and placement estimates, and a placed one
# ideal clocks. The extracted wiring goes through a SPEF, since set_load in
# the constraints is timed wrongly until parasitics are read after it.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed || [info exists ::env(ABSTRACT_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    source $::env(FLOW_LIB_DIR)/extract.tcl
    extract_with_vias
    set spef [file rootname $::env(ABSTRACT_OUT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The model's setup and hold values at an input are single numbers, taken
# at the input slew of this session. The slow and typical views take the
# 80 ps that the top may deliver at a cluster input, so their setup values
# hold for any slew within it, and the fast view takes a step edge, so its
# hold values do. Each input pin of the view then carries that limit as
# its max_transition, which the top's repair and sign-off enforce.
set handle [open $::env(ABSTRACT_SDC)]
set sdc_text [read $handle]
close $handle
set slew_limit 80
if {$view eq "fast"} {
    set_input_transition 0 [all_inputs -no_clocks]
} else {
    set_input_transition $slew_limit [all_inputs -no_clocks]
}

# The clock pin takes the slew of the top's trunk at a cluster pin, about
# 30 ps at SS on the global routes of the top, rather than a step edge.
set_input_transition 30 [get_ports clk]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_OUT)

# ============================================================================
# Setup and hold values with the derates
# ============================================================================
# write_timing_model leaves the 5% derates out of its setup and hold values,
# which made the views about 5% of the path inside the cluster optimistic
# (70 ps on a load bus into the ALU). Each value is taken again from this
# session's own timing, in which the clock edge at the clk pin is at 0: the
# latest and earliest arrival that the input takes, less the uncertainty
# that the top applies again.
set period [get_property [get_clocks clk] period]
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    error "abstract: no setup and hold uncertainty in $::env(ABSTRACT_SDC)"
}
set checks {}
set starts {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
            if {![llength $paths]} continue
            set path    [lindex $paths 0]
            set slack   [get_property $path slack]
            set arrival [get_property [lindex [get_property $path points] 0] arrival]
            if {$check eq "setup"} {
                dict set checks $name setup $edge [expr {$period - $setup_uncertainty - $arrival - $slack}]
                dict set starts $name $edge $arrival
            } else {
                dict set checks $name hold $edge [expr {$arrival - $slack - $hold_uncertainty}]
            }
        }
    }
}

set lines [view_lines]
set kept    {}
set pin     ""
set check   ""
set edge    ""
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set check ""
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$check ne "" && [dict exists $checks $pin $check $edge] &&
              [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
        set line [format "%s%.5f%s" $head [dict get $checks $pin $check $edge] $tail]
        incr changed
    }
    lappend kept $line
}
if {$changed < 2000} {
    error "abstract: only $changed setup and hold values taken again"
}
write_view $kept
utl::info FLW 922 "Took $changed setup and hold values of the $view view from the derated timing."

# ============================================================================
# Port budgets in place of what the cluster takes
# ============================================================================
# The budget view puts each port at its budget: an input's setup value makes
# the top deliver it by its budget, and an output's clock-to-output is
# delayed to its budget. The top's flow closes against this view, sign-off
# against the slow view. No value is made more lenient than the slow view's.
# The scan ports carry no function in this mode. The result and pending
# outputs feed the other clusters' peer inputs, which this view already
# budgets, so they keep their own delay.
set kept_outputs {scan_* result_* pending_*}
if {$view eq "budget"} {
    set allowances {}
    set pattern {set_input_delay\s+\S+\s+-max\s+\[expr \{(-?[0-9.]+) \+ ([0-9.]+)\}\]\s+\[get_ports\s+\{([^\}]*)\}\]}
    foreach {match budget amount names} [regexp -all -inline $pattern $sdc_text] {
        foreach name $names {
            dict set allowances $name $amount
        }
    }
    if {![regexp {set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*\n} $sdc_text -> late_derate]} {
        error "abstract: no late cell derate in $::env(ABSTRACT_SDC)"
    }

    # inputs: latest arrival at the budget, the allowance taken off
    set moved_inputs 0
    dict for {name edges} $starts {
        if {[string match scan_* $name]} continue
        regsub {\[[0-9]+\]$} $name {} group
        set allowance [expr {[dict exists $allowances $group] ? [dict get $allowances $group] : 0.0}]
        dict for {edge arrival} $edges {
            set budget_value [expr {$period - $setup_uncertainty - ($arrival - $allowance)}]
            if {$budget_value > [dict get $checks $name setup $edge]} {
                dict set checks $name setup $edge $budget_value
                incr moved_inputs
            }
        }
    }

    # outputs: pin seen at its budget, the uncertainty that the top applies
    # again added back, and the top's late derate divided out
    set shifts {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set held 0
        foreach pattern $kept_outputs {
            if {[string match $pattern $name]} {
                set held 1
            }
        }
        if {$held} continue
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            set shift [expr {max(0.0, ($slack + $setup_uncertainty) / $late_derate)}]
            dict set shifts $name $edge $shift
        }
    }

    set lines [view_lines]
    set kept  {}
    set pin   ""
    set check ""
    set edge  ""
    set table ""
    set changed 0
    set shifted 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
            set check ""
            set table ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set check ""
            set table ""
        } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;} $line -> check]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {$check eq "setup_rising" && [dict exists $checks $pin setup $edge] &&
                  [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
            set line [format "%s%.5f%s" $head [dict get $checks $pin setup $edge] $tail]
            incr changed
        } elseif {$check eq "rising_edge" && $table in {cell_rise cell_fall} &&
                  [dict exists $shifts $pin [string range $table 5 end]] &&
                  [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set shift [dict get $shifts $pin [string range $table 5 end]]
            set values {}
            foreach value [split $numbers ,] {
                lappend values [format %.5f [expr {[string trim $value] + $shift}]]
            }
            set line "$head[join $values ,]$tail"
            incr shifted
        }
        lappend kept $line
    }
    if {$changed < 1000 || $shifted < 150} {
        error "abstract: budget view took only $changed setup values and $shifted output tables"
    }
    write_view $kept
    utl::info FLW 923 "Budget view: $moved_inputs input setup values moved to their budgets, $shifted output delay tables delayed to theirs."
}

# ============================================================================
# Slew limit on the inputs
# ============================================================================
set lines [view_lines]
set kept {}
set limited 0
set pin ""
foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
        continue
    }
    if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        lappend kept "${indent}max_transition : $slew_limit;"
        incr limited
    }
    if {[regexp {^\s*direction\s*:} $line]} {
        set pin ""
    }
}
if {$limited < 700} {
    error "abstract: max_transition given to only $limited input pins"
}
write_view $kept
utl::info FLW 921 "Input slew limit of $slew_limit ps on $limited pins of the $view view."

# ============================================================================
# Clock tree paths of an ideal clock
# ============================================================================
# write_timing_model gives the clock pin min and max clock_tree_path groups
# measured on the unbuffered clock net even when the clock is ideal, and a
# top with ideal clocks then takes that latency (about 1.4 ns here) off
# every clocked arc. Before the cluster has a tree its clocks are ideal, so
# those groups are removed. After the tree they are kept.
if {![get_property [get_clocks clk] is_propagated]} {
    set lines [view_lines]
    set kept  {}
    set group {}
    set depth 0
    set removed 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} [join $group "\n"]]} {
                    incr removed
                } else {
                    lappend kept {*}$group
                }
            }
            continue
        }
        lappend kept $line
    }
    if {$depth != 0} {
        error "abstract: unbalanced braces in $::env(ABSTRACT_OUT)"
    }
    write_view $kept
    utl::info FLW 920 "Removed $removed clock tree path groups of the ideal clock."
}
