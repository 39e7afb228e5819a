# ----------------------------------------------------------------------------
# handoff_check.tcl
# Hand-off netlists, parasitics, models and constraints read back
# ----------------------------------------------------------------------------

# Run by sta from scripts/handoff.mk. HANDOFF_CHECK is netlist, spef, sdc,
# timing, ports or drive (not a check: scripts/handoff_drive.tcl);
# HANDOFF_LIBERTY lists the libraries, HANDOFF_NETLIST and
# HANDOFF_TOP give the design. The parasitic check shares flat timing's
# test for loaded pins without parasitics; the procedures below replace its
# messages.

set flat_procedures_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset flat_procedures_only

proc fail {message} {
    puts "FAIL handoff $::check: $message"
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
}

proc require_files {names} {
    require $names
    foreach name $names {
        foreach file $::env($name) {
            if {![file readable $file]} { fail "$name $file is missing" }
        }
    }
}

# Runs a command and returns what it printed, which the caller judges.
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} { fail "$command: $message" }
    return $text
}

set check [expr {[info exists ::env(HANDOFF_CHECK)] ? $::env(HANDOFF_CHECK) : "check"}]
require {HANDOFF_CHECK HANDOFF_TOP}
require_files {HANDOFF_LIBERTY HANDOFF_NETLIST}
set check "$::env(HANDOFF_CHECK) [file tail $::env(HANDOFF_NETLIST)]"

# ============================================================================
# Design
# ============================================================================
# The first library read sets the session's units, so the kit's cells (ps,
# fF) come first. Tap, filler and decap cells are absent from the netlists;
# any other unresolved cell fails the read.
# A block's early model (HANDOFF_EARLY) is read with -min right after its
# late model, the last of HANDOFF_LIBERTY, read with -max. sta links the
# instance to the late one and takes min delays and hold values from the
# early one. Read the other way round, the instance links to the early
# model and its late delays come from the wrong tables.
suppress_msg 1212
set libraries $::env(HANDOFF_LIBERTY)
set early_model [expr {[info exists ::env(HANDOFF_EARLY)] ? $::env(HANDOFF_EARLY) : ""}]
if {$early_model ne ""} {
    require_files {HANDOFF_EARLY}
    set libraries [lrange $libraries 0 end-1]
}
foreach liberty $libraries {
    read_liberty $liberty
}
if {$early_model ne ""} {
    set text [captured {read_liberty -max [lindex $::env(HANDOFF_LIBERTY) end]}]
    append text [captured {read_liberty -min $early_model}]
    foreach line [split $text "\n"] {
        if {[regexp {(?i)warning|error} $line]} { fail "late and early model: $line" }
    }
}
set text [captured {read_verilog $::env(HANDOFF_NETLIST)}]
append text [captured {link_design $::env(HANDOFF_TOP)}]

set unlinked {}
set leaves 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        dict lappend unlinked [get_property $instance ref_name] [get_full_name $instance]
    }
}
dict for {reference instances} $unlinked {
    fail "[llength $instances] instances of $reference are unlinked, first [lindex $instances 0]"
}
foreach line [split $text "\n"] {
    if {[regexp {(?i)warning|error} $line]} { fail "link: $line" }
}

# HANDOFF_CHILDREN names a block with its count and whether its instances
# must be hierarchical (netlist) or leaf cells (model).
if {[info exists ::env(HANDOFF_CHILDREN)] && $::env(HANDOFF_CHILDREN) ne ""} {
    lassign $::env(HANDOFF_CHILDREN) child expected kind
    set found [get_cells -quiet -hierarchical -filter "ref_name == $child" *]
    if {[llength $found] != $expected} { fail "[llength $found] instances of $child, $expected expected" }
    foreach instance $found {
        if {[get_property $instance is_hierarchical] != ($kind eq "netlist")} {
            fail "[get_full_name $instance] is not linked to the $child $kind"
        }
    }
}

