# ----------------------------------------------------------------------------
# config.mk
# exu top-level flow settings for ORFS
# ----------------------------------------------------------------------------

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(BLOCK_DIR)/../..)

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME        = exu
export DESIGN_NICKNAME    = exu
export PLATFORM           = asap7

# The cluster's own RTL and its payload macro model are read only so that
# the black-boxed cluster resolves; neither is elaborated here.
export VERILOG_FILES      = $(REPO_DIR)/rtl/exu_pkg.sv \
                            $(filter-out %/exu_pkg.sv,$(wildcard $(REPO_DIR)/rtl/exu_*.sv)) \
                            $(REPO_DIR)/rtl/exu.sv \
                            $(REPO_DIR)/macros/fakeregfile_32x46.v
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE           = $(REPO_DIR)/constraints/exu.func.sdc
export BLOCK_SDC          = $(SDC_FILE)
export BLOCK_FLOW_DIR     = $(BLOCK_DIR)
export FLOW_LIB_DIR       = $(REPO_DIR)/flow/lib

# ============================================================================
# Cluster views
# ============================================================================
# The six clusters are one hardened partition: a black box in synthesis, and
# a macro with its abstract LEF and one Liberty view per corner after that.
# The flow times the slow corner on the budget view, in which every port
# sits at its cluster port budget, so that the top closes against the
# budgets. Sign-off and the clock insertion read the slow view.
export CLUSTER_MACRO      = exu_cluster
export ABSTRACT_DIR      ?= $(REPO_DIR)/build/flow/abstract
export CLUSTER_LEF        = $(ABSTRACT_DIR)/$(CLUSTER_MACRO).lef
export CLUSTER_LIB_SLOW   = $(ABSTRACT_DIR)/$(CLUSTER_MACRO)_slow.lib
export CLUSTER_LIB_FAST   = $(ABSTRACT_DIR)/$(CLUSTER_MACRO)_fast.lib
export CLUSTER_LIB_BUDGET = $(ABSTRACT_DIR)/$(CLUSTER_MACRO)_budget.lib
export SYNTH_BLACKBOXES   = $(CLUSTER_MACRO)

ifneq ($(wildcard $(CLUSTER_LEF)),)
export ADDITIONAL_LEFS    = $(CLUSTER_LEF)
export ADDITIONAL_LIBS    = $(CLUSTER_LIB_BUDGET)
endif

# ============================================================================
# Libraries and corners
# ============================================================================
# LVT first: flops and the clock tree take the first Vt named.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(wildcard $(CLUSTER_LIB_BUDGET))
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(wildcard $(CLUSTER_LIB_FAST))

# ============================================================================
# Synthesis
# ============================================================================
# Kept hierarchy gives the cell count of each top unit.
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ============================================================================
# Floorplan and scan
# ============================================================================
# The die is sized in setup.tcl from the cluster outline, the spine and the
# channels between stacked clusters.
export SPINE_WIDTH           = 60
export CLUSTER_CHANNEL       = 10
export DIE_MARGIN            = 1.08

export PRE_FLOORPLAN_TCL     = $(BLOCK_DIR)/setup.tcl
export FOOTPRINT_TCL         = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# A row keep-out of more than half a channel above and below each cluster
# leaves the channels without rows, so every top cell sits in the spine.
# Placement blockages alone let the AXI pins pull register-block logic into
# the channel, out of the legalizer's reach.
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 5.4

# The clusters own chains 0 to 23. Chains 24 and 25 run on clk, 26 on axi_clk.
export SCAN_CHAINS           = clk {24 25} axi_clk {26}

# Each chain's last flop drives its port through a buffer of its own
# (scan.tcl): route 8 left scan_out[24] and [25] on the flops' outputs,
# which feed logic too.
export SCAN_OUTPUT_BUFFER    = BUFx4f_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.50

