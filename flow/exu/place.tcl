# ----------------------------------------------------------------------------
# place.tcl
# exu spine, load and reset registers fixed before global placement
# ----------------------------------------------------------------------------

# The spine, load and reset registers set the top's wire budgets (200 ps
# across the spine, 250 ps for the load buses, the reset to every cluster),
# so they are placed by name before global placement rather than left to it.
# Each register stands level with the cluster pins it serves. The cluster
# pin edge runs in bit order, so bit b of every bus sits at the same height
# in each of the three rows, and a register level with its middle-row pins
# is one row pitch from the farthest of them. They stay fixed while the
# placer runs and are released after it (stitch.tcl), so that repair may
# size them. A fence region would hold the registers as well but also keep
# repair buffers out of its box.

source $::env(FLOW_LIB_DIR)/place.tcl

set block [ord::get_db_block]

# ============================================================================
# Registers by name
# ============================================================================
# bank name -> list of flops, each bank a column in the spine
set banks {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_row\[([0-9])\]\.u_spine/g_cluster\[([0-9])\]\.(tag|data|parity)_q} $name -> row unit]} {
        dict lappend banks spine${unit}_$row $inst
    } elseif {[regexp {^g_row\[([0-9])\]\.u_spine/spine_valid\[([0-9])\]} $name -> row unit]} {
        dict lappend banks spine${unit}_$row $inst
    } elseif {[regexp {^u_load_path/g_port\[([0-9])\]\.(tag|data|parity)_q} $name -> unit]} {
        dict lappend banks load$unit $inst
    } elseif {[regexp {^u_load_path/bus_valid\[([0-9])\]} $name -> unit]} {
        dict lappend banks load$unit $inst
    } elseif {[string match u_reset/* $name]} {
        dict lappend banks reset $inst
    }
}
set spine_banks {}
foreach unit {0 1 2 3 4 5} {
    foreach row {0 1 2} {
        lappend spine_banks spine${unit}_$row
    }
}
foreach {bank count} [concat [join [lmap bank $spine_banks {list $bank 73}]] {load0 73 load1 73 reset 2}] {
    set found [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}]
    if {$found != $count} {
        error "place: register bank $bank has $found flops, expected $count"
    }
}

# Each spine and load register drives a bus to five or six clusters in all
# three rows. Timing repair sizes only the flops on the critical pins, while
# the cluster budgets hold for every pin, so all of them take the strongest
# scan flop.
set strong [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
foreach bank [concat $spine_banks {load0 load1}] {
    foreach inst [dict get $banks $bank] {
        if {![$inst swapMaster $strong]} {
            error "place: cannot make [$inst getName] an SDFHx4_ASAP7_75t_L"
        }
    }
}

# ============================================================================
# Cluster pins of a register
# ============================================================================
# The cluster pins on a register's input and output nets, found through the
# buffers and inverters between them, on its output alone or on both nets.
# Returns the lowest and highest pin centre in um.
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc cluster_pin_span {inst {sides {D Q}}} {
    set heights {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {([$iterm isOutputSignal] && "Q" in $sides) || ([[$iterm getMTerm] getName] eq "D" && "D" in $sides)} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL" || [dict exists $seen $net] || $depth > 4} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} {
                continue
            }
            if {[[$other getMaster] isBlock]} {
                set box [$iterm getBBox]
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
            } elseif {[is_repeater $other]} {
                foreach next [$other getITerms] {
                    if {[$next getSigType] ni {POWER GROUND} && $next ne $iterm} {
                        lappend pending [list [$next getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    if {![llength $heights]} {
        error "place: [$inst getName] reaches no cluster pin"
    }
    return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}

# ============================================================================
# Columns
# ============================================================================
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLUSTER_MACRO)} {
        lappend clusters [$inst getBBox]
    }
}
set spine_left  [um [tcl::mathfunc::min {*}[lmap box $clusters {$box xMax}]]]
set spine_right [um [tcl::mathfunc::max {*}[lmap box $clusters {$box xMin}]]]
set spine_width [expr {$spine_right - $spine_left}]

# Spine registers: one column per cluster, west to east in cluster order.
# Each row's copy stands level with the middle of the spine pins it drives
# in its own row, whatever the height of the result pin that feeds it.
foreach unit {0 1 2 3 4 5} {
    set x [expr {$spine_left + ($unit + 0.5) * $spine_width / 6}]
    foreach row {0 1 2} {
        foreach inst [dict get $banks spine${unit}_$row] {
            lassign [cluster_pin_span $inst Q] low high
            place_register $inst $x [expr {($low + $high) / 2}]
        }
    }
}

# Load registers: one column per port, each register halfway between its
# lowest cluster pin and the middle of its pins. The broadcast then reaches
# the far row over one and a half row pitches, and the input from the south
# pins through the aligner is no longer than that.
foreach unit {0 1} {
    set x [expr {$spine_left + ($unit + 1) * $spine_width / 3}]
    foreach inst [dict get $banks load$unit] {
        lassign [cluster_pin_span $inst] low high
        place_register $inst $x [expr {$low + ($high - $low) / 4}]
    }
}

# Reset pipeline: the stage that drives the clusters at the middle of their
# reset pins, in the spine's centre, with the first stage beside it.
set x [expr {$spine_left + $spine_width / 2}]
set first {}
foreach inst [dict get $banks reset] {
    if {[catch {cluster_pin_span $inst} span]} {
        set first $inst
        continue
    }
    lassign $span low high
    set y [expr {($low + $high) / 2}]
    place_register $inst $x $y
}
if {$first eq "" || ![info exists y]} {
    error "place: cannot tell the two reset stages apart"
}
place_register $first $x $y

utl::info FLW 914 "Fixed [expr {18 * 73 + 2 * 73 + 2}] spine, load and reset registers by their cluster pins."

# ============================================================================
# Scan enable
# ============================================================================
# The functional constraints hold scan_en at 0, and buffer_ports and
# repair_design leave a port under case analysis alone. Without this the
# port drove all 1,069 scan enable pins through one wire (42 ns of slew).
unset_case_analysis [get_ports scan_en]
