# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_128x64.lef fakeram7_64x256.lef)
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
FAST_LIBS = $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
# Weak xp cells and the scan flops stay out of synthesis and repair. DFFHQx4 and
# the falling-edge, set-reset and latch cells have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# DESIGN
DESIGN_TOP = pigfish_vtu
LANES ?= 4
design_field = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['$(1)'] or []))" 2>/dev/null)
RTL_FILES ?= $(call design_field,files)
# The frozen RTL, from which the B stepping and the fast grade patch copies of
# their own, whatever RTL a stage is given.
FROZEN_RTL_FILES := $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
# Runs repeat exactly only at the same thread count.
THREADS = 8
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
SHIFT_SDC = constraints/shift.sdc
FLOW_DIR = flow
export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS SHIFT_SDC DONT_USE_CELLS DESIGN_TOP LANES RTL_FILES RTL_INCLUDES THREADS
export FLOW_BUILD SYNTH_DIR SYNTH_NETLIST SYNTH_SDC FLOW_SDC FLOW_DIR FLOORPLAN_CELL_AREA LEVEL_SETTINGS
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

.PHONY: synth floorplan place cts route eco final views early flow-ci flow-ci-check flow-ci-fault check-floorplan check-floorplan-fault image layout-picture flow-force

# Settings that every layout stage reads besides its files.
LAYOUT_SETTINGS = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE_CELLS) $(THREADS)

