# ----------------------------------------------------------------------------
# eco.tcl
# Buffers added to the routed database and routed
# ----------------------------------------------------------------------------

# Runs in an openroad session of its own. It reads the database that
# eco_access.tcl wrote (ECO_ODB_IN), applies the buffers that
# eco_select.tcl chose (ECO_CHANGES), routes the changed nets and writes
# ECO_ODB_OUT. Nothing here extracts parasitics, because extraction rewrites
# every routed wire and drops the router's patch rectangles. The router does
# not compute pin access again: the stored access points are the ones the
# wires were drawn to, and each new cell takes those of a placed cell of
# its own class.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB_IN)
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set db    [ord::get_db]
set out   [file rootname $::env(ECO_ODB_OUT)]

# ============================================================================
# Changes
# ============================================================================
# Fillers would hold every free site that the new cells need.
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
source $::env(ECO_CHANGES)
global_connect

# ============================================================================
# Placement
# ============================================================================
# Every cell that kept its master is held in place while the new and the
# resized cells are legalized, so that no other net loses its pin access.
set changed {}
set held    {}
set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
utl::info FLW 943 "ECO: $added cells added, $resized resized"

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Access points of the new cells
# ============================================================================
# A class of cells shares its access points: the same master and
# orientation, at the same offset to the M1 and M2 tracks. A new or resized
# cell takes the class index and preferred access points of a placed cell of
# its class whose access points belong to its own master.
set pitches {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ni {M1 M2}} continue
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend pitches x [lindex [$grid getGridPatternX $i] 2]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend pitches y [lindex [$grid getGridPatternY $i] 2]
    }
}

proc access_class {inst} {
    lassign [$inst getLocation] x y
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    foreach {axis pitch} $::pitches {
        lappend key [expr {$axis eq "x" ? $x % $pitch : $y % $pitch}]
    }
    return $key
}

proc own_access {inst} {
    set name [[$inst getMaster] getName]
    set count 0
    foreach iterm [$inst getITerms] {
        foreach point [$iterm getPrefAccessPoints] {
            if {[[[$point getMPin] getMaster] getName] ne $name} {
                return 0
            }
            incr count
        }
    }
    return [expr {$count > 0}]
}

set wanted [dict create]
foreach inst $changed {
    dict set wanted [access_class $inst] 1
}
set donors [dict create]
foreach inst [$block getInsts] {
    if {$inst in $changed} continue
    set key [access_class $inst]
    if {[dict exists $wanted $key] && ![dict exists $donors $key] && [own_access $inst]} {
        dict set donors $key $inst
    }
}

foreach inst $changed {
    set key [access_class $inst]
    if {![dict exists $donors $key]} {
        utl::error FLW 946 "ECO: no placed cell shares the access class of [$inst getName] ($key)"
    }
    set donor [dict get $donors $key]
    $inst setPinAccessIdx [$donor getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
        set source [$donor findITerm [[$iterm getMTerm] getName]]
        foreach point [$source getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
}
utl::info FLW 947 "ECO: [llength $changed] cells take the access points of their class"

# ============================================================================
# Routing
# ============================================================================
# Global route ends by deleting the wires of every net it routed again and
# storing their guides. Through its first three passes the detailed router
# keeps every net that still has wires and routes only those without.
global_route -end_incremental

# ============================================================================
# Pins at the edges of the first routing regions
# ============================================================================
# The first three passes keep every wire and work in regions of 7 by 7
# gcells at offsets of 0, -2 and -5 gcells. In each region they take the
# pins that a kept wire touches there, with only those of their access
# points that lie in the region. A pin with none there stops the router
# with DRT-1231: on run 11's database the long M2 scan enable pin of an
# SDFHx1, whose wire ends over the pin's far end, across a region edge from
# its access points. The wires of such nets are removed beforehand, so that
# the router draws them again from their stored guides. A pin's preferred
# access point and the vias on it stand for its access points here.
set gcell [$block getGCellGrid]
lassign [$gcell getGridPatternX 0] gx0 - gxs
lassign [$gcell getGridPatternY 0] gy0 - gys

proc regions {c origin step offset} {
    set size [expr {7 * $step}]
    set d    [expr {$c - $origin - $offset * $step}]
    set r    [expr {$d / $size}]
    return [expr {$d % $size == 0 ? [list $r [expr {$r - 1}]] : [list $r]}]
}

# Wire points and via positions of a net, by layer and 2 um bucket.
proc touches {wire} {
    set dec    [odb::new_dbWireDecoder]
    set points [dict create]
    set layer  ""
    set x      0
    set y      0
    $dec begin $wire
    while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$dec getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$dec getPoint] x y
            dict lappend points [list $layer [expr {$x / 2000}] [expr {$y / 2000}]] [list $x $y wire]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$dec getPoint_ext] x y
            dict lappend points [list $layer [expr {$x / 2000}] [expr {$y / 2000}]] [list $x $y wire]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$dec getVia] : [$dec getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            dict lappend points [list $bottom [expr {$x / 2000}] [expr {$y / 2000}]] [list $x $y via]
            dict lappend points [list $top [expr {$x / 2000}] [expr {$y / 2000}]] [list $x $y via]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    odb::delete_dbWireDecoder $dec
    return $points
}

