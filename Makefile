THREADS ?= 4
export NUM_CORES := $(THREADS)

include tools/tools.mk
include flow/platform.mk

FLOW = flow
BUILD ?= build
RTL_FILES ?= $(wildcard rtl/*.sv)
OPENROAD ?= openroad

.PHONY: all slice top ci ci-flow clean FORCE
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)

# LEVELS
# Each level runs in a make of its own, with its settings from flow/.
all: top

slice:
	$(MAKE) LEVEL=fbc_slice reports picture views

top: slice
	$(MAKE) LEVEL=fbc_top reports picture

ci-flow:
	$(MAKE) LEVEL=fbc_slice ci-flow

# CI
# On every landing: sign-off's checks of the RTL, and of the testbench and
# its mutants at the top, the slice through global placement with its constraint checks and its
# equivalence proof, the floorplan and scan targets on the placed slice and
# their refusal of a misplaced one, and the early sign-off of the placed slice
# and of the top's netlist. Steps that share no files run side by side.
CI_JOBS ?= 4
CI_OUT = $(BUILD)/ci
SIGNOFF_RUN = signoff run -D build=$(BUILD)

.PHONY: ci-design-slice ci-design-top ci-slice ci-early-slice ci-early-top

ci:
	$(MAKE) -j $(CI_JOBS) ci-design-slice ci-design-top ci-early-slice ci-early-top

ci-design-slice:
	$(SIGNOFF_RUN) signoff/fbc_slice.toml --only lock,design --out $(CI_OUT)/fbc_slice.design

ci-design-top:
	$(SIGNOFF_RUN) signoff/fbc_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/fbc_top.design

# Every step of the slice runs in this one make, so that no two makes update
# its stages at the same time.
ci-slice:
	$(MAKE) LEVEL=fbc_slice ci-flow targets targets-fault views

ci-early-slice: ci-slice
	$(SIGNOFF_RUN) signoff/fbc_slice.toml --early $(BUILD)/fbc_slice/8_placed.def --out $(CI_OUT)/fbc_slice.early

ci-early-top: ci-slice
	$(MAKE) LEVEL=fbc_top synth
	$(SIGNOFF_RUN) signoff/fbc_top.toml --early $(BUILD)/fbc_top/1_synth.v --out $(CI_OUT)/fbc_top.early

clean:
	rm -rf $(BUILD)/fbc_slice $(BUILD)/fbc_top

else

include $(FLOW)/$(LEVEL).mk

export RESULTS_DIR = $(BUILD)/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export VERILOG_FILES = $(RTL_FILES)

# The flow SDC sources the others, so all of them count as its content.
SDC_INPUTS = $(wildcard constraints/*.sdc)

# CONTENT SUMS
# A stage depends on the sum of its inputs and settings. The sum file is
# rewritten only when that content changes, so a stage runs again only when
# something that it reads is different.
# $(call content_sum,VARIABLES)
define content_sum
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@{ md5sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_VARS = DESIGN_NAME LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR SET_RC_TCL NUM_CORES

# SYNTHESIS
$(RESULTS_DIR)/1_synth.sum: $(VERILOG_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPT) $(LIB_FILES) FORCE
	$(call content_sum,DESIGN_NAME LIB_FILES DONT_USE_CELLS SYNTH_BLACKBOXES)

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.sum
	rm -rf $(RESULTS_DIR)/synth_stages
	$(call run_synth,$(LOG_DIR)/1_synth.log)

# LAYOUT STAGES
# Each stage saves a database and a DEF of the same name.
# $(call stage,NAME,INPUTS,SCRIPT,VARIABLES)
define stage
$(RESULTS_DIR)/$(1).sum: $(2) $(3) $(FLOW)/setup.tcl $(SDC_INPUTS) $(LIB_FILES) $(ADDITIONAL_LEFS) FORCE
	$$(call content_sum,$(COMMON_VARS) $(4))

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).sum
	$$(call run_pnr,$(3),$(LOG_DIR)/$(1).log)

$(RESULTS_DIR)/$(1).def: $(RESULTS_DIR)/$(1).odb ;
endef

$(eval $(call stage,2_floorplan,$(RESULTS_DIR)/1_synth.v,$(FLOW)/floorplan.tcl,DIE_AREA CORE_AREA PLACE_SITE))
$(eval $(call stage,3_macros,$(RESULTS_DIR)/2_floorplan.odb,$(FLOW)/$(LEVEL_PREFIX)_macros.tcl,MACRO_PLACE_HALO $(MACRO_VARS)))
$(eval $(call stage,4_pins,$(RESULTS_DIR)/3_macros.odb,$(FLOW)/$(LEVEL_PREFIX)_pins.tcl,PIN_LAYERS PIN_GROUPS $(PIN_VARS)))
$(eval $(call stage,5_grid,$(RESULTS_DIR)/4_pins.odb,$(FLOW)/$(LEVEL_PREFIX)_grid.tcl,TAP_CELL_NAME MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y $(GRID_VARS)))
$(eval $(call stage,6_scan,$(RESULTS_DIR)/5_grid.odb,$(FLOW)/scan_swap.tcl,))
$(eval $(call stage,7_global,$(RESULTS_DIR)/6_scan.odb $(FLOW)/scan_stitch.tcl $(PRE_GLOBAL_PLACE_TCL),$(FLOW)/global_place.tcl,DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PRE_GLOBAL_PLACE_TCL SCAN_CHAINS SCAN_MAX_LENGTH SCAN_AVOID_END))
$(eval $(call stage,8_placed,$(RESULTS_DIR)/7_global.odb,$(FLOW)/detail_place.tcl,DONT_USE_CELLS))

# REPORTS
# Cell counts, utilization, slack at the slow corner and a congestion
# estimate, in reports/summary.txt.
$(RESULTS_DIR)/9_reports.sum: $(RESULTS_DIR)/8_placed.odb $(FLOW)/reports.tcl $(FLOW)/setup.tcl $(SDC_INPUTS) FORCE
	$(call content_sum,$(COMMON_VARS) REPORT_CLOCKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(REPORTS_DIR)/summary.txt: $(RESULTS_DIR)/9_reports.sum
	$(call run_pnr,$(FLOW)/reports.tcl,$(LOG_DIR)/9_reports.log)

# PICTURE
# The router draws no pictures, so OpenROAD's viewer takes the DEF.
$(RESULTS_DIR)/picture.sum: $(RESULTS_DIR)/8_placed.def $(FLOW)/picture.tcl FORCE
	$(call content_sum,TECH_LEF SC_LEF ADDITIONAL_LEFS PICTURE_WIDTH PICTURE_AREA)

$(REPORTS_DIR)/placed.png: $(RESULTS_DIR)/picture.sum
	PICTURE_DEF=$(RESULTS_DIR)/8_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(LOG_DIR)/picture.log 2>&1

export PICTURE_WIDTH ?= 900

# VIEWS FOR THE TOP
# The abstract and one Liberty file a corner come from the placed slice for
# now. Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
VIEWS_DIR = $(RESULTS_DIR)/views
VIEW_CORNERS = slow typical fast
LIB_slow = $(SLOW_LIB_FILES) $(MEMORY_LIBS)
LIB_typical = $(TYPICAL_LIB_FILES) $(MEMORY_LIBS)
LIB_fast = $(FAST_LIB_FILES) $(MEMORY_LIBS)

$(RESULTS_DIR)/views.sum: $(RESULTS_DIR)/8_placed.odb $(FLOW)/views.tcl $(FLOW)/setup.tcl $(SDC_INPUTS) FORCE
	$(call content_sum,$(COMMON_VARS) LIB_slow LIB_typical LIB_fast)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/views.sum
	@mkdir -p $(VIEWS_DIR)
	@$(foreach corner,$(VIEW_CORNERS),\
	  echo "views: $(corner)" && \
	  VIEW_CORNER=$(corner) LIB_FILES="$(LIB_$(corner))" VIEWS_DIR=$(VIEWS_DIR) \
	  $(call run_pnr,$(FLOW)/views.tcl,$(LOG_DIR)/views_$(corner).log) &&) true

# Views of a lower level come from that level's own make, which runs its
# stages only where their inputs changed.
ifneq ($(LOWER_LEVEL),)
$(BUILD)/$(LOWER_LEVEL)/views/%: FORCE
	$(MAKE) LEVEL=$(LOWER_LEVEL) views
endif

# CLOCK TREE, ROUTING, GDS AND ROUTED VIEWS
include $(FLOW)/backend.mk

# CI CHECKS
# The flow through global placement, held to its constraints, macros and
# supplies, and its netlist proved equal to the RTL.
$(RESULTS_DIR)/checks.sum: $(RESULTS_DIR)/7_global.odb $(FLOW)/checks.tcl tools/strict_checks.tcl $(FLOW)/setup.tcl $(SDC_INPUTS) FORCE
	$(call content_sum,$(COMMON_VARS))

$(REPORTS_DIR)/checks.txt: $(RESULTS_DIR)/checks.sum
	CHECK_STAGE=7_global $(call run_checks,$(LOG_DIR)/checks.log)
	echo "7_global clean" > $@

# The placed database and the flow's settings held to the floorplan and scan
# targets. The global placement still has cells in the macros' halos, so the
# targets take the legal placement.
TARGETS_STAGE ?= 8_placed

targets: $(RESULTS_DIR)/$(TARGETS_STAGE).odb
	TARGETS_DB=$(RESULTS_DIR)/$(TARGETS_STAGE).odb \
	  $(call run_pnr,$(FLOW)/check_targets.tcl,$(LOG_DIR)/targets.log)

# The same targets on a copy of the placed slice with a pin off the spine
# edge, the block buffer facing the east edge, a cell in a keep-out and
# MAX_ROUTING_LAYER at M7. The run must fail on exactly those four items, so
# a crash or a script error does not count as the expected failure.
TARGETS_FAULTS = tests/cases/misplaced_slice.tcl
TARGETS_FAULT_ITEMS = keepouts pin_sides orientation routing_layers

targets-fault: $(RESULTS_DIR)/$(TARGETS_STAGE).odb $(TARGETS_FAULTS)
	@if TARGETS_DB=$< TARGETS_CHANGES=$(TARGETS_FAULTS) \
	    $(call try_pnr,$(FLOW)/check_targets.tcl,$(LOG_DIR)/targets_fault.log); then \
	  echo "check_targets passed $(TARGETS_FAULTS)"; false; fi
	@failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(LOG_DIR)/targets_fault.log | sort | tr '\n' ' '); \
	expected=$$(echo $(TARGETS_FAULT_ITEMS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "check_targets on $(TARGETS_FAULTS) failed on '$$failed', not on '$$expected'"; \
	  tail -n 20 $(LOG_DIR)/targets_fault.log; false; fi
	@echo "check_targets refuses $(TARGETS_FAULTS): $(TARGETS_FAULT_ITEMS)"

$(RESULTS_DIR)/equiv.sum: $(RESULTS_DIR)/7_global.odb $(FLOW)/netlist.tcl $(VERILOG_FILES) tools/equiv.sh FORCE
	$(call content_sum,$(COMMON_VARS) EQUIV_CLOCKS)

$(REPORTS_DIR)/equiv.txt: $(RESULTS_DIR)/equiv.sum
	@mkdir -p $(RESULTS_DIR)/netlist
	NETLIST_STAGE=7_global NETLIST_DIR=$(RESULTS_DIR)/netlist \
	  $(call run_pnr,$(FLOW)/netlist.tcl,$(LOG_DIR)/netlist.log)
	$(call run_equiv,$(RESULTS_DIR)/netlist/$(DESIGN_NAME)_no_scan_out.v,$(LOG_DIR)/equiv.log)
	echo "7_global equal to the RTL" > $@

.PHONY: synth floorplan place reports picture views targets targets-fault ci-flow
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/5_grid.odb
place: $(RESULTS_DIR)/8_placed.odb
reports: $(REPORTS_DIR)/summary.txt
picture: $(REPORTS_DIR)/placed.png
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef
ci-flow: $(REPORTS_DIR)/checks.txt $(REPORTS_DIR)/equiv.txt

endif
