# ----------------------------------------------------------------------------
# setup.tcl
# exu_cluster scan flops and outline before floorplan
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/scan.tcl

# The floorplan stage repairs timing too, so the cell list binds from here on.
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Scan enable
# ============================================================================
# The functional constraints hold scan_en at 0, and repair_design and
# repair_timing leave a net under case analysis alone, which left the port
# driving all 3,805 SE pins through one wire. The case analysis is dropped
# here and again where the clock tree stage reads the constraints
# (clock.tcl), so that every stage buffers the net and times it from its
# functional arrival, 625 ps latest and 0 ps earliest.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Scan flops
# ============================================================================
scan_swap_flops scan_en

# ============================================================================
# Outline
# ============================================================================
# The outline was fixed at RTL freeze, at the width whose 2:1 outline gave
# 46% utilization of the core (the outline less a margin of four rows). Later
# RTL keeps it, so the top's floorplan and channels stay as they are, and the
# floorplan check holds the utilization to its range.
set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set width  $::env(FLOORPLAN_WIDTH)
set height [expr {$::env(FLOORPLAN_ASPECT) * $width}]
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 903 [format "Cell and macro area %.1f um2 (%.1f%% of the core), outline %.3f x %.3f um, core %s" \
    $area [expr {100.0 * $area / $core_area}] $width $height $::env(CORE_AREA)]
