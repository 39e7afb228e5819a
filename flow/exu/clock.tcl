# ----------------------------------------------------------------------------
# clock.tcl
# exu cluster clock trunk and balance with the top registers
# ----------------------------------------------------------------------------

# Sourced twice by the clock tree stage, as PRE_CTS_TCL and POST_CTS_TCL.
# The tree builder clocks the top's own registers from the clk and axi_clk
# ports. The six cluster clock pins hang on a trunk of their own, built here
# after the tree, and delay buffers at the roots (balance.tcl) then line up
# the top's registers, the cluster's registers and both clocks.

if {![info exists ::held_cluster_clocks]} {

    # ========================================================================
    # Before the tree
    # ========================================================================
    # The platform estimates clock wires at 51 ohm/um; the tree runs on M5,
    # which has 19.
    set_wire_rc -clock -layer M5

    # The RTL wrapper names the smallest RVT gate. Each top gate drives a
    # column of registers (a spine or load register, a counter), so it is
    # given a gate of a real drive in the tree's own Vt (CLOCK_VT).
    set gate_cell ICGx4_ASAP7_75t_$::env(CLOCK_VT)
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} {
            continue
        }
        set master [[ord::get_db] findMaster $gate_cell]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
            error "clock: cannot make [$inst getName] an $gate_cell"
        }
    }

    # The cluster clock pins are held off the clock net while the tree is
    # built, because the tree builder would put them on a macro tree of its
    # own and delay them against the registers by a guess.
    set ::held_cluster_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLUSTER_MACRO)} {
            continue
        }
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "clock: [$inst getName]/clk is not on the clk port's net"
        }
        $iterm disconnect
        lappend ::held_cluster_clocks $iterm
    }
    if {[llength $::held_cluster_clocks] != 6} {
        error "clock: found [llength $::held_cluster_clocks] cluster clock pins, expected 6"
    }
    utl::info FLW 930 "Held 6 cluster clock pins off the tree."

} else {

    # ========================================================================
    # After the tree
    # ========================================================================
    source $::env(BLOCK_FLOW_DIR)/balance.tcl
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Geometry
    # ------------------------------------------------------------------------
    # Cluster c sits in row c % 3 (north to south), west of the spine for
    # c < 3 and east of it for the rest. The clock pin lies on the edge that
    # faces the spine.
    set pins {}
    foreach iterm $::held_cluster_clocks {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![regexp {\[([0-9]+)\]} $name -> index]} {
            error "clock: cannot read the cluster index of $name"
        }
        dict set pins $index $iterm
    }
    set row_y {}
    foreach row {0 1 2} {
        lassign [balance::centre [[dict get $pins $row] getBBox]] west_x west_y
        lassign [balance::centre [[dict get $pins [expr {$row + 3}]] getBBox]] east_x east_y
        lappend row_y [expr {($west_y + $east_y) / 2}]
    }
    set spine_x [expr {($west_x + $east_x) / 2}]

    set port [$block findBTerm clk]
    lassign [balance::centre [$port getBBox]] port_x port_y
    set clk_net [$port getNet]

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------
    # From the port down the middle of the spine to the middle row, then in
    # three branches of two equal segments: north, south, and out and back
    # for the middle row. Each branch ends in a tap that drives the west and
    # east clock pins of its row, so the six pins see the same buffers and
    # the same wire lengths.
    set trunk_cell BUFx12f_ASAP7_75t_$::env(CLOCK_VT)
    set segment    80.0
    set middle_y   [lindex $row_y 1]
    set reach      [expr {(abs([lindex $row_y 0] - $middle_y) + abs([lindex $row_y 2] - $middle_y)) / 2}]

    set root_y [expr {$port_y - 3.0}]
    set net [balance::add_buffer clk_trunk_root $trunk_cell $clk_net $port_x $root_y]
    set steps [expr {int(ceil(($root_y - $middle_y) / $segment))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [balance::add_buffer clk_trunk_$step $trunk_cell $net \
            [expr {$port_x + $fraction * ($spine_x - $port_x)}] \
            [expr {$root_y + $fraction * ($middle_y - $root_y)}]]
    }
    set hub $net

    set branch_y [list [lindex $row_y 0] $middle_y [lindex $row_y 2]]
    set turn_y   [list [expr {$middle_y + $reach / 2}] [expr {$middle_y + $reach / 2}] [expr {$middle_y - $reach / 2}]]
    set turn_x   [list $spine_x [expr {$spine_x + 3.0}] $spine_x]
    foreach row {0 1 2} {
        set net [balance::add_buffer clk_branch${row}_turn $trunk_cell $hub [lindex $turn_x $row] [lindex $turn_y $row]]
        set net [balance::add_buffer clk_branch${row}_tap $trunk_cell $net $spine_x [lindex $branch_y $row]]
        foreach cluster [list $row [expr {$row + 3}]] {
            [dict get $pins $cluster] connect $net
        }
    }
    utl::info FLW 931 [format "Cluster clock trunk: %d segments to the middle row at %.1f um, branches of %.1f um." \
        [expr {$steps + 1}] $middle_y $reach]

    # ------------------------------------------------------------------------
    # Leaf buffers at their sinks
    # ------------------------------------------------------------------------
    # The tree builder leaves each leaf buffer at its H-tree branch point.
    # The top's 126 ungated registers are too few for the last level to come
    # near them, and at route 8 and route 11 a BUFx8 drove four to seven
    # spine valid registers 65 to 80 um away, 86 to 104 ps of slew at TT.
    # A leaf buffer whose farthest register lies beyond CLOCK_LEAF_REACH_UM
    # is moved to the middle of its registers, so that its stronger parent
    # drives the long wire instead. Where its registers form two groups
    # more than that reach apart (route 12 left one spine valid register
    # 84 um from the five others of its leaf, 67.5 ps of slew at TT), the
    # smaller group gets a copy of the leaf of its own, fed by the same
    # parent. The tree builder's dummy loads stay on the leaf.
    set reach $::env(CLOCK_LEAF_REACH_UM)
    set moved 0
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst || [string match clkload* [$sink getName]]} {
                continue
            }
            if {![string match SDF* [[$sink getMaster] getName]]} {
                set sinks {}
                break
            }
            lappend sinks [list $iterm {*}[balance::centre [$sink getBBox]]]
        }
        if {![llength $sinks]} {
            continue
        }
        lassign [balance::centre [$inst getBBox]] x y
        set far 0.0
        foreach sink $sinks {
            set far [expr {max($far, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
        }
        if {$far <= $reach} {
            continue
        }

        # Two groups, cut at the widest gap along the longer side
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $sinks]
        set gap 0.0
        set cut 0
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set width [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$width > $gap} {
                set gap $width
                set cut $index
            }
        }
        set groups [list $sinks]
        if {$gap > $reach} {
            set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
            if {[llength [lindex $groups 0]] < [llength [lindex $groups 1]]} {
                set groups [lreverse $groups]
            }
        }

        # The larger group keeps the leaf, the smaller one gets the copy
        set main [lindex $groups 0]
        set middle_x [expr {([tcl::mathfunc::min {*}[lmap sink $main {lindex $sink 1}]] +
                             [tcl::mathfunc::max {*}[lmap sink $main {lindex $sink 1}]]) / 2}]
        set middle_y [expr {([tcl::mathfunc::min {*}[lmap sink $main {lindex $sink 2}]] +
                             [tcl::mathfunc::max {*}[lmap sink $main {lindex $sink 2}]]) / 2}]
        balance::place_cell $inst $middle_x $middle_y
        incr moved
        if {[llength $groups] == 1} {
            continue
        }
        set rest [lindex $groups 1]
        set middle_x [expr {([tcl::mathfunc::min {*}[lmap sink $rest {lindex $sink 1}]] +
                             [tcl::mathfunc::max {*}[lmap sink $rest {lindex $sink 1}]]) / 2}]
        set middle_y [expr {([tcl::mathfunc::min {*}[lmap sink $rest {lindex $sink 2}]] +
                             [tcl::mathfunc::max {*}[lmap sink $rest {lindex $sink 2}]]) / 2}]
        set parent [[$inst findITerm A] getNet]
        set copy_net [balance::add_buffer [$inst getName]_split [[$inst getMaster] getName] \
            $parent $middle_x $middle_y]
        foreach sink $rest {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split
    }
    utl::info FLW 944 "Moved $moved leaf clock buffers to the middle of their registers."
    utl::info FLW 947 "Gave $split leaf clock buffers a copy for a group of registers beyond $reach um."

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------
    # The estimate takes the signal wires' resistance for nets added after
    # the tree, and the router puts the trunk on M7, so the signal wires are
    # set to M7 and the tree's to M5 while the trunk is balanced against the
    # register tree. route.tcl balances them again on the global routes.
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layer M7
    balance::run placement $::env(REPORTS_DIR)/4_clock_balance.txt

    # ------------------------------------------------------------------------
    # Repair on the built tree
    # ------------------------------------------------------------------------
    # Port budgets count from the built tree, so the constraints are read
    # again before repair. scan_en is released from its case analysis, so
    # that the repairs from here on keep its hold at every SE pin and
    # cluster pin against its earliest arrival of 0 ps, the same in both
    # modes. Its setup is left out here. Sign-off times it in scan_shift
    # alone, from 5,000 ps at the port, while in func the budget view asks
    # for it at the cluster pins by 625 ps, the port's own arrival.
    set ::clock_tree_built 1
    read_sdc $::env(BLOCK_SDC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set_dont_use $::env(DONT_USE_CELLS)

    # The repair at global route pays an incremental global route of the
    # whole top, about 25 s, for each buffer it adds, and added 104 and 116
    # there in the last two builds, nearly all just ahead of cluster inputs.
    # On this database 97 of those pins estimate above 45 ps, so slew is
    # repaired here to 45 ps (44% under the views' 80 ps) on the estimate.
    repair_design -slew_margin 44 -verbose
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
