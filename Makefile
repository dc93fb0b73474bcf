# Layout stages repeat exactly only at a fixed thread count, and every
# recorded run used this one.
THREADS ?= 8
export NUM_CORES := $(THREADS)

include tools/tools.mk
include flow/platform.mk

FLOW = flow
BUILD ?= build
RTL_FILES ?= $(wildcard rtl/*.sv)
OPENROAD ?= openroad
STA ?= sta

.PHONY: all slice top ci ci-flow clean FORCE
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)

# LEVELS
# Each level runs in a make of its own, with its settings from flow/.
all: top

slice:
	$(MAKE) LEVEL=fbc_slice reports picture backend

top: slice
	$(MAKE) LEVEL=fbc_top reports picture backend

ci-flow:
	$(MAKE) LEVEL=fbc_slice ci-flow

# CI
# On every landing: sign-off's checks of the RTL, and of the testbench, its
# coverage (from the RTL freeze on) and its mutants at each level, the slice
# through global placement with its constraint checks and its equivalence
# proof, the floorplan and scan targets on the placed slice and their refusal
# of a misplaced one, and the early sign-off of the placed slice and of the
# top's netlist, which is synthesized on the routed slice's views. Steps that
# share no files run side by side.
CI_JOBS ?= 4
CI_OUT = $(BUILD)/ci
SIGNOFF_RUN = signoff run -D build=$(BUILD) $(SIGNOFF_FLAGS)

.PHONY: ci-design-slice ci-design-top ci-slice ci-early-slice ci-early-top

ci:
	$(MAKE) -j $(CI_JOBS) ci-design-slice ci-design-top ci-early-slice ci-early-top

ci-design-slice:
	$(SIGNOFF_RUN) signoff/fbc_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fbc_slice.design

ci-design-top:
	$(SIGNOFF_RUN) signoff/fbc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fbc_top.design

# Every step of the slice runs in this one make, so that no two makes update
# its stages at the same time.
ci-slice:
	$(MAKE) LEVEL=fbc_slice ci-flow targets targets-fault

ci-early-slice: ci-slice
	$(SIGNOFF_RUN) signoff/fbc_slice.toml --early $(BUILD)/fbc_slice/8_placed.def --out $(CI_OUT)/fbc_slice.early

ci-early-top: ci-slice
	$(MAKE) LEVEL=fbc_top synth
	$(SIGNOFF_RUN) signoff/fbc_top.toml --early $(BUILD)/fbc_top/1_synth.v --out $(CI_OUT)/fbc_top.early

# GATE-LEVEL CHECKS
# Scan shift through every chain and memory BIST, on the final netlists with
# the kit's cell models and the memories' models. The top takes its eight
# slices as instances of the slice's netlist. Each check first runs on a bad
# input from tests/cases/ and must fail there on exactly the expected chain or
# slice, so a crash or a script error does not count as that failure.
GATESIM_DIR ?= $(BUILD)/gatesim
GATE_CELLS = $(PLATFORM_DIR)/verilog/stdcell
GATE_MEMORIES = $(foreach macro,$(MEMORIES),tb/models/$(macro).v)
GATE_TOP_BENCH = tb/fbc_tb_pkg.sv tb/fbc_tb_axil.sv
SLICE_NETLIST = $(BUILD)/fbc_slice/final_netlist/fbc_slice.v
TOP_NETLIST ?= $(BUILD)/fbc_top/final_netlist/fbc_top.v
SLICE_CHAIN_REPORT = $(BUILD)/fbc_slice/reports/scan_chains.txt
TOP_CHAIN_REPORT = $(BUILD)/fbc_top/reports/scan_chains.txt
SLICE_CHAINS = --slice-chains $(SLICE_CHAIN_REPORT)
TOP_CHAINS = $(SLICE_CHAINS) --slices 8 --top-chains $(TOP_CHAIN_REPORT)
SLICE_SCAN_INPUTS = $(SLICE_NETLIST) $(SLICE_CHAIN_REPORT)
TOP_SCAN_INPUTS = $(SLICE_SCAN_INPUTS) $(TOP_NETLIST) $(TOP_CHAIN_REPORT)

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault mbist-slice mbist-slice-fault mbist-top mbist-fault

# $(call gate_run,RUN,NETLISTS,MODELS,BENCH_FILES,BENCH_TOP,DEFINES,PLUSARGS)
define gate_run
	@mkdir -p $(GATESIM_DIR)/$(1)
	python3 tb/gatesim.py files --out $(GATESIM_DIR)/$(1) --cells $(GATE_CELLS) $(addprefix --netlist ,$(2)) \
	  $(addprefix --model ,$(3)) $(addprefix --bench ,$(4)) $(addprefix --define ,$(6))
	$(call run_gatesim,$(GATESIM_DIR)/$(1)/files.f,$(5),$(GATESIM_DIR)/$(1)/sim.log,$(7))
endef

# $(call scan_shift,RUN,NETLISTS,CHAINS,DEFINES)
define scan_shift
	@mkdir -p $(GATESIM_DIR)/$(1)
	python3 tb/gatesim.py pattern $(3) --out $(GATESIM_DIR)/$(1)/pattern.txt
	$(call gate_run,$(1),$(2),$(GATE_MEMORIES),tb/fbc_gate_scan_tb.sv,fbc_gate_scan_tb,$(4),+pattern=$(GATESIM_DIR)/$(1)/pattern.txt)
endef

# $(call scan_check,RUN,CHAINS)
scan_check = python3 tb/gatesim.py scan $(2) --log $(GATESIM_DIR)/$(1)/sim.log \
  --pattern $(GATESIM_DIR)/$(1)/pattern.txt --report $(GATESIM_DIR)/$(1)/chains.txt

# $(call mbist_check,RUN,SLICES)
mbist_check = python3 tb/gatesim.py mbist --slices $(2) --log $(GATESIM_DIR)/$(1)/sim.log \
  --report $(GATESIM_DIR)/$(1)/slices.txt

# $(call expect_failures,CHECK,LOG,ITEMS)
define expect_failures
	@if $(1) > $(2); then echo "$(2): the check passed"; false; fi
	@failed="$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(2) | paste -sd, -)"; \
	if [ "$$failed" != "$(3)" ]; then cat $(2); echo "$(2): failed on '$$failed', not on '$(3)'"; false; fi
	@cat $(2)
	@echo "$(2): fails on exactly $(3)"
endef

scan-shift-slice: scan-shift-fault $(SLICE_SCAN_INPUTS)
	$(call scan_shift,scan_slice,$(SLICE_NETLIST),$(SLICE_CHAINS),)
	$(call scan_check,scan_slice,$(SLICE_CHAINS))

scan-shift-top: scan-shift-fault $(TOP_SCAN_INPUTS)
	$(call scan_shift,scan_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_CHAINS),FBC_GATE_TOP)
	$(call scan_check,scan_top,$(TOP_CHAINS))

# A copy of the slice with chain 17 cut.
SCAN_FAULT = tests/cases/cut_scan_link.py
SCAN_FAULT_ITEMS = chain 17

scan-shift-fault: $(SCAN_FAULT) $(SLICE_SCAN_INPUTS)
	@mkdir -p $(GATESIM_DIR)/scan_fault
	python3 $(SCAN_FAULT) $(SLICE_NETLIST) $(GATESIM_DIR)/scan_fault/fbc_slice.v
	$(call scan_shift,scan_fault,$(GATESIM_DIR)/scan_fault/fbc_slice.v,$(SLICE_CHAINS),)
	$(call expect_failures,$(call scan_check,scan_fault,$(SLICE_CHAINS)),$(GATESIM_DIR)/scan_fault/check.log,$(SCAN_FAULT_ITEMS))

# The block buffer's model with one read bit stuck at 1, in one slice only.
MBIST_FAULT_MEMORIES = $(filter-out tb/models/fakeregfile_64x64.v,$(GATE_MEMORIES)) tests/cases/fakeregfile_64x64_stuck.v
MBIST_FAULT_SLICE = 5

mbist-slice: mbist-slice-fault $(SLICE_NETLIST)
	$(call gate_run,mbist_slice,$(SLICE_NETLIST),$(GATE_MEMORIES),tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,,)
	$(call mbist_check,mbist_slice,1)

mbist-slice-fault: $(SLICE_NETLIST) $(MBIST_FAULT_MEMORIES)
	$(call gate_run,mbist_slice_fault,$(SLICE_NETLIST),$(MBIST_FAULT_MEMORIES),tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,FBC_MBIST_STUCK,+stuck_slice=0)
	$(call expect_failures,$(call mbist_check,mbist_slice_fault,1),$(GATESIM_DIR)/mbist_slice_fault/check.log,slice 0)

mbist-top: mbist-fault $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call gate_run,mbist_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(GATE_MEMORIES),$(GATE_TOP_BENCH) tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,FBC_GATE_TOP,)
	$(call mbist_check,mbist_top,8)

mbist-fault: $(SLICE_NETLIST) $(TOP_NETLIST) $(MBIST_FAULT_MEMORIES)
	$(call gate_run,mbist_fault,$(TOP_NETLIST) $(SLICE_NETLIST),$(MBIST_FAULT_MEMORIES),$(GATE_TOP_BENCH) tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,FBC_GATE_TOP FBC_MBIST_STUCK,+stuck_slice=$(MBIST_FAULT_SLICE))
	$(call expect_failures,$(call mbist_check,mbist_fault,8),$(GATESIM_DIR)/mbist_fault/check.log,slice $(MBIST_FAULT_SLICE))

# SIGNOFF
# Both levels from their RTL to GDS, sign-off's run on each, and the checks
# that it does not make: the floorplan, scan and SLVT targets on the final
# databases, flat timing, the IR budget over both levels, scan shift and
# memory BIST on the final netlists, and the four-state reset run. Run it as
# make -k -j 2 signoff. With -k one miss does not hide the others, and with
# two jobs a sign-off runs beside one other job at most, which fits in
# memory.
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: layouts signoff signoff-slice signoff-top final-targets ir-budget ir-budget-fault handoff

layouts:
	$(MAKE) LEVEL=fbc_top backend final_netlist die_picture

# LAYOUT FILES
# The checks name the files that they read from the layouts as
# prerequisites, and each of these waits for the layouts, so that make -j
# starts no check on a missing or half-written file. The empty recipe leaves
# the file's date as the layout wrote it.
FINAL_SPEF = $(BUILD)/fbc_slice/final.spef $(BUILD)/fbc_top/final.spef
LEVEL_LIBS = $(foreach level,fbc_slice fbc_top,$(foreach corner,SS TT FF,$(BUILD)/$(level)/$(level).$(corner).lib))
LAYOUT_FILES = $(SLICE_SCAN_INPUTS) $(TOP_NETLIST) $(TOP_CHAIN_REPORT) $(FINAL_SPEF) $(LEVEL_LIBS)

$(LAYOUT_FILES): layouts ;

# The top's levels item reads the slice's verdict on the same GDS, so the
# top's sign-off depends on the slice's run, whatever -j is. Each run keeps
# its exit status, so that the top and the IR budget are still judged when
# a sign-off fails, and signoff-slice and signoff-top fail on it.
verdict = $(SIGNOFF_OUT)/$(1).status

.PHONY: signoff-slice-run signoff-top-run

signoff-slice-run: layouts
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(call verdict,fbc_slice)
	$(SIGNOFF_RUN) signoff/fbc_slice.toml --out $(SIGNOFF_OUT)/fbc_slice; echo $$? > $(call verdict,fbc_slice)

signoff-top-run: layouts signoff-slice-run
	@rm -f $(call verdict,fbc_top)
	$(SIGNOFF_RUN) signoff/fbc_top.toml --out $(SIGNOFF_OUT)/fbc_top; echo $$? > $(call verdict,fbc_top)

signoff-slice signoff-top: signoff-%: signoff-%-run
	@level=fbc_$*; test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 \
	  || { echo "$$level: sign-off exited $$(cat $(SIGNOFF_OUT)/$$level.status)"; false; }

final-targets: layouts
	$(MAKE) LEVEL=fbc_slice targets TARGETS_STAGE=final
	$(MAKE) LEVEL=fbc_top targets TARGETS_STAGE=final

# The static drop of each level at the workload's power, from sign-off's
# node voltages, and both together at 1.25 times that power. The check first
# runs on a slice whose drop is over its share, and must fail there alone.
IR_FAULT = tests/cases/ir_slice_over_budget.csv

ir-budget: ir-budget-fault signoff-slice-run signoff-top-run
	$(PYTHON_EXE) flow/ir_budget.py --slice $(SIGNOFF_OUT)/fbc_slice/ir --top $(SIGNOFF_OUT)/fbc_top/ir

ir-budget-fault: $(IR_FAULT) signoff-slice-run signoff-top-run
	@if $(PYTHON_EXE) flow/ir_budget.py --slice-vdd $(IR_FAULT) --slice $(SIGNOFF_OUT)/fbc_slice/ir \
	    --top $(SIGNOFF_OUT)/fbc_top/ir > $(SIGNOFF_OUT)/ir_fault.log 2>&1; then \
	  echo "the IR budget passed $(IR_FAULT)"; false; fi
	@grep -q '^FAIL slice VDD' $(SIGNOFF_OUT)/ir_fault.log && ! grep -q '^FAIL top' $(SIGNOFF_OUT)/ir_fault.log \
	  || { cat $(SIGNOFF_OUT)/ir_fault.log; echo "the IR budget did not fail on the slice's VDD alone"; false; }
	@echo "the IR budget refuses $(IR_FAULT)"

signoff: signoff-slice signoff-top final-targets flat-timing gray-skew ir-budget \
  scan-shift-slice scan-shift-top mbist-slice mbist-top fourstate latency-fault crosstalk

# HAND-OFF VIEWS
# What integration takes: the top's GDS, abstract, timing views by corner,
# netlist, extracted wires, constraints by mode, and its bumps and grid.
HANDOFF = $(BUILD)/handoff

handoff: layouts
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/fbc_top/final.gds $(HANDOFF)/fbc_top.gds
	cp $(BUILD)/fbc_top/fbc_top.lef $(BUILD)/fbc_top/fbc_top.SS.lib $(BUILD)/fbc_top/fbc_top.TT.lib \
	  $(BUILD)/fbc_top/fbc_top.FF.lib $(HANDOFF)/
	cp $(BUILD)/fbc_top/final_netlist/fbc_top.v $(BUILD)/fbc_slice/final_netlist/fbc_slice.v $(HANDOFF)/
	cp $(BUILD)/fbc_top/final.spef $(HANDOFF)/fbc_top.spef
	cp $(BUILD)/fbc_slice/final.spef $(HANDOFF)/fbc_slice.spef
	cp constraints/*.sdc $(HANDOFF)/
	BUMPS_DB=$(BUILD)/fbc_top/final.odb BUMPS_FILE=$(HANDOFF)/fbc_top.bumps GRID_FILE=$(HANDOFF)/fbc_top.grid \
	  $(call run_pnr,$(FLOW)/bumps.tcl,$(HANDOFF)/bumps.log)
	@ls $(HANDOFF)

# FLAT TIMING
# The top with all eight slices' final netlists and extracted wires, in every
# mode at the slow and the fast corner, one session each. Each run must meet
# setup and hold. The check first runs with 400 ps taken off clk_core,
# and must fail there on setup alone.
FLAT_DIR = $(BUILD)/flat_timing
FLAT_MODES = func mbist shift
FLAT_FAULT_SDC = tests/cases/flat_timing_fast_core.sdc
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MEMORY_LIBS)

# $(call flat_run,MODE,CORNER,SDC,LOG)
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(FLAT_DIR) \
  LIB_FILES="$(call flat_libs,$(2))" SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(BUILD)/fbc_top/final.spef SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
  $(call try_pnr,$(FLOW)/flat_timing.tcl,$(4))

.PHONY: flat-timing flat-timing-fault

FLAT_INPUTS = $(SLICE_NETLIST) $(TOP_NETLIST) $(FINAL_SPEF)

flat-timing: flat-timing-fault $(FLAT_INPUTS)
	@rm -f $(FLAT_DIR)/summary.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,\
	  $(call flat_run,$(mode),$(corner),constraints/fbc_top.$(mode).sdc,$(FLAT_DIR)/$(mode)_$(corner).log); \
	  grep -h '^FLAT ' $(FLAT_DIR)/$(mode)_$(corner).log >> $(FLAT_DIR)/summary.txt \
	    || echo "FLAT FAIL $(mode) $(corner) no result" >> $(FLAT_DIR)/summary.txt;))
	@cat $(FLAT_DIR)/summary.txt
	@test $$(grep -c '^FLAT PASS' $(FLAT_DIR)/summary.txt) -eq 6

flat-timing-fault: $(FLAT_FAULT_SDC) $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_run,func,slow,$(FLAT_FAULT_SDC),$(FLAT_DIR)/fault.log) || true
	@line=$$(grep -h '^FLAT ' $(FLAT_DIR)/fault.log); echo "$$line"; \
	  case "$$line" in \
	    "FLAT FAIL func slow setup -"*" hold "[0-9]*) echo "flat timing refuses $(FLAT_FAULT_SDC) on setup";; \
	    *) echo "flat timing on $(FLAT_FAULT_SDC) did not fail on setup alone"; false;; \
	  esac

# SLICE CLOCK MEANS
# The slice's mean register arrival behind each clock port at the slow
# corner, which the top's tree aims at (SLICE_CLOCK_MEANS).
.PHONY: slice-means
slice-means: $(SLICE_NETLIST) $(BUILD)/fbc_slice/final.spef
	LIB_FILES="$(call flat_libs,slow)" SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
	  $(STA) -no_splash -exit $(FLOW)/slice_means.tcl | grep '^MEAN '

# GRAY-CODED BUSES
# Every Gray-coded crossing bus of the top and of each of its eight slices,
# flat as above, in func mode at the slow and the fast corner, one session
# each. Each bit's path from its launch clock pin to its first synchronizer
# flop must keep to the constraints' bound, and each bus's skew, with the
# launch and capture clock arrivals, must stay under one period of its
# source clock. The check first runs with every period taken as 100 ps,
# and must fail there on skew alone.
GRAY_DIR = $(BUILD)/gray_skew
GRAY_FAULT_PERIOD = 100

# $(call gray_run,CORNER,PERIOD,LOG)
gray_run = GRAY_CORNER=$(1) GRAY_PERIOD=$(2) GRAY_SDC=constraints/fbc_top.func.sdc GRAY_REPORTS=$(GRAY_DIR) \
  LIB_FILES="$(call flat_libs,$(1))" SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(BUILD)/fbc_top/final.spef SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
  $(call try_pnr,$(FLOW)/gray_skew.tcl,$(3))

.PHONY: gray-skew gray-skew-fault

gray-skew: gray-skew-fault $(FLAT_INPUTS)
	@rm -f $(GRAY_DIR)/summary.txt
	@$(foreach corner,slow fast,\
	  $(call gray_run,$(corner),,$(GRAY_DIR)/$(corner).log); \
	  grep -h '^GRAY ' $(GRAY_DIR)/$(corner).log >> $(GRAY_DIR)/summary.txt \
	    || echo "GRAY FAIL func $(corner) no result" >> $(GRAY_DIR)/summary.txt;)
	@cat $(GRAY_DIR)/summary.txt
	@test $$(grep -c '^GRAY PASS' $(GRAY_DIR)/summary.txt) -eq 2

gray-skew-fault: $(FLAT_INPUTS)
	@mkdir -p $(GRAY_DIR)
	@$(call gray_run,slow,$(GRAY_FAULT_PERIOD),$(GRAY_DIR)/fault.log) || true
	@line=$$(grep -h '^GRAY [A-Z]* func' $(GRAY_DIR)/fault.log); echo "$$line"; \
	  case "$$line" in \
	    "GRAY FAIL func slow "*" buses: "[1-9]*" at or over the period, 0 over the "*) \
	      echo "the Gray bus check refuses a $(GRAY_FAULT_PERIOD) ps period on skew";; \
	    *) echo "the Gray bus check with a $(GRAY_FAULT_PERIOD) ps period did not fail on skew alone"; false;; \
	  esac

# CROSSTALK
# Both levels' final databases, in every mode at the slow and the fast
# corner, one session each, timed plainly and with the layout tool's
# crosstalk model (tools/crosstalk.tcl): each must meet setup and hold with
# coupling, keep the glitch estimate of its resets, test controls and clock
# nets under the limit, and, at the top, the bound on the top's M7 wires
# over the slices. That bound takes the capacitance a micron that the
# top's wires over a slice of each row have to the slice's nets, from an
# extraction of the slice with those wires over it (tools/slice_context.tcl,
# the func sessions at SS). The same extraction times the slice in every
# mode at SS and FF, one session each, and each must meet setup and hold
# with those wires switching. Flat timing of the top with its slices, each
# level's couplings included, completes the check. The check first runs on
# the slice at the slow corner with the coupling factor at 4, where it must
# fail on setup with coupling, and on the slice's own DEF as its context,
# where the context session must fail for want of the top's wires.
XTALK_DIR = $(BUILD)/crosstalk
XTALK_MODES = func mbist shift
XTALK_COUPLING = 2
XTALK_FAULT_COUPLING = 4
XTALK_CONTEXT_SLICES = u_slice1 u_slice5
xtalk_libs = $(if $(filter fbc_slice,$(1)),$(call flat_libs,$(2)),$(if $(filter slow,$(2)),$(SLOW_LIB_FILES) $(BUILD)/fbc_slice/fbc_slice.SS.lib,$(FAST_LIB_FILES) $(BUILD)/fbc_slice/fbc_slice.FF.lib))

# $(call xtalk_run,LEVEL,MODE,CORNER,COUPLING,OUT)
xtalk_run = XT_LEVEL=$(1) XT_MODE=$(2) XT_CORNER=$(3) XT_COUPLING=$(4) XT_REPORTS=$(5) \
  XT_DB=$(BUILD)/$(1)/final.odb XT_SDC=constraints/$(1).$(2).sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  XT_OVER_SLICE=$(if $(filter fbc_top,$(1)),$(XTALK_DIR)/over_slice_nets.txt) \
  XT_OVER_SLICE_PER_UM="$$(cat $(XTALK_DIR)/context_per_um.txt)" \
  LIB_FILES="$(call xtalk_libs,$(1),$(3))" $(call try_pnr,tools/crosstalk.tcl,$(5)/$(1).$(2).$(3).log)

XTALK_INPUTS = $(BUILD)/fbc_slice/final.odb $(BUILD)/fbc_top/final.odb $(BUILD)/fbc_slice/final.def \
  $(BUILD)/fbc_top/final.def $(LEVEL_LIBS)
$(BUILD)/fbc_slice/final.odb $(BUILD)/fbc_top/final.odb $(BUILD)/fbc_slice/final.def $(BUILD)/fbc_top/final.def: layouts ;

.PHONY: crosstalk crosstalk-fault crosstalk-context crosstalk-flat

# Flat timing with coupling: each level's extraction with its couplings
# listed by pairs, and the top with its eight slices timed plainly and with
# the model in every mode at SS and FF (tools/flat_crosstalk.tcl).
# $(call xtalk_flat_run,MODE,CORNER)
xtalk_flat_run = XT_STEP=flat XT_MODE=$(1) XT_CORNER=$(2) XT_COUPLING=$(XTALK_COUPLING) \
  XT_SDC=constraints/fbc_top.$(1).sdc LIB_FILES="$(call flat_libs,$(2))" \
  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  SLICE_SPEF=$(XTALK_DIR)/fbc_slice.pairs.spef TOP_SPEF=$(XTALK_DIR)/fbc_top.pairs.spef \
  $(call try_pnr,tools/flat_crosstalk.tcl,$(XTALK_DIR)/flat.$(1).$(2).log)

crosstalk-flat: $(XTALK_INPUTS) $(SLICE_NETLIST) $(TOP_NETLIST) tools/flat_crosstalk.tcl
	@mkdir -p $(XTALK_DIR)
	@$(foreach level,fbc_slice fbc_top,\
	  XT_STEP=spef XT_DB=$(BUILD)/$(level)/final.odb XT_SPEF=$(XTALK_DIR)/$(level).pairs.spef \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(call run_pnr,tools/flat_crosstalk.tcl,$(XTALK_DIR)/$(level).pairs.log) &&) true
	@rm -f $(XTALK_DIR)/flat_summary.txt
	@$(foreach mode,$(XTALK_MODES),$(foreach corner,slow fast,\
	  $(call xtalk_flat_run,$(mode),$(corner)) > /dev/null; \
	  grep -h '^FLATX RESULT' $(XTALK_DIR)/flat.$(mode).$(corner).log >> $(XTALK_DIR)/flat_summary.txt \
	    || echo "FLATX RESULT FAIL $(mode) $(corner) no result" >> $(XTALK_DIR)/flat_summary.txt;))
	@cat $(XTALK_DIR)/flat_summary.txt

# $(call xtalk_context_run,SLICE,MODE,CORNER,DEF,LOG)
xtalk_context_run = XT_CONTEXT_DEF=$(4) XT_SLICE=$(1) XT_MODE=$(2) XT_CORNER=$(3) XT_COUPLING=$(XTALK_COUPLING) \
  XT_SDC=constraints/fbc_slice.$(2).sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ADDITIONAL_LEFS="$(MEMORY_LEFS)" LIB_FILES="$(call flat_libs,$(3))" \
  $(call try_pnr,tools/slice_context.tcl,$(5))

XTALK_CONTEXT_RUNS = $(foreach slice,$(XTALK_CONTEXT_SLICES),$(foreach mode,$(XTALK_MODES),$(slice).$(mode).slow $(slice).$(mode).fast))

crosstalk-context: $(XTALK_INPUTS) flow/over_slice.py tools/slice_context.tcl
	@mkdir -p $(XTALK_DIR)
	python3 flow/over_slice.py count $(BUILD)/fbc_top/final.def --report $(XTALK_DIR)/over_slice.txt \
	  --nets $(XTALK_DIR)/over_slice_nets.txt
	@rm -f $(XTALK_DIR)/context.txt
	@$(foreach slice,$(XTALK_CONTEXT_SLICES),\
	  python3 flow/over_slice.py context $(BUILD)/fbc_top/final.def $(BUILD)/fbc_slice/final.def $(slice) \
	    --out $(XTALK_DIR)/$(slice).context.def || exit 1; \
	  $(foreach mode,$(XTALK_MODES),$(foreach corner,slow fast,\
	    $(call xtalk_context_run,$(slice),$(mode),$(corner),$(XTALK_DIR)/$(slice).context.def,$(XTALK_DIR)/$(slice).$(mode).$(corner).context.log); \
	    grep -h '^CONTEXT' $(XTALK_DIR)/$(slice).$(mode).$(corner).context.log | grep -v VICTIM >> $(XTALK_DIR)/context.txt; \
	    grep -q '^CONTEXT RESULT' $(XTALK_DIR)/$(slice).$(mode).$(corner).context.log \
	      || echo "CONTEXT RESULT FAIL $(slice) $(mode) $(corner) no result" >> $(XTALK_DIR)/context.txt;)))
	@cat $(XTALK_DIR)/context.txt
	@sed -n 's/^CONTEXT [^ ]* func slow .*most a micron \([0-9.]*\) fF\/um.*/\1/p' $(XTALK_DIR)/context.txt > $(XTALK_DIR)/context_per_um.all
	@test $$(grep -c . $(XTALK_DIR)/context_per_um.all) -eq $(words $(XTALK_CONTEXT_SLICES)) \
	  || { echo "no coupling a micron from every slice's func session at SS"; rm -f $(XTALK_DIR)/context_per_um.txt; false; }
	@sort -g $(XTALK_DIR)/context_per_um.all | tail -n 1 > $(XTALK_DIR)/context_per_um.txt

crosstalk-fault: crosstalk-context
	@mkdir -p $(XTALK_DIR)/fault
	@$(call xtalk_run,fbc_slice,func,slow,$(XTALK_FAULT_COUPLING),$(XTALK_DIR)/fault) || true
	@line=$$(grep -h '^XTALK RESULT' $(XTALK_DIR)/fault/fbc_slice.func.slow.log); echo "$$line"; \
	  case "$$line" in \
	    "XTALK RESULT FAIL fbc_slice func slow setup "[0-9]*" -> -"*) \
	      echo "the crosstalk check refuses the slice with the coupling factor at $(XTALK_FAULT_COUPLING)";; \
	    *) echo "the crosstalk check did not fail on setup with coupling at factor $(XTALK_FAULT_COUPLING)"; false;; \
	  esac
	@$(call xtalk_context_run,u_slice1,func,slow,$(BUILD)/fbc_slice/final.def,$(XTALK_DIR)/fault/context.log) || true
	@line=$$(grep -h '^CONTEXT RESULT' $(XTALK_DIR)/fault/context.log); echo "$$line"; \
	  case "$$line" in \
	    "CONTEXT RESULT FAIL u_slice1 func slow no figure"*) \
	      echo "the context check refuses a slice without the top's wires over it";; \
	    *) echo "the context check did not refuse a slice without the top's wires over it"; false;; \
	  esac

