# ----------------------------------------------------------------------------
# eco_select.tcl
# Hold and setup buffers chosen on extracted wiring
# ----------------------------------------------------------------------------

# Runs in an openroad session of its own on a copy of the routed database
# (ECO_ODB_IN). It extracts, times both corners and writes the buffers to
# ECO_CHANGES as insert_buffer commands, which eco.tcl applies in the
# editing session. Extraction reorders the routed wires and drops the
# router's patches, so this session never writes a database.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# ============================================================================
# Parasitics
# ============================================================================
# The sign-off run's extraction, one SPEF a corner (ECO_SPEF_SLOW,
# ECO_SPEF_FAST), where it exists: the database's nets are those of the
# final database that it extracted, since fill and Vt swaps add no net.
# Otherwise the flow's own extraction. Either way the constraints are read
# again once the parasitics are in, since at_mean_arrival takes its
# reference register's latency when the constraints are read: read ahead of
# them, the port paths moved by up to 9 ps against sign-off. set_load is
# timed rightly only once the parasitics come back through a SPEF.
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : ""}]
set renamed   [dict create]
if {$spef_slow ne "" && $spef_fast ne ""} {
    foreach file [list $spef_slow $spef_fast] {
        if {![file readable $file]} { utl::error FLW 956 "ECO select: no SPEF $file" }
    }

    # The tree builder escapes the slash in the names it gives under a kept
    # module (clknet_2_3__leaf_u_payload\/skid_clk), and sign-off renames
    # them to the plain form before it extracts. Renamed the same way here,
    # the SPEF finds every net. Changes on a renamed cell are left out
    # below, since the editing session keeps the escaped names.
    foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
        set name [$object getName]
        if {[regsub -all {\\/} $name / plain]} {
            $object rename $plain
            dict set renamed $plain $name
        }
    }
    utl::info FLW 959 "ECO select: [dict size $renamed] escaped names renamed as sign-off reads them"
    # Names are read with the SPEF's own hierarchy divider, as the sign-off
    # session reads them, since the flat database keeps '/' inside names.
    foreach {corner file} [list slow $spef_slow fast $spef_fast] {
        set handle [open $file]
        set divider ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
            if {[regexp {^\*D_NET} $line]} break
        }
        close $handle
        if {$divider eq ""} { utl::error FLW 958 "ECO select: no *DIVIDER in $file" }
        sta::set_path_divider $divider
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
    read_sdc $::env(BLOCK_SDC)
    utl::info FLW 957 "ECO select: sign-off parasitics $spef_slow and $spef_fast"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FLOW_LIB_DIR)/extract.tcl
    extract_with_vias
    read_sdc $::env(BLOCK_SDC)
    set spef [file rootname $::env(ECO_CHANGES)].spef
    write_spef $spef
    read_spef $spef
    utl::info FLW 957 "ECO select: parasitics extracted in this session"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc pattern {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# A pin by name: the instance part matched literally, the pin part as it
# stands, since a macro's bus pin (g_cluster[3].u_cluster/spine_data[89])
# is a bus bit, not a name with brackets in it.
proc pin_pattern {name} {
    if {![regexp {^(.*)/([^/]*)$} $name -> instance pin]} { return $name }
    return "[pattern $instance]/$pin"
}

# A cell renamed above, by its own name or by one of its pins
proc renamed_cell {name} {
    global renamed
    if {[dict exists $renamed $name]} { return 1 }
    return [expr {[regexp {^(.*)/[^/]*$} $name -> instance] && [dict exists $renamed $instance]}]
}

set block   [ord::get_db_block]
set changes {}

# ============================================================================
# Hold buffers
# ============================================================================
# One buffer ahead of the data pin of each endpoint inside the block (a
# register or a macro pin, from any start), within the hold margin at the
# fast corner, taken only if the endpoint's
# setup slack at the slow corner covers the buffer's delay. The path ends
# are read out first, because a pin slack query updates timing and leaves
# the path ends dangling.
set hold_cell   [setting ECO_HOLD_CELL BUFx2_ASAP7_75t_R]
set hold_margin [setting ECO_HOLD_MARGIN 20.0]
set hold_limit  [setting ECO_HOLD_COUNT 16]
set setup_room  [setting ECO_SETUP_ROOM 40.0]

set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set held 0
foreach end $ends {
    lassign $end from to slack
    if {$held >= $hold_limit} break
    if {[get_ports -quiet $to] ne ""} continue
    if {[renamed_cell $to]} {
        utl::warn FLW 960 "ECO select: hold end $to is on a renamed cell, left out"
        continue
    }
    if {[get_property [get_pins [pin_pattern $to]] slack_max] < $setup_room} continue
    lappend changes [list insert_buffer -buffer_cell $hold_cell -load_pins [list [pin_pattern $to]] \
                         -buffer_name eco_hold_$held -net_name eco_hold_net_$held]
    utl::info FLW 940 "ECO select: hold [format %.1f $slack] ps, $from to $to"
    incr held
}

# ============================================================================
# Setup buffers
# ============================================================================
# On each path within the setup margin at the slow corner, the first net
# that also drives pins off the path takes a buffer ahead of those pins, so
# that the path's driver sees less load. A pin is moved behind the buffer
# only if its own setup slack exceeds the room.
# Each buffer is then inserted in this session on trial, with the wire
# capacitance of the net that it splits on its output net, and kept only if
# every moved pin still has the setup margin. The room alone was not
# enough: on cluster run 17 a BUFx2 took 69 ps ahead of seven pins of
# issue_index[1], one of them a select gate with 40 ps of room, and the
# port's path into p_dest[5] then missed by 11.7 ps at sign-off.
set setup_cell   [setting ECO_SETUP_CELL BUFx2_ASAP7_75t_R]
set setup_margin [setting ECO_SETUP_MARGIN 20.0]
set setup_limit  [setting ECO_SETUP_COUNT 4]

proc wire_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 6 $net
    set text [sta::redirect_string_end]
    # one number, or a range across the corners (5.17-5.18)
    if {![regexp {Wire capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?\s} $text -> low high]} {
        utl::error FLW 961 "ECO select: no wire capacitance in the report of $net"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

# The trial buffer is taken out by hand, since remove_buffers left it in:
# its loads go back to the net that it split, and it and its net are
# destroyed.
proc undo_trial {name count} {
    set block [ord::get_db_block]
    set instance [$block findInst $name]
    if {$instance eq "NULL"} { utl::error FLW 963 "ECO select: no trial buffer $name to take out" }
    set input ""
    set output ""
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq ""} { utl::error FLW 964 "ECO select: trial buffer $name lacks a net" }
    set moved 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $instance} continue
        $iterm disconnect
        $iterm connect $input
        incr moved
    }
    if {$moved != $count} { utl::error FLW 965 "ECO select: $moved of $count pins taken back from $name" }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output
}

