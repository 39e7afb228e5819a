# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ----------------------------------------------------------------------------

HANDOFF_DIR           ?= build/handoff
HANDOFF_CORNERS       := SS TT FF
HANDOFF_THREADS       := 4
HANDOFF_TOLERANCE_PS  := 50
HANDOFF_PORT_TOLERANCE_PS := 3

HANDOFF_WORK          := $(HANDOFF_DIR)/work
HANDOFF_LOGS          := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS        := $(HANDOFF_DIR)/checks
HANDOFF_CASES         := $(HANDOFF_DIR)/cases

HANDOFF_CLUSTER_FINAL := $(CLUSTER_RESULTS)/6_final
HANDOFF_TOP_FINAL     := $(TOP_RESULTS)/6_final
HANDOFF_ABSTRACT      := $(BUILD_DIR)/abstract/exu_cluster.lef
HANDOFF_SETRC         := $(PLATFORM_DIR)/setRC.tcl
HANDOFF_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_PAYLOAD       := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
HANDOFF_VIEWS_TCL     := scripts/handoff_views.tcl
HANDOFF_CHECK_TCL     := scripts/handoff_check.tcl
HANDOFF_FILES         := $(PYTHON) scripts/handoff_files.py
HANDOFF_KLAYOUT        = $${PYTHON_EXE:-python3}
HANDOFF_LAYOUT         = $(HANDOFF_KLAYOUT) scripts/handoff_layout.py
HANDOFF_STA           := sta -no_init -no_splash -exit $(HANDOFF_CHECK_TCL)

.PHONY: handoff-flow handoff-built handoff-views handoff-check handoff-cases

# Every Vt of the cell list at one corner, as the flow reads them:
# $(call corner_liberty,CORNER)
HANDOFF_NLDM   := $(PLATFORM_DIR)/lib/NLDM
corner_liberty  = $(foreach vt,L R SL,$(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                    $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                    $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# One openroad session: $(call handoff_session,LOG,VARIABLES)
handoff_session = mkdir -p $(HANDOFF_LOGS) && $(2) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) \
                      -exit $(HANDOFF_VIEWS_TCL) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
                  { tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# One read-back, which passes only on its PASS line: $(call handoff_verdict,LOG,COMMAND)
handoff_verdict = mkdir -p $(HANDOFF_CHECKS) && $(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1; status=$$?; \
                  grep -E '^(PASS|FAIL) handoff' $(HANDOFF_CHECKS)/$(1).log || \
                  echo "FAIL handoff $(1): no verdict, see $(HANDOFF_CHECKS)/$(1).log"; \
                  test $$status -eq 0 && grep -q '^PASS handoff' $(HANDOFF_CHECKS)/$(1).log

# ============================================================================
# Hand-off
# ============================================================================
# Both levels to their final stage as the sign-off target builds them, then
# the views and their read-back. The views are written one session at a
# time, each on at most four threads.
handoff:
	$(MAKE) --no-print-directory handoff-flow
	$(MAKE) --no-print-directory handoff-built

# The views and their read-back on databases already built, without the flow
# targets: the sign-off run's hand-off step takes this, since the flow's
# final targets stream both GDS again while the release runs read them.
handoff-built:
	$(MAKE) --no-print-directory -j1 handoff-views
	$(MAKE) --no-print-directory -j1 handoff-check

handoff-flow:
	$(MAKE) --no-print-directory BLOCK=exu_cluster NUM_CORES=$(HANDOFF_THREADS) final views
	$(MAKE) --no-print-directory -f flow/exu/top.mk CLUSTER_VIEWS=$(BUILD_DIR)/views top-final

HANDOFF_LEVELS := exu_cluster exu
HANDOFF_MODES  := func scan_shift
HANDOFF_OUTPUTS := \
    $(HANDOFF_DIR)/gds/exu_cluster.gds $(HANDOFF_DIR)/gds/exu.gds \
    $(addprefix $(HANDOFF_DIR)/netlist/,exu_cluster.v exu.v exu_flat.v) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
        $(HANDOFF_DIR)/spef/$(level)_$(corner).spef $(HANDOFF_DIR)/lib/$(level)_$(corner).lib \
        $(HANDOFF_DIR)/lib/$(level)_$(corner).insertion)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/exu_$(corner)_early.lib) \
    $(HANDOFF_DIR)/lef/exu_cluster.lef $(HANDOFF_DIR)/lef/exu.lef \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
        $(HANDOFF_DIR)/sdc/$(level).$(mode).sdc $(HANDOFF_DIR)/sdc/$(level).$(mode).budgets)) \
    $(addprefix $(HANDOFF_DIR)/cells/,approved.txt dont_use.txt dropped.txt)