crosstalk: crosstalk-fault crosstalk-context crosstalk-flat $(XTALK_INPUTS) tools/crosstalk.tcl
	@rm -f $(XTALK_DIR)/summary.txt
	@$(foreach level,fbc_slice fbc_top,$(foreach mode,$(XTALK_MODES),$(foreach corner,slow fast,\
	  $(call xtalk_run,$(level),$(mode),$(corner),$(XTALK_COUPLING),$(XTALK_DIR)) > /dev/null; \
	  grep -h '^XTALK RESULT' $(XTALK_DIR)/$(level).$(mode).$(corner).log >> $(XTALK_DIR)/summary.txt \
	    || echo "XTALK RESULT FAIL $(level) $(mode) $(corner) no result" >> $(XTALK_DIR)/summary.txt;)))
	@grep -h '^CONTEXT RESULT' $(XTALK_DIR)/context.txt >> $(XTALK_DIR)/summary.txt
	@cat $(XTALK_DIR)/flat_summary.txt >> $(XTALK_DIR)/summary.txt
	@cat $(XTALK_DIR)/summary.txt
	@test $$(grep -c '^XTALK RESULT PASS' $(XTALK_DIR)/summary.txt) -eq 12 \
	  && test $$(grep -c '^CONTEXT RESULT PASS' $(XTALK_DIR)/summary.txt) -eq $(words $(XTALK_CONTEXT_RUNS)) \
	  && test $$(grep -c '^FLATX RESULT PASS' $(XTALK_DIR)/summary.txt) -eq 6

