# ----------------------------------------------------------------------------
# Makefile
# EXU cell list, flow and checks
# ----------------------------------------------------------------------------

BLOCK       ?= exu_cluster
BUILD_DIR   ?= build/flow
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELLS_DIR    := $(BUILD_DIR)/cells
BLOCK_BUILD  := $(BUILD_DIR)/$(BLOCK)
RESULTS      := $(BLOCK_BUILD)/results/asap7/$(BLOCK)/base
REPORTS      := $(BLOCK_BUILD)/reports/asap7/$(BLOCK)/base

export TMPDIR := /tmp

.PHONY: picture picture-routing ir-map all cells netlist synth floorplan place cts route final views signoff ci ci-place ci-function-exu ci-function-cluster floorplan-check gate check-cells check-cases \
        clean-flow clean-cells handoff

all: place

# ============================================================================
# Cell list
# ============================================================================
# Every Vt in use at every corner. DFFHQx4 is approved but has no scan twin.
CELL_VTS       := L R SL
CELL_LIBERTY   := $(foreach vt,$(CELL_VTS),$(foreach corner,SS TT FF,\
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_*.lib*)))
CELL_LIBERTY   := $(filter-out %_FAKE.lib,$(CELL_LIBERTY))
CELL_LEF       := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_DONT_USE  := DFFHQx4

cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --liberty $(CELL_LIBERTY) --lef $(CELL_LEF) \
	    --dont-use $(CELL_DONT_USE) --jobs $(NUM_CORES) --out $(CELLS_DIR)

# ============================================================================
# ORFS
# ============================================================================
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/$(BLOCK)/config.mk) \
       WORK_HOME=$(abspath $(BLOCK_BUILD)) \
       NUM_CORES=$(NUM_CORES) $(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR))) \
       DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)"

# The top's synthesis stops at the netlist until the cluster's abstract exists.
netlist: cells
	$(ORFS) $(abspath $(RESULTS))/1_2_yosys.v
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/1_2_yosys.v

synth: netlist
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) 3_place.odb.v
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/3_place.odb.v
	$(MAKE) --no-print-directory gate GATE_ODB=3_place.odb
	$(MAKE) --no-print-directory floorplan-check CHECK_ODB=3_place.odb

cts: place
	$(ORFS) cts
	$(ORFS) 4_cts.odb.v
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/4_cts.odb.v

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/6_final.v

# ============================================================================
# Hand-off views of the cluster
# ============================================================================
# The abstract LEF and one Liberty view per corner, each written in an
# openroad session of its own from the routed database and its SPEF: with
# several corners loaded, every view would take the slow clock-to-output.
# The constraints lose set_driving_cell, which write_timing_model would
# otherwise count into every arc, and the case analysis that holds scan_en
# at 0, so that the views carry scan_en's setup and hold values for the
# top's scan_shift timing. The top reads these views.
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_SDC     := $(VIEW_DIR)/exu_cluster.abstract.sdc
VIEW_ODB     := $(abspath $(BUILD_DIR)/exu_cluster/results/asap7/exu_cluster/base/6_final.odb)
VIEW_SPEF    := $(abspath $(BUILD_DIR)/exu_cluster/results/asap7/exu_cluster/base/6_final.spef)
VIEW_ORFS     = $(MAKE) --no-print-directory BLOCK=exu_cluster orfs-run RUN_SCRIPT=$(abspath flow/exu_cluster/abstract.tcl)

views: $(VIEW_DIR)/exu_cluster.lef $(VIEW_DIR)/exu_cluster_slow.lib $(VIEW_DIR)/exu_cluster_fast.lib \
       $(VIEW_DIR)/exu_cluster_typical.lib $(VIEW_DIR)/exu_cluster_budget.lib

$(VIEW_SDC): constraints/exu_cluster.func.sdc
	mkdir -p $(VIEW_DIR)
	grep -v -e '^\s*set_driving_cell\b' -e '^\s*set_case_analysis .*scan_en' $< > $@
	! grep -q -e 'set_driving_cell' -e 'set_case_analysis' $@

