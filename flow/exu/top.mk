# ----------------------------------------------------------------------------
# top.mk
# exu cluster abstract and top level from synthesis to GDS
# ----------------------------------------------------------------------------

BUILD_DIR   ?= build/flow
NUM_CORES   := 4
FLOW_HOME   ?= /opt/orfs/flow

export TMPDIR := /tmp

CELLS_DIR      := $(BUILD_DIR)/cells
ABSTRACT_DIR   := $(BUILD_DIR)/abstract
CLUSTER_BASE   := $(BUILD_DIR)/exu_cluster/results/asap7/exu_cluster/base
CLUSTER_ODB    ?= $(CLUSTER_BASE)/6_final.odb
TOP_BUILD      := $(BUILD_DIR)/exu
TOP_RESULTS    := $(TOP_BUILD)/results/asap7/exu/base
TOP_REPORTS    := $(TOP_BUILD)/reports/asap7/exu/base

ABSTRACT_CORNERS := slow fast typical budget
ABSTRACT_SDC     := $(ABSTRACT_DIR)/exu_cluster.abstract.sdc
ABSTRACT_VIEWS   := $(ABSTRACT_DIR)/exu_cluster.lef \
                    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/exu_cluster_$(corner).lib)

# The routed cluster's layout, merged into the top's GDS once it exists
CLUSTER_GDS_SOURCE ?= $(CLUSTER_BASE)/6_final.gds
ABSTRACT_VIEWS     += $(if $(wildcard $(CLUSTER_GDS_SOURCE)),$(ABSTRACT_DIR)/exu_cluster.gds)

.PHONY: top-all top-cells abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final \
        top-clean-layout top-clean

top-all: top-final

DONT_USE = DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)"

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/exu/config.mk) \
           WORK_HOME=$(abspath $(TOP_BUILD)) \
           ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) \
           NUM_CORES=$(NUM_CORES) $(DONT_USE)

ORFS_ABSTRACT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/exu_cluster/config.mk) \
                WORK_HOME=$(abspath $(ABSTRACT_DIR)) \
                NUM_CORES=$(NUM_CORES) $(DONT_USE)

# The repository Makefile's own checks, pointed at this build
TOP_MAKE_VARS = BLOCK=exu BLOCK_BUILD=$(TOP_BUILD) ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR))

# The cell list comes from the repository Makefile.
top-cells:
	$(MAKE) --no-print-directory -f Makefile cells

# ============================================================================
# Cluster abstract
# ============================================================================
# Views of the cluster database, one openroad session for each view, because
# a session with several corners loaded gives every view the slow corner's
# clock-to-output. The constraints lose set_driving_cell, which
# write_timing_model would otherwise count into every arc, and the case
# analysis that holds scan_en at 0, as in the Makefile's views. With CLUSTER_VIEWS
# set, finished views are copied from that folder instead.
abstract: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/exu_cluster.gds: $(CLUSTER_GDS_SOURCE)
	mkdir -p $(ABSTRACT_DIR)
	cp -p $< $@

ifneq ($(CLUSTER_VIEWS),)
$(ABSTRACT_DIR)/%: $(CLUSTER_VIEWS)/%
	mkdir -p $(ABSTRACT_DIR)
	cp -p $< $@
else
$(ABSTRACT_SDC): constraints/exu_cluster.func.sdc
	mkdir -p $(ABSTRACT_DIR)
	grep -v -e '^\s*set_driving_cell\b' -e '^\s*set_case_analysis .*scan_en' $< > $@
	! grep -q -e 'set_driving_cell' -e 'set_case_analysis' $@

