# ----------------------------------------------------------------------------
# handoff_views.tcl
# One hand-off view of a routed database
# ----------------------------------------------------------------------------

# Run by openroad from scripts/handoff.mk, one view a session. HANDOFF_VIEW
# is spef, lef, facts, slacks, model or insertion, HANDOFF_ODB the database
# and HANDOFF_OUT the file to write.

proc fail {message} {
    puts "FAIL handoff $::view: $message"
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}

set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : "view"}]
require {HANDOFF_VIEW HANDOFF_ODB HANDOFF_OUT}
set out $::env(HANDOFF_OUT)
if {![file readable $::env(HANDOFF_ODB)]} { fail "no database $::env(HANDOFF_ODB)" }
file mkdir [file dirname $out]

# ============================================================================
# Parasitics, one corner
# ============================================================================
# The kit's RCX rules hold a single model (index 0), so every corner is
# extracted with it and the corner lives in the Liberty files alone. The
# technology LEF can leave the cut layers without resistance, which would
# make every via free, so each takes the platform's value first, as the
# sign-off extraction does.
if {$view eq "spef"} {
    require {HANDOFF_RULES HANDOFF_SETRC}
    read_db $::env(HANDOFF_ODB)

    set handle [open $::env(HANDOFF_SETRC)]
    set text [read $handle]
    close $handle
    set cuts 0
    foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} { fail "no layer $layer in the technology" }
        $cut setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
    if {$cuts < 6} { fail "only $cuts via resistances in $::env(HANDOFF_SETRC)" }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $out
    exit
}

