# ----------------------------------------------------------------------------
# route_repair.tcl
# Clock leaves and scan ports at global route
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

global_route -start_incremental

# ============================================================================
# Clock leaf drivers
# ============================================================================
# In the cluster the leaf buffer of the ungated branch drives the payload
# macro's two clock pins and nine registers. Its slew reached 99 ps at SS by
# the global-route estimate and 75 ps at TT once extracted, against 60. A
# clock buffer whose sinks see more than 55 ps at SS is taken one size up,
# at most three times.
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set clock_limit 55.0
set clock_pins  [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */rclk] \
                        [get_pins -quiet -hierarchical */wclk]]
set upsized 0
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] <= $clock_limit} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach name [dict keys $drivers] {
        set master [[[$block findInst $name] getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            utl::warn FLW 931 "route repair: clock driver $name is a $master and is not resized"
            continue
        }
        set next [lindex $clock_sizes [expr {[lsearch $clock_sizes $size] + 1}]]
        if {$next eq ""} {
            utl::warn FLW 932 "route repair: clock driver $name is already a $master"
            continue
        }
        replace_cell $name ${next}_ASAP7_75t_$vt
        incr upsized
    }
}
foreach pin $clock_pins {
    if {[get_property $pin slew_max] > $clock_limit} {
        utl::warn FLW 933 "route repair: [get_full_name $pin] keeps [format %.1f [get_property $pin slew_max]] ps of slew"
    }
}
utl::info FLW 934 "route repair: $upsized clock buffer sizes taken up"

# ============================================================================
# Scan port buffers
# ============================================================================
# Chains are stitched after placement and its port buffering, so a chain end
# can meet its port with no buffer between. Each such port gets one beside
# its pin.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set core        [$block getCoreArea]
set buffered    0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} continue
    set net   [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue

    # An input port keeps its net and the loads move to the buffer's output.
    # Moved the other way, the loads' net keeps the port's name, and the
    # written netlist drives the input port from the buffer.
    set stem "port_scan_${kind}_$chain"
    set inst [odb::dbInst_create $block $port_buffer ${stem}_buffer]
    set wire [odb::dbNet_create $block $stem]
    if {$kind eq "in"} {
        set loads [$net getITerms]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $wire
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $wire
    } else {
        $bterm disconnect
        $bterm connect $wire
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $wire
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 935 "route repair: $buffered scan ports buffered"
global_connect

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