$(ABSTRACT_DIR)/exu_cluster.lef: $(CLUSTER_ODB) flow/exu_cluster/abstract.tcl | top-cells
	$(ORFS_ABSTRACT) run RUN_SCRIPT=$(abspath flow/exu_cluster/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_lef ABSTRACT_VIEW=lef \
	    ABSTRACT_ODB=$(abspath $(CLUSTER_ODB)) ABSTRACT_OUT=$(abspath $@)

$(ABSTRACT_DIR)/exu_cluster_%.lib: $(CLUSTER_ODB) $(ABSTRACT_SDC) flow/exu_cluster/abstract.tcl | top-cells
	$(ORFS_ABSTRACT) run RUN_SCRIPT=$(abspath flow/exu_cluster/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_VIEW=$* \
	    ABSTRACT_ODB=$(abspath $(CLUSTER_ODB)) ABSTRACT_SDC=$(abspath $(ABSTRACT_SDC)) \
	    ABSTRACT_OUT=$(abspath $@)
endif

# ============================================================================
# Top level
# ============================================================================
# The netlist needs no cluster view, since the cluster is a black box there.
top-synth: top-cells
	$(ORFS_TOP) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	$(MAKE) --no-print-directory -f Makefile check-cells $(TOP_MAKE_VARS) NETLIST=$(TOP_RESULTS)/1_2_yosys.v

top-floorplan: abstract top-synth
	$(ORFS_TOP) floorplan

# Placement ends with setup repair on ideal clocks (repair.tcl).
top-place: top-floorplan
	$(ORFS_TOP) place
	$(MAKE) --no-print-directory -f flow/exu/top.mk $(TOP_REPORTS)/checks_3_place.done \
	    $(TOP_REPORTS)/timing_3_place.txt

$(TOP_REPORTS)/checks_3_place.done: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) 3_place.odb.v
	$(MAKE) --no-print-directory -f Makefile check-cells $(TOP_MAKE_VARS) NETLIST=$(TOP_RESULTS)/3_place.odb.v
	$(MAKE) --no-print-directory -f Makefile gate $(TOP_MAKE_VARS) GATE_ODB=3_place.odb
	touch $@

top-cts: top-place
	$(ORFS_TOP) cts
	$(MAKE) --no-print-directory -f flow/exu/top.mk $(TOP_REPORTS)/timing_4_cts.txt

top-grt: top-cts
	$(ORFS_TOP) $(abspath $(TOP_RESULTS))/5_1_grt.odb
	$(MAKE) --no-print-directory -f flow/exu/top.mk $(TOP_REPORTS)/timing_5_1_grt.txt

top-route: top-grt
	$(ORFS_TOP) route
	$(MAKE) --no-print-directory -f flow/exu/top.mk $(TOP_REPORTS)/timing_5_route.txt

top-final: top-route
	$(ORFS_TOP) finish
	$(MAKE) --no-print-directory -f flow/exu/top.mk $(TOP_REPORTS)/checks_6_final.done \
	    $(TOP_REPORTS)/timing_6_final.txt

$(TOP_REPORTS)/checks_6_final.done: $(TOP_RESULTS)/6_final.odb
	$(ORFS_TOP) 6_final.odb.v
	$(MAKE) --no-print-directory -f Makefile check-cells $(TOP_MAKE_VARS) NETLIST=$(TOP_RESULTS)/6_final.odb.v
	touch $@

# Slow-corner timing, clock latencies and cluster pin arrivals of a stage,
# one corner loaded
$(TOP_REPORTS)/timing_%.txt: $(TOP_RESULTS)/%.odb flow/exu/report.tcl flow/exu/insertion.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath flow/exu/report.tcl) RUN_LOG_NAME_STEM=timing_$* REPORT_ODB=$*.odb

# Every stage from the floorplan on, for new cluster views
top-clean-layout:
	$(ORFS_TOP) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(TOP_RESULTS)/[2-6]_* $(TOP_REPORTS)/checks_*.done $(TOP_REPORTS)/timing_* \
	    $(TOP_REPORTS)/*_clock_balance.txt

top-clean:
	rm -rf $(TOP_BUILD) $(ABSTRACT_DIR)