# ============================================================================
# Abstract LEF
# ============================================================================
# Every layer the block uses is covered whole, as in the cluster's own
# abstract.
if {$view eq "lef"} {
    read_db $::env(HANDOFF_ODB)
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# ============================================================================
# Database facts for the layout read-back
# ============================================================================
if {$view eq "facts"} {
    read_db $::env(HANDOFF_ODB)
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set signals 0
    set supplies 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} { incr supplies } else { incr signals }
    }
    set children {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock]} { dict incr children [$master getName] }
    }
    set handle [open $out w]
    puts $handle "cell      [$block getName]"
    puts $handle [format "width_um  %.4f" [expr {double([$die dx]) / $micron}]]
    puts $handle [format "height_um %.4f" [expr {double([$die dy]) / $micron}]]
    puts $handle "signals   $signals"
    puts $handle "supplies  $supplies"
    dict for {name count} $children {
        set master [[ord::get_db] findMaster $name]
        puts $handle [format "child     %s %d %.4f %.4f" $name $count \
            [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
    }
    close $handle
    exit
}

# ============================================================================
# Port slacks of the sign-off run, one corner
# ============================================================================
# The worst setup and hold slack at each port, for the model check. The
# sign-off run lists only the worst path of each endpoint, which names an
# input only where it starts that path, so the block is timed again here as
# the run's timing session of this corner times it: its database,
# extraction and Liberty list, the constraints, and the extraction read
# again after them. The figures must agree with the run's own list: the
# same worst slacks, the same slack at every output it lists, and no input
# above the slack of a path that it lists from that input.
if {$view eq "slacks"} {
    require {HANDOFF_SIGNOFF HANDOFF_SDC HANDOFF_CORNER}
    set corner $::env(HANDOFF_CORNER)
    set folder $::env(HANDOFF_SIGNOFF)/timing/func/$corner
    set spef   $::env(HANDOFF_SIGNOFF)/parasitics/$corner.spef
    set helper /opt/signoff/sdc.tcl
    foreach file [list $folder/sta.tcl $folder/sta.tsv $spef $::env(HANDOFF_SDC) $helper] {
        if {![file readable $file]} { fail "no $file" }
    }
    source [file join [file dirname [info script]] signoff_libs.tcl]
    set libs [signoff_libs $folder/sta.tcl]
    foreach liberty $libs {
        if {![file readable $liberty]} { fail "no $liberty, read by $folder/sta.tcl" }
    }
    set divider [lindex [regexp -inline -line {^\*DIVIDER\s+(\S)\s*$} [exec head -c 4096 $spef]] 1]
    if {$divider eq ""} { fail "no *DIVIDER line at the head of $spef" }

    suppress_message STA 1212
    foreach liberty $libs {
        read_liberty $liberty
    }
    read_db $::env(HANDOFF_ODB)
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    source $helper
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set_cmd_units -time ps

    # Every port but the clocks, at the worst constrained path from or to it.
    # The slack of its pin would not do: an input that drives nothing still
    # has one, though no path starts there.
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
    }
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction in {power ground} || $name in $sources} continue
        if {$direction ni {input output}} { fail "port $name is $direction" }
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        }
        dict set figures $name [list $direction {*}$slacks]
    }
    if {[dict size $figures] < 2} { fail "only [dict size $figures] ports" }

    # against the run's own list
    set handle [open $folder/sta.tsv]
    set lines [split [read $handle] "\n"]
    close $handle
    set listed 0
    set worst {}
    set disagree {}
    foreach line $lines {
        set fields [split $line "\t"]
        set kind [lindex $fields 0]
        if {$kind eq "worst"} {
            if {[llength $fields] != 3 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 2]]} {
                fail "unparsed line in $folder/sta.tsv: $line"
            }
            dict set worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
            continue
        }
        if {$kind ne "slack"} continue
        if {[llength $fields] != 7 || [lindex $fields 1] ni {max min} || [lindex $fields 3] ni {0 1}
                || ![string is double -strict [lindex $fields 4]]} {
            fail "unparsed line in $folder/sta.tsv: $line"
        }
        lassign $fields - side role at_port slack endpoint startpoint
        set slack [expr {$slack * 1000.0}]
        set at [expr {$side eq "max" ? 1 : 2}]
        if {$at_port} {
            if {![dict exists $figures $endpoint]} { fail "sign-off lists port $endpoint, which is not timed here" }
            set figure [lindex [dict get $figures $endpoint] $at]
            incr listed
            if {$figure eq "-" || abs($figure - $slack) > 0.05} {
                lappend disagree "$role at $endpoint: [format %.3f $slack] ps listed, $figure ps here"
            }
        }
        if {[dict exists $figures $startpoint]} {
            set figure [lindex [dict get $figures $startpoint] $at]
            incr listed
            if {$figure eq "-" || $figure > $slack + 0.05} {
                lappend disagree "$role from $startpoint: [format %.3f $slack] ps listed, $figure ps here"
            }
        }
    }
    foreach side {max min} {
        if {![dict exists $worst $side]} { fail "no worst $side slack in $folder/sta.tsv" }
        set here [expr {[sta::worst_slack_cmd $side] * 1e12}]
        if {abs($here - [dict get $worst $side]) > 0.05} {
            lappend disagree [format "worst %s slack: %.3f ps listed, %.3f ps here" $side [dict get $worst $side] $here]
        }
    }
    if {!$listed} { fail "no port path in $folder/sta.tsv" }
    if {[llength $disagree]} {
        fail "[llength $disagree] figures disagree with $folder/sta.tsv, first [lindex $disagree 0]"
    }

    set handle [open $out w]
    puts $handle "# port slacks, corner $corner, run $::env(HANDOFF_SIGNOFF), ps: setup and hold, - where no path is timed"
    dict for {name values} $figures {
        puts $handle [format "%-28s %-6s %s %s" $name {*}$values]
    }
    close $handle
    puts "Port slacks of [dict size $figures] ports at $corner, in agreement with $listed port figures of $folder/sta.tsv"
    exit
}