export PRE_GLOBAL_PLACE_TCL   = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/post_place.tcl
export PRE_RESIZE_TCL         = $(BLOCK_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(BLOCK_DIR)/repair.tcl
export PLACE_SETUP_MARGIN     = 100

# ============================================================================
# Repair, clock tree and hold
# ============================================================================
# The cluster's views limit the slew at every cluster input to 80 ps,
# which repair_design meets with 30% in hand for the routed wires.
export SLEW_MARGIN            = 30

# Hold repair takes BUFx2 and larger, because the HB delay cells are
# fractional and so off the cell list. Timing repair waits for the
# constraints to be read again on the built tree (clock.tcl). The tree is
# SLVT, as in the cluster; the balance cells that clock.tcl adds stay LVT,
# since they serve as delay.
export CLOCK_VT               = SL
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_$(CLOCK_VT) BUFx8_ASAP7_75t_$(CLOCK_VT) BUFx12_ASAP7_75t_$(CLOCK_VT)
export HOLD_BUF_CELL          = BUFx2_ASAP7_75t_L

# Hold and setup are repaired after the tree and after global route with
# margins. With a 40 ps hold margin the worst hold path across a cluster
# boundary kept 19.0 ps at FF in flat timing, so the top's own hold figure
# on the views runs about 21 ps ahead of the linked clusters and 25 ps
# covers it. On the global routes the scheduler inputs to cluster 5 met
# setup by 3.3 ps, and sign-off, on the extracted wiring, missed them by
# 45.3 ps.
export HOLD_SLACK_MARGIN      = 25
export SETUP_SLACK_MARGIN     = 60
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder's own clustering gave the 126 ungated registers leaves
# of up to 80 um between driver and sink: route 8 left 85.9 ps of slew at
# TT on four spine valid registers, driven by a leaf buffer 79 um away.
# Sinks are clustered by a diameter of 30 um, and the levels of gated and
# free branches kept alike, since the spine registers behind their gates
# spread over 75 ps at SS at route 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                  -buf_list {$(CTS_BUF_LIST)}

# The top's clk registers are aimed this far before the cluster registers
# on the mean of both corners (balance.tcl). Route 8 was balanced to 0 on
# the estimate and ended with the top's registers 31 ps after the
# clusters' at SS in flat timing (519 against 488 ps mean). Every failing
# path runs from the top into a cluster, while the top's own inputs from
# the clusters (results into the spine) keep about 1 ns of setup, and
# their hold, the tightest in flat timing (+3.5 ps at FF), gains from an
# earlier top clock.
export TOP_CLOCK_LEAD_PS     ?= 20

# A leaf clock buffer farther than this from one of its registers is moved
# to their middle after the tree (clock.tcl).
export CLOCK_LEAF_REACH_UM    = 30

export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# ============================================================================
# Routing and finish
# ============================================================================
# Signals and clocks route on M2 to M7, and over the clusters on M7 alone,
# since their abstract covers M1 to M6. M8 and M9 carry supply only. The
# router takes the critical nets to the layers of least resistance: on the
# same placed top, the latest arrival at the cluster pins came 30 to 90 ps
# earlier than without, for six times the routing time.
export ENABLE_RESISTANCE_AWARE = 1
# The router's resistance-aware layer assignment passes over every net of
# positive slack in the first global route; route.tcl derates the late net
# delays by this factor for that call alone, so that the port paths whose
# wires would eat their slack count as critical. At the tree stage of route
# 12 the issue index into the clusters kept +2.9 ps on the placement
# estimate, was left on M3, and missed by 58.7 ps at sign-off; the load
# tags, at -31.7 ps there, went to the upper layers and passed.
export GRT_CRITICAL_NET_DERATE = 1.5
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/route.tcl

# Detailed routing stops after its seventh pass (iterations 0 to 6). The
# first four took 21 minutes on six threads and left 9 violations, 7 of
# them shorts; the fourth pass alone took one minute.
export DETAILED_ROUTE_END_ITERATION = 6

# Setup within 10 ps of the extracted timing is taken up by Vt swaps on the
# routed design, as in the cluster (vt_swap.tcl)
export POST_DETAIL_ROUTE_TCL   = $(FLOW_LIB_DIR)/vt_swap.tcl
export PRE_FINAL_REPORT_TCL    = $(BLOCK_DIR)/final.tcl
export SKIP_REPORT_METRICS     = 1

# The cluster's layout is merged once the routed cluster exists.
export CLUSTER_GDS           ?= $(ABSTRACT_DIR)/$(CLUSTER_MACRO).gds
ifneq ($(wildcard $(CLUSTER_GDS)),)
export ADDITIONAL_GDS         = $(CLUSTER_GDS)
export GDS_ALLOW_EMPTY        = fake.*
else
export GDS_ALLOW_EMPTY        = $(CLUSTER_MACRO)|fake.*
endif
