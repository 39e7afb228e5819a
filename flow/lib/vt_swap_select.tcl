# ----------------------------------------------------------------------------
# vt_swap_select.tcl
# Vt swaps chosen on extracted wiring
# ----------------------------------------------------------------------------

# Runs in an openroad session of its own, started by vt_swap.tcl on a copy of
# the routed database (ECO_ODB, in RESULTS_DIR). It extracts, times and
# writes the swaps to ECO_SWAPS as replace_cell commands. The routing
# session applies them without extracting, because extraction reorders the
# routed wires of the database it runs in.

# The slow corner alone, as sign-off times one corner a session, and the
# repository's constraints, read again once the wiring is extracted, since
# at_mean_arrival picks its reference register by latency.
source $::env(PLATFORM_TCL)
foreach liberty $::env(SLOW_LIB_FILES) {
    read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB_DIR)/extract.tcl
extract_with_vias
read_sdc $::env(BLOCK_SDC)

# set_load in the constraints is timed wrongly until the parasitics are
# read again, so they go through a SPEF.
set spef [file rootname $::env(ECO_SWAPS)].spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]

# ============================================================================
# Swaps
# ============================================================================
# Cells on paths within the margin go to SLVT, which keeps their footprint
# and pins. Registers, clock gates, the clock tree and the hold buffers
# keep their Vt, so that the tree's balance and the hold repair stand. The swaps are made here as
# well, so that each pass times the ones before it.
set margin   10.0
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set swaps    {}
for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break

    set names {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            set cut [string last / $pin]
            if {$cut > 0} { dict set names [string range $pin 0 [expr {$cut - 1}]] 1 }
        }
    }

    set count 0
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} {
            utl::warn FLW 938 "ECO: no instance $name in the database"
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || [regexp {(^|/)(clkbuf|delaybuf|clk_|hold)[^/]*$} $name]} continue
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} continue
        set target ${stem}SL
        if {[[ord::get_db] findMaster $target] eq "NULL"} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $target]} { set barred 1 }
        }
        if {$barred} continue
        replace_cell $name $target
        lappend swaps [list $name $target]
        incr count
    }
    if {!$count} break
}

set handle [open $::env(ECO_SWAPS) w]
foreach swap $swaps {
    puts $handle [list replace_cell {*}$swap]
}
close $handle
utl::info FLW 939 "ECO: [llength $swaps] swaps to SLVT chosen on extracted wiring"
report_worst_slack -max -digits 1