# ============================================================================
# Liberty model and clock insertion, one corner
# ============================================================================
# Only this corner's libraries are loaded (for the top, the cluster's model
# of the same corner with them), so every arc is this corner's own. The
# constraints come without set_driving_cell, which would otherwise be
# counted into every arc. The insertion view times the block the same way
# and writes the clock arrivals alone, for a model written elsewhere.
# Every figure of the top's model counts from an ideal edge at the clock
# pin, taken with the slew of the sign-off driver there, until the drive
# step (scripts/handoff_drive.tcl) moves it to that driver's own delays.
if {$view ni {model insertion}} { fail "unknown view $view" }
require {HANDOFF_LIBERTY HANDOFF_SDC HANDOFF_SPEF HANDOFF_INSERTION HANDOFF_CORNER}
suppress_message STA 1212
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "clock [get_name $clock] is not propagated" }
}

set corner $::env(HANDOFF_CORNER)
set design [current_design]

# The net of a top-level port, which carries the port's name
proc port_net {port} {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} { fail "no net named as port [get_full_name $port]" }
    return $net
}

# Clock arrival at every load of each clock port's net, by side and edge
proc clock_load_arrivals {ports} {
    set arrivals {}
    foreach port $ports {
        set loads [get_pins -of_objects [port_net $port]]
        if {![llength $loads]} { fail "clock port [get_full_name $port] drives no pin" }
        foreach pin $loads {
            foreach side {min max} {
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                        fail "no $side $edge clock arrival at [get_full_name $pin]"
                    }
                    dict set arrivals [list [get_full_name $port] [get_full_name $pin] $side $edge] $arrival
                }
            }
        }
    }
    return $arrivals
}

if {$view eq "model"} {
    require {HANDOFF_PORT_SDC HANDOFF_EARLY HANDOFF_STEPS}
    set handle [open $::env(HANDOFF_PORT_SDC)]
    set port_text [read $handle]
    close $handle
    if {![regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $port_text -> driver driver_pin]} {
        fail "no set_driving_cell in $::env(HANDOFF_PORT_SDC)"
    }

    # The clock ports take the slew of the sign-off driver at their load of
    # the constraints, and no delay from it, as the chip counts its own.
    # Without that slew the first clock buffers answer an ideal edge, and
    # the reference register's clock arrives 22 ps early at SS. sta keeps a
    # driving cell over any input transition, so the driver is set to
    # measure the slew and the clock arrival at each load of the clock net,
    # and then replaced by no cell. The extraction is read again after the
    # measurement, which would otherwise leave the port loads of the
    # constraints in the model's input capacitance.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] { lappend clock_ports [get_ports [get_full_name $source]] }
    }
    set_driving_cell -lib_cell $driver -pin $driver_pin $clock_ports
    set clock_slews {}
    foreach port $clock_ports {
        foreach side {min max} {
            foreach edge {rise fall} {
                dict set clock_slews [get_full_name $port] $side $edge [get_property $port slew_${side}_$edge]
            }
        }
    }
    set clock_driven [clock_load_arrivals $clock_ports]
    foreach port $clock_ports {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
        dict for {side edges} [dict get $clock_slews [get_full_name $port]] {
            dict for {edge slew} $edges {
                if {$slew <= 0} { fail "no $side $edge slew behind $driver at clock port [get_full_name $port]" }
                set_input_transition -$edge -$side $slew $port
            }
        }
        puts [format "Clock port %s behind %s: slew %.1f ps rising, %.1f ps falling (late)" [get_full_name $port] \
            $driver [dict get $clock_slews [get_full_name $port] max rise] [dict get $clock_slews [get_full_name $port] max fall]]
    }

    # The driver's own delay on each clock net, at its loads: the latest of
    # them on the late side and the earliest on the early side.
    set clock_steps {}
    dict for {key arrival} [clock_load_arrivals $clock_ports] {
        lassign $key port - side edge
        set step [expr {[dict get $clock_driven $key] - $arrival}]
        set at [list $port $side $edge]
        if {![dict exists $clock_steps $at] || ($side eq "max") == ($step > [dict get $clock_steps $at])} {
            dict set clock_steps $at $step
        }
    }
    read_spef $::env(HANDOFF_SPEF)
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out

    # The extraction is read again. write_timing_model sets the port loads
    # aside while it times the block, and the parasitics reduced meanwhile
    # keep no port load, not even one set again afterwards. The sign-off
    # driver below would then miss each input's load of the constraints, its
    # slew come out fast, the setup values up to 8 ps low and the hold values
    # up to 7 ps high at SS, and each output would miss its own load.
    read_spef $::env(HANDOFF_SPEF)
}