# ============================================================================
# Netlist
# ============================================================================
if {$::env(HANDOFF_CHECK) eq "netlist"} {
    if {$leaves == 0} { fail "no leaf instance" }
    puts "PASS handoff $check: $::env(HANDOFF_TOP) linked, $leaves leaf instances, every one with a library cell"
    exit 0
}

# ============================================================================
# Parasitics
# ============================================================================
# Every driver with a load must be annotated. Ties and drivers without a
# load (dummy clock loads, unread ports) carry no delay and are let through.
if {$::env(HANDOFF_CHECK) eq "spef"} {
    require_files {HANDOFF_SPEF}
    set check "spef [file tail $::env(HANDOFF_SPEF)]"
    set text [captured {read_spef $::env(HANDOFF_SPEF)}]
    foreach line [split $text "\n"] {
        if {[regexp {(?i)warning|error} $line]} { fail "read_spef: $line" }
    }
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {[regexp -all {Found \d+} $text] != 2} { fail "report_parasitic_annotation gave no count" }
    set missing [loaded_unannotated $text]
    if {[llength $missing]} {
        fail "[llength $missing] loaded pins have no parasitics, first [lindex $missing 0]"
    }
    regexp {Found (\d+) unannotated} $text -> unloaded
    puts "PASS handoff $check: every loaded net of $::env(HANDOFF_TOP) annotated ($unloaded drivers without a load)"
    exit 0
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC must read without a warning, which is how sta reports a name that
# matches nothing. What the timer then holds is written for the budget note.
require_files {HANDOFF_SDC}
if {$::env(HANDOFF_CHECK) eq "sdc"} {
    require {HANDOFF_EFFECTIVE}
    set check "sdc [file tail $::env(HANDOFF_SDC)]"
    set text [captured {read_sdc $::env(HANDOFF_SDC)}]
    foreach line [split $text "\n"] {
        if {[regexp {(?i)warning|error} $line]} { fail $line }
    }
    write_sdc -no_timestamp -digits 1 $::env(HANDOFF_EFFECTIVE)
    puts "PASS handoff $check: read against $::env(HANDOFF_TOP) without a warning, [llength [get_ports *]] ports"
    exit 0
}

# ============================================================================
# Model timing against the sign-off run
# ============================================================================
# The wrapper's one instance is the model, and its clock pin is the only
# register the constraints find, so their budgets would count from that pin.
# At sign-off they count from the register nearest the mean clock arrival,
# whose early and late arrivals the model session wrote beside the model.
# sta takes that register's late arrival for a setup budget and its early
# arrival for a hold budget, on inputs and outputs alike, so every input
# delay is moved later and every output delay earlier by the same arrival.
if {$::env(HANDOFF_CHECK) ni {timing ports drive}} { fail "unknown check $::env(HANDOFF_CHECK)" }
require_files {HANDOFF_INSERTION}
require {HANDOFF_CHILDREN}
if {$::env(HANDOFF_CHECK) ne "drive"} { require {HANDOFF_TOLERANCE_PS} }
set check "$::env(HANDOFF_CHECK) [file tail [lindex $::env(HANDOFF_LIBERTY) end]]"

set insertion {}
set handle [open $::env(HANDOFF_INSERTION)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\S+$} $line -> name mean early late]} {
        fail "unparsed insertion line: $line"
    }
    dict set insertion $name [list $early $late]
}
close $handle
if {![dict size $insertion]} { fail "no clock in $::env(HANDOFF_INSERTION)" }

# The model carries the clock insertion as an early and a late clock tree
# path on each clock pin, and the port timing as setup and clock-to-output
# arcs.
set block [get_cells -filter "ref_name == [lindex $::env(HANDOFF_CHILDREN) 0]" *]
set roles {}
foreach arcs [[$block liberty_cell] timing_arc_sets] {
    dict set roles [$arcs role] [[$arcs to] bus_name] 1
}
foreach name [dict keys $insertion] {
    foreach side {min max} {
        if {![dict exists $roles "$side clock tree path" $name]} { fail "clock $name has no clock tree path ($side) in the model" }
    }
}
foreach role {setup "Reg Clk to Q"} {
    if {![dict exists $roles $role]} { fail "the model has no $role arc" }
}
set arc_count "[dict size [dict get $roles setup]] inputs with setup arcs, [dict size [dict get $roles {Reg Clk to Q}]] clocked outputs"

