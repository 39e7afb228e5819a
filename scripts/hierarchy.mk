# ----------------------------------------------------------------------------
# hierarchy.mk
# Flat timing, clock tree and idle power across levels
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================
# The sign-off runs of both levels by default; any path can be given on the
# command line.
TOP_SIGNOFF      ?= build/signoff/exu
CLUSTER_SIGNOFF  ?= build/signoff/exu_cluster
TOP_NETLIST      ?= $(TOP_SIGNOFF)/layout/final.v
CLUSTER_NETLIST  ?= $(CLUSTER_SIGNOFF)/layout/final.v
TOP_SPEF_SS      ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF      ?= $(TOP_SIGNOFF)/parasitics/FF.spef
CLUSTER_SPEF_SS  ?= $(CLUSTER_SIGNOFF)/parasitics/SS.spef
CLUSTER_SPEF_FF  ?= $(CLUSTER_SIGNOFF)/parasitics/FF.spef
FLAT_SDC         ?=
BOUNDARY_CLUSTER_SDC ?=
HIERARCHY_OUT    ?= build/hierarchy
HIERARCHY_JOBS   ?= 2
PYTHON           ?= python3

CLOCK_INSERTION_LIMIT_PS := 595
CLOCK_SKEW_LIMIT_PS      := 100
IDLE_POWER_LIMIT_PCT     := 15

FLAT_RUNS     := func-SS func-FF scan_shift-SS scan_shift-FF
BOUNDARY_RUNS := $(FLAT_RUNS)

.PHONY: flat-timing boundary-budgets clock-tree idle-power check-hierarchy-cases \
        $(addprefix flat-timing-,$(FLAT_RUNS)) $(addprefix boundary-budgets-,$(BOUNDARY_RUNS))

# sta keeps one parasitic network per net and takes the top's for a net
# that enters a cluster, so each run first stitches the cluster's port nets
# into the top SPEF: $(call stitch,CORNER,RUN)
stitch = mkdir -p $(HIERARCHY_OUT)/spef && \
         $(PYTHON) scripts/flat_timing.py --top-spef $(TOP_SPEF_$(1)) --cluster-spef $(CLUSTER_SPEF_$(1)) \
             --out $(HIERARCHY_OUT)/spef/$(2).spef

# One sta session per mode and corner: $(call flat_env,MODE,CORNER,RUN)
flat_env = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
           FLAT_TOP_SPEF=$(HIERARCHY_OUT)/spef/$(3).spef FLAT_CLUSTER_SPEF=$(CLUSTER_SPEF_$(2)) \
           FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC) FLAT_REPORTS=$(HIERARCHY_OUT)/flat

# ============================================================================
# Flat timing
# ============================================================================
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	mkdir -p $(HIERARCHY_OUT)/flat
	$(call stitch,$(word 2,$(subst -, ,$*)),$*)
	$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$*) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(HIERARCHY_OUT)/flat/$*.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) ' $(HIERARCHY_OUT)/flat/$*.log || \
	    echo "FAIL flat timing $*: no verdict, see $(HIERARCHY_OUT)/flat/$*.log"; exit $$status

# ============================================================================
# Cluster port budgets
# ============================================================================
# The top's latest arrivals at SS and earliest at FF at the cluster pins,
# against the budgets in the cluster's constraints of the same mode, on a
# stitched SPEF as in the flat timing runs. func counts every group but the
# scan ports, and scan_shift counts scan_en.
boundary-budgets: $(addprefix boundary-budgets-,$(BOUNDARY_RUNS))

$(addprefix boundary-budgets-,$(BOUNDARY_RUNS)): boundary-budgets-%:
	mkdir -p $(HIERARCHY_OUT)/flat
	$(call stitch,$(word 2,$(subst -, ,$*)),boundary-$*)
	$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),boundary-$*) \
	    BOUNDARY_CLUSTER_SDC=$(BOUNDARY_CLUSTER_SDC) \
	    sta -no_init -no_splash -exit scripts/boundary_budgets.tcl > $(HIERARCHY_OUT)/flat/boundary-$*.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) ' $(HIERARCHY_OUT)/flat/boundary-$*.log || \
	    echo "FAIL boundary budgets $*: no verdict, see $(HIERARCHY_OUT)/flat/boundary-$*.log"; exit $$status

