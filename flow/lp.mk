# LOW-POWER DERIVATIVE
# pigfish_vtu_lp is the B function with each macro clocked only when it is
# used, laid out in the compact outline. Its RTL is the frozen RTL with the B
# patch and then the low-power patch, applied to a copy of its own, so that
# B's copy, synthesis and equivalence never see it. It keeps A's constraints,
# and its stages are the flow's own, run with its build folder and settings.
LP_DIR = $(BUILD)/lowpower
LP_PATCHES = eco/stepping_b.patch eco/lowpower.patch
LP_RTL_FILES = $(patsubst rtl/%,$(LP_DIR)/rtl/%,$(FROZEN_RTL_FILES))
FLOW_LP = $(BUILD)/flow_lp
SIGNOFF_CONFIG_LP := signoff/pigfish_vtu_lp.toml
LP_SETTINGS = flow/settings_compact.tcl flow/settings_lp.tcl
# The low-power layout runs at 4 threads, so that CI can run it beside the
# other flows. Runs repeat exactly only at one thread count, so it is pinned.
LP_THREADS = 4
LP_VARS = THREADS=$(LP_THREADS) FLOW_BUILD=$(FLOW_LP) RTL_FILES="$(LP_RTL_FILES)" \
	LEVEL_SETTINGS="$(LP_SETTINGS)" SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_LP)

.PHONY: rtl-lp function-lp synth-lp floorplan-lp place-lp cts-lp route-lp final-lp \
	flow-ci-lp equivalence-lp early-lp check-floorplan-lp check-floorplan-gate-fault-lp image-lp layout-picture-lp

$(LP_DIR)/rtl.sums: flow-force
	$(call input_sums,$(FROZEN_RTL_FILES) $(LP_PATCHES),)

$(LP_RTL_FILES) &: $(LP_DIR)/rtl.sums
	$(call patched_rtl,$(LP_DIR),$(LP_PATCHES),$(LP_RTL_FILES),low-power)

rtl-lp: $(LP_RTL_FILES)

function-lp: rtl-lp
	$(call function_runs,$(SIGNOFF_CONFIG_LP),$(BUILD)/signoff/function_lp)

synth-lp floorplan-lp place-lp cts-lp route-lp final-lp flow-ci-lp equivalence-lp check-floorplan-lp check-floorplan-gate-fault-lp \
	image-lp: rtl-lp
	@$(MAKE) --no-print-directory $(@:-lp=) $(LP_VARS)

# The plan's picture of the routed low-power layout.
layout-picture-lp: rtl-lp
	@$(MAKE) --no-print-directory layout-picture $(LP_VARS) LAYOUT_PICTURE=doc/layout_lp.png

early-lp: rtl-lp
	@$(MAKE) --no-print-directory early $(LP_VARS) EARLY_OUT=$(BUILD)/signoff/early_lp

# The low-power views are cut from its own layout.
ifeq ($(STEPPING),lp)
FLOW_BUILD = $(FLOW_LP)
THREADS = $(LP_THREADS)
RTL_FILES = $(LP_RTL_FILES)
LEVEL_SETTINGS = $(LP_SETTINGS)
endif

# OWN CHECKS
# A's five own checks on the low-power RTL copy, netlist and layouts, and the
# count of macro clock edges on its RTL. Every stage name in the result lines
# ends in _lp.
CHECKS_LP_BUILD = $(BUILD)/checks_lp
LP_LAYOUT_DEF = $(call latest_layout,$(FLOW_LP))
LP_CLOCK_TREE_DEF = $(call clock_tree_layout,$(FLOW_LP))
LP_LAYOUT_STAGE = $(basename $(notdir $(LP_LAYOUT_DEF)))_lp
CHECKS_LP_VARS = $(LP_VARS) CHECKS_BUILD=$(CHECKS_LP_BUILD) XPROP_RTL_STAGE=rtl_lp \
	XPROP_STAGE=synth_lp SYNTH_STAGE=synth_lp LAYOUT_DEF=$(LP_LAYOUT_DEF) \
	LAYOUT_STAGE=$(LP_LAYOUT_STAGE) SCAN_STAGE=$(LP_LAYOUT_STAGE) CLOCK_TREE_DEF=$(LP_CLOCK_TREE_DEF) \
	CLOCK_TREE_STAGE=$(basename $(notdir $(LP_CLOCK_TREE_DEF)))_lp

.PHONY: checks-lp
checks-lp: rtl-lp
	$(call level_checks,$(CHECKS_LP_VARS),the low-power derivative,macro_clocks)

# The floorplan picture of the placed low-power layout.
.PHONY: floorplan-picture-lp
floorplan-picture-lp:
	@$(MAKE) --no-print-directory floorplan-picture FLOW_BUILD=$(FLOW_LP) FLOORPLAN_PICTURE=doc/floorplan_lp.png \
		FLOORPLAN_TITLE=pigfish_vtu_lp