# SYNTHESIS
$(FLOW_BUILD)/synth.sums: flow-force
	$(call input_sums,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(LANES) $(RTL_INCLUDES) $(SLOW_LIBS) $(DONT_USE_CELLS) $(THREADS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.sums
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files" >&2; exit 1; }
	$(call run_stage,synth,$(SYNTH))

synth: $(SYNTH_NETLIST)

# FLOORPLAN: outline, macros, pins, taps, power grid and scan flops
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk $(LEVEL_SETTINGS)

$(FLOW_BUILD)/floorplan.sums: flow-force | $(SYNTH_NETLIST)
	$(call input_sums,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS) $(FLOORPLAN_CELL_AREA))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sums
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

floorplan: $(FLOW_BUILD)/floorplan.odb

# PLACEMENT: global placement, spares, scan chains, repair
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.def $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl tools/tools.mk $(LEVEL_SETTINGS)

$(FLOW_BUILD)/place.sums: flow-force | $(FLOW_BUILD)/floorplan.odb
	$(call input_sums,$(PLACE_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sums
	$(call run_stage,place,START_DB=$(FLOW_BUILD)/floorplan.odb $(LAYOUT) flow/place.tcl)

place: $(FLOW_BUILD)/place.odb

# CLOCK TREE: both trees, macros on the register tree, repair at both corners
CTS_INPUTS = $(FLOW_BUILD)/place.def $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/cts.tcl flow/scan.tcl tools/tools.mk $(CTS_HOOK) $(LEVEL_SETTINGS)

$(FLOW_BUILD)/cts.sums: flow-force | $(FLOW_BUILD)/place.odb
	$(call input_sums,$(CTS_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sums
	$(call run_stage,cts,START_DB=$(FLOW_BUILD)/place.odb $(LAYOUT) flow/cts.tcl)

cts: $(FLOW_BUILD)/cts.odb

# ROUTING: global route, repair, detailed route
ROUTE_INPUTS = $(FLOW_BUILD)/cts.def $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/route.tcl tools/tools.mk $(LEVEL_SETTINGS)

$(FLOW_BUILD)/route.sums: flow-force | $(FLOW_BUILD)/cts.odb
	$(call input_sums,$(ROUTE_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sums
	$(call run_stage,route,START_DB=$(FLOW_BUILD)/cts.odb CLOCK_TREE_BUILT=1 $(LAYOUT) flow/route.tcl)

# The congestion map of the global routes, as a table and a picture.
$(FLOW_BUILD)/reports/route_congestion.png: $(FLOW_BUILD)/route.odb flow/congestion.py
	python3 flow/congestion.py $(FLOW_BUILD)/reports/route.guide --def $(FLOW_BUILD)/route.def \
		--report $(FLOW_BUILD)/reports/route_congestion.txt --picture $@

route: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/reports/route_congestion.png

# ECO: one round of edits (ECO_EDITS, a Tcl file) or of timing repair on the
# routed design, routed again where pins changed. Not part of the flow.
ECO_EDITS ?=
eco: $(FLOW_BUILD)/route.odb
	$(call run_stage,eco,START_DB=$(FLOW_BUILD)/route.odb CLOCK_TREE_BUILT=1 ECO_STAGE=eco ECO_EDITS=$(ECO_EDITS) $(LAYOUT) flow/eco.tcl)

# FINAL: fill, extraction, reports
FINAL_INPUTS = $(FLOW_BUILD)/route.def $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/final.tcl tools/tools.mk $(LEVEL_SETTINGS)

$(FLOW_BUILD)/final.sums: flow-force | $(FLOW_BUILD)/route.odb
	$(call input_sums,$(FINAL_INPUTS),$(LAYOUT_SETTINGS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sums
	$(call run_stage,final,START_DB=$(FLOW_BUILD)/route.odb CLOCK_TREE_BUILT=1 $(LAYOUT) flow/final.tcl)

# GDS: the final DEF streamed with the cells' layouts and the kit's layer map
PYTHON_EXE ?= python3
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --empty 'fakeram7_.*' --top $(DESIGN_TOP) \
		$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds.partial)
	@mv $(FLOW_BUILD)/final.gds.partial $@

final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds

# HAND-OFF VIEWS: make views STEPPING=a|b|fast|compact|lp
# The views are cut from the routed layout as it stands. They never rebuild it,
# except on the way to a whole sign-off, which compares A's views with the
# committed ones.
STEPPING ?= a
VIEWS_SOURCE = $(if $(filter b,$(STEPPING)),$(BUILD)/flow_b,$(FLOW_BUILD))
VIEWS_DIR = $(BUILD)/views/$(STEPPING)
VIEWS_SDC = $(VIEWS_DIR)/func_no_driver.sdc
VIEWS_COMMITTED = views/$(STEPPING)
VIEWS_REFERENCE_LEF = views/a/$(DESIGN_TOP).lef
VIEW_THREADS = 4
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_SDC=$(VIEWS_SDC) \
	VIEWS_TARGET="make views STEPPING=$(STEPPING)"
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
SMALL_VIEWS = $(DESIGN_TOP).lef $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib $(DESIGN_TOP)_func.sdc \
	$(DESIGN_TOP)_shift.sdc $(if $(filter b,$(STEPPING)),base_xor.csv)

define run_view
	@echo "views $(STEPPING) $(1): log in $(VIEWS_DIR)/logs/$(1).log"
	@VIEW=$(1) $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
		{ tail -40 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: views-update views-fault
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
views: final
endif
signoff: final views

# The layout sessions run at 4 threads, which changes none of the views. The
# setting is private, so that it never reaches the flow's own stages.
views: private THREADS = $(VIEW_THREADS)
views:
	@case "$(STEPPING)" in a|b|fast|compact|lp) ;; *) echo "views: STEPPING must be a, b, fast, compact or lp"; exit 1;; esac
	@for file in final.odb final.def final.v final.spef final.gds; do \
		test -f $(VIEWS_SOURCE)/$$file || { echo "views: no $(VIEWS_SOURCE)/$$file"; exit 1; }; \
	done
	@test "$$(grep -c '^DensityModel' $(EXTRACTION_RULES))" = 1 || \
		{ echo "views: the extraction rules hold more than one corner; the fast SPEF needs its own extraction"; exit 1; }
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	grep -v '^ *set_driving_cell' $(FLOW_SDC) > $(VIEWS_SDC)
	$(call run_view,lef)
	$(call run_view,ss)
	$(call run_view,ff)
	$(call run_view,func)
	$(call run_view,shift)
	cp $(VIEWS_SOURCE)/final.v $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(VIEWS_SOURCE)/final.def $(VIEWS_DIR)/$(DESIGN_TOP).def
	cp $(VIEWS_SOURCE)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef
	cp $(VIEWS_SOURCE)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ff.spef
	cp $(VIEWS_SOURCE)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_views.py def $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_SOURCE)/final.def
	python3 scripts/check_views.py corners $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib
ifeq ($(STEPPING),b)
	python3 scripts/check_views.py lef $(VIEWS_REFERENCE_LEF) $(VIEWS_DIR)/$(DESIGN_TOP).lef
	$(MAKE) --no-print-directory xor
	cp $(XOR_RESULT) $(VIEWS_DIR)/base_xor.csv
endif
# The chip must be able to take either grade in the same place. The fast
# grade's grid is stronger below M8, so its supply pins are compared on the M8
# and M9 straps, where the chip connects.
ifeq ($(STEPPING),fast)
	python3 scripts/check_views.py lef --supply-layers M8,M9 $(VIEWS_REFERENCE_LEF) $(VIEWS_DIR)/$(DESIGN_TOP).lef
endif
# The low-power derivative takes the compact derivative's slot, pins and grid.
ifeq ($(STEPPING),lp)
	python3 scripts/check_views.py lef views/compact/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).lef
endif
	python3 scripts/views_manifest.py --target "make views STEPPING=$(STEPPING)" \
		$(VIEWS_DIR) $(addprefix $(VIEWS_DIR)/,$(SMALL_VIEWS) $(DESIGN_TOP).v $(DESIGN_TOP).def \
		$(DESIGN_TOP)_ss.spef $(DESIGN_TOP)_ff.spef $(DESIGN_TOP).gds) > $(VIEWS_DIR)/MANIFEST.txt
	@cat $(VIEWS_DIR)/MANIFEST.txt

# The small views and the manifest are kept in git.
views-update:
	@test -f $(VIEWS_DIR)/MANIFEST.txt || { echo "views-update: run make views STEPPING=$(STEPPING) first"; exit 1; }
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(SMALL_VIEWS) MANIFEST.txt) $(VIEWS_COMMITTED)/

# The comparison of the two abstracts, and that of an abstract with its DEF,
# must fail on a bad LEF: a pin moved up one M4 track (0.048 um), a pin left
# out, and a block 0.054 um wider. The comparison on the supply straps alone
# must fail on an M9 VDD strap moved by 0.048 um.
VIEWS_FAULTS = $(BUILD)/views/faults
views-fault:
	@mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN req_valid$$/ { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0; moved = 1 } 1' \
		$(VIEWS_REFERENCE_LEF) > $(VIEWS_FAULTS)/moved_pin.lef
	awk '/^  PIN scan_en$$/ { skip = 1 } !skip; /^  END scan_en$$/ { skip = 0 }' \
		$(VIEWS_REFERENCE_LEF) > $(VIEWS_FAULTS)/missing_pin.lef
	awk '$$1 == "SIZE" { $$2 += 0.054; $$0 = "  " $$0 } 1' $(VIEWS_REFERENCE_LEF) > $(VIEWS_FAULTS)/wider.lef
	@for fault in moved_pin:req_valid missing_pin:scan_en wider:size; do \
		name=$${fault%%:*}; item=$${fault##*:}; \
		for against in lef:$(VIEWS_REFERENCE_LEF) def:$(FLOW_BUILD)/final.def; do \
			mode=$${against%%:*}; log=$(VIEWS_FAULTS)/$${name}_$$mode.log; \
			if [ $$mode = lef ]; then inputs="$${against#*:} $(VIEWS_FAULTS)/$$name.lef"; \
			else inputs="$(VIEWS_FAULTS)/$$name.lef $${against#*:}"; fi; \
			if python3 scripts/check_views.py $$mode $$inputs > $$log 2>&1; then \
				echo "check_views $$mode passed the $$name fault"; exit 1; fi; \
			grep "^FAIL .*$$item" $$log || { echo "check_views $$mode failed $$name, but not on $$item"; exit 1; }; \
		done; \
	done
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /LAYER M9/ { strap = 1 } strap && !moved && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; moved = 1 } 1' \
		$(VIEWS_REFERENCE_LEF) > $(VIEWS_FAULTS)/moved_strap.lef
	@if python3 scripts/check_views.py lef --supply-layers M8,M9 $(VIEWS_REFERENCE_LEF) $(VIEWS_FAULTS)/moved_strap.lef \
		> $(VIEWS_FAULTS)/moved_strap.log 2>&1; then echo "check_views lef passed an M9 supply strap moved one track"; exit 1; fi
	grep "^FAIL pin VDD" $(VIEWS_FAULTS)/moved_strap.log
	@echo "both comparisons of the abstract fail on all three faults, and the supply-strap comparison on a moved M9 strap"

# CHECKS
EARLY_OUT ?= $(BUILD)/signoff/early
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(EARLY_OUT) -j $(THREADS)

# CI runs the flow through detailed routing and holds the routed design to the
# constraints, the macros, the supplies, the router's rules and slack at both
# corners. A constraint that matches nothing only warns while it is read, so
# its warnings in the log count as misses too.
CHECK_LOG = $(FLOW_BUILD)/logs/check_route.log
CHECK_DB = $(FLOW_BUILD)/route.odb
flow-ci: $(FLOW_BUILD)/route.odb
	@$(MAKE) --no-print-directory flow-ci-check

flow-ci-check:
	@mkdir -p $(dir $(CHECK_LOG))
	@START_DB=$(CHECK_DB) CLOCK_TREE_BUILT=1 $(LAYOUT) flow/check_route.tcl > $(CHECK_LOG) 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|    - |slack )' $(CHECK_LOG); \
		if grep -E '$(UNMATCHED_CONSTRAINT)' $(CHECK_LOG); then \
			echo "FAIL constraints: a constraint matches nothing"; status=1; \
		else echo "PASS constraints"; fi; \
		grep -q ' passed, .* failed$$' $(CHECK_LOG) || { echo "FAIL check_route did not finish"; status=1; }; \
		exit $$status

# The box is held to the die area goal of the limits that the level's sign-off
# configuration includes. The -def targets check the placed DEF as it stands,
# without remaking the layout.
CHECK_FLOORPLAN = CHECK_LIMITS=$$(sed -n 's/^include = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG)) $(LAYOUT) scripts/check_floorplan.tcl

.PHONY: check-floorplan-def check-floorplan-fault-def
check-floorplan: $(FLOW_BUILD)/place.odb
check-floorplan check-floorplan-def:
	CHECK_DEF=$(FLOW_BUILD)/place.def $(CHECK_FLOORPLAN)

# The check must fail on a bad layout: a tag macro left unflipped, a request
# pin moved to the left edge, a stacked macro moved up one M4 pitch (leaving
# 0.048 um to the next), a stack gap without its placement blockage, a request
# pin moved one track along its edge, the die and the notch 0.432 um wider,
# and the second cache macro moved 4.32 um towards the first, which leaves
# 11.68 um across the rows. Each copy must fail its own item.
FAULTS = $(FLOW_BUILD)/faults
check-floorplan-fault: $(FLOW_BUILD)/place.odb
check-floorplan-fault check-floorplan-fault-def:
	@mkdir -p $(FAULTS)
	sed '0,/u_tag.u_ram fakeram7_128x64 + FIXED \(.*\) FN ;/s//u_tag.u_ram fakeram7_128x64 + FIXED \1 N ;/' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/unflipped.def
	sed '/^    - req_valid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 144 60000 ) N ;/' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/moved_pin.def
	awk '!moved && index($$0, "u_tag.u_ram fakeram7_128x64 + FIXED") { $$8 += 48; moved = 1 } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/narrow_gap.def
	awk '/^BLOCKAGES [0-9]+ ;/ { $$2 -= 1 } !removed && $$2 == "PLACEMENT" && $$10 - $$6 == 96 { removed = 1; next } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/open_gap.def
	awk '/^    - req_valid \+ NET/ { pin = 1 } pin && !moved && $$2 == "FIXED" { $$5 += 48; moved = 1 } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/moved_track.def
	awk '$$1 == "DIEAREA" { width = $$7; $$7 += 432 } /^BLOCKAGES / { inside = 1 } /^END BLOCKAGES/ { inside = 0 } \
		inside { for (i = 1; i <= NF; i++) if ($$i == width) $$i += 432 } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/wider_die.def
	awk '$$3 == "fakeram7_64x256" && $$5 == "FIXED" && $$7 > 0 { $$7 -= 4320 } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/near_cache.def
	@for fault in unflipped:macros moved_pin:pins narrow_gap:macros open_gap:macros \
		moved_track:pin_offsets wider_die:outline_size near_cache:macros; do \
		name=$${fault%%:*}; item=$${fault##*:}; item=$${item//_/ }; \
		if CHECK_DEF=$(FAULTS)/$$name.def $(CHECK_FLOORPLAN) \
			> $(FAULTS)/$$name.log 2>&1; then echo "check-floorplan passed the $$name fault"; exit 1; fi; \
		grep "^FAIL $$item" $(FAULTS)/$$name.log || { echo "check-floorplan failed $$name, but not on $$item"; exit 1; }; \
	done
	@echo "check-floorplan fails on all seven faults"

# On a level with macro clock gates, the check must fail on a data macro's
# gate moved 20 um away from the macro's clock pin.
.PHONY: check-floorplan-gate-fault
check-floorplan-gate-fault: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FAULTS)
	awk '!moved && $$2 ~ /u_data_gate[.]u_icg$$/ && $$5 == "PLACED" { $$7 += 20000; moved = 1 } 1' \
		$(FLOW_BUILD)/place.def > $(FAULTS)/moved_gate.def
	@if CHECK_DEF=$(FAULTS)/moved_gate.def $(CHECK_FLOORPLAN) > $(FAULTS)/moved_gate.log 2>&1; then \
		echo "check-floorplan passed the moved_gate fault"; exit 1; fi
	@grep "^FAIL macro clock gates" $(FAULTS)/moved_gate.log || { echo "check-floorplan failed moved_gate, but not on macro clock gates"; exit 1; }
	@echo "check-floorplan fails on a macro gate moved off its pin"

# The check of the routed design must fail on a bad input: a constraint that
# names no port, a period cut to 600 ps, and a net without wires. Each must
# fail its own item.
ROUTE_FAULTS = $(FLOW_BUILD)/faults/route
flow-ci-fault: $(FLOW_BUILD)/route.odb
	@mkdir -p $(ROUTE_FAULTS)
	{ cat $(FLOW_SDC); echo 'set_false_path -from [get_ports no_such_port]'; } > $(ROUTE_FAULTS)/unmatched.sdc
	sed 's/^create_clock -name clk -period 900 /create_clock -name clk -period 600 /' $(FLOW_SDC) > $(ROUTE_FAULTS)/short_period.sdc
	FAULT_DB=$(ROUTE_FAULTS)/unrouted.odb $(LAYOUT) flow/unroute_fault.tcl > $(ROUTE_FAULTS)/unroute.log 2>&1
	@for fault in unmatched:constraints short_period:slack unrouted:unrouted; do \
		name=$${fault%%:*}; item=$${fault##*:}; sdc=$(FLOW_SDC); db=$(FLOW_BUILD)/route.odb; \
		[ -f $(ROUTE_FAULTS)/$$name.sdc ] && sdc=$(ROUTE_FAULTS)/$$name.sdc; \
		[ -f $(ROUTE_FAULTS)/$$name.odb ] && db=$(ROUTE_FAULTS)/$$name.odb; \
		if $(MAKE) --no-print-directory flow-ci-check FLOW_SDC=$$sdc CHECK_DB=$$db \
			CHECK_LOG=$(ROUTE_FAULTS)/$$name.log > $(ROUTE_FAULTS)/$$name.out 2>&1; then \
			echo "flow-ci passed the $$name fault"; exit 1; fi; \
		grep "^FAIL $$item" $(ROUTE_FAULTS)/$$name.out || { echo "flow-ci failed $$name, but not on $$item"; exit 1; }; \
	done
	@echo "flow-ci fails on all three faults"

flow-force:

# PICTURES: make image STAGE=floorplan
STAGE ?= place
image: $(FLOW_BUILD)/$(STAGE).odb
	IMAGE_DEF=$(FLOW_BUILD)/$(STAGE).def IMAGE_FILE=$(abspath $(FLOW_BUILD))/$(STAGE).png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	@echo "image: $(FLOW_BUILD)/$(STAGE).png and $(FLOW_BUILD)/$(STAGE)_grid.png"

# The README's picture of the routed design, doc/layout.png, comes from here.
LAYOUT_PICTURE ?= doc/layout.png
layout-picture: $(FLOW_BUILD)/final.odb
	IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_FILE=$(abspath $(LAYOUT_PICTURE)) IMAGE_WIDTH=800 IMAGE_NO_GRID=1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/layout_picture.log 2>&1

# The README's floorplan pictures, one for each level, are drawn from the
# placed DEF as it stands. Placement takes long, so the rule never remakes it.
FLOORPLAN_PICTURE ?= doc/floorplan_a.png
FLOORPLAN_TITLE ?= pigfish_vtu A and B
FLOORPLAN_PICTURE_DIR = $(BUILD)/floorplan_picture
FLOORPLAN_PICTURE_FILE = $(abspath $(FLOORPLAN_PICTURE_DIR))/$(notdir $(FLOORPLAN_PICTURE))
FLOORPLAN_PICTURE_LOG = $(FLOORPLAN_PICTURE_DIR)/$(basename $(notdir $(FLOORPLAN_PICTURE))).log

.PHONY: floorplan-picture
floorplan-picture:
	@test -f $(FLOW_BUILD)/place.def || { echo "floorplan-picture: no $(FLOW_BUILD)/place.def, the level is not placed" >&2; exit 1; }
	@mkdir -p $(FLOORPLAN_PICTURE_DIR)
	@echo "floorplan-picture: log in $(FLOORPLAN_PICTURE_LOG)"
	@FLOORPLAN_DEF=$(FLOW_BUILD)/place.def FLOORPLAN_PICTURE=$(FLOORPLAN_PICTURE_FILE) FLOORPLAN_TITLE="$(FLOORPLAN_TITLE)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/floorplan_picture.tcl > $(FLOORPLAN_PICTURE_LOG) 2>&1 || \
		{ tail -20 $(FLOORPLAN_PICTURE_LOG); exit 1; }
	cp $(FLOORPLAN_PICTURE_FILE) $(FLOORPLAN_PICTURE)
	@echo "floorplan-picture: $(FLOORPLAN_PICTURE) from $(FLOW_BUILD)/place.def, sha256 $$(sha256sum < $(FLOW_BUILD)/place.def | cut -d' ' -f1)"