proc shifted {command args} {
    set at 0
    while {$at < [llength $args]} {
        set word [lindex $args $at]
        if {$word in {-clock -reference_pin}} { incr at 2; continue }
        if {[string match -* $word] && ![string is double $word]} { incr at; continue }
        break
    }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {![dict exists $::insertion $clock]} { fail "$command on clock '$clock', which has no insertion" }
    lassign [dict get $::insertion $clock] early late
    set hold [expr {"-min" in $args}]
    if {$hold == ("-max" in $args)} { fail "$command $args names neither -max nor -min alone" }
    set shift [expr {$hold ? $early : $late}]
    if {$command eq "set_output_delay"} { set shift [expr {-$shift}] }
    lset args $at [expr {[lindex $args $at] + $shift}]
    real_$command {*}$args
}
rename set_input_delay real_set_input_delay
rename set_output_delay real_set_output_delay
proc set_input_delay {args} { shifted set_input_delay {*}$args }
proc set_output_delay {args} { shifted set_output_delay {*}$args }

set ::clock_tree_built 1
set text [captured {read_sdc $::env(HANDOFF_SDC)}]
foreach line [split $text "\n"] {
    if {[regexp {(?i)warning|error} $line]} { fail $line }
}

# The drive step of the top's model (scripts/handoff.mk) times the same
# wrapper, and moves the model's values instead of judging them.
if {$::env(HANDOFF_CHECK) eq "drive"} {
    source [file join [file dirname [info script]] handoff_drive.tcl]
}

# ============================================================================
# Model timing against the sign-off run, port by port
# ============================================================================
# Each port's worst setup and hold slack on the late and early model
# against the same port in the sign-off run's timing of this corner
# (HANDOFF_SLACKS, written by the slacks view). A port timed on neither
# side is listed and left out. A port timed on one side only fails, as does
# any difference beyond the tolerance, in either direction. The tolerance
# must also lie below the margin of the corner, the worst sign-off slack of
# any port, for setup and for hold apart: otherwise a model within the
# tolerance could still pass a path that fails at sign-off.

# The worst constrained path from or to the port, as the slacks view takes
# it; the slack of an unloaded input's pin belongs to no path.
proc port_slack {port side} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}
}

