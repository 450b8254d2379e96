# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_128x64.lef fakeram7_64x256.lef)
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# Weak xp cells and the scan flops stay out of synthesis and repair. DFFHQx4 and
# the falling-edge, set-reset and latch cells have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# DESIGN
DESIGN_TOP = pigfish_vtu
LANES ?= 4
design_field = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['$(1)'] or []))" 2>/dev/null)
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
THREADS ?= 4
# The outline stays at the plan's estimate of 10,000 um2 of cells while the
# RTL is incomplete, since at less the banks do not fit the L at 62%. Empty,
# the synthesized area sets it.
FLOORPLAN_CELL_AREA ?= 10000

# BUILD
FLOW_BUILD = $(BUILD)/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC = constraints/func.sdc
FLOW_SDC = constraints/func.sdc
FLOW_DIR = flow
export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS DONT_USE_CELLS DESIGN_TOP LANES RTL_FILES RTL_INCLUDES THREADS
export FLOW_BUILD SYNTH_DIR SYNTH_NETLIST SYNTH_SDC FLOW_SDC FLOW_DIR FLOORPLAN_CELL_AREA
export SYNTH_LIBS = $(SLOW_LIBS)

# A stage runs again only when the content of its inputs changes. Each one
# keeps a list of sums, rewritten only when it differs.
define input_sums
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's log is kept, and its tail shown when the stage fails.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$(1): log in $(FLOW_BUILD)/logs/$(1).log"
	@$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place cts route final early flow-ci check-floorplan check-floorplan-fault image flow-force

# SYNTHESIS
$(FLOW_BUILD)/synth.sums: flow-force
	$(call input_sums,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(LANES) $(RTL_INCLUDES) $(SLOW_LIBS) $(DONT_USE_CELLS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.sums
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files" >&2; exit 1; }
	$(call run_stage,synth,$(SYNTH))

synth: $(SYNTH_NETLIST)

# FLOORPLAN: outline, macros, pins, taps, power grid and scan flops
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk

$(FLOW_BUILD)/floorplan.sums: flow-force | $(SYNTH_NETLIST)
	$(call input_sums,$(FLOORPLAN_INPUTS),$(CELL_LEFS) $(SLOW_LIBS) $(FLOORPLAN_CELL_AREA))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sums
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

floorplan: $(FLOW_BUILD)/floorplan.odb

# PLACEMENT: global placement, spares, scan chains, repair
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.def flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl

$(FLOW_BUILD)/place.sums: flow-force | $(FLOW_BUILD)/floorplan.odb
	$(call input_sums,$(PLACE_INPUTS),)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sums
	$(call run_stage,place,START_DB=$(FLOW_BUILD)/floorplan.odb $(LAYOUT) flow/place.tcl)

place: $(FLOW_BUILD)/place.odb

cts route final:
	@echo "$@: this stage is not in the flow yet" >&2
	@exit 1

# CHECKS
early: $(FLOW_BUILD)/place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff/early -j $(THREADS)

# CI runs the flow as far as it reaches.
flow-ci: place

check-floorplan: $(FLOW_BUILD)/place.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a bad layout: a tag macro left unflipped, and a
# request pin moved to the left edge. Each copy must fail its own item.
FAULTS = $(FLOW_BUILD)/faults
check-floorplan-fault: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FAULTS)
	sed '0,/u_tag.u_ram fakeram7_128x64 + FIXED \(.*\) FN ;/s//u_tag.u_ram fakeram7_128x64 + FIXED \1 N ;/' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/unflipped.def
	sed '/^    - req_valid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 144 60000 ) N ;/' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/moved_pin.def
	@for fault in unflipped:macros moved_pin:pins; do \
		name=$${fault%%:*}; item=$${fault##*:}; \
		if CHECK_DEF=$(FAULTS)/$$name.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
			> $(FAULTS)/$$name.log 2>&1; then echo "check-floorplan passed the $$name fault"; exit 1; fi; \
		grep "^FAIL $$item" $(FAULTS)/$$name.log || { echo "check-floorplan failed $$name, but not on $$item"; exit 1; }; \
	done
	@echo "check-floorplan fails on both faults"

flow-force:

# PICTURES: make image STAGE=floorplan
STAGE ?= place
image: $(FLOW_BUILD)/$(STAGE).odb
	IMAGE_DEF=$(FLOW_BUILD)/$(STAGE).def IMAGE_FILE=$(abspath $(FLOW_BUILD))/$(STAGE).png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	@echo "image: $(FLOW_BUILD)/$(STAGE).png and $(FLOW_BUILD)/$(STAGE)_grid.png"