handoff-views: $(HANDOFF_DIR)/manifest.txt

HANDOFF_SOURCES := scripts/cell_list.py scripts/handoff.mk $(HANDOFF_VIEWS_TCL) $(HANDOFF_CHECK_TCL) \
                   scripts/handoff_drive.tcl scripts/handoff_files.py scripts/handoff_layout.py

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_OUTPUTS) $(HANDOFF_SOURCES)
	$(HANDOFF_FILES) manifest $(HANDOFF_DIR) --out $@ $(addprefix --source ,$(HANDOFF_SOURCES))

# ============================================================================
# Layout and netlists
# ============================================================================
# The top's final GDS already holds the cluster's layout, merged by the
# flow; the GDS check confirms it cell by cell.
$(HANDOFF_DIR)/gds/exu_cluster.gds: $(HANDOFF_CLUSTER_FINAL).gds
	mkdir -p $(dir $@) && cp -p $< $@

$(HANDOFF_DIR)/gds/exu.gds: $(HANDOFF_TOP_FINAL).gds
	mkdir -p $(dir $@) && cp -p $< $@

$(HANDOFF_DIR)/netlist/exu_cluster.v: $(HANDOFF_CLUSTER_FINAL).v
	mkdir -p $(dir $@) && cp -p $< $@

$(HANDOFF_DIR)/netlist/exu.v: $(HANDOFF_TOP_FINAL).v
	mkdir -p $(dir $@) && cp -p $< $@

# The cluster's module ahead of the top's, so that one read links exu with
# six cluster netlists. The payload macro stays a library cell.
$(HANDOFF_DIR)/netlist/exu_flat.v: $(HANDOFF_CLUSTER_FINAL).v $(HANDOFF_TOP_FINAL).v
	mkdir -p $(dir $@) && cat $^ > $@

# ============================================================================
# Parasitics, one corner a session
# ============================================================================
$(HANDOFF_DIR)/spef/exu_cluster_%.spef: $(HANDOFF_CLUSTER_FINAL).odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,spef_exu_cluster_$*,HANDOFF_VIEW=spef HANDOFF_ODB=$< HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_SETRC=$(HANDOFF_SETRC) HANDOFF_OUT=$@)

$(HANDOFF_DIR)/spef/exu_%.spef: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,spef_exu_$*,HANDOFF_VIEW=spef HANDOFF_ODB=$< HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_SETRC=$(HANDOFF_SETRC) HANDOFF_OUT=$@)

# ============================================================================
# Abstracts
# ============================================================================
$(HANDOFF_DIR)/lef/exu_cluster.lef: $(HANDOFF_ABSTRACT)
	mkdir -p $(dir $@) && cp -p $< $@

$(HANDOFF_DIR)/lef/exu.lef: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,lef_exu,HANDOFF_VIEW=lef HANDOFF_ODB=$< HANDOFF_OUT=$@)

$(HANDOFF_WORK)/exu_cluster.facts: $(HANDOFF_CLUSTER_FINAL).odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,facts_exu_cluster,HANDOFF_VIEW=facts HANDOFF_ODB=$< HANDOFF_OUT=$@)