$(VIEW_DIR)/exu_cluster.lef: $(VIEW_ODB) flow/exu_cluster/abstract.tcl
	mkdir -p $(VIEW_DIR)
	$(VIEW_ORFS) RUN_LOG_NAME_STEM=view_lef ABSTRACT_VIEW=lef ABSTRACT_ODB=$(VIEW_ODB) ABSTRACT_OUT=$(abspath $@)

$(VIEW_DIR)/exu_cluster_%.lib: $(VIEW_ODB) $(VIEW_SPEF) $(VIEW_SDC) flow/exu_cluster/abstract.tcl
	$(VIEW_ORFS) RUN_LOG_NAME_STEM=view_$* ABSTRACT_VIEW=$* ABSTRACT_ODB=$(VIEW_ODB) \
	    ABSTRACT_SPEF=$(VIEW_SPEF) ABSTRACT_SDC=$(abspath $(VIEW_SDC)) ABSTRACT_OUT=$(abspath $@)

# CI: the cluster through global placement, then its gates
ci-place:
	$(MAKE) --no-print-directory BLOCK=exu_cluster NUM_CORES=4 floorplan
	$(MAKE) --no-print-directory BLOCK=exu_cluster NUM_CORES=4 orfs-3_3_place_gp
	$(MAKE) --no-print-directory BLOCK=exu_cluster gate GATE_ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory BLOCK=exu_cluster floorplan-check CHECK_ODB=3_3_place_gp.odb

# CI: the cluster through global placement, both levels' bench, mutants and coverage,
# the bench's reset cases, the top's netlist and each level's early sign-off.
# The placement, the two sign-off runs and the reset cases are independent, so
# .ci/run starts them side by side (make -j3).
CLUSTER_RESULTS := $(BUILD_DIR)/exu_cluster/results/asap7/exu_cluster/base
TOP_RESULTS     := $(BUILD_DIR)/exu/results/asap7/exu/base
CI_OUT          := build/ci

ci: ci-place ci-function-exu ci-function-cluster reset-cases
	$(MAKE) --no-print-directory BLOCK=exu netlist
	signoff run signoff/exu_cluster.toml --early $(CLUSTER_RESULTS)/3_3_place_gp.odb
	signoff run signoff/exu.toml --early $(TOP_RESULTS)/1_2_yosys.v

ci-function-exu:
	signoff run signoff/exu.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/exu

ci-function-cluster:
	signoff run signoff/exu_cluster.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/exu_cluster

orfs-%: cells
	$(ORFS) $*

# ============================================================================
# Sign-off of both levels
# ============================================================================
# Every level from the sources to GDS, the sign-off command on each, then the
# project's own scripts on the final netlists (scripts/signoff.mk). This
# takes hours and runs outside CI.
FINAL_CLUSTER := $(CLUSTER_RESULTS)/6_final.v
FINAL_TOP     := $(TOP_RESULTS)/6_final.v

# ============================================================================
# Checks
# ============================================================================
GATE_ODB  ?= 3_place.odb
GATE_SDC  ?= $(abspath constraints/$(BLOCK).func.sdc)
CHECK_ODB ?= 3_place.odb
NETLIST   ?= $(RESULTS)/1_2_yosys.v
CASE      := $(if $(CHECK_CASE),CHECK_CASE=$(abspath $(CHECK_CASE)))

gate: cells
	$(ORFS) run RUN_SCRIPT=$(abspath flow/lib/gate.tcl) RUN_LOG_NAME_STEM=gate \
	    GATE_ODB=$(GATE_ODB) GATE_SDC=$(GATE_SDC) $(CASE)

floorplan-check: cells
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_check \
	    CHECK_ODB=$(CHECK_ODB) $(CASE)

check-cells: cells
	$(PYTHON) scripts/check_cells.py $(NETLIST) --approved $(CELLS_DIR)/approved.txt \
	    --macro fakeregfile_32x46 exu_cluster --top $(BLOCK) \
	    --per-module $(REPORTS)/cells_per_module_$(notdir $(basename $(NETLIST))).txt

