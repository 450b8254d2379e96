# COMPACT DERIVATIVE
# pigfish_vtu_compact is the B function laid out anew in a smaller L. It reads
# B's patched RTL copy and never writes it, and keeps A's constraints. Its
# stages are the flow's own, run with its build folder and settings.
FLOW_COMPACT = $(BUILD)/flow_compact
SIGNOFF_CONFIG_COMPACT := signoff/pigfish_vtu_compact.toml
COMPACT_SETTINGS = flow/settings_compact.tcl
# The compact layout runs at 4 threads, so that CI can run it beside the other
# flows. Runs repeat exactly only at one thread count, so it is pinned too.
COMPACT_THREADS = 4
COMPACT_VARS = THREADS=$(COMPACT_THREADS) FLOW_BUILD=$(FLOW_COMPACT) RTL_FILES="$(B_RTL_FILES)" \
	LEVEL_SETTINGS=$(COMPACT_SETTINGS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_COMPACT)

.PHONY: function-compact synth-compact floorplan-compact place-compact cts-compact route-compact final-compact \
	flow-ci-compact equivalence-compact early-compact check-floorplan-compact image-compact layout-picture-compact

function-compact: rtl-b
	$(call function_runs,$(SIGNOFF_CONFIG_COMPACT),$(BUILD)/signoff/function_compact)

synth-compact floorplan-compact place-compact cts-compact route-compact final-compact flow-ci-compact equivalence-compact \
	check-floorplan-compact image-compact: rtl-b
	@$(MAKE) --no-print-directory $(@:-compact=) $(COMPACT_VARS)

# The plan's picture of the routed compact layout.
layout-picture-compact: rtl-b
	@$(MAKE) --no-print-directory layout-picture $(COMPACT_VARS) LAYOUT_PICTURE=doc/layout_compact.png

# The floorplan picture of the placed compact layout.
.PHONY: floorplan-picture-compact
floorplan-picture-compact:
	@$(MAKE) --no-print-directory floorplan-picture FLOW_BUILD=$(FLOW_COMPACT) FLOORPLAN_PICTURE=doc/floorplan_compact.png \
		FLOORPLAN_TITLE=pigfish_vtu_compact

early-compact: rtl-b
	@$(MAKE) --no-print-directory early $(COMPACT_VARS) EARLY_OUT=$(BUILD)/signoff/early_compact

# The compact views are cut from its own layout.
ifeq ($(STEPPING),compact)
FLOW_BUILD = $(FLOW_COMPACT)
THREADS = $(COMPACT_THREADS)
RTL_FILES = $(B_RTL_FILES)
LEVEL_SETTINGS = $(COMPACT_SETTINGS)
endif

# OWN CHECKS
# A's five own checks on B's RTL copy and the compact netlist and layouts. Every
# stage name in the result lines ends in _compact.
CHECKS_COMPACT_BUILD = $(BUILD)/checks_compact
COMPACT_LAYOUT_DEF = $(call latest_layout,$(FLOW_COMPACT))
COMPACT_CLOCK_TREE_DEF = $(call clock_tree_layout,$(FLOW_COMPACT))
COMPACT_LAYOUT_STAGE = $(basename $(notdir $(COMPACT_LAYOUT_DEF)))_compact
CHECKS_COMPACT_VARS = $(COMPACT_VARS) CHECKS_BUILD=$(CHECKS_COMPACT_BUILD) XPROP_RTL_STAGE=rtl_compact \
	XPROP_STAGE=synth_compact SYNTH_STAGE=synth_compact LAYOUT_DEF=$(COMPACT_LAYOUT_DEF) \
	LAYOUT_STAGE=$(COMPACT_LAYOUT_STAGE) SCAN_STAGE=$(COMPACT_LAYOUT_STAGE) CLOCK_TREE_DEF=$(COMPACT_CLOCK_TREE_DEF) \
	CLOCK_TREE_STAGE=$(basename $(notdir $(COMPACT_CLOCK_TREE_DEF)))_compact

.PHONY: checks-compact
checks-compact: rtl-b
	$(call level_checks,$(CHECKS_COMPACT_VARS),the compact derivative)