# The budgets count from the register nearest the mean clock arrival, as in
# the constraints, so its early and late arrivals are written with the mean.
# They are measured after write_timing_model: arrivals asked for before it
# left the port loads of the constraints in the model's input capacitance.
set handle [open $::env(HANDOFF_INSERTION) w]
puts $handle "# clock arrival at the registers of $design, corner $corner, ps: mean, and the early and late arrival of the register nearest it"
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set mean  [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at    [lsearch -exact $words -reference_pin]
    if {$mean == 0 || $at < 0} { fail "clock $name reaches no register" }
    set reference [lindex $words $at+1]
    puts $handle [format "%-8s %8.1f %8.1f %8.1f  %s" $name $mean \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [get_full_name $reference]]
}
close $handle

if {$view ne "model"} exit

# ============================================================================
# Setup and hold values with the derates
# ============================================================================
# write_timing_model leaves the 5% derates out of every setup and hold
# value and takes every input from an ideal edge. For these two reasons
# release 1.7's model of the top read its worst inputs 29 ps optimistic at
# SS. Each value is taken again from this session's derated timing, as
# the cluster's views are (flow/exu_cluster/abstract.tcl): the library's
# setup or hold time, the capture clock's arrival at its register, and the
# delay from the port. The clock-to-output delays stay without the derates,
# since the chip's own cell derates apply to them, as they do at sign-off,
# and to no setup or hold value.
set handle [open $::env(HANDOFF_SDC)]
set sdc_text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    fail "no setup and hold uncertainty in $::env(HANDOFF_SDC)"
}

# setup and hold groups by pin, clock pin and check
set handle [open $out]
set lines [split [read $handle] "\n"]
close $handle
set groups {}
set pin ""
set related ""
foreach line $lines {
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*((setup|hold)_(rising|falling))\s*;} $line -> check]} {
        if {$pin eq "" || $related eq ""} { fail "$check group outside a pin or without a related pin, after pin '$pin'" }
        dict set groups [list $pin $related $check] 1
    }
}
if {![dict size $groups]} { fail "no setup or hold group in $out" }

set ports {}
foreach port [all_inputs] {
    dict set ports [get_full_name $port] $port
}
set clocks {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { dict set clocks [get_full_name $source] $clock }
}

