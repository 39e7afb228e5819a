# ----------------------------------------------------------------------------
# signoff.mk
# Sign-off of both levels from the sources, and the release run
# ----------------------------------------------------------------------------

# ============================================================================
# Steps
# ============================================================================
# Every level from the sources to GDS, the sign-off command on each, then the
# project's own scripts on the final databases. Each step writes its log,
# verdict and wall time into $(STEPS_DIR) (scripts/step.sh). A failed flow
# step stops the steps that need its database; a failed check stops nothing,
# so that one run gives every verdict. The run fails unless every step
# passes. The cluster's sign-off runs beside the top's flow, and the
# hierarchy checks read both sign-off runs' extraction and final netlists.
# The cluster's flow takes CLUSTER_CORES threads and the top's TOP_CORES,
# the counts that the recorded runs used, since the router's result depends
# on the thread count.
STEPS_DIR      ?= build/steps
SIGNOFF_ARGS   ?= --record
SIGNOFF_CORES  ?= 7
SIGNOFF_JOBS   ?= 3
CLUSTER_CORES  ?= 12
TOP_CORES      ?= 7
STEP           := scripts/step.sh
STEP_MAKE      := $(MAKE) --no-print-directory -j1

SIGNOFF_STEPS := cluster-flow cluster-signoff top-flow top-signoff \
                 cells-cluster cells-top floorplan-cluster reset scan \
                 flat-timing boundary-budgets clock-tree idle-power $(EXTRA_STEPS)
RELEASE_STEPS := cluster-release top-release handoff

.PHONY: signoff release signoff-steps signoff-summary $(addprefix step-,$(SIGNOFF_STEPS) $(RELEASE_STEPS))

signoff:
	rm -rf $(STEPS_DIR)
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-steps
	$(MAKE) --no-print-directory signoff-summary

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# A step with no status file never ran, and counts as failed.
signoff-summary:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    if [ -f $(STEPS_DIR)/$$step.status ]; then status=$$(cat $(STEPS_DIR)/$$step.status); \
	    else status="NOT RUN (a step it needs failed)"; fi; \
	    printf '%-18s %s\n' $$step "$$status"; \
	    case "$$status" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS sign-off run: every step passed"; \
	else echo "FAIL sign-off run: a step failed or did not run, see $(STEPS_DIR)"; fi; \
	exit $$failed

# ============================================================================
# Flows and sign-off runs
# ============================================================================
step-cluster-flow:
	$(STEP) cluster-flow $(STEPS_DIR) $(STEP_MAKE) BLOCK=exu_cluster NUM_CORES=$(CLUSTER_CORES) final views

step-cluster-signoff: step-cluster-flow
	-$(STEP) cluster-signoff $(STEPS_DIR) signoff run signoff/exu_cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

step-top-flow: step-cluster-flow
	$(STEP) top-flow $(STEPS_DIR) $(STEP_MAKE) -f flow/exu/top.mk NUM_CORES=$(TOP_CORES) \
	    CLUSTER_VIEWS=$(BUILD_DIR)/views top-final

# After the cluster's run, so that the two never write runs/signoff.csv at once
step-top-signoff: step-top-flow step-cluster-signoff
	-$(STEP) top-signoff $(STEPS_DIR) signoff run signoff/exu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# ============================================================================
# Project checks
# ============================================================================
step-cells-cluster: step-cluster-flow
	-$(STEP) cells-cluster $(STEPS_DIR) $(STEP_MAKE) check-cells BLOCK=exu_cluster NETLIST=$(FINAL_CLUSTER)

step-cells-top: step-top-flow
	-$(STEP) cells-top $(STEPS_DIR) $(STEP_MAKE) check-cells BLOCK=exu NETLIST=$(FINAL_TOP)

step-floorplan-cluster: step-cluster-flow
	-$(STEP) floorplan-cluster $(STEPS_DIR) $(STEP_MAKE) floorplan-check BLOCK=exu_cluster CHECK_ODB=6_final.odb

step-reset: step-top-flow
	-$(STEP) reset $(STEPS_DIR) $(STEP_MAKE) reset-check \
	    RESET_CLUSTER_NETLIST=$(FINAL_CLUSTER) RESET_TOP_NETLIST=$(FINAL_TOP)

step-scan: step-top-flow
	-$(STEP) scan $(STEPS_DIR) $(STEP_MAKE) scan-check \
	    SCAN_CLUSTER_NETLIST=$(FINAL_CLUSTER) SCAN_TOP_NETLIST=$(FINAL_TOP)

# The hierarchy checks load both levels flat, about 5 GB a session: two
# chains of them run side by side, and each goes on past a failing session,
# so that one run gives every verdict.
step-flat-timing: step-top-signoff step-cluster-signoff
	-$(STEP) flat-timing $(STEPS_DIR) $(MAKE) --no-print-directory -k -j2 flat-timing

step-boundary-budgets: step-flat-timing
	-$(STEP) boundary-budgets $(STEPS_DIR) $(MAKE) --no-print-directory -k -j2 boundary-budgets

step-clock-tree: step-top-signoff step-cluster-signoff
	-$(STEP) clock-tree $(STEPS_DIR) $(STEP_MAKE) clock-tree

step-idle-power: step-clock-tree
	-$(STEP) idle-power $(STEPS_DIR) $(STEP_MAKE) idle-power

# ============================================================================
# Release
# ============================================================================
# signoff refuses --release and --record in one run: a release compares its
# figures with runs/signoff.csv. The release therefore records each level
# in the sign-off step above and then runs the release bars on the same
# databases into a folder of its own. The hand-off views come from the same
# databases, their hashes in build/handoff/manifest.txt.
# $(RELEASE_DIR)/release.txt keeps the commit, the wall time and every
# verdict for the release record.
RELEASE_DIR    ?= build/release

# Both after the top's sign-off step, the last to write runs/signoff.csv
step-cluster-release: step-top-signoff
	-$(STEP) cluster-release $(STEPS_DIR) signoff run signoff/exu_cluster.toml -j 4 --release \
	    --out build/signoff-release/exu_cluster

step-top-release: step-top-signoff
	-$(STEP) top-release $(STEPS_DIR) signoff run signoff/exu.toml -j 4 --release \
	    --out build/signoff-release/exu

# The flow steps have built both levels: the hand-off step writes the views
# and reads them back, and runs no flow target, since the flow's final
# targets streamed both GDS again while the release runs read them in the
# release 1.0 build.
step-handoff: step-top-signoff step-cluster-signoff
	-$(STEP) handoff $(STEPS_DIR) $(MAKE) --no-print-directory handoff-built

release:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
	    > $(RELEASE_DIR)/commit.txt
	date -u +%s > $(RELEASE_DIR)/start.txt
	-$(MAKE) --no-print-directory signoff SIGNOFF_JOBS=5 EXTRA_STEPS="$(RELEASE_STEPS)"
	{ cat $(RELEASE_DIR)/commit.txt; \
	  echo "wall time $$(( $$(date -u +%s) - $$(cat $(RELEASE_DIR)/start.txt) )) s"; \
	  $(MAKE) --no-print-directory signoff-summary EXTRA_STEPS="$(RELEASE_STEPS)"; \
	  grep -h '^SIGNOFF' $(addprefix $(STEPS_DIR)/,$(addsuffix .log,cluster-signoff top-signoff cluster-release top-release)); \
	} > $(RELEASE_DIR)/release.txt 2>&1; cat $(RELEASE_DIR)/release.txt
	$(MAKE) --no-print-directory signoff-summary EXTRA_STEPS="$(RELEASE_STEPS)" > /dev/null
