# B STEPPING
# The B RTL is the frozen RTL with one patch, applied to a copy in the build
# folder. The copy is rewritten only when its content changes.
B_DIR = $(BUILD)/stepping_b
B_PATCH = eco/stepping_b.patch
B_RTL_FILES = $(patsubst rtl/%,$(B_DIR)/rtl/%,$(FROZEN_RTL_FILES))
SIGNOFF_CONFIG_B := signoff/pigfish_vtu_b.toml

.PHONY: rtl-b function-b

$(B_DIR)/rtl.sums: flow-force
	$(call input_sums,$(FROZEN_RTL_FILES) $(B_PATCH),)

# A patched copy of the frozen RTL: its folder, the patches in order, its
# files and its name. A file of the copy is rewritten only when its content
# changes.
define patched_rtl
	@rm -rf $(1)/patched && mkdir -p $(1)/patched $(1)/rtl
	@cp -r rtl $(1)/patched/
	@for patch in $(2); do \
		patch --quiet --batch --no-backup-if-mismatch -p1 -d $(1)/patched < $$patch || exit 1; \
	done
	@for file in $(1)/patched/rtl/*; do \
		cmp -s $$file $(1)/rtl/$$(basename $$file) || cp $$file $(1)/rtl/; \
	done
	@rm -rf $(1)/patched
	@touch $(3)
	@echo "$(4) RTL in $(1)/rtl"
endef

$(B_RTL_FILES) &: $(B_DIR)/rtl.sums
	$(call patched_rtl,$(B_DIR),$(B_PATCH),$(B_RTL_FILES),B)

rtl-b: $(B_RTL_FILES)

function-b: rtl-b
	$(call function_runs,$(SIGNOFF_CONFIG_B),$(BUILD)/signoff/function_b)

# METAL-ONLY RESPIN
# The B layout is A's routed database with spares rewired as the rewiring file
# says. The dry run writes only the rewired netlist.
FLOW_A = $(BUILD)/flow
FLOW_B = $(BUILD)/flow_b
B_REWIRE = eco/rewire_b.tcl
RESPIN_ENV = FLOW_BUILD=$(FLOW_B) START_DB=$(FLOW_A)/final.odb CLOCK_TREE_BUILT=1 REWIRE=$(B_REWIRE)

.PHONY: synth-b respin-netlist respin final-b

synth-b: rtl-b
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(FLOW_B) RTL_FILES="$(B_RTL_FILES)"

respin-netlist: $(FLOW_A)/final.odb
	@mkdir -p $(FLOW_B)
	$(call run_stage,respin_netlist,$(RESPIN_ENV) NETLIST_ONLY=1 $(LAYOUT) flow/respin.tcl)

# B's synthesis runs in a make of its own with FLOW_BUILD set to B's folder, in
# which the flow's final rules name B's layout too. That make only synthesizes,
# so the respin's rules are left out of it.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(FLOW_B)))
$(FLOW_B)/respin.sums: flow-force | $(FLOW_A)/final.odb
	$(call input_sums,$(FLOW_A)/final.def $(B_REWIRE) flow/respin.tcl flow/setup.tcl $(FLOW_SDC) $(SHIFT_SDC) tools/tools.mk,$(LAYOUT_SETTINGS))

$(FLOW_B)/final.odb: $(FLOW_B)/respin.sums
	$(call run_stage,respin,$(RESPIN_ENV) $(LAYOUT) flow/respin.tcl)
	$(call run_stage,respin_report,FLOW_BUILD=$(FLOW_B) START_DB=$(FLOW_B)/final.odb CLOCK_TREE_BUILT=1 $(LAYOUT) flow/respin_report.tcl)

$(FLOW_B)/final.gds: $(FLOW_B)/final.odb flow/gds.py
	$(call run_stage,gds_b,$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --empty 'fakeram7_.*' --top $(DESIGN_TOP) \
		$(FLOW_B)/final.def $(FLOW_B)/final.gds.partial)
	@mv $(FLOW_B)/final.gds.partial $@

respin final-b: $(FLOW_B)/final.odb $(FLOW_B)/final.gds
endif

# A Tcl script (SCRIPT) run on a layout's database (DB) with the flow's setup.
.PHONY: layout-script
layout-script:
	START_DB=$(DB) CLOCK_TREE_BUILT=1 $(LAYOUT) $(SCRIPT)


# DRC OF THE REROUTED WIRES
# Sign-off's deck checks a draw of the die's windows. The tiles that hold the
# respin's wires are listed with the draws (DRC_RUNS, drc folders of sign-off
# runs) whose windows cover them, and the kit's deck runs on every such tile of
# both layouts, where B may have no marker that A lacks.
DRC_RUNS ?= $(BUILD)/signoff/pigfish_vtu_b/drc
.PHONY: drc-tiles respin-drc respin-drc-fault
drc-tiles:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FLOW_B)/final.def --nets $(FLOW_B)/reports/respin_nets.txt \
		--out $(FLOW_B)/reports/drc_tiles.csv $(DRC_RUNS)

respin-drc:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FLOW_B)/final.def --nets $(FLOW_B)/reports/respin_nets.txt \
		--out $(FLOW_B)/reports/drc_tiles.csv $(DRC_RUNS) || [ $$? -eq 1 ]
	$(PYTHON_EXE) scripts/respin_drc.py --tiles $(FLOW_B)/reports/drc_tiles.csv \
		--deck $(PLATFORM_DIR)/drc/asap7.lydrc --top $(DESIGN_TOP) --work $(BUILD)/respin_drc \
		--out $(FLOW_B)/reports/respin_drc.csv --jobs 3 $(FLOW_A)/final.gds $(FLOW_B)/final.gds

# The rerouted-wire DRC must fail on a copy of B with two short M3 pieces drawn 0.010 um apart
# in a tile that holds rerouted wires.
respin-drc-fault:
	@mkdir -p $(BUILD)/respin_drc_fault
	$(PYTHON_EXE) tests/cases/drc_close_wires.py --top $(DESIGN_TOP) --at 25,75 $(FLOW_B)/final.gds $(BUILD)/respin_drc_fault/close.gds
	printf 'tile_x_um,tile_y_um,nets,checked_by\n20,70,1,none\n' > $(BUILD)/respin_drc_fault/tiles.csv
	@if $(PYTHON_EXE) scripts/respin_drc.py --tiles $(BUILD)/respin_drc_fault/tiles.csv --deck $(PLATFORM_DIR)/drc/asap7.lydrc \
		--top $(DESIGN_TOP) --work $(BUILD)/respin_drc_fault/work --out $(BUILD)/respin_drc_fault/result.csv \
		$(FLOW_A)/final.gds $(BUILD)/respin_drc_fault/close.gds; then \
		echo "respin_drc passed two M3 pieces at a third of their spacing"; exit 1; \
	else status=$$?; [ $$status -eq 1 ] && cat $(BUILD)/respin_drc_fault/result.csv; fi