$(HANDOFF_WORK)/exu.facts: $(HANDOFF_TOP_FINAL).odb $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,facts_exu,HANDOFF_VIEW=facts HANDOFF_ODB=$< HANDOFF_OUT=$@)

# ============================================================================
# Liberty models, one corner a session
# ============================================================================
# The model's constraints lose set_driving_cell, which write_timing_model
# would otherwise count into every arc.
$(HANDOFF_WORK)/%.model.sdc: constraints/%.func.sdc
	mkdir -p $(dir $@)
	grep -v '^\s*set_driving_cell\b' $< > $@
	! grep -q 'set_driving_cell' $@

# The cluster's models are the views the top was built on, each written by
# the flow in a session of its own and named by role there. Their clock
# arrivals are measured in a session of their own.
define handoff_cluster_view
$(HANDOFF_DIR)/lib/exu_cluster_$(1).lib: $(BUILD_DIR)/abstract/exu_cluster_$(2).lib
	mkdir -p $$(dir $$@) && cp -p $$< $$@
endef
$(eval $(call handoff_cluster_view,SS,slow))
$(eval $(call handoff_cluster_view,TT,typical))
$(eval $(call handoff_cluster_view,FF,fast))

$(HANDOFF_DIR)/lib/exu_cluster_%.insertion: $(HANDOFF_CLUSTER_FINAL).odb $(HANDOFF_DIR)/spef/exu_cluster_%.spef \
        $(HANDOFF_WORK)/exu_cluster.model.sdc $(HANDOFF_VIEWS_TCL)
	$(call handoff_session,insertion_exu_cluster_$*,HANDOFF_VIEW=insertion HANDOFF_CORNER=$* HANDOFF_ODB=$< \
	    HANDOFF_LIBERTY="$(call corner_liberty,$*) $(HANDOFF_PAYLOAD)" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/exu_cluster_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/exu_cluster.model.sdc \
	    HANDOFF_INSERTION=$@ HANDOFF_OUT=$@)

# The top is timed on its own parasitics and the cluster's model of the
# same corner, with the slew of the sign-off driver that the full
# constraints name at its clock ports but without that driver's delay. Its
# setup and hold values are taken again with the derates and behind that
# driver, its inputs get the capacitance range of their nets, and its
# clock-to-output tables are taken at the output load of those
# constraints. Beside each model goes an early one, the same but for
# clock-to-output arcs on the earliest path, which the chip reads with
# read_liberty -min after the model itself with -max. The drive step then
# times the model's wrapper behind the sign-off driver and moves every
# value by the difference between that driver's delay into the model pin
# and its step on the extracted net (scripts/handoff_drive.tcl).
HANDOFF_MODEL_OUTPUTS = $(HANDOFF_DIR)/lib/exu_$(1).lib $(HANDOFF_DIR)/lib/exu_$(1)_early.lib \
                        $(HANDOFF_DIR)/lib/exu_$(1).insertion $(HANDOFF_WORK)/exu_$(1).steps