# ============================================================================
# Clock tree
# ============================================================================
clock-tree:
	mkdir -p $(HIERARCHY_OUT)/flat
	$(call stitch,SS,clock_tree)
	$(call flat_env,func,SS,clock_tree) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
	    CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    sta -no_init -no_splash -exit scripts/clock_tree.tcl > $(HIERARCHY_OUT)/flat/clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) clock tree' $(HIERARCHY_OUT)/flat/clock_tree.log || \
	    echo "FAIL clock tree: no verdict, see $(HIERARCHY_OUT)/flat/clock_tree.log"; exit $$status

# ============================================================================
# Idle power
# ============================================================================
idle-power:
	$(call stitch,SS,idle_power)
	$(PYTHON) scripts/idle_power.py --top-netlist $(TOP_NETLIST) --cluster-netlist $(CLUSTER_NETLIST) \
	    --top-spef $(HIERARCHY_OUT)/spef/idle_power.spef --cluster-spef $(CLUSTER_SPEF_SS) \
	    --limit $(IDLE_POWER_LIMIT_PCT) --jobs $(HIERARCHY_JOBS) --out $(HIERARCHY_OUT)/power

# ============================================================================
# Bad inputs
# ============================================================================
# Each check must fail on its bad input with the finding the input was made
# for. The cases run on the same netlists and SPEFs as the checks.
HIERARCHY_CASE_OUT := $(HIERARCHY_OUT)/cases
HIERARCHY_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
hierarchy_expect = if $(1) > $(HIERARCHY_CASE_OUT)/case.log 2>&1; then echo "CASE must fail: $(1)"; exit 1; fi; \
                   grep -q -e '$(2)' $(HIERARCHY_CASE_OUT)/case.log || \
                   { echo "CASE failed without '$(2)': $(1)"; exit 1; }; \
                   echo "CASE failed as expected: $(2)"

check-hierarchy-cases:
	mkdir -p $(HIERARCHY_CASE_OUT)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) flat-timing-func-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) CLUSTER_NETLIST=tests/cases/flat_unlinked_cluster.v,\
	    6 instances of exu_cluster are unlinked)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) flat-timing-func-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) CLUSTER_SPEF_SS=tests/cases/flat_cluster_one_net.spef,\
	    loaded pins have no parasitics)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) boundary-budgets-func-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) BOUNDARY_CLUSTER_SDC=tests/cases/boundary_no_min.sdc,\
	    has no -min delay of its own)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) boundary-budgets-func-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) BOUNDARY_CLUSTER_SDC=tests/cases/boundary_unparsed.sdc,\
	    goes the wrong way for -max)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) boundary-budgets-func-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) BOUNDARY_CLUSTER_SDC=tests/cases/boundary_unread.sdc,\
	    unparsed delay line)
	$(call hierarchy_expect,$(HIERARCHY_MAKE) boundary-budgets-scan_shift-SS \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) BOUNDARY_CLUSTER_SDC=tests/cases/boundary_scan_en_half_period.sdc,\
	    groups outside their budget (scan_en))
	$(call hierarchy_expect,$(HIERARCHY_MAKE) clock-tree \
	    HIERARCHY_OUT=$(HIERARCHY_CASE_OUT) FLAT_SDC=tests/cases/flat_clock_stopped.sdc,\
	    has no arrival of clk)
	$(call hierarchy_expect,$(PYTHON) scripts/idle_power.py --top-netlist $(TOP_NETLIST) \
	    --cluster-netlist $(CLUSTER_NETLIST) --top-spef $(TOP_SPEF_SS) --cluster-spef $(CLUSTER_SPEF_SS) \
	    --out $(HIERARCHY_CASE_OUT)/power --vcd idle=tests/cases/idle_quiet.vcd:1000:2000 \
	    --vcd workload=tests/cases/idle_quiet.vcd:1000:2000,clk has 0 edges in)
	$(call hierarchy_expect,$(PYTHON) scripts/idle_power.py --top-netlist tests/cases/idle_unbenched_input.v \
	    --cluster-netlist $(CLUSTER_NETLIST) --top-spef $(TOP_SPEF_SS) --cluster-spef $(CLUSTER_SPEF_SS) \
	    --out $(HIERARCHY_CASE_OUT)/power,inputs of exu have no bench signal)