proc worst_setup {names} {
    set worst ""
    foreach name $names {
        set slack [get_property [get_pins $name] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

set paths {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    lappend paths [list [get_property $path slack] $pins]
}

set buffered 0
set done     [dict create]
foreach entry $paths {
    lassign $entry slack pins
    if {$buffered >= $setup_limit} break
    foreach name $pins {
        set pin [get_pins -quiet [pin_pattern $name]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        if {[dict exists $done $net_name]} continue
        set off {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {$load_name in $pins || [renamed_cell $load_name]} continue
            set load_slack [get_property $load slack_max]
            if {$load_slack ne "" && $load_slack > $setup_room} {
                lappend off [pin_pattern $load_name]
            }
        }
        if {[llength $off] < 2} continue
        dict set done $net_name 1

        # trial insertion
        set capacitance [wire_capacitance $net_name]
        set trial_buffer eco_trial_$buffered
        set trial_net    eco_trial_net_$buffered
        insert_buffer -buffer_cell $setup_cell -load_pins $off -buffer_name $trial_buffer -net_name $trial_net
        set trial_instance [get_cells -quiet -hierarchical *$trial_buffer*]
        if {[llength $trial_instance] != 1} {
            utl::error FLW 962 "ECO select: trial buffer $trial_buffer found [llength $trial_instance] times"
        }
        set_load $capacitance [get_nets -of_objects [get_pins -of_objects $trial_instance -filter "direction == output"]]
        set after [worst_setup $off]
        if {$after eq "" || $after < $setup_margin} {
            utl::info FLW 943 "ECO select: [llength $off] loads of $net_name not moved, [format %.1f $after] ps of setup behind the trial buffer"
            undo_trial [get_full_name $trial_instance] [llength $off]
            continue
        }
        lappend changes [list insert_buffer -buffer_cell $setup_cell -load_pins $off \
                             -buffer_name eco_setup_$buffered -net_name eco_setup_net_$buffered]
        utl::info FLW 941 "ECO select: setup [format %.1f $slack] ps, [llength $off] loads of $net_name behind a buffer, [format %.1f $after] ps left on them"
        incr buffered
        break
    }
}

# ============================================================================
# Sizes
# ============================================================================
# On each path within the setup margin at the slow corner, the buffer or
# inverter with the longest stage (its own delay and the wire after it) goes
# up two drive strengths of the same kind and threshold voltage, if the
# library has them and the flow may use them. Each cell is sized once, and
# the flow's hold buffers (hold*) are left as they are.
set size_limit [setting ECO_SIZE_COUNT 20]
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} { set dont_use $::env(DONT_USE_CELLS) }
set drives {2 3 4 5 6f 8 10 12 12f 16f 20 24}

# The editing session gives a resized cell the pin access of a placed cell
# of the same master and orientation, so a size goes only to a master that
# the block already places in both row orientations (R0 and MX).
set placed_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_masters [[$inst getMaster] getName] [$inst getOrient] 1
}
proc in_both_rows {master} {
    global placed_masters
    return [expr {[dict exists $placed_masters $master R0] && [dict exists $placed_masters $master MX]}]
}

proc stronger {master} {
    global drives dont_use
    if {![regexp {^(BUF|INV)x(\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive flavor]} { return "" }
    set at [lsearch -exact $drives $drive]
    if {$at < 0} { return "" }
    set found ""
    foreach next [lrange $drives [expr {$at + 1}] [expr {$at + 2}]] {
        set name ${kind}x${next}_ASAP7_75t_$flavor
        if {[get_lib_cells -quiet */$name] eq "" || ![in_both_rows $name]} continue
        set banned 0
        foreach pattern $dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {!$banned} { set found $name }
    }
    return $found
}

set sized   0
set resized [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {$sized >= $size_limit} break
    set best {}
    set previous_pin ""
    set stage_start [get_property [lindex [get_property $path points] 0] arrival]
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous_pin ne "" && [get_property $previous_pin direction] eq "output" &&
            ![$previous_pin is_top_level_port]} {
            set stage [expr {$time - $stage_start}]
            set instance [get_cells -of_objects $previous_pin]
            set name [get_full_name $instance]
            set master [get_property $instance ref_name]
            set next [stronger $master]
            # The flow's hold buffers keep their size, which hold asked for,
            # and this session's trial buffers are not in the database.
            set hold_cell_here [regexp {(^|/)(hold[0-9]+|eco_trial_[0-9]+.*)$} $name]
            if {$next ne "" && !$hold_cell_here && ![dict exists $resized $name] && ![renamed_cell $name] &&
                ($best eq "" || $stage > [lindex $best 0])} {
                set best [list $stage $name $master $next [get_property $path slack]]
            }
        }
        if {[get_property $pin direction] eq "input" || [$pin is_top_level_port]} {
            set stage_start $time
        }
        set previous_pin $pin
    }
    if {$best eq ""} continue
    lassign $best stage name master next slack
    dict set resized $name 1
    lappend changes [list replace_cell [pattern $name] $next]
    utl::info FLW 955 "ECO select: setup [format %.1f $slack] ps, $name $master to $next (stage [format %.1f $stage] ps)"
    incr sized
}

set handle [open $::env(ECO_CHANGES) w]
foreach change $changes {
    puts $handle $change
}
close $handle
utl::info FLW 942 "ECO select: $held hold and $buffered setup buffers, $sized sizes in $::env(ECO_CHANGES)"