$(HANDOFF_DIR)/lib/exu_%.lib $(HANDOFF_DIR)/lib/exu_%_early.lib $(HANDOFF_DIR)/lib/exu_%.insertion: \
        $(HANDOFF_TOP_FINAL).odb $(HANDOFF_DIR)/spef/exu_%.spef $(HANDOFF_DIR)/lib/exu_cluster_%.lib \
        $(HANDOFF_WORK)/exu.model.sdc constraints/exu.func.sdc $(HANDOFF_VIEWS_TCL) \
        $(HANDOFF_WORK)/exu_wrapper.v $(HANDOFF_CHECK_TCL) scripts/handoff_drive.tcl
	rm -f $(call HANDOFF_MODEL_OUTPUTS,$*)
	( $(call handoff_session,lib_exu_$*,HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_ODB=$< \
	    HANDOFF_LIBERTY="$(call corner_liberty,$*) $(HANDOFF_DIR)/lib/exu_cluster_$*.lib" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/exu_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/exu.model.sdc \
	    HANDOFF_PORT_SDC=constraints/exu.func.sdc HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_$*.insertion \
	    HANDOFF_OUT=$(HANDOFF_DIR)/lib/exu_$*.lib HANDOFF_EARLY=$(HANDOFF_DIR)/lib/exu_$*_early.lib \
	    HANDOFF_STEPS=$(HANDOFF_WORK)/exu_$*.steps) ) || { rm -f $(call HANDOFF_MODEL_OUTPUTS,$*); exit 1; }
	HANDOFF_CHECK=drive HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY="$(call corner_liberty,$*) $(HANDOFF_PAYLOAD) $(HANDOFF_DIR)/lib/exu_$*.lib" \
	    HANDOFF_EARLY=$(HANDOFF_DIR)/lib/exu_$*_early.lib HANDOFF_NETLIST=$(HANDOFF_WORK)/exu_wrapper.v \
	    HANDOFF_TOP=exu_wrapper HANDOFF_CHILDREN="exu 1 model" HANDOFF_SDC=constraints/exu.func.sdc \
	    HANDOFF_PORT_SDC=constraints/exu.func.sdc HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_$*.insertion \
	    HANDOFF_STEPS=$(HANDOFF_WORK)/exu_$*.steps $(HANDOFF_STA) > $(HANDOFF_LOGS)/drive_exu_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/drive_exu_$*.log; rm -f $(call HANDOFF_MODEL_OUTPUTS,$*); exit 1; }
	grep '^Drive step' $(HANDOFF_LOGS)/drive_exu_$*.log

# ============================================================================
# Constraints and cell list
# ============================================================================
# Each SDC is read by sta against its level's netlist, where any name that
# matches nothing fails it, and the budgets it holds are written beside it:
# $(call handoff_budgets,LEVEL,LIBRARY,BLOCKS)
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@) && cp -p $< $@

