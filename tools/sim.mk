# SIMULATOR
# poppy runs four-state. Netlists run on the kit's cell models with their
# timing blocks off.
SIM = poppy sim --threads $(THREADS)
SIM_NETLIST = $(SIM) -nospecify $(addprefix -v ,$(KIT_CELL_MODELS))
# Random two-state start of the design, for the bench runs from a random state
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module pigfish_vtu

.PHONY: xprop xprop-rtl xprop-netlist xprop-selftest scan_shift scan_shift-selftest clock_tree clock_tree-selftest

# FOUR-STATE RUN AFTER RESET
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_STAGE ?= synth
XPROP_RTL_STAGE ?= rtl
XPROP_BUILD = $(CHECKS_BUILD)/xprop

xprop:
	@status=0; \
	$(MAKE) --no-print-directory xprop-rtl || status=1; \
	$(MAKE) --no-print-directory xprop-netlist || status=1; \
	exit $$status

xprop-rtl:
	@$(RUN_CHECK) xprop $(XPROP_BUILD)/rtl.log \
		$(SIM) $(RTL_FILES) $(MACRO_MODELS) tests/models/icg_asap7.sv scripts/xprop_tb.sv --top xprop_tb +stage=$(XPROP_RTL_STAGE)

xprop-netlist:
	@$(RUN_CHECK) --step xprop $(XPROP_BUILD)/$(XPROP_STAGE)_cells.log \
		$(CELL_MODELS) --output $(XPROP_BUILD)/$(XPROP_STAGE)_cells.v $(XPROP_NETLIST)
	@$(RUN_CHECK) xprop $(XPROP_BUILD)/$(XPROP_STAGE).log \
		$(SIM_NETLIST) $(XPROP_NETLIST) $(MACRO_MODELS) $(XPROP_BUILD)/$(XPROP_STAGE)_cells.v scripts/xprop_tb.sv \
		--top xprop_tb +stage=$(XPROP_STAGE)

# The register behind ctx_ready gets an X on its D pin.
xprop-selftest:
	@python3 scripts/selftest_edit.py x-source $(SYNTH_NETLIST) $(SELFTEST_BUILD)/x_source.v \
		--register 'u_splitter.ctx_ready$$'
	@$(RUN_CHECK) --fails xprop ctx_ready $(SELFTEST_BUILD)/xprop.log \
		$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(SELFTEST_BUILD)/x_source.v XPROP_STAGE=x_source

# SCAN SHIFT
SCAN_DEF ?= $(LAYOUT_DEF)
SCAN_STAGE = $(basename $(notdir $(SCAN_DEF)))
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift/$(SCAN_STAGE)

scan_shift:
	@$(RUN_CHECK) --step scan_shift $(SCAN_BUILD)/netlist.log \
		env NETLIST_DEF=$(SCAN_DEF) NETLIST_FILE=$(SCAN_BUILD)/netlist.v $(LAYOUT) scripts/write_netlist.tcl
	@$(RUN_CHECK) --step scan_shift $(SCAN_BUILD)/chains.log \
		python3 scripts/scan_chains.py $(SCAN_DEF) --table $(SCAN_BUILD)/chains.txt
	@$(RUN_CHECK) --step scan_shift $(SCAN_BUILD)/cells.log \
		$(CELL_MODELS) --output $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/netlist.v
	@$(RUN_CHECK) scan_shift $(SCAN_BUILD)/shift.log \
		$(SIM_NETLIST) $(SCAN_BUILD)/netlist.v $(MACRO_MODELS) $(SCAN_BUILD)/cells.v scripts/scan_shift_tb.sv \
		--top scan_shift_tb +stage=$(SCAN_STAGE) +chains=$(SCAN_BUILD)/chains.txt

# A chain cut at one flop's scan input fails the trace. A flop whose scan
# enable is open still traces, so only the shift itself can catch it.
scan_shift-selftest:
	@python3 scripts/selftest_edit.py cut-chain $(SCAN_DEF) $(SELFTEST_BUILD)/cut_chain.def --chain 7
	@$(RUN_CHECK) --fails scan_shift "scan loads after" $(SELFTEST_BUILD)/scan_shift_cut.log \
		$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(SELFTEST_BUILD)/cut_chain.def
	@python3 scripts/selftest_edit.py float-scan-enable $(SCAN_DEF) $(SELFTEST_BUILD)/open_scan_enable.def --chain 3
	@$(RUN_CHECK) --fails scan_shift "wrong bits" $(SELFTEST_BUILD)/scan_shift_enable.log \
		$(MAKE) --no-print-directory scan_shift SCAN_DEF=$(SELFTEST_BUILD)/open_scan_enable.def

# CLOCK TREE
# The stage in the result line is the DEF's file name unless CLOCK_TREE_STAGE
# is set.
CLOCK_TREE_BUILD = $(CHECKS_BUILD)/clock_tree
CLOCK_TREE_STAGE ?=

define clock_tree_corner
	$(RUN_CHECK) $(1) $(CLOCK_TREE_BUILD)/$(notdir $(basename $(2)))_$(3).log \
		env CLOCK_DEF=$(2) CLOCK_CORNER=$(3) CLOCK_LIBS="$(4)" \
		$(if $(CLOCK_TREE_STAGE),CLOCK_STAGE=$(CLOCK_TREE_STAGE) )CLOCK_REPORT=$(CLOCK_TREE_BUILD)/$(notdir $(basename $(2)))_$(3).txt $(LAYOUT) scripts/clock_tree.tcl