# Each input is timed twice, from an ideal edge and then behind the
# sign-off driver, so that each value holds the slew of that driver at the
# port. The driver's own delay stays out, as the chip counts its own: the
# step from the port to its first load is taken from the ideal timing, and
# the rest of the path from the driven one.
set steps      {}
set port_steps {}
set values     {}
foreach drive {ideal driven} {
    if {$drive eq "driven"} {
        set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs -no_clocks]
    }
    foreach key [dict keys $groups] {
        lassign $key name related check
        if {![dict exists $clocks $related]} { fail "$check of $name is related to $related, which starts no clock" }
        if {![dict exists $ports $name]} { fail "$check of $name, which is no input of $design" }
        set clock  [dict get $clocks $related]
        set period [get_property $clock period]
        lassign [split $check _] kind capture
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        set to   [expr {$capture eq "rising" ? "-rise_to" : "-fall_to"}]
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_from [dict get $ports $name] $to $clock -path_delay $side -group_path_count 1]
            if {![llength $paths]} continue
            set path   [lindex $paths 0]
            set points [get_property $path points]
            if {[llength $points] < 2} { fail "$check of $name ($edge): a path without a load" }
            set load   [get_full_name [get_property [lindex $points 1] pin]]
            set start  [get_property [lindex $points 0] arrival]
            set first  [get_property [lindex $points 1] arrival]
            set last   [get_property [lindex $points end] arrival]
            set at     [list $name $related $check $edge]
            if {$drive eq "ideal"} {
                dict set steps $at [list $load [expr {$first - $start}]]
                continue
            }
            if {![dict exists $steps $at] || [lindex [dict get $steps $at] 0] ne $load} {
                fail "$check of $name ($edge): the driven path leaves the port through $load, the ideal one does not"
            }
            set delay    [expr {[lindex [dict get $steps $at] 1] + $last - $first}]
            dict set port_steps $at [expr {$first - $start - [lindex [dict get $steps $at] 1]}]
            set required [expr {[$path data_required_time] * 1e12}]
            set latency  [expr {[$path target_clk_delay] * 1e12}]
            set margin   [expr {[$path margin] * 1e12}]

            # The required time less these must leave the capture edge and
            # the uncertainty alone. A reconvergence credit or another term
            # left in it would be missing from the value.
            if {$kind eq "setup"} {
                set edge_time [expr {$required - $latency + $margin + $setup_uncertainty}]
                set value [expr {$margin - $latency + $delay}]
            } else {
                set edge_time [expr {$required - $latency - $margin - $hold_uncertainty}]
                set value [expr {$margin + $latency - $delay}]
            }
            set cycles [expr {($edge_time - [[$path target_clk_edge] time] * 1e12) / $period}]
            if {abs($cycles - round($cycles)) * $period > 0.01} {
                fail [format "%s of %s (%s): capture edge at %.3f ps, off the edges of %s" \
                    $check $name $edge $edge_time [get_name $clock]]
            }
            dict set values $at $value
        }
    }
}

set kept    {}
set pin     ""
set related ""
set check   ""
set edge    ""
set changed 0
set missing       {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
        set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(([^\)]*)\)} $line -> edge template]} {
        if {$template ne "scalar"} { fail "$check of $pin has a $template table, not a single value" }
    } elseif {[regexp {^(setup|hold)_} $check] && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
        set key [list $pin $related $check $edge]
        if {[dict exists $values $key]} {
            set line [format "%s%.5f%s" $head [dict get $values $key] $tail]
            incr changed
        } else {
            lappend missing $key
        }
    }
    lappend kept $line
}
if {[llength $missing]} {
    fail "[llength $missing] setup and hold values without a derated path, first [lindex $missing 0]"
}
set handle [open $out w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "Took $changed setup and hold values of [dict size $groups] groups from the derated timing, behind $driver."

# ============================================================================
# Clock-to-output tables at the sign-off load, and the early model
# ============================================================================
# write_timing_model takes each clock-to-output delay at the unloaded port
# and adds the output driver's own response to a load. A long, resistive
# output net also slows with its far-end load, which that misses, by 29 ps
# at SS on scan_out[25]. Each clock-to-output table of the model is moved
# so that it gives, at the model pin's capacitance and the output load of
# the constraints, the latest arrival of this session without the derates.
# write_timing_model gives each clock-to-output and input-to-output arc the
# output's latest path alone, so a chip that times hold against the model
# above takes that path less its early derate. The early model
# (HANDOFF_EARLY), read with read_liberty -min beside this one, moves each
# of those delay tables to the earliest path: the earliest arrival of this
# session's derated timing with the chip's early cell derate divided out,
# against the latest arrival without the derates, both at the output load
# of the constraints. Everything else is copied, the derated hold values
# included, since sta takes the hold values from the -min library. An
# input-to-output arc is moved by the difference of its two paths behind
# the sign-off driver, but both models keep the ideal input edge at which
# write_timing_model took it.
if {![regexp {time_unit\s*:\s*"1ps"} [join $kept "\n"]]} { fail "$out is not in ps" }
if {![regexp {set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*\n} $port_text -> early_derate]} {
    fail "no early cell derate in $::env(HANDOFF_PORT_SDC)"
}
if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} $port_text -> output_load]} {
    fail "no output load in $::env(HANDOFF_PORT_SDC)"
}
if {![regexp {set_load\s+([0-9.]+)\s+\[all_inputs\]} $port_text -> input_load]} {
    fail "no input load in $::env(HANDOFF_PORT_SDC)"
}

