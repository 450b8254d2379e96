# FAST GRADE
# pigfish_vtu_fast is the B function laid out anew for an 800 ps clock. Its RTL
# is the frozen RTL with the B patch and then the fast grade's own patches,
# applied to a copy of its own, so that B's copy, synthesis and equivalence
# never see them. Its stages are the flow's own, run with the fast grade's
# build folder, constraints and settings.
FAST_DIR = $(BUILD)/fast
FAST_PATCHES = eco/stepping_b.patch
FAST_RTL_FILES = $(patsubst rtl/%,$(FAST_DIR)/rtl/%,$(FROZEN_RTL_FILES))
FLOW_FAST = $(BUILD)/flow_fast
FAST_SDC = constraints/func_fast.sdc
FAST_SHIFT_SDC = constraints/shift_fast.sdc
SIGNOFF_CONFIG_FAST := signoff/pigfish_vtu_fast.toml
FAST_SETTINGS = flow/settings_fast.tcl
# The fast grade's layout runs at 4 threads, so that CI can run it beside A's
# at 8. Runs repeat exactly only at one thread count, so it is pinned too.
FAST_THREADS = 4
FAST_VARS = THREADS=$(FAST_THREADS) FLOW_BUILD=$(FLOW_FAST) RTL_FILES="$(FAST_RTL_FILES)" SYNTH_SDC=$(FAST_SDC) FLOW_SDC=$(FAST_SDC) \
	SHIFT_SDC=$(FAST_SHIFT_SDC) LEVEL_SETTINGS=$(FAST_SETTINGS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_FAST)

.PHONY: rtl-fast function-fast synth-fast floorplan-fast place-fast cts-fast route-fast final-fast \
	flow-ci-fast equivalence-fast early-fast check-floorplan-fast

$(FAST_DIR)/rtl.sums: flow-force
	$(call input_sums,$(FROZEN_RTL_FILES) $(FAST_PATCHES),)

$(FAST_RTL_FILES) &: $(FAST_DIR)/rtl.sums
	$(call patched_rtl,$(FAST_DIR),$(FAST_PATCHES),$(FAST_RTL_FILES),fast grade)

rtl-fast: $(FAST_RTL_FILES)

function-fast: rtl-fast
	$(call function_runs,$(SIGNOFF_CONFIG_FAST),$(BUILD)/signoff/function_fast)

synth-fast floorplan-fast place-fast cts-fast route-fast final-fast flow-ci-fast equivalence-fast check-floorplan-fast: rtl-fast
	@$(MAKE) --no-print-directory $(@:-fast=) $(FAST_VARS)

early-fast: rtl-fast
	@$(MAKE) --no-print-directory early $(FAST_VARS) EARLY_OUT=$(BUILD)/signoff/early_fast

# OWN CHECKS
# A's five own checks on the fast grade's RTL copy, netlist and latest layouts.
# Every stage name in the result lines ends in _fast, so that no line of the
# fast grade can be taken for one of A's.
CHECKS_FAST_BUILD = $(BUILD)/checks_fast
FAST_LAYOUT_DEF = $(call latest_layout,$(FLOW_FAST))
FAST_CLOCK_TREE_DEF = $(call clock_tree_layout,$(FLOW_FAST))
FAST_LAYOUT_STAGE = $(basename $(notdir $(FAST_LAYOUT_DEF)))_fast
CHECKS_FAST_VARS = $(FAST_VARS) CHECKS_BUILD=$(CHECKS_FAST_BUILD) XPROP_RTL_STAGE=rtl_fast XPROP_STAGE=synth_fast \
	SYNTH_STAGE=synth_fast LAYOUT_DEF=$(FAST_LAYOUT_DEF) LAYOUT_STAGE=$(FAST_LAYOUT_STAGE) SCAN_STAGE=$(FAST_LAYOUT_STAGE) \
	CLOCK_TREE_DEF=$(FAST_CLOCK_TREE_DEF) CLOCK_TREE_STAGE=$(basename $(notdir $(FAST_CLOCK_TREE_DEF)))_fast

.PHONY: checks-fast
checks-fast: rtl-fast
	$(call level_checks,$(CHECKS_FAST_VARS),the fast grade)

# The fast grade's views are cut from its own layout with its own constraints.
ifeq ($(STEPPING),fast)
FLOW_BUILD = $(FLOW_FAST)
THREADS = $(FAST_THREADS)
RTL_FILES = $(FAST_RTL_FILES)
FLOW_SDC = $(FAST_SDC)
SHIFT_SDC = $(FAST_SHIFT_SDC)
LEVEL_SETTINGS = $(FAST_SETTINGS)
endif

# The floorplan picture of the placed fast grade.
.PHONY: floorplan-picture-fast
floorplan-picture-fast:
	@$(MAKE) --no-print-directory floorplan-picture FLOW_BUILD=$(FLOW_FAST) FLOORPLAN_PICTURE=doc/floorplan_fast.png \
		FLOORPLAN_TITLE=pigfish_vtu_fast
