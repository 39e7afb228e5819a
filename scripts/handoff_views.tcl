# ----------------------------------------------------------------------------
# handoff_views.tcl
# One hand-off view of a routed database
# ----------------------------------------------------------------------------

# Run by openroad from scripts/handoff.mk, one view a session. HANDOFF_VIEW
# is spef, lef, facts, model or insertion, HANDOFF_ODB the database and
# HANDOFF_OUT the file to write.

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
# Liberty model and clock insertion, one corner
# ============================================================================
# Only this corner's libraries are loaded (for the top, the cluster's model
# of the same corner with them), so every arc is this corner's own. The
# constraints come without set_driving_cell, which would otherwise be
# counted into every arc. The insertion view times the block the same way
# and writes the clock arrivals alone, for a model written elsewhere.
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
if {$view eq "model"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out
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