# Input capacitance by side. write_timing_model gives each input the
# latest capacitance of its net alone, so a chip's early timing would drive
# the pin slower than sign-off does (1.0 ps on clk and 1.7 ps on a dispatch
# input at SS). Each input keeps that value and gets the range of its net,
# pins and wire, less the input load of the constraints.
set scene [sta::cmd_scene]
set ranges {}
dict for {name port} $ports {
    set net [port_net $port]
    set range {}
    foreach side {min max} {
        lappend range [expr {([$net pin_capacitance $scene $side] + [$net wire_capacitance $scene $side]) * 1e15 - $input_load}]
    }
    dict set ranges $name $range
}

# input-to-output arcs of the model
set through {}
set pin     ""
set related ""
foreach line $kept {
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*combinational\s*;} $line]} {
        if {![dict exists $ports $related] || [dict exists $clocks $related]} {
            fail "combinational arc to $pin from $related, which is no data input"
        }
        dict set through [list $pin $related] 1
    }
}

# Earliest or latest delay to each output, by related pin, arc type and
# output edge. Clocked paths start at a register, as write_timing_model
# takes them, and count from the clock edge; the others from the input.
proc port_delays {side} {
    sta::worst_slack_cmd max
    set found {}
    foreach port [get_ports -filter "direction == output" *] {
        set name   [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag  [$path tag]
                if {[regexp {^\S+ \S+ [v^](min|max) unclocked} $tag]} continue
                if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) } $tag -> - clock mark]} {
                    $paths finish
                    fail "unparsed path tag at $name: $tag"
                }
                set start [get_full_name [[$path start_path] pin]]
                if {[dict exists $::ports $start] && ![dict exists $::clocks $start]} continue
                set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
                set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
                foreach source [[sta::find_clock $clock] sources] {
                    set key [list $name [get_full_name $source] ${edge}_edge $rf]
                    if {![dict exists $found $key] || ($side eq "min") == ($delay < [dict get $found $key])} {
                        dict set found $key $delay
                    }
                }
            }
            $paths finish
        }
    }
    foreach key [dict keys $::through] {
        lassign $key name input
        foreach from {rise fall} {
            foreach to {rise fall} {
                set paths [find_timing_paths -${from}_from [get_ports $input] -${to}_to [get_ports $name] \
                    -path_delay $side -group_path_count 1]
                if {![llength $paths]} continue
                set points [get_property [lindex $paths 0] points]
                set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set key [list $name $input combinational $to]
                if {![dict exists $found $key] || ($side eq "min") == ($delay < [dict get $found $key])} {
                    dict set found $key $delay
                }
            }
        }
    }
    return $found
}

set earliest [port_delays min]
unset_timing_derate
set latest [port_delays max]

