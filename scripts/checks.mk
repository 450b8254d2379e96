# OWN CHECKS
CHECKS_BUILD = $(BUILD)/checks
SELFTEST_BUILD = $(CHECKS_BUILD)/selftest
RUN_CHECK = scripts/run_check.sh
OWN_CHECKS = xprop slvt_share spares scan_shift clock_tree

# The latest layout that the flow has written in a build folder, and the first
# with a clock tree.
latest_layout = $(or $(firstword $(wildcard $(addprefix $(1)/,final.def route.def cts.def place.def))),$(1)/place.def)
clock_tree_layout = $(or $(firstword $(wildcard $(addprefix $(1)/,final.def route.def cts.def))),$(1)/cts.def)
LAYOUT_DEF ?= $(call latest_layout,$(FLOW_BUILD))
CLOCK_TREE_DEF ?= $(call clock_tree_layout,$(FLOW_BUILD))
FAST_LIBS ?= $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))

# Stage names in the result lines. A layout's is its file name unless
# LAYOUT_STAGE is set.
SYNTH_STAGE ?= synth
LAYOUT_STAGE ?=

# SIMULATION MODELS
# The kit has Verilog for its RVT cells only, so a netlist's LVT and SLVT cells
# get generated wrappers of them.
MACRO_MODELS = models/fakeram7_128x64.sv models/fakeram7_64x256.sv
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS = python3 scripts/cell_models.py --kit-verilog $(PLATFORM_DIR)/verilog/stdcell --liberty $(SLOW_LIBS)

.PHONY: checks checks-selftest checks-b checks-b-selftest slvt_share slvt_share-selftest spares spares-selftest

checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "$$failed of $(words $(OWN_CHECKS)) own checks failed"; \
	[ $$failed -eq 0 ]

# The own checks of another level: its make variables, its name in the tally
# line, and any checks of its own.
define level_checks
	@failed=0; \
	for check in $(OWN_CHECKS) $(3); do \
		$(MAKE) --no-print-directory $$check $(1) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(OWN_CHECKS) $(3)) own checks of $(2) failed"; \
	[ $$failed -eq 0 ]
endef

checks-selftest:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check-selftest || failed=$$((failed + 1)); done; \
	echo "$$failed of $(words $(OWN_CHECKS)) self-tests failed"; \
	[ $$failed -eq 0 ]

# B STEPPING
# The respin keeps every cell, so the SLVT share and the clock tree are A's.
# What it can change is checked again on its own layout: the spares left and
# that those in use are exactly the rewiring's, the scan shift through the
# chains, and the four-state run of its netlist.
CHECKS_B_BUILD = $(BUILD)/checks_b
B_DEF = $(BUILD)/flow_b/final.def
B_NETLIST = $(BUILD)/flow_b/final.v
REWIRING = eco/rewire_b.tcl

checks-b:
	@failed=0; \
	$(RUN_CHECK) spares $(CHECKS_B_BUILD)/spares.log \
		python3 scripts/spares.py $(B_DEF) --stage final_b --rewiring $(REWIRING) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(B_DEF) SCAN_STAGE=final_b SCAN_BUILD=$(CHECKS_B_BUILD)/scan_shift \
		|| failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(B_NETLIST) XPROP_STAGE=final_b || failed=$$((failed + 1)); \
	echo "$$failed of 3 own checks of the B layout failed"; \
	[ $$failed -eq 0 ]

# A's layout, in which no spare is in use, against the rewiring's list.
checks-b-selftest:
	@$(RUN_CHECK) --fails spares "named by the rewiring but still on its ties" $(SELFTEST_BUILD)/spares_b.log \
		python3 scripts/spares.py $(LAYOUT_DEF) --stage final_a --rewiring $(REWIRING)

# SLVT SHARE
slvt_share:
	@status=0; \
	$(RUN_CHECK) slvt_share $(CHECKS_BUILD)/slvt_share/synth.log \
		python3 scripts/slvt_share.py $(SYNTH_NETLIST) --stage $(SYNTH_STAGE) || status=1; \
	$(RUN_CHECK) slvt_share $(CHECKS_BUILD)/slvt_share/layout.log \
		python3 scripts/slvt_share.py $(LAYOUT_DEF)$(if $(LAYOUT_STAGE), --stage $(LAYOUT_STAGE)) || status=1; \
	exit $$status

slvt_share-selftest:
	@python3 scripts/selftest_edit.py slvt-swap $(SYNTH_NETLIST) $(SELFTEST_BUILD)/slvt_swap.v
	@$(RUN_CHECK) --fails slvt_share "% of cells" $(SELFTEST_BUILD)/slvt_share.log \
		python3 scripts/slvt_share.py $(SELFTEST_BUILD)/slvt_swap.v --stage slvt_swap

# SPARES
spares:
	@$(RUN_CHECK) spares $(CHECKS_BUILD)/spares/spares.log python3 scripts/spares.py $(LAYOUT_DEF)$(if $(LAYOUT_STAGE), --stage $(LAYOUT_STAGE))

spares-selftest:
	@python3 scripts/selftest_edit.py remove-spares $(LAYOUT_DEF) $(SELFTEST_BUILD)/fewer_spares.def
	@$(RUN_CHECK) --fails spares "no spare flop on pclk" $(SELFTEST_BUILD)/spares.log \
		python3 scripts/spares.py $(SELFTEST_BUILD)/fewer_spares.def
