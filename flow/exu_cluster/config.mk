# ----------------------------------------------------------------------------
# config.mk
# exu_cluster flow settings for ORFS
# ----------------------------------------------------------------------------

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(BLOCK_DIR)/../..)

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME        = exu_cluster
export DESIGN_NICKNAME    = exu_cluster
export PLATFORM           = asap7

CLUSTER_RTL               = exu_pkg exu_clock_gate exu_payload_store exu_regfile exu_regfile_entry \
                            exu_read_stage exu_interlock exu_alu exu_execute_stage exu_cluster
RTL_DIR                  ?= $(REPO_DIR)/rtl
export VERILOG_FILES      = $(foreach module,$(CLUSTER_RTL),$(RTL_DIR)/$(module).sv)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE           = $(REPO_DIR)/constraints/exu_cluster.func.sdc
export BLOCK_SDC          = $(SDC_FILE)
export FLOW_LIB_DIR       = $(REPO_DIR)/flow/lib

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT first: flops and the clock tree take the first Vt named.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast

export PAYLOAD_MACRO      = fakeregfile_32x46
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/$(PAYLOAD_MACRO).lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/$(PAYLOAD_MACRO).lib
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The payload macro has no layout of its own.
export GDS_ALLOW_EMPTY    = fake.*

# ============================================================================
# Synthesis
# ============================================================================
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Synthesis maps to LVT and RVT only. SLVT is left to timing repair, so that
# it stays on the paths that need it. ORFS runs the mapping as do-yosys.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# ============================================================================
# Floorplan
# ============================================================================
# The outline is set in setup.tcl, at the width fixed at RTL freeze.
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_WIDTH       = 78.84
export FLOORPLAN_ASPECT      = 2
export FLOORPLAN_MARGIN      = 1.08

export PRE_FLOORPLAN_TCL     = $(BLOCK_DIR)/setup.tcl
export FOOTPRINT_TCL         = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08

export SCAN_CHAINS           = clk {0 1 2 3}

# ============================================================================
# Placement
# ============================================================================
# At a density of 0.60 the global route after the tree overflowed in the
# register file (2,459 gcell overflows, M3 at 67% of its tracks, from the
# write selects, bus bits and read ports crossing the entries). Spreading
# the cells nearly evenly over the core gives those wires the room. The
# file's registers are placed by bit and entry first (place.tcl).
export PLACE_DENSITY         = 0.50

# Routability mode inflated cells for no gain: without it the global route
# of the placement kept zero overflow, used 47% of the tracks against 49%
# and took half the placement time.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB_DIR)/repair.tcl

# ============================================================================
# Repair, clock tree and hold
# ============================================================================
# Hold repair takes BUFx2 and larger, because the HB delay cells are
# fractional and so off the cell list. The tree is SLVT: in LVT the top's
# trunk and the cluster's tree together reached 627 ps at the cluster's
# registers, against 595 ps of insertion through the hierarchy.
export CLOCK_VT               = SL
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_$(CLOCK_VT) BUFx8_ASAP7_75t_$(CLOCK_VT) BUFx12_ASAP7_75t_$(CLOCK_VT)
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# ============================================================================
# Routing
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB_DIR)/route_repair.tcl

# Setup within 10 ps of the extracted timing is taken up by Vt swaps on the
# routed design (vt_swap.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_LIB_DIR)/vt_swap.tcl

# Detailed routing stops after its seventh pass (iterations 0 to 6). The
# first four took 70 to 85 minutes on eight threads and left 15,000 to
# 16,000, 2,500 to 3,700, 1,900 to 3,200 and 27 to 1,172 violations; the
# passes after them work on the few regions still marked.
export DETAILED_ROUTE_END_ITERATION = 6