# FOUR-STATE RESET
# The top from X in every flop, all four resets held for their minimum of
# 64 ns, and then no valid, ready, last, user, irq or AXI handshake output X
# or Z. The fault run releases the resets with no clock edge during them and
# must fail on exactly the outputs that flops or the reset synchronizers
# drive, every one but the fixed m_axi_wlast.
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_TOP = fbc_fourstate_tb
FOURSTATE_LIBRARIES = $(wildcard $(foreach group,SEQ AO INVBUF,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))
FOURSTATE_SOURCES = $(wildcard tb/models/*.v) $(RTL_FILES) tb/fbc_fourstate_tb.sv
FOURSTATE_FAULT = tests/cases/unclocked_reset.f
FOURSTATE_FAULT_ITEMS = m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_rready m_axi_bready s_axil_awready s_axil_wready \
  s_axil_bvalid s_axil_arready s_axil_rvalid irq wb_tready so_tvalid so_tlast so_tuser vdec_in_wready \
  vdec_out_wvalid vdec_out_wlast

.PHONY: fourstate fourstate-fault fourstate-netlist

fourstate: fourstate-fault
	@mkdir -p $(FOURSTATE_DIR)
	@$(call run_fourstate,$(FOURSTATE_DIR)/reset,$(FOURSTATE_LIBRARIES),$(FOURSTATE_SOURCES),$(FOURSTATE_TOP),)
	@grep '^FOURSTATE PASS' $(FOURSTATE_DIR)/reset.log || $(call log_tail,$(FOURSTATE_DIR)/reset.log)

fourstate-fault: $(FOURSTATE_FAULT)
	@mkdir -p $(FOURSTATE_DIR)
	@if $(call try_fourstate,$(FOURSTATE_DIR)/fault,$(FOURSTATE_LIBRARIES),$(FOURSTATE_SOURCES),$(FOURSTATE_TOP),-f $(FOURSTATE_FAULT)); then \
	  echo "four-state reset passed with $(FOURSTATE_FAULT)"; false; fi
	@grep -q '^FOURSTATE resets released with no clock edge' $(FOURSTATE_DIR)/fault.log \
	  || { echo "$(FOURSTATE_FAULT) did not reach the testbench"; tail -n 30 $(FOURSTATE_DIR)/fault.log; false; }
	@failed=$$(sed -n 's/.*FOURSTATE X \([a-z_]*\) is .*/\1/p' $(FOURSTATE_DIR)/fault.log | sort | tr '\n' ' '); \
	expected=$$(echo $(FOURSTATE_FAULT_ITEMS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	count=$$(echo $(FOURSTATE_FAULT_ITEMS) | wc -w); \
	if [ "$$failed" != "$$expected" ] || ! grep -q "^FOURSTATE FAIL: $$count of" $(FOURSTATE_DIR)/fault.log; then \
	  echo "four-state reset with $(FOURSTATE_FAULT) failed on '$$failed', not on '$$expected'"; \
	  tail -n 30 $(FOURSTATE_DIR)/fault.log; false; fi
	@echo "four-state reset refuses $(FOURSTATE_FAULT): $(words $(FOURSTATE_FAULT_ITEMS)) outputs X"

# The same run on the final netlists of both levels, with the kit's cell
# models and the memories' models.
fourstate-netlist: $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call gate_run,fourstate_netlist,$(TOP_NETLIST) $(SLICE_NETLIST),$(GATE_MEMORIES),tb/fbc_fourstate_tb.sv,$(FOURSTATE_TOP),,)
	@grep '^FOURSTATE PASS' $(GATESIM_DIR)/fourstate_netlist/sim.log || $(call log_tail,$(GATESIM_DIR)/fourstate_netlist/sim.log)