if {$::env(HANDOFF_CHECK) eq "ports"} {
    require_files {HANDOFF_SLACKS HANDOFF_EARLY}
    require {HANDOFF_CORNER}
    set corner    $::env(HANDOFF_CORNER)
    set tolerance $::env(HANDOFF_TOLERANCE_PS)
    if {![string is double -strict $tolerance] || $tolerance <= 0} { fail "tolerance '$tolerance' is no positive number" }
    set file      $::env(HANDOFF_SLACKS)
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {![regexp {^# port slacks, corner (\S+), run (\S+),} [lindex $lines 0] -> listed_corner run]} {
        fail "unparsed head of $file: [lindex $lines 0]"
    }
    if {$listed_corner ne $corner} { fail "$file holds the figures of $listed_corner, not of $corner" }
    set signoff {}
    foreach line [lrange $lines 1 end] {
        if {[catch {llength $line} count] || $count != 4 || [lindex $line 1] ni {input output}} {
            fail "unparsed line in $file: $line"
        }
        foreach value [lrange $line 2 3] {
            if {$value ne "-" && ![string is double -strict $value]} { fail "unparsed line in $file: $line" }
        }
        dict set signoff [lindex $line 0] [lrange $line 1 3]
    }
    if {![dict size $signoff]} { fail "no port in $file" }

    # margin by kind
    set margins {}
    foreach kind {setup hold} at {1 2} {
        set worst {}
        dict for {name figures} $signoff {
            set value [lindex $figures $at]
            if {$value ne "-" && ($worst eq "" || $value < [lindex $worst 0])} { set worst [list $value $name] }
        }
        if {$worst eq ""} { fail "no $kind slack in $file" }
        dict set margins $kind $worst
    }

    set sources {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] { lappend sources [get_full_name $pin] }
    }
    set model {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $sources} continue
        if {![dict exists $signoff $name]} { fail "port $name of the model has no sign-off figures in $file" }
        if {[get_property $port direction] ne [lindex [dict get $signoff $name] 0]} {
            fail "port $name is an [get_property $port direction] of the model and an [lindex [dict get $signoff $name] 0] at sign-off"
        }
        dict set model $name [list [port_slack $port max] [port_slack $port min]]
    }
    dict for {name figures} $signoff {
        if {![dict exists $model $name]} { fail "port $name of the sign-off run is not on the model" }
    }

    # differences by kind
    set summary {}
    set failed 0
    foreach kind {setup hold} at {0 1} {
        set rows {}
        set outside {}
        set untimed {}
        dict for {name figures} $signoff {
            set listed [lindex $figures $at+1]
            set timed  [lindex [dict get $model $name] $at]
            if {$listed eq "-" && $timed eq "-"} {
                lappend untimed $name
                continue
            }
            if {$timed eq "-"} {
                lappend outside [list 1e9 "$name has no model path, sign-off [format %+.1f $listed] ps"]
                continue
            }
            if {$listed eq "-"} {
                lappend outside [list 1e9 "$name has no sign-off path, model [format %+.1f $timed] ps"]
                continue
            }
            set difference [expr {$timed - $listed}]
            lappend rows [list $name $listed $timed $difference]
            if {abs($difference) > $tolerance} {
                lappend outside [list [expr {abs($difference)}] \
                    [format "%s model %+.1f ps, sign-off %+.1f ps, %+.1f ps" $name $timed $listed $difference]]
            }
        }
        if {![llength $rows]} { fail "no port timed for $kind on both sides" }
        set by_signoff [lsort -real -index 1 $rows]
        set by_model   [lsort -real -index 2 $rows]
        set by_size    [lsort -real -decreasing -command {apply {{a b} {
            expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
        }}} $rows]
        set outside [lmap item [lsort -real -decreasing -index 0 $outside] { lindex $item 1 }]
        dict set summary $kind [list [llength $rows] $by_signoff $by_model $by_size $outside $untimed]
    }

    puts "Models [file tail [lindex $::env(HANDOFF_LIBERTY) end]] (late) and [file tail $early_model] (early)\
          against sign-off run $run at $corner, ps, tolerance $tolerance ps"
    puts [format "%-6s %6s %10s %10s %12s  %-24s %8s" kind ports sign-off model difference "at port" outside]
    dict for {kind values} $summary {
        lassign $values count by_signoff by_model by_size outside
        lassign [lindex $by_size 0] largest - - difference
        puts [format "%-6s %6d %+10.1f %+10.1f %+12.1f  %-24s %8d" $kind $count \
            [lindex $by_signoff 0 1] [lindex $by_model 0 2] $difference $largest [llength $outside]]
    }
    dict for {kind values} $summary {
        lassign $values count by_signoff by_model by_size outside untimed
        puts ""
        puts "$kind untimed at sign-off and on the model, left out, [llength $untimed] ports"
        foreach name $untimed {
            puts "  $name"
        }
        puts "Largest $kind differences"
        foreach row [lrange $by_size 0 9] {
            lassign $row name listed timed difference
            puts [format "  %-28s sign-off %+8.1f  model %+8.1f  %+7.1f" $name $listed $timed $difference]
        }
        if {[llength $outside]} {
            puts "$kind outside the tolerance, [llength $outside] ports"
            foreach line $outside {
                puts "  $line"
            }
        }
    }
    puts ""
    puts [format "Margin at %s, the worst sign-off slack of a port: setup %+.1f ps at %s, hold %+.1f ps at %s; tolerance %s ps" \
        $corner {*}[dict get $margins setup] {*}[dict get $margins hold] $tolerance]
    puts ""
    dict for {kind values} $summary {
        lassign $values count by_signoff by_model by_size outside untimed
        lassign [lindex $by_size 0] largest - - difference
        lassign [dict get $margins $kind] margin thinnest
        set figures [format "worst %+.1f ps against %+.1f ps at sign-off, largest difference %+.1f ps at %s; %d untimed on both sides" \
            [lindex $by_model 0 2] [lindex $by_signoff 0 1] $difference $largest [llength $untimed]]
        set passed 1
        if {$tolerance >= $margin} {
            set passed 0
            puts [format "FAIL handoff %s %s at %s: tolerance %s ps is not below the %s margin at sign-off, %+.1f ps at %s" \
                $check $kind $corner $tolerance $kind $margin $thinnest]
        }
        if {[llength $outside]} {
            set passed 0
            puts "FAIL handoff $check $kind at $corner: [llength $outside] ports outside $tolerance ps of sign-off\
                  or timed on one side only, first [lindex $outside 0]; $figures"
        }
        if {$passed} {
            puts [format "PASS handoff %s %s at %s: %d ports within %s ps of sign-off, below the margin of %+.1f ps, %s" \
                $check $kind $corner $count $tolerance $margin $figures]
        } else {
            set failed 1
        }
    }
    exit $failed
}

