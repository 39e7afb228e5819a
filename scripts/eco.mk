# ----------------------------------------------------------------------------
# eco.mk
# Buffer ECO on a copy of a routed database, either level
# ----------------------------------------------------------------------------

# Three openroad sessions on a copy of a level's routed database
# (ECO_BLOCK = exu_cluster or exu, with that level's flow configuration), each
# on at most four threads: the timing session chooses the buffers on
# extracted wiring (eco_select.tcl), the access session stores the pin
# access of the routed masters (eco_access.tcl), and the editing session
# adds the buffers and routes them (eco.tcl). The flow's own targets never
# run this step, and the flow's results are only read. On run 11's database
# each of the router's first two passes took 26 minutes and the editing
# session held 16.9 GB, so the step wants an otherwise idle machine.
ECO_BLOCK    ?= exu_cluster
ifeq ($(filter $(ECO_BLOCK),exu_cluster exu),)
$(error ECO_BLOCK is $(ECO_BLOCK), neither exu_cluster nor exu)
endif
ECO_DIR      ?= build/eco/$(ECO_BLOCK)
ECO_SOURCE   ?= $(BUILD_DIR)/$(ECO_BLOCK)/results/asap7/$(ECO_BLOCK)/base/5_2_route.odb
ECO_THREADS  := 4
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name the sign-off run's extraction for
# the timing session; left empty, the session extracts by itself. The
# session renames the tree builder's escaped names as sign-off does, so the
# sign-off SPEF finds every net of the routed database.
ECO_SPEF     := $(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)))

# Sizes are off unless asked for. On the top the editing session rerouted a
# resized repeater's nets on lower layers at twice their resistance, and lost
# 18 ps of setup that the timing session had not predicted.
ECO_SIZE_COUNT ?= 0

ECO_ABS      := $(abspath $(ECO_DIR))
ECO_COPY     := $(ECO_ABS)/5_2_route_copy.odb
ECO_CHANGES  := $(ECO_ABS)/changes.tcl
ECO_ACCESS   := $(ECO_ABS)/5_2_route_access.odb
ECO_VT       := $(ECO_ABS)/vt_swaps.txt
ECO_OUT      := $(ECO_ABS)/5_2_route_eco.odb

# One session through ORFS: $(call eco_session,LOG,SCRIPT,VARIABLES)
eco_session = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(abspath flow/$(ECO_BLOCK)/config.mk) WORK_HOME=$(ECO_ABS)/work \
                  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)" \
                  run RUN_SCRIPT=$(abspath flow/lib/$(2)) RUN_LOG_NAME_STEM=$(1) $(3)

.PHONY: eco eco-final

eco: $(ECO_OUT)

$(ECO_COPY): $(ECO_SOURCE)
	mkdir -p $(ECO_DIR)
	cp $< $@

$(ECO_CHANGES): $(ECO_COPY) flow/lib/eco_select.tcl | cells
	$(call eco_session,eco_select,eco_select.tcl,ECO_ODB_IN=$(ECO_COPY) ECO_CHANGES=$@ \
	    ECO_SIZE_COUNT=$(ECO_SIZE_COUNT) $(ECO_SPEF))

$(ECO_ACCESS) $(ECO_VT) &: $(ECO_COPY) flow/lib/eco_access.tcl | cells
	$(call eco_session,eco_access,eco_access.tcl,ECO_ODB_IN=$(ECO_COPY) ECO_ODB_OUT=$(ECO_ACCESS) ECO_VT=$(ECO_VT))

$(ECO_OUT): $(ECO_ACCESS) $(ECO_VT) $(ECO_CHANGES) flow/lib/eco.tcl | cells
	$(call eco_session,eco_route,eco.tcl,ECO_ODB_IN=$(ECO_ACCESS) ECO_ODB_OUT=$@ \
	    ECO_CHANGES=$(ECO_CHANGES) ECO_VT=$(ECO_VT))

# ============================================================================
# Final database and GDS
# ============================================================================
# The edited database goes through the flow's own fill, final report and
# GDS merge in the stage's work folder, so the flow's results stay as they
# are. The level's sign-off run reads ECO_RESULTS with
# -D results=ECO_RESULTS (signoff/exu_cluster.toml).
ECO_RESULTS  := $(ECO_ABS)/work/results/asap7/$(ECO_BLOCK)/base
ECO_FLOW_SDC := $(dir $(ECO_SOURCE))5_route.sdc

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_OUT) | cells
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_OUT) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/5_route.sdc
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/$(ECO_BLOCK)/config.mk) WORK_HOME=$(ECO_ABS)/work \
	    NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt)" \
	    do-finish do-gds