define handoff_budgets
$(HANDOFF_DIR)/sdc/$(1).%.budgets: constraints/$(1).%.sdc $(HANDOFF_DIR)/netlist/$(1).v $(2) \
        $(HANDOFF_CHECK_TCL) scripts/handoff_files.py
	$$(call handoff_verdict,sdc_$(1).$$*,HANDOFF_CHECK=sdc HANDOFF_SDC=$$< \
	    HANDOFF_EFFECTIVE=$(HANDOFF_WORK)/$(1).$$*.effective.sdc HANDOFF_LIBERTY="$$(call corner_liberty,SS) $(2)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v HANDOFF_TOP=$(1) HANDOFF_CHILDREN="$(3)" $$(HANDOFF_STA))
	$$(HANDOFF_FILES) budgets $(HANDOFF_WORK)/$(1).$$*.effective.sdc --sdc $(1).$$*.sdc --out $$@
endef
$(eval $(call handoff_budgets,exu_cluster,$(HANDOFF_PAYLOAD),fakeregfile_32x46 1 model))
$(eval $(call handoff_budgets,exu,$(HANDOFF_DIR)/lib/exu_cluster_SS.lib,exu_cluster 6 model))

$(HANDOFF_DIR)/cells/%.txt: $(CELLS_DIR)/%.txt
	mkdir -p $(dir $@) && cp -p $< $@

# ============================================================================
# Read-back
# ============================================================================
# Each view is read by a tool other than the one that wrote it: KLayout for
# the layout and the abstracts, sta for the netlists, parasitics, models and
# constraints. The cluster's model is timed at SS against the worst port
# path of the cluster's sign-off run, to within 50 ps, since its input
# values are taken at the 80 ps slew that the top may deliver.
# The top's model and its early model are timed together at SS, TT and FF,
# and each port's worst setup and hold slack is held against the same port
# in the top's sign-off run, to within 3 ps either way; a port that no path
# starts or ends at on either side is listed and left out. Each corner's check
# fails unless that tolerance lies below the worst sign-off slack of a port
# at the corner, for setup and for hold. The sign-off figures are taken
# again from the run's own database and extraction by the slacks view, one
# session a corner, within the verdict, so that a sign-off run without
# figures fails that verdict alone.
HANDOFF_SIGNOFF_exu_cluster := $(CLUSTER_SIGNOFF)/timing/func/SS/sta.tsv
HANDOFF_SIGNOFF_exu         := $(TOP_SIGNOFF)/timing/func/SS/sta.tsv
HANDOFF_BELOW_exu_cluster   := $(HANDOFF_PAYLOAD)
HANDOFF_BELOW_exu            = $(HANDOFF_DIR)/lib/exu_cluster_$(1).lib
HANDOFF_INSIDE_exu_cluster  := fakeregfile_32x46 1 model
HANDOFF_INSIDE_exu          := exu_cluster 6 model

# The sign-off run's port slacks of one corner: $(call handoff_slacks,CORNER)
handoff_slacks = $(call handoff_session,slacks_exu_$(1),HANDOFF_VIEW=slacks HANDOFF_CORNER=$(1) \
                     HANDOFF_ODB=$(TOP_SIGNOFF)/layout/final.odb HANDOFF_SIGNOFF=$(TOP_SIGNOFF) \
                     HANDOFF_SDC=constraints/exu.func.sdc HANDOFF_OUT=$(HANDOFF_WORK)/exu_$(1).slacks)

# The top's late and early model of one corner against those slacks, or
# against another copy of them: $(call handoff_ports,CORNER,MODEL,EARLY_MODEL[,SLACKS])
handoff_ports = HANDOFF_CHECK=ports HANDOFF_CORNER=$(1) \
                    HANDOFF_LIBERTY="$(call corner_liberty,$(1)) $(HANDOFF_PAYLOAD) $(2)" HANDOFF_EARLY=$(3) \
                    HANDOFF_NETLIST=$(HANDOFF_WORK)/exu_wrapper.v HANDOFF_TOP=exu_wrapper HANDOFF_CHILDREN="exu 1 model" \
                    HANDOFF_SDC=constraints/exu.func.sdc HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_$(1).insertion \
                    HANDOFF_SLACKS=$(or $(strip $(4)),$(HANDOFF_WORK)/exu_$(1).slacks) HANDOFF_TOLERANCE_PS=$(HANDOFF_PORT_TOLERANCE_PS) \
                    $(HANDOFF_STA)

$(HANDOFF_WORK)/%_wrapper.v: $(HANDOFF_DIR)/netlist/%.v scripts/handoff_files.py
	$(HANDOFF_FILES) wrapper $< --out $@

handoff-check: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_WORK)/exu_cluster.facts $(HANDOFF_WORK)/exu.facts \
        $(HANDOFF_WORK)/exu_cluster_wrapper.v $(HANDOFF_WORK)/exu_wrapper.v
	@failed=0; \
	$(call handoff_verdict,gds_exu_cluster,$(HANDOFF_LAYOUT) --gds $(HANDOFF_DIR)/gds/exu_cluster.gds \
	    --facts $(HANDOFF_WORK)/exu_cluster.facts --empty fakeregfile_32x46) || failed=1; \
	$(call handoff_verdict,gds_exu,$(HANDOFF_LAYOUT) --gds $(HANDOFF_DIR)/gds/exu.gds \
	    --facts $(HANDOFF_WORK)/exu.facts --merged $(HANDOFF_DIR)/gds/exu_cluster.gds) || failed=1; \
	$(foreach level,$(HANDOFF_LEVELS), \
	$(call handoff_verdict,lef_$(level),$(HANDOFF_LAYOUT) --lef $(HANDOFF_DIR)/lef/$(level).lef \
	    --facts $(HANDOFF_WORK)/$(level).facts) || failed=1; \
	$(call handoff_verdict,netlist_$(level),HANDOFF_CHECK=netlist \
	    HANDOFF_LIBERTY="$(call corner_liberty,SS) $(call HANDOFF_BELOW_$(level),SS)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(level).v HANDOFF_TOP=$(level) \
	    HANDOFF_CHILDREN="$(HANDOFF_INSIDE_$(level))" $(HANDOFF_STA)) || failed=1; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	$(call handoff_verdict,spef_$(level)_$(corner),HANDOFF_CHECK=spef \
	    HANDOFF_LIBERTY="$(call corner_liberty,$(corner)) $(call HANDOFF_BELOW_$(level),$(corner))" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(level).v HANDOFF_TOP=$(level) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(level)_$(corner).spef $(HANDOFF_STA)) || failed=1;)) \
	$(call handoff_verdict,timing_exu_cluster,HANDOFF_CHECK=timing \
	    HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_PAYLOAD) $(HANDOFF_DIR)/lib/exu_cluster_SS.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_WORK)/exu_cluster_wrapper.v HANDOFF_TOP=exu_cluster_wrapper \
	    HANDOFF_CHILDREN="exu_cluster 1 model" HANDOFF_SDC=constraints/exu_cluster.func.sdc \
	    HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_cluster_SS.insertion HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_exu_cluster) \
	    HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(HANDOFF_STA)) || failed=1; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	$(call handoff_verdict,ports_exu_$(corner),( $(call handoff_slacks,$(corner)) && \
	    $(call handoff_ports,$(corner),$(HANDOFF_DIR)/lib/exu_$(corner).lib,$(HANDOFF_DIR)/lib/exu_$(corner)_early.lib) )) \
	    || failed=1;) \
	$(call handoff_verdict,netlist_exu_flat,HANDOFF_CHECK=netlist \
	    HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_PAYLOAD)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/exu_flat.v HANDOFF_TOP=exu \
	    HANDOFF_CHILDREN="exu_cluster 6 netlist" $(HANDOFF_STA)) || failed=1; \
	exit $$failed

# ============================================================================
# Bad inputs
# ============================================================================
# Each read-back must fail on an input spoilt in the way it guards against,
# with the finding made for it. The spoilt layouts are copies in the cases
# folder; the hand-off itself is never touched. The port check's cases read the
# sign-off slacks that handoff-check wrote into the work folder. A setup group
# dropped from the model goes from the early model too, since the check fails
# on any group of the early model that the model lacks.
handoff_expect = if $(1) > $(HANDOFF_CASES)/case.log 2>&1; then echo "CASE must fail: $(1)"; exit 1; fi; \
                 grep -q -e '$(2)' $(HANDOFF_CASES)/case.log || \
                 { echo "CASE failed without '$(2)': $(1)"; exit 1; }; \
                 echo "CASE failed as expected: $(2)"; grep -m1 -e '$(2)' $(HANDOFF_CASES)/case.log

handoff-cases: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_WORK)/exu_cluster.facts $(HANDOFF_WORK)/exu.facts \
        $(HANDOFF_WORK)/exu_wrapper.v
	mkdir -p $(HANDOFF_CASES)
	$(HANDOFF_KLAYOUT) tests/cases/handoff_gds_unmerged.py $(HANDOFF_DIR)/gds/exu.gds exu_cluster \
	    $(HANDOFF_CASES)/exu_unmerged.gds
	$(call handoff_expect,$(HANDOFF_LAYOUT) --gds $(HANDOFF_CASES)/exu_unmerged.gds \
	    --facts $(HANDOFF_WORK)/exu.facts --merged $(HANDOFF_DIR)/gds/exu_cluster.gds,its layout was not merged)
	$(PYTHON) tests/cases/handoff_lef_pin_lost.py $(HANDOFF_DIR)/lef/exu.lef $(HANDOFF_CASES)/exu_pin_lost.lef
	$(call handoff_expect,$(HANDOFF_LAYOUT) --lef $(HANDOFF_CASES)/exu_pin_lost.lef \
	    --facts $(HANDOFF_WORK)/exu.facts,[0-9]* pins in the LEF. the database has)
	$(call handoff_expect,HANDOFF_CHECK=netlist HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_PAYLOAD)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/exu.v HANDOFF_TOP=exu \
	    HANDOFF_CHILDREN="exu_cluster 6 netlist" $(HANDOFF_STA),6 instances of exu_cluster are unlinked)
	$(call handoff_expect,HANDOFF_CHECK=spef \
	    HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_DIR)/lib/exu_cluster_SS.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/exu.v HANDOFF_TOP=exu \
	    HANDOFF_SPEF=tests/cases/handoff_exu_one_net.spef $(HANDOFF_STA),loaded pins have no parasitics)
	$(call handoff_expect,HANDOFF_CHECK=sdc HANDOFF_SDC=tests/cases/handoff_exu.unmatched.sdc \
	    HANDOFF_EFFECTIVE=$(HANDOFF_CASES)/unmatched.effective.sdc \
	    HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_DIR)/lib/exu_cluster_SS.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/exu.v HANDOFF_TOP=exu $(HANDOFF_STA),port .issue_indx. not found)
	$(call handoff_expect,HANDOFF_CHECK=timing HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_DIR)/lib/exu_TT.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_WORK)/exu_wrapper.v HANDOFF_TOP=exu_wrapper HANDOFF_CHILDREN="exu 1 model" \
	    HANDOFF_SDC=constraints/exu.func.sdc HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_TT.insertion \
	    HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_exu) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    $(HANDOFF_STA),FAIL handoff timing exu_TT.lib: setup WNS)
	$(PYTHON) tests/cases/handoff_model_no_insertion.py $(HANDOFF_DIR)/lib/exu_SS.lib $(HANDOFF_CASES)/exu_SS.lib
	$(call handoff_expect,HANDOFF_CHECK=timing HANDOFF_LIBERTY="$(call corner_liberty,SS) $(HANDOFF_CASES)/exu_SS.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_WORK)/exu_wrapper.v HANDOFF_TOP=exu_wrapper HANDOFF_CHILDREN="exu 1 model" \
	    HANDOFF_SDC=constraints/exu.func.sdc HANDOFF_INSERTION=$(HANDOFF_DIR)/lib/exu_SS.insertion \
	    HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF_exu) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    $(HANDOFF_STA),clock clk has no clock tree path)
	$(PYTHON) tests/cases/handoff_model_setup.py $(HANDOFF_DIR)/lib/exu_SS.lib load_size --shift 25 \
	    $(HANDOFF_CASES)/exu_SS_shifted.lib
	$(call handoff_expect,$(call handoff_ports,SS,$(HANDOFF_CASES)/exu_SS_shifted.lib,$(HANDOFF_DIR)/lib/exu_SS_early.lib),\
	    load_size.[0-9]*. model)
	$(PYTHON) tests/cases/handoff_model_setup.py $(HANDOFF_DIR)/lib/exu_SS.lib load_size --drop \
	    $(HANDOFF_CASES)/exu_SS_dropped.lib
	$(PYTHON) tests/cases/handoff_model_setup.py $(HANDOFF_DIR)/lib/exu_SS_early.lib load_size --drop \
	    $(HANDOFF_CASES)/exu_SS_early_dropped.lib
	$(call handoff_expect,$(call handoff_ports,SS,$(HANDOFF_CASES)/exu_SS_dropped.lib,$(HANDOFF_CASES)/exu_SS_early_dropped.lib),\
	    load_size.[0-9]*. has no model path)
	$(PYTHON) tests/cases/handoff_model_clock_output.py $(HANDOFF_DIR)/lib/exu_SS_early.lib result_tag --shift 25 \
	    $(HANDOFF_CASES)/exu_SS_early_raised.lib
	$(call handoff_expect,$(call handoff_ports,SS,$(HANDOFF_DIR)/lib/exu_SS.lib,$(HANDOFF_CASES)/exu_SS_early_raised.lib),\
	    result_tag.[0-9]*. model)
	$(PYTHON) tests/cases/handoff_slacks_margin.py $(HANDOFF_WORK)/exu_SS.slacks hold --margin 2 $(HANDOFF_CASES)/exu_SS.slacks
	$(call handoff_expect,$(call handoff_ports,SS,$(HANDOFF_DIR)/lib/exu_SS.lib,$(HANDOFF_DIR)/lib/exu_SS_early.lib,\
	    $(HANDOFF_CASES)/exu_SS.slacks),is not below the hold margin)
	$(PYTHON) tests/cases/handoff_slacks_unloaded.py $(HANDOFF_WORK)/exu_SS.slacks 's_axi_araddr[1]' \
	    --setup -1767.4 --hold 459.3 $(HANDOFF_CASES)/exu_SS_unloaded.slacks
	$(call handoff_expect,$(call handoff_ports,SS,$(HANDOFF_DIR)/lib/exu_SS.lib,$(HANDOFF_DIR)/lib/exu_SS_early.lib,\
	    $(HANDOFF_CASES)/exu_SS_unloaded.slacks),s_axi_araddr.1. has no model path)
	$(PYTHON) tests/cases/port_timing_port_dropped.py constraints/exu.func.sdc $(HANDOFF_CASES)/exu.func.sdc
	$(call handoff_expect,$(MAKE) --no-print-directory port-timing PORT_TIMING_SDC=$(HANDOFF_CASES)/exu.func.sdc,\
	    load_signed.* has no set_input_delay -max)

# ============================================================================
# Port timing
# ============================================================================
# The worst slack of each interface's ports on the top's sign-off database
# and extraction, setup at SS and hold at FF, one corner a session. The
# table goes under checks, since the manifest refuses any file in the
# hand-off folder that is not a view.
PORT_TIMING_SDC ?= constraints/exu.func.sdc
PORT_TIMING_TCL := scripts/port_timing.tcl
PORT_TIMING     := openroad -no_init -no_splash -threads 2 -exit $(PORT_TIMING_TCL)
PORT_TIMING_OUT := $(HANDOFF_CHECKS)/port_timing.txt

# $(call port_timing_session,CORNER)
port_timing_session = PORT_TIMING_RUN=$(TOP_SIGNOFF) PORT_TIMING_SDC=$(PORT_TIMING_SDC) PORT_TIMING_CORNER=$(1) \
                      PORT_TIMING_OUT=$(HANDOFF_WORK)/port_timing_$(1).figures $(PORT_TIMING) \
                      > $(HANDOFF_LOGS)/port_timing_$(1).log 2>&1 || \
                      { tail -3 $(HANDOFF_LOGS)/port_timing_$(1).log; exit 1; }

.PHONY: port-timing

port-timing:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_WORK)/port_timing_SS.figures $(HANDOFF_WORK)/port_timing_FF.figures $(PORT_TIMING_OUT)
	$(call port_timing_session,SS)
	$(call port_timing_session,FF)
	PORT_TIMING_SETUP=$(HANDOFF_WORK)/port_timing_SS.figures PORT_TIMING_HOLD=$(HANDOFF_WORK)/port_timing_FF.figures \
	    $(PORT_TIMING) > $(PORT_TIMING_OUT).part || { cat $(PORT_TIMING_OUT).part; exit 1; }
	mv $(PORT_TIMING_OUT).part $(PORT_TIMING_OUT) && cat $(PORT_TIMING_OUT)