proc stranded {iterm points} {
    lassign [[$iterm getInst] getLocation] ix iy
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ax ay
        lappend access [list [expr {$ax + $ix}] [expr {$ay + $iy}]]
    }
    if {![llength $access]} {
        return 0
    }
    # The wire points that lie on the pin, and the vias there, which the
    # router placed on access points.
    set ends {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set name [$layer getName]
        for {set bx [expr {[$rect xMin] / 2000}]} {$bx <= [$rect xMax] / 2000} {incr bx} {
            for {set by [expr {[$rect yMin] / 2000}]} {$by <= [$rect yMax] / 2000} {incr by} {
                if {![dict exists $points [list $name $bx $by]]} continue
                foreach point [dict get $points [list $name $bx $by]] {
                    lassign $point x y kind
                    if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} continue
                    if {$kind eq "via"} {
                        lappend access [list $x $y]
                    } else {
                        lappend ends [list $x $y]
                    }
                }
            }
        }
    }
    foreach end $ends {
        lassign $end x y
        foreach offset {0 -2 -5} {
            foreach rx [regions $x $::gx0 $::gxs $offset] {
                foreach ry [regions $y $::gy0 $::gys $offset] {
                    set reached 0
                    foreach a $access {
                        lassign $a ax ay
                        if {$rx in [regions $ax $::gx0 $::gxs $offset]
                            && $ry in [regions $ay $::gy0 $::gys $offset]} {
                            set reached 1
                            break
                        }
                    }
                    if {!$reached} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set cleared {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points [touches $wire]
    foreach iterm [$net getITerms] {
        if {[stranded $iterm $points]} {
            lappend cleared [$net getName]
            odb::dbWire_destroy $wire
            break
        }
    }
}
utl::info FLW 953 "ECO: wires of [llength $cleared] nets removed at region edges"
foreach name $cleared {
    puts "  $name"
}

set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
utl::info FLW 954 "ECO: $open nets to route"

# The markers are written after every pass, so that a stopped run leaves them.
set arguments [list -output_drc ${out}_drc.rpt -output_maze ${out}_maze.log -verbose 1 \
                   -drc_report_iter_step 1 -no_pin_access]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments

if {![design_is_routed]} {
    utl::error FLW 945 "ECO: the design has unrouted nets"
}

# ============================================================================
# Vt swaps
# ============================================================================
# The cells that eco_access.tcl put back on their routed masters return to
# the SLVT masters of the flow's swaps, which keep footprint and pins. A
# cell that the changes resized keeps the master they gave it.
set handle [open $::env(ECO_VT)]
set swaps  [split [string trim [read $handle]] \n]
close $handle
set applied 0
foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst in $changed} continue
    if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
        utl::error FLW 948 "ECO: $name cannot return to $master"
    }
    incr applied
}
utl::info FLW 949 "ECO: $applied Vt swaps applied again"

# ============================================================================
# Fill
# ============================================================================
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(ECO_ODB_OUT)

# The database is written either way, so that the markers can be looked at.
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 944 "ECO: $violations routing violations remain, see ${out}_drc.rpt"
}
utl::info FLW 952 "ECO: routed with 0 violations"