# DECODE LATENCY ON A BAD INPUT
# The bench's workload run measures each block's decode latency and fails
# above the specification's 80 core cycles for a block that its decoder
# waited for. Here it runs in the simulator above as a short build (only its
# second frame) that sees every line-buffer write 16 core cycles late, and must
# fail on exactly that limit.
LATENCY_DIR = $(BUILD)/latency
LATENCY_BENCH = tb/fbc_tb_pkg.sv tb/fbc_tb_memory.sv tb/fbc_tb_axil.sv tb/fbc_tb_noc.sv tb/fbc_tb_so_sink.sv \
  tb/fbc_tb_vdec.sv tb/fbc_tb_wb_source.sv tb/fbc_tb.sv
LATENCY_SOURCES = $(wildcard tb/models/*.v) $(RTL_FILES) $(LATENCY_BENCH)
LATENCY_FAULT_DELAY = 16
LATENCY_FAULT_DEFINES = FBC_TB_SHORT_WORKLOAD FBC_TB_LINE_WRITE_DELAY=$(LATENCY_FAULT_DELAY)
LATENCY_FAULT_SAYS = decode latency of [0-9.]* core cycles for a block that its decoder waited for, above 80

.PHONY: latency-fault

latency-fault:
	@mkdir -p $(LATENCY_DIR)
	@if $(call try_bench,$(LATENCY_DIR)/fault,$(FOURSTATE_LIBRARIES),$(LATENCY_SOURCES),fbc_tb,$(LATENCY_FAULT_DEFINES),+test=workload +period_ns=1.176); then \
	  echo "the workload run passed with every line-buffer write seen $(LATENCY_FAULT_DELAY) core cycles late"; false; fi
	@grep -q '^FIGURE decode_latency_bounded_max ' $(LATENCY_DIR)/fault.log \
	  && [ "$$(grep -c 'BENCH FAIL' $(LATENCY_DIR)/fault.log)" = 1 ] \
	  && grep -q '^BENCH FAIL at [0-9.]* ns: $(LATENCY_FAULT_SAYS)$$' $(LATENCY_DIR)/fault.log \
	  || { tail -n 30 $(LATENCY_DIR)/fault.log; echo "the workload run did not fail on the decode-latency limit alone"; false; }
	@grep '^BENCH FAIL' $(LATENCY_DIR)/fault.log
	@echo "the decode-latency limit refuses every line-buffer write seen $(LATENCY_FAULT_DELAY) core cycles late"

clean:
	rm -rf $(BUILD)/fbc_slice $(BUILD)/fbc_top

else

include $(FLOW)/$(LEVEL).mk

export RESULTS_DIR = $(BUILD)/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
# A level reads only the RTL of its own hierarchy where its settings list it,
# so that a change above the slice leaves the slice's stages as they are.
export VERILOG_FILES = $(or $(LEVEL_RTL_FILES),$(RTL_FILES))

# The flow SDC sources the others, so all of them count as its content.
SDC_INPUTS = $(wildcard constraints/$(DESIGN_NAME).*.sdc) constraints/ocv.sdc constraints/test_controls.sdc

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

COMMON_VARS = DESIGN_NAME LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR SET_RC_TCL NUM_CORES TIMING_MODEL AREA_PER_PERIOD WIDE_LATE_NETS SPACED_NET_LENGTH SPACED_CLOCK_NETS CLOCK_TRUNK_RULE CLOCK_TRUNK_LAYERS HOLD_TIMING_MODEL REPAIR_DONT_USE MAX_WIRE_LENGTH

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
$(RESULTS_DIR)/$(1).sum: $(2) $(3) $(FLOW)/setup.tcl $(TIMING_MODEL_TCL) $(SDC_INPUTS) $(LIB_FILES) $(ADDITIONAL_LEFS) $(LEVEL_INPUTS) FORCE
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
$(RESULTS_DIR)/9_reports.sum: $(RESULTS_DIR)/8_placed.odb $(FLOW)/reports.tcl $(FLOW)/setup.tcl $(TIMING_MODEL_TCL) $(SDC_INPUTS) FORCE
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

# LIBRARIES BY CORNER
LIB_slow = $(SLOW_LIB_FILES) $(MACRO_LIBS_slow)
LIB_typical = $(TYPICAL_LIB_FILES) $(MACRO_LIBS_typical)
LIB_fast = $(FAST_LIB_FILES) $(MACRO_LIBS_fast)

# Views of a lower level come from that level's own make, which runs its
# stages only where their inputs changed.
ifneq ($(LOWER_LEVEL),)
LOWER_VIEWS = $(ADDITIONAL_LEFS) $(MACRO_LIBS_slow) $(MACRO_LIBS_typical) $(MACRO_LIBS_fast) $(MACRO_GDS)
$(LOWER_VIEWS): lower-level ;

.PHONY: lower-level
lower-level:
	$(MAKE) LEVEL=$(LOWER_LEVEL) routed_views gds final_netlist
endif

# CLOCK TREE, ROUTING, GDS AND ROUTED VIEWS
include $(FLOW)/backend.mk

# CI CHECKS
# The flow through global placement, held to its constraints, macros and
# supplies, and its netlist proved equal to the RTL.
$(RESULTS_DIR)/checks.sum: $(RESULTS_DIR)/7_global.odb $(FLOW)/checks.tcl tools/strict_checks.tcl $(FLOW)/setup.tcl $(TIMING_MODEL_TCL) $(SDC_INPUTS) FORCE
	$(call content_sum,$(COMMON_VARS))

$(REPORTS_DIR)/checks.txt: $(RESULTS_DIR)/checks.sum
	CHECK_STAGE=7_global $(call run_checks,$(LOG_DIR)/checks.log)
	echo "7_global clean" > $@

# The placed database and the flow's settings held to the floorplan and scan
# targets. The global placement still has cells in the macros' halos, so the
# targets take the legal placement.
TARGETS_STAGE ?= 8_placed

targets: $(RESULTS_DIR)/$(TARGETS_STAGE).odb
	TARGETS_DB=$(RESULTS_DIR)/$(TARGETS_STAGE).odb TARGETS_STAGE=$(TARGETS_STAGE) \
	  $(call run_pnr,$(FLOW)/check_targets.tcl,$(LOG_DIR)/targets.log)

# The same targets on a copy of the placed slice with a pin off the spine
# edge, the block buffer facing the east edge, a cell in a keep-out,
# MAX_ROUTING_LAYER at M7 and a third of its RVT cells made SLVT. The run
# must fail on exactly those five items, so
# a crash or a script error does not count as the expected failure.
TARGETS_FAULTS = tests/cases/misplaced_slice.tcl
TARGETS_FAULT_ITEMS = keepouts pin_sides orientation routing_layers slvt_share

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

$(RESULTS_DIR)/equiv.sum: $(RESULTS_DIR)/7_global.odb $(FLOW)/netlist.tcl $(FLOW)/setup.tcl $(TIMING_MODEL_TCL) $(VERILOG_FILES) tools/equiv.sh FORCE
	$(call content_sum,$(COMMON_VARS) EQUIV_CLOCKS)

$(REPORTS_DIR)/equiv.txt: $(RESULTS_DIR)/equiv.sum
	@mkdir -p $(RESULTS_DIR)/netlist
	NETLIST_STAGE=7_global NETLIST_DIR=$(RESULTS_DIR)/netlist \
	  $(call run_pnr,$(FLOW)/netlist.tcl,$(LOG_DIR)/netlist.log)
	$(call run_equiv,$(RESULTS_DIR)/netlist/$(DESIGN_NAME)_no_scan_out.v,$(LOG_DIR)/equiv.log)
	echo "7_global equal to the RTL" > $@

# HOLD CELLS BY CLASS
# Every hold cell of a stage's database in one class by the paths that it
# serves: scan links, ports, the slices' pins, memory inputs, registers, or
# other. It is a report for the cell budget, outside sign-off. It first runs
# on the global placement, which has no hold cells yet, and must fail there.
# The legal placement is no such input, because its setup repair already
# adds a few (12 at each level in run 25).
HOLD_CLASSES_STAGE ?= final
HOLD_CLASSES_SDC = constraints/$(DESIGN_NAME).func.sdc

# $(call hold_classes,DATABASE,REPORT,LOG)
hold_classes = HOLD_CLASSES_DB=$(1) HOLD_CLASSES_SDC=$(HOLD_CLASSES_SDC) HOLD_CLASSES_REPORT=$(2) \
  $(call try_pnr,$(FLOW)/hold_classes.tcl,$(3))

$(REPORTS_DIR)/hold_classes.txt: $(RESULTS_DIR)/$(HOLD_CLASSES_STAGE).odb $(FLOW)/hold_classes.tcl FORCE | hold-classes-fault
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $@
	$(call hold_classes,$<,$@,$(LOG_DIR)/hold_classes.log) || $(call log_tail,$(LOG_DIR)/hold_classes.log)
	@cat $@

hold-classes-fault: $(RESULTS_DIR)/7_global.odb $(FLOW)/hold_classes.tcl
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@if $(call hold_classes,$<,$(REPORTS_DIR)/hold_classes_fault.txt,$(LOG_DIR)/hold_classes_fault.log); then \
	  echo "hold classes passed on 7_global, which has no hold cells"; false; fi
	@grep -q 'no hold cells (hold<N>) in $<' $(LOG_DIR)/hold_classes_fault.log \
	  || { tail -n 20 $(LOG_DIR)/hold_classes_fault.log; echo "hold classes did not fail on the missing hold cells"; false; }
	@echo "hold classes refuse 7_global: no hold cells"

hold-classes: $(REPORTS_DIR)/hold_classes.txt

.PHONY: synth floorplan place reports picture targets targets-fault ci-flow hold-classes hold-classes-fault
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/5_grid.odb
place: $(RESULTS_DIR)/8_placed.odb
reports: $(REPORTS_DIR)/summary.txt
picture: $(REPORTS_DIR)/placed.png
ci-flow: $(REPORTS_DIR)/checks.txt $(REPORTS_DIR)/equiv.txt

endif

ifeq ($(LEVEL),)

# INTEGRATION CHECKS
# Checks of what the SoC receives, on the final databases. Each first runs
# on a bad input and must fail there on exactly the expected items.

# TEST SHARES
# The scan and clock-gate shares of both final netlists, the plain flops that
# are allowed, and the class of every ungated register. The bad input is a
# slice with one plain flop and one flop clocked from its own data input.
TEST_SHARES_DIR = $(BUILD)/test_shares
TEST_SHARES_FAULT = tests/cases/plain_flop_slice.py
TEST_SHARES_FAULT_ITEMS = fbc_slice plain flop,fbc_slice clock

# $(call test_shares,LEVELS,REPORT)
test_shares = python3 $(FLOW)/test_shares.py --cells $(GATE_CELLS) $(1) --report $(2)

.PHONY: test-shares test-shares-fault

test-shares: test-shares-fault $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call test_shares,--level fbc_slice $(SLICE_NETLIST) --level fbc_top $(TOP_NETLIST),$(TEST_SHARES_DIR)/report.txt)

test-shares-fault: $(TEST_SHARES_FAULT) $(SLICE_NETLIST)
	@mkdir -p $(TEST_SHARES_DIR)
	python3 $(TEST_SHARES_FAULT) $(SLICE_NETLIST) $(TEST_SHARES_DIR)/fault_slice.v
	$(call expect_failures,$(call test_shares,--level fbc_slice $(TEST_SHARES_DIR)/fault_slice.v,$(TEST_SHARES_DIR)/fault_report.txt),$(TEST_SHARES_DIR)/fault.log,$(TEST_SHARES_FAULT_ITEMS))

signoff: test-shares view-timing slice-view-pins gatesim-sdf fourstate-netlist

# HAND-OFF ADDITIONS
# The supply straps of each level with their pitches, and a check of the
# top's abstract: pins on their edges and layers, supplies on M9 pads only,
# and M1 to M9 blocked over the outline. The bad abstract has one through-bus
# pin on M5 and no M7 blockage.
HANDOFF_CHECKS = $(BUILD)/handoff_checks
ABSTRACT_FAULT = tests/cases/open_abstract.py
ABSTRACT_FAULT_ITEMS = pins,obstructions

# $(call check_abstract,LEF,REPORT)
check_abstract = python3 $(FLOW)/check_lef.py $(1) --netlist $(TOP_NETLIST) --report $(2)

.PHONY: handoff-grid handoff-abstract handoff-abstract-fault

handoff: handoff-grid handoff-abstract

handoff-grid: layouts
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECKS)
	@$(foreach level,fbc_slice fbc_top,\
	  GRID_DB=$(BUILD)/$(level)/final.odb GRID_FILE=$(HANDOFF)/$(level).straps \
	  $(call run_pnr,$(FLOW)/grid_pitch.tcl,$(HANDOFF_CHECKS)/grid_$(level).log) &&) true
	@cat $(HANDOFF)/fbc_slice.straps $(HANDOFF)/fbc_top.straps

handoff-abstract: layouts handoff-abstract-fault
	$(call check_abstract,$(BUILD)/fbc_top/fbc_top.lef,$(HANDOFF_CHECKS)/abstract.txt)

handoff-abstract-fault: layouts $(ABSTRACT_FAULT)
	@mkdir -p $(HANDOFF_CHECKS)
	python3 $(ABSTRACT_FAULT) $(BUILD)/fbc_top/fbc_top.lef $(HANDOFF_CHECKS)/open_abstract.lef
	$(call expect_failures,$(call check_abstract,$(HANDOFF_CHECKS)/open_abstract.lef,$(HANDOFF_CHECKS)/abstract_fault.txt),$(HANDOFF_CHECKS)/abstract_fault.log,$(ABSTRACT_FAULT_ITEMS))

# TIMING VIEWS AGAINST FLAT TIMING
# For a few ports of every interface, each Liberty model of the top in a
# wrapper and the flat top at the same corner, under the same clocks: the
# setup and hold figures of the inputs and the clock-to-output times of the
# outputs. The bad input is the fast model read against the slow flat top.
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_TOLERANCE ?= 5
VIEW_LIBS_SS = $(SLOW_LIB_FILES) $(MEMORY_LIBS)
VIEW_LIBS_TT = $(TYPICAL_LIB_FILES) $(MEMORY_LIBS)
VIEW_LIBS_FF = $(FAST_LIB_FILES) $(MEMORY_LIBS)
compare_views = python3 $(FLOW)/compare_views.py

# $(call port_run,MODEL,CORNER,LIBS)
port_run = PORT_MODEL=$(1) PORT_CORNER=$(2) PORT_FILE=$(VIEWS_DIR)/$(1)_$(2).txt \
  PORT_LIST="$$($(compare_views) ports)" LIB_FILES="$(3)" WRAPPER_NETLIST=$(VIEWS_DIR)/wrapper.v \
  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(BUILD)/fbc_top/final.spef SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
  $(call run_pnr,$(FLOW)/port_timing.tcl,$(VIEWS_DIR)/$(1)_$(2).log)

include $(FLOW)/view_pins.mk

.PHONY: view-timing

view-timing: $(SLICE_NETLIST) $(TOP_NETLIST) $(FINAL_SPEF) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/fbc_top/fbc_top.$(corner).lib)
	@mkdir -p $(VIEWS_DIR)/fault
	$(compare_views) wrapper --netlist $(TOP_NETLIST) --out $(VIEWS_DIR)/wrapper.v
	@$(foreach corner,$(VIEW_CORNERS),\
	  echo "port timing: $(corner)" && \
	  $(call port_run,lib,$(corner),$(BUILD)/fbc_top/fbc_top.$(corner).lib) && \
	  $(call port_run,flat,$(corner),$(VIEW_LIBS_$(corner))) &&) true
	cp $(VIEWS_DIR)/lib_FF.txt $(VIEWS_DIR)/fault/lib_SS.txt
	cp $(VIEWS_DIR)/flat_SS.txt $(VIEWS_DIR)/fault/flat_SS.txt
	@if $(compare_views) compare --dir $(VIEWS_DIR)/fault --corners SS --tolerance $(VIEW_TOLERANCE) \
	    --report $(VIEWS_DIR)/fault/comparison.txt > $(VIEWS_DIR)/fault/compare.log; then \
	  echo "the fast model passed against the slow flat top"; false; fi
	@grep -q '^FAIL views:' $(VIEWS_DIR)/fault/compare.log && ! grep -q '^FAIL run' $(VIEWS_DIR)/fault/compare.log \
	  || { cat $(VIEWS_DIR)/fault/compare.log; echo "the comparison did not fail on the figures"; false; }
	@echo "the comparison refuses the fast model against the slow flat top: $$(grep -c '^FAIL views:' $(VIEWS_DIR)/fault/compare.log) figures"
	$(compare_views) compare --dir $(VIEWS_DIR) --tolerance $(VIEW_TOLERANCE) --report $(VIEWS_DIR)/comparison.txt

# ROUTED DELAYS
# One SDF a level and corner from the final netlists and extracted wires,
# the top with its eight slices, written under the views' constraints. The
# crossings' endpoints then lose their timing checks, which the constraints
# leave untimed as well, and the top's functional inputs arrive as from an
# SoC whose tree is balanced against the block's registers.
SDF_DIR = $(BUILD)/sdf
SDF_CORNER ?= slow

# $(call sdf_file,LEVEL)
sdf_file = $(SDF_DIR)/$(1).$(SDF_CORNER).sdf

$(SDF_DIR)/%.$(SDF_CORNER).sdf: $(SLICE_NETLIST) $(TOP_NETLIST) $(FINAL_SPEF) $(FLOW)/write_sdf.tcl $(FLOW)/bench_sdf.py
	@mkdir -p $(@D)
	SDF_LEVEL=$* SDF_CORNER=$(SDF_CORNER) SDF_FILE=$(@:.sdf=.all.sdf) SDF_ARRIVALS=$(@:.sdf=.arrivals) \
	  SDF_SDC=constraints/$*.views.sdc \
	  LIB_FILES="$(call flat_libs,$(SDF_CORNER))" SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  TOP_SPEF=$(BUILD)/fbc_top/final.spef SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
	  $(call run_pnr,$(FLOW)/write_sdf.tcl,$(SDF_DIR)/$*.$(SDF_CORNER).log)
	python3 $(FLOW)/bench_sdf.py $(@:.sdf=.all.sdf) $@ --arrivals $(@:.sdf=.arrivals)
	rm $(@:.sdf=.all.sdf)

# ANNOTATED GATE-LEVEL RUNS
# Scan shift and memory BIST as above, with the routed delays and the cell
# models' timing checks: the late delays of the slow corner, or with
# SDF_CORNER=fast the early delays of the fast one. A run passes when its own
# check passes and no timing check failed. The bad input is the slice's SDF
# with a 20 ns setup limit on the scan input of flop 100 of chain 17, which
# must fail on that chain alone and on timing checks.
SDF_DELAYS = $(if $(filter slow,$(SDF_CORNER)),max,min)
SDF_FAULT = tests/cases/late_scan_setup.py
SDF_GATESIM_TARGETS = scan-shift-slice-sdf scan-shift-top-sdf scan-shift-sdf-fault mbist-slice-sdf mbist-top-sdf

.PHONY: gatesim-sdf
gatesim-sdf: scan-shift-slice-sdf scan-shift-top-sdf mbist-slice-sdf mbist-top-sdf

$(SDF_GATESIM_TARGETS): GATESIM_DIR = $(BUILD)/gatesim_$(SDF_CORNER)

# $(call gate_run_sdf,RUN,NETLISTS,MODELS,BENCH_FILES,BENCH_TOP,DEFINES,PLUSARGS,SDF)
define gate_run_sdf
	@mkdir -p $(GATESIM_DIR)/$(1)
	python3 tb/gatesim.py files --out $(GATESIM_DIR)/$(1) --cells $(GATE_CELLS) $(addprefix --netlist ,$(2)) \
	  $(addprefix --model ,$(3)) $(addprefix --bench ,$(4)) $(addprefix --define ,$(6))
	$(call run_gatesim_sdf,$(GATESIM_DIR)/$(1),$(5),$(7),$(8),$(5).dut,$(SDF_DELAYS))
endef

# $(call scan_shift_sdf,RUN,NETLISTS,CHAINS,DEFINES,SDF)
define scan_shift_sdf
	@mkdir -p $(GATESIM_DIR)/$(1)
	python3 tb/gatesim.py pattern $(3) --out $(GATESIM_DIR)/$(1)/pattern.txt
	$(call gate_run_sdf,$(1),$(2),$(GATE_MEMORIES),tb/fbc_gate_scan_tb.sv,fbc_gate_scan_tb,$(4),+pattern=$(GATESIM_DIR)/$(1)/pattern.txt,$(5))
endef

# $(call timing_checks,RUN)
define timing_checks
	@violations="$(call gatesim_violations,$(GATESIM_DIR)/$(1))"; \
	if [ "$$violations" != 0 ]; then head -n 10 $(GATESIM_DIR)/$(1)/checks.txt; \
	  echo "$(1): timing checks failed: $$violations"; false; fi
	@echo "$(1): no timing check failed"
endef

.PHONY: $(SDF_GATESIM_TARGETS)

scan-shift-slice-sdf: scan-shift-sdf-fault $(SLICE_SCAN_INPUTS) $(call sdf_file,fbc_slice)
	$(call scan_shift_sdf,scan_slice,$(SLICE_NETLIST),$(SLICE_CHAINS),,$(call sdf_file,fbc_slice))
	$(call scan_check,scan_slice,$(SLICE_CHAINS))
	$(call timing_checks,scan_slice)

scan-shift-top-sdf: scan-shift-sdf-fault $(TOP_SCAN_INPUTS) $(call sdf_file,fbc_top)
	$(call scan_shift_sdf,scan_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_CHAINS),FBC_GATE_TOP,$(call sdf_file,fbc_top))
	$(call scan_check,scan_top,$(TOP_CHAINS))
	$(call timing_checks,scan_top)

scan-shift-sdf-fault: $(SLICE_SCAN_INPUTS) $(call sdf_file,fbc_slice) $(SDF_FAULT)
	@mkdir -p $(GATESIM_DIR)/scan_fault
	python3 $(SDF_FAULT) $(SLICE_NETLIST) $(call sdf_file,fbc_slice) $(GATESIM_DIR)/scan_fault/fbc_slice.sdf
	$(call scan_shift_sdf,scan_fault,$(SLICE_NETLIST),$(SLICE_CHAINS),,$(GATESIM_DIR)/scan_fault/fbc_slice.sdf)
	$(call expect_failures,$(call scan_check,scan_fault,$(SLICE_CHAINS)),$(GATESIM_DIR)/scan_fault/check.log,$(SCAN_FAULT_ITEMS))
	@violations="$(call gatesim_violations,$(GATESIM_DIR)/scan_fault)"; \
	if ! [ "$$violations" -gt 0 ] 2>/dev/null; then echo "scan_fault: no failed timing check ($$violations)"; false; fi; \
	echo "scan_fault: timing checks failed: $$violations"

mbist-slice-sdf: scan-shift-sdf-fault $(SLICE_NETLIST) $(call sdf_file,fbc_slice)
	$(call gate_run_sdf,mbist_slice,$(SLICE_NETLIST),$(GATE_MEMORIES),tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,,,$(call sdf_file,fbc_slice))
	$(call mbist_check,mbist_slice,1)
	$(call timing_checks,mbist_slice)

mbist-top-sdf: scan-shift-sdf-fault $(SLICE_NETLIST) $(TOP_NETLIST) $(call sdf_file,fbc_top)
	$(call gate_run_sdf,mbist_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(GATE_MEMORIES),$(GATE_TOP_BENCH) tb/fbc_gate_mbist_tb.sv,fbc_gate_mbist_tb,FBC_GATE_TOP,,$(call sdf_file,fbc_top))
	$(call mbist_check,mbist_top,8)
	$(call timing_checks,mbist_top)

endif