# Each own check must fail on its bad input, with the finding that the input
# was made for. The gate and floorplan cases spoil the cluster's placed
# database in memory, never on disk.
CASE_LOG := $(BUILD_DIR)/check_case.log
CASE_ODB := BLOCK=exu_cluster GATE_ODB=3_3_place_gp.odb CHECK_ODB=3_3_place_gp.odb
expect    = if $(1) > $(CASE_LOG) 2>&1; then echo "CASE must fail: $(1)"; exit 1; fi; \
            grep -q -e '$(2)' $(CASE_LOG) || { echo "CASE failed without '$(2)': $(1)"; exit 1; }; \
            echo "CASE failed as expected: $(2)"

check-cases: cells
	$(call expect,$(PYTHON) scripts/check_cells.py tests/cases/cells_fractional.v \
	    --approved $(CELLS_DIR)/approved.txt,FAIL NAND2xp5_ASAP7_75t_R x1 is not on the approved list)
	$(call expect,$(PYTHON) scripts/check_cells.py tests/cases/cells_slvt.v \
	    --approved $(CELLS_DIR)/approved.txt,FAIL SLVT share 40.0%)
	$(call expect,$(MAKE) --no-print-directory gate $(CASE_ODB) \
	    GATE_SDC=$(abspath tests/cases/exu_cluster.unmatched.sdc),port .issue_vaild. not found)
	$(call expect,$(MAKE) --no-print-directory gate $(CASE_ODB) \
	    GATE_SDC=$(abspath tests/cases/exu_cluster.unconstrained.sdc),unconstrained endpoints)
	$(call expect,$(MAKE) --no-print-directory gate $(CASE_ODB) \
	    CHECK_CASE=tests/cases/macro_outside.tcl,lies outside the core)
	$(call expect,$(MAKE) --no-print-directory gate $(CASE_ODB) \
	    CHECK_CASE=tests/cases/supply_open.tcl,VDD is unconnected)
	$(call expect,$(MAKE) --no-print-directory floorplan-check $(CASE_ODB) \
	    CHECK_CASE=tests/cases/pin_west.tcl,pin clk is on the west side)
	$(call expect,$(MAKE) --no-print-directory floorplan-check $(CASE_ODB) \
	    CHECK_CASE=tests/cases/chain_broken.tcl,successors after)
	$(call expect,$(MAKE) --no-print-directory floorplan-check BLOCK=exu_cluster CHECK_ODB=3_place.odb \
	    CHECK_CASE=tests/cases/keepout_cell.tcl,in the keep-out of macro)

# ============================================================================
# Layout picture
# ============================================================================
# The committed pictures in doc/images come from this target.
PICTURE_STAGE ?= 3_place
PICTURE_PNG   ?= doc/images/$(BLOCK)_$(PICTURE_STAGE).png

# The routed picture is the flow's own final routing image with its DRC
# markers, scaled down.
picture-routing:
	convert $(REPORTS)/final_routing.webp.png -resize 50% -colors 64 doc/images/$(BLOCK)_6_final_routing.png

picture:
	mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(REPORTS)/$(PICTURE_STAGE).boxes \
	    openroad -no_init -exit scripts/layout_picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/$(PICTURE_STAGE).boxes $(PICTURE_PNG)

# ============================================================================
# IR drop maps
# ============================================================================
# The VDD drop of each level's sign-off run at SS, drawn into doc/images: blue
# for no drop, red for the run's worst.
ir-map:
	$(PYTHON) scripts/ir_map.py $(CLUSTER_SIGNOFF)/ir/VDD.voltage.csv doc/images/exu_cluster_ir_drop.png \
	    --supply 0.63 --scale 3
	$(PYTHON) scripts/ir_map.py $(TOP_SIGNOFF)/ir/VDD.voltage.csv doc/images/exu_ir_drop.png --supply 0.63

# ============================================================================
# Housekeeping
# ============================================================================
clean-flow:
	rm -rf $(BLOCK_BUILD)

clean-cells:
	rm -rf $(CELLS_DIR)

-include model/murphi/model.mk
include scripts/simulation.mk
include scripts/hierarchy.mk
include scripts/handoff.mk
include scripts/signoff.mk
include scripts/eco.mk