endef

clock_tree:
	@status=0; \
	$(call clock_tree_corner,clock_tree,$(CLOCK_TREE_DEF),slow,$(SLOW_LIBS)) || status=1; \
	$(call clock_tree_corner,clock_tree,$(CLOCK_TREE_DEF),fast,$(FAST_LIBS)) || status=1; \
	exit $$status

# The register that drives disp_credit_valid loses its clock.
clock_tree-selftest:
	@python3 scripts/selftest_edit.py unclock $(LAYOUT_DEF) $(SELFTEST_BUILD)/unclocked.def --port disp_credit_valid
	@$(call clock_tree_corner,--fails clock_tree "have no clock",$(SELFTEST_BUILD)/unclocked.def,slow,$(SLOW_LIBS))

# MACRO CLOCK ACTIVITY
# The bench's workload run with the edges on all 34 macro clock pins counted
# and sorted by what each bank or the cache was doing. MACRO_ACTIVITY_RTL is
# the RTL copy, the low-power one unless set ('$(B_RTL_FILES)' gives the
# released gating), and the log takes the name of its folder.
MACRO_ACTIVITY_RTL ?= $(LP_RTL_FILES)
MACRO_ACTIVITY_LOG = $(BUILD)/macro_activity/$(notdir $(patsubst %/rtl/,%,$(dir $(firstword $(MACRO_ACTIVITY_RTL))))).log

.PHONY: macro_activity macro_clocks macro_clocks-selftest

macro_activity: THREADS = 4
macro_activity: rtl-b rtl-lp
	@mkdir -p $(dir $(MACRO_ACTIVITY_LOG))
	@$(SIM) $(MACRO_MODELS) tests/models/icg_asap7.sv $(MACRO_ACTIVITY_RTL) tb/vtu_ref_pkg.sv tb/pigfish_vtu_tb.sv \
		scripts/macro_activity_tb.sv --top macro_activity_tb +test=workload +stepping=b +period_ns=0.9 \
		> $(MACRO_ACTIVITY_LOG) 2>&1; \
	status=$$?; \
	sed -n '/^ACTIVITY /,$$p' $(MACRO_ACTIVITY_LOG); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(MACRO_ACTIVITY_LOG) || ! grep -q "^  all " $(MACRO_ACTIVITY_LOG); then \
		tail -n 20 $(MACRO_ACTIVITY_LOG); \
		echo "macro_activity: the workload run failed or gave no table (exit $$status), see $(MACRO_ACTIVITY_LOG)"; \
		exit 1; \
	fi

# MACRO CLOCK EDGES
# Directed scenarios on the low-power RTL copy, each held to the exact edge
# count of every macro clock pin.
MACRO_CLOCKS_RTL ?= $(LP_RTL_FILES)
MACRO_CLOCKS_STAGE ?= rtl_lp
MACRO_CLOCKS_BUILD = $(CHECKS_BUILD)/macro_clocks

macro_clocks macro_clocks-selftest: THREADS = 4
macro_clocks: rtl-lp
	@$(RUN_CHECK) macro_clocks $(MACRO_CLOCKS_BUILD)/$(MACRO_CLOCKS_STAGE).log \
		$(SIM) $(MACRO_MODELS) tests/models/icg_asap7.sv $(MACRO_CLOCKS_RTL) tb/vtu_ref_pkg.sv scripts/macro_clocks_tb.sv \
		--top macro_clocks_tb +stage=$(MACRO_CLOCKS_STAGE)

# The gate of one data macro (bank 2, way 1) held open in a copy of the
# low-power RTL, so that macro takes an edge in every cycle.
MACRO_CLOCKS_FAULT = $(SELFTEST_BUILD)/open_data_gate

macro_clocks-selftest: rtl-lp
	@rm -rf $(MACRO_CLOCKS_FAULT) && mkdir -p $(MACRO_CLOCKS_FAULT)
	@cp $(LP_RTL_FILES) $(MACRO_CLOCKS_FAULT)/
	@sed -i 's/(data_clock_enable),/(data_clock_enable || (BANK == 2 \&\& w == 1)),/' $(MACRO_CLOCKS_FAULT)/vtu_tlb_bank.sv
	@grep -q 'data_clock_enable || (BANK == 2 && w == 1)' $(MACRO_CLOCKS_FAULT)/vtu_tlb_bank.sv \
		|| { echo "SELFTEST macro_clocks FAIL the data gate enable was not found in vtu_tlb_bank.sv"; exit 1; }
	@$(RUN_CHECK) --fails macro_clocks "g_bank[2].u_bank.g_way[1].u_data" $(SELFTEST_BUILD)/macro_clocks.log \
		$(MAKE) --no-print-directory macro_clocks MACRO_CLOCKS_STAGE=rtl_lp_open_gate \
		MACRO_CLOCKS_RTL="$(patsubst $(LP_DIR)/rtl/%,$(MACRO_CLOCKS_FAULT)/%,$(LP_RTL_FILES))"
