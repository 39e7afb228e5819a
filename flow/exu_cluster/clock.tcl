# ----------------------------------------------------------------------------
# clock.tcl
# exu_cluster clock gates, tree wires, macro pins and branch taps
# ----------------------------------------------------------------------------

# Sourced twice by the clock tree stage, as PRE_CTS_TCL and POST_CTS_TCL.

if {![info exists ::held_clock_pins]} {

    # ========================================================================
    # Before the tree
    # ========================================================================
    # The platform estimates clock wires at 51 ohm/um; the tree runs on M5,
    # which has 19.
    set_wire_rc -clock -layer M5

    # The RTL wrapper names the smallest RVT gate. The entry gate drives the
    # other gates across the whole cluster and the pipeline gates a column
    # of entries each, so they are given gates of a real drive in the tree's
    # own Vt (CLOCK_VT).
    proc size_clock_gates {} {
        set vt $::env(CLOCK_VT)
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match ICGx* [[$inst getMaster] getName]]} {
                continue
            }
            set size [expr {[string match *u_entry_gate/* [$inst getName]] ? "ICGx8DC" : "ICGx4"}]
            set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
            if {$master eq "NULL" || ![$inst swapMaster $master]} {
                error "clock: cannot make [$inst getName] a ${size}_ASAP7_75t_$vt"
            }
        }
    }
    size_clock_gates

    # The tree builder gives the macro a tree of its own, which clocks it
    # well apart from the registers beside it. Its clock pins are held off
    # the net while the tree is built, each with the register clock pins
    # that shared its net, and hung on the nearest register's leaf net after.
    set ::held_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
                continue
            }
            set net [$iterm getNet]
            set sinks {}
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {$other ne $iterm && ![$master isBlock] && [$other isInputSignal]
                    && [string match SDF* [$master getName]]} {
                    lappend sinks $other
                }
            }
            if {![llength $sinks]} {
                error "clock: [$inst getName]/[[$iterm getMTerm] getName] shares its net with no register"
            }
            $iterm disconnect
            lappend ::held_clock_pins [list $iterm $sinks]
        }
    }

    # The builder takes the entry gate as one of the gate sinks of the port's
    # net and gives it the full depth of their tree (155 ps in the first
    # run). Every other sink of that net is moved behind one buffer beside
    # the entry gate, so the port drives the gate and the buffer alone, and
    # the builder delays the buffer's branch instead of the gate.
    set block [ord::get_db_block]
    set entry [$block findInst u_entry_gate/u_icg]
    if {$entry eq "NULL"} {
        error "clock: no cluster entry gate u_entry_gate/u_icg"
    }
    set root [[$entry findITerm CLK] getNet]
    set moved {}
    foreach iterm [$root getITerms] {
        if {[$iterm getInst] ne $entry && [$iterm isInputSignal]} {
            lappend moved $iterm
        }
    }
    set free_net [odb::dbNet_create $block clk_free]
    $free_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(CLOCK_VT)] clk_free_root]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $free_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $free_net
    }
    lassign [$entry getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    utl::info FLW 910 "Moved [llength $moved] sinks of [$root getName] behind clk_free_root."
    utl::info FLW 906 "Held [llength $::held_clock_pins] macro clock pins off the tree."

} else {

    # ========================================================================
    # After the tree
    # ========================================================================
    # ------------------------------------------------------------------------
    # Ungated branch
    # ------------------------------------------------------------------------
    # The builder delays the few registers ahead of the entry gate to match
    # the two gate levels behind it, and overshoots by 50 to 80 ps. Each leaf
    # buffer of that branch is tapped higher up its chain of buffers, at the
    # tap that brings its registers nearest the mean of all registers, and
    # buffers left without load are removed.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    proc clock_arrival {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [get_property $pin arrival_max_rise]
    }

    proc clock_driver_input {net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} {
            return NULL
        }
        if {![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        return [[$driver getInst] findITerm A]
    }

    set sum 0.0
    set count 0
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set arrival [clock_arrival $clock_pin]
        set sum [expr {$sum + $arrival}]
        incr count
        set net [$clock_pin getNet]
        set gated 0
        for {set trace $net} {$trace ne "NULL"} {} {
            set driver [$trace getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gated 1
                break
            }
            set input [clock_driver_input $trace]
            set trace [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {!$gated} {
            dict lappend leaves [$net getName] $arrival
        }
    }
    set mean [expr {$sum / $count}]
    utl::info FLW 908 [format "Mean register clock arrival %.1f ps over %d registers." $mean $count]

    set block [ord::get_db_block]
    dict for {name arrivals} $leaves {
        set net [$block findNet $name]
        set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set leaf_input [clock_driver_input $net]
        if {$leaf_input eq "NULL" || $leaf_mean - $mean < 15.0} {
            continue
        }
        set leaf_arrival [clock_arrival $leaf_input]
        set best [$leaf_input getNet]
        set best_error [expr {abs($leaf_mean - $mean)}]
        set input [clock_driver_input [$leaf_input getNet]]
        while {$input ne "NULL"} {
            set estimate [expr {$leaf_mean - ($leaf_arrival - [clock_arrival $input])}]
            if {abs($estimate - $mean) < $best_error} {
                set best [$input getNet]
                set best_error [expr {abs($estimate - $mean)}]
            }
            set input [clock_driver_input [$input getNet]]
        }
        if {$best eq [$leaf_input getNet]} {
            continue
        }
        set old [$leaf_input getNet]
        $leaf_input disconnect
        $leaf_input connect $best
        utl::info FLW 909 [format "Leaf %s tapped from %s on %s (%.1f ps over the mean)." \
            [[$leaf_input getInst] getName] [$old getName] [$best getName] [expr {$leaf_mean - $mean}]]
        while {$old ne $best && [llength [$old getITerms]] == 1} {
            set driver [$old getFirstOutput]
            set up [[$driver getInst] findITerm A]
            set next [$up getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
            set old $next
        }
    }
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Macro clock pins
    # ------------------------------------------------------------------------
    proc centre {iterm} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    foreach held $::held_clock_pins {
        lassign $held iterm sinks
        lassign [centre $iterm] x y
        set best ""
        foreach sink $sinks {
            lassign [centre $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $sink
                set best_distance $distance
            }
        }
        $iterm connect [$best getNet]
        utl::info FLW 907 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$best getNet] getName]."
    }

    # Port budgets count from the built tree, so the constraints are read
    # again before repair. scan_en is released from its case analysis again,
    # as in the floorplan stage, so that the repairs from here on keep its
    # hold at the SE pins against its earliest arrival of 0 ps.
    set ::clock_tree_built 1
    read_sdc $::env(BLOCK_SDC)
    unset_case_analysis [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5

    # The tree builder resizes gates like other sinks; they go back to their
    # own sizes.
    size_clock_gates
    estimate_parasitics -placement

    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing_helper -setup
    repair_timing_helper -hold
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement

    report_tns
    report_wns
    report_worst_slack -min
}