# ============================================================================
# Worst port path against the sign-off run
# ============================================================================
# The sign-off figure is its worst setup slack on a path that starts or ends
# at a port, the only paths a model holds.
require_files {HANDOFF_SIGNOFF}
set handle [open $::env(HANDOFF_SIGNOFF)]
set ports {}
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    if {[llength $fields] != 7} { fail "unparsed sign-off line: $line" }
    lassign $fields - - role at_port slack endpoint startpoint
    set port [expr {$at_port == 1 ? $endpoint : $startpoint}]
    if {[string first / $port] >= 0} continue
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $ports $port] || $slack < [dict get $ports $port]} { dict set ports $port $slack }
}
close $handle
if {![dict size $ports]} { fail "no port path in $::env(HANDOFF_SIGNOFF)" }
set ranked [lsort -real -stride 2 -index 1 $ports]
set signoff [lindex $ranked 1]

set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} { fail "no setup path" }
set worst [get_property [lindex $paths 0] slack]
report_checks -path_delay max -digits 1 -format full_clock_expanded

# The ten ports worst at sign-off, each with its worst model path, show how
# far the model strays port by port. They are reported, not judged.
puts [format "%-28s %10s %10s %8s" port "sign-off" model difference]
foreach {port slack} [lrange $ranked 0 19] {
    set object [get_ports $port]
    set through [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set found [find_timing_paths $through $object -path_delay max]
    if {![llength $found]} {
        puts [format "%-28s %10.1f %10s" $port $slack "no path"]
        continue
    }
    set model [get_property [lindex $found 0] slack]
    puts [format "%-28s %10.1f %10.1f %+8.1f" $port $slack $model [expr {$model - $slack}]]
}

set difference [expr {$worst - $signoff}]
set verdict [expr {abs($difference) <= $::env(HANDOFF_TOLERANCE_PS) ? "PASS" : "FAIL"}]
puts [format "%s handoff %s: setup WNS %.1f ps against %.1f ps at sign-off on port paths, %+.1f ps (tolerance %s ps), %s" \
    $verdict $check $worst $signoff $difference $::env(HANDOFF_TOLERANCE_PS) $arc_count]
exit [expr {$verdict ne "PASS"}]