set late          {}
set early         {}
set pin           ""
set capacitance   ""
set related       ""
set type          ""
set table         ""
set axis          {}
set moved         0
set through_moved 0
set largest       {0 ""}
set pinned        0
set pinned_most   {0 ""}
set missing       {}
set ranged        0
foreach line $kept {
    set early_line $line
    if {[regexp {^library\s*\(\s*"?([^"\)]+)"?\s*\)} $line -> name]} {
        set early_line "library (${name}_early) \{"
    } elseif {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
        set type        ""
        set capacitance ""
    } elseif {[regexp {^(\s*)capacitance\s*:\s*([0-9.]+)\s*;} $line -> indent capacitance]} {
        if {[dict exists $ranges $pin]} {
            lassign [dict get $ranges $pin] low high
            if {abs($high - $capacitance) > 0.01} {
                fail [format "capacitance of %s is %.4f fF in the model and %.4f fF on its net" $pin $capacitance $high]
            }
            foreach edge {rise fall} {
                append line [format "\n%s%s_capacitance : %.4f;\n%s%s_capacitance_range (%.4f, %.4f);" \
                    $indent $edge $capacitance $indent $edge $low $capacitance]
            }
            set early_line $line
            incr ranged
        }
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin  ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set type    ""
        set table   ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        if {$type ni {rising_edge falling_edge combinational setup_rising setup_falling hold_rising hold_falling
                      min_clock_tree_path max_clock_tree_path}} {
            fail "$type arc to $pin from $related, which the early model does not take"
        }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        if {$type eq ""} { fail "$table of $pin from $related in a timing group without a type" }
        set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
        set axis [lmap value [split $numbers ,] { string trim $value }]
    } elseif {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall}
              && [regexp {^\s*values\(} $line]} {
        set key [list $pin $related [string map {rising rise falling fall} $type] [string range $table 5 end]]
        if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            fail "$table of $pin from $related is not a table on one line"
        }
        set numbers [lmap value [split $numbers ,] { string trim $value }]
        if {![dict exists $earliest $key] || ![dict exists $latest $key]} {
            lappend missing $key
        } else {
            # the table at the load, read as sta reads it
            set pinning 0
            if {$type ne "combinational"} {
                if {$capacitance eq "" || [llength $axis] < 2 || [llength $axis] != [llength $numbers]} {
                    fail "$table of $pin from $related: no capacitance or load axis to read it at"
                }
                set load [expr {$capacitance + $output_load}]
                set at 1
                while {$at < [llength $axis] - 1 && [lindex $axis $at] < $load} { incr at }
                lassign [lrange $axis $at-1 $at] low high
                lassign [lrange $numbers $at-1 $at] below above
                set pinning [expr {[dict get $latest $key] - $below - ($above - $below) * ($load - $low) / ($high - $low)}]
                incr pinned
                if {abs($pinning) > abs([lindex $pinned_most 0])} { set pinned_most [list $pinning $key] }
            }
            set shift [expr {[dict get $earliest $key] / $early_derate - [dict get $latest $key]}]
            set late_values  [lmap value $numbers { format %.5f [expr {$value + $pinning}] }]
            set early_values [lmap value $numbers { format %.5f [expr {$value + $pinning + $shift}] }]
            set line       "$head[join $late_values ,]$tail"
            set early_line "$head[join $early_values ,]$tail"
            incr moved
            if {$type eq "combinational"} { incr through_moved }
            if {$shift < [lindex $largest 0]} { set largest [list $shift $key] }
        }
    }
    lappend late $line
    lappend early $early_line
}
if {[llength $missing]} {
    fail "[llength $missing] output delay tables without an earliest and a latest path, first [lindex $missing 0]"
}
if {!$moved} { fail "no clock-to-output table in $out" }
set handle [open $out w]
puts -nonewline $handle [join $late "\n"]
close $handle
puts [format "Late model: %d clock-to-output tables moved to the latest path at %s fF, the most by %+.1f ps (%s)." \
    $pinned $output_load {*}$pinned_most]
if {$ranged != [dict size $ranges]} { fail "[dict size $ranges] inputs, $ranged of them with a capacitance range" }
set handle [open $::env(HANDOFF_EARLY) w]
puts -nonewline $handle [join $early "\n"]
close $handle

# The sign-off driver's step at each port, for the drive step that follows
# (scripts/handoff_drive.tcl): on each clock net, and on each input's path
# beyond its ideal wire delay.
set handle [open $::env(HANDOFF_STEPS) w]
puts $handle "# sign-off driver steps of $design at $corner, ps: clock PORT SIDE EDGE STEP, data PIN CLOCK CHECK EDGE STEP"
dict for {key step} $clock_steps {
    puts $handle [format "clock %s %.4f" [join $key] $step]
}
dict for {key step} $port_steps {
    puts $handle [format "data %s %.4f" [join $key] $step]
}
close $handle
puts [format "Early model: %d output delay tables moved to the earliest path, %d of them on %d input-to-output arcs,\
    the most by %.1f ps (%s)." $moved $through_moved [dict size $through] {*}$largest]
