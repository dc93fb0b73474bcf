# A failed step prints the end of its log.
# $(call log_tail,LOG)
log_tail = { tail -n 30 $(1); false; }

# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# The synthesis tool lets an SDC read files only in named folders, and the
# constraints source sign-off's helper.
export SDC_HELPER_DIR = /opt/signoff

# $(call run_synth,LOG)
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || $(call log_tail,$(1))

# PLACE AND ROUTE
PNR = laypnr

# The layout tool's own commands, which the flow scripts source: the
# extraction rules of the estimates, the noise cures that the top leaves
# out and the router's mending pass.
export EXTRACTION_RULES_TCL = tools/extraction_rules.tcl
export NOISE_CURES_TCL = tools/noise_cures.tcl
export FINISH_ROUTE_TCL = tools/finish_route.tcl
# The routing layers of the clock trunks (CLOCK_TRUNK_LAYERS).
export CLOCK_LAYERS_TCL = tools/clock_layers.tcl
# The timing model of the steps (TIMING_MODEL, set by each level).
export TIMING_MODEL_TCL = tools/timing_model.tcl

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -no_splash -threads $(NUM_CORES) -log $(2) -exit $(1) > /dev/null || $(call log_tail,$(2))

# A run that is meant to fail, for the tests of the checks: the caller
# judges the exit status and the log.
# $(call try_pnr,SCRIPT,LOG)
try_pnr = $(PNR) -no_splash -threads $(NUM_CORES) -log $(2) -exit $(1) > /dev/null

# The CI checks. As run_pnr, but a constraint that matches nothing, or
# anything else that the tool would drop or guess, stops the run.
# $(call run_checks,LOG)
run_checks = $(PNR) -no_splash -threads $(NUM_CORES) --no-guess -log $(1) -exit tools/strict_checks.tcl > /dev/null \
  || $(call log_tail,$(1))

# EQUIVALENCE
EQUIV_WALL ?= 900
export EQUIV_WALL

# $(call run_equiv,NETLIST,LOG)
run_equiv = tools/equiv.sh $(DESIGN_NAME) $(1) $(RESULTS_DIR)/synth_stages $(RESULTS_DIR)/equiv > $(2) 2>&1 \
  || $(call log_tail,$(2))

# GATE-LEVEL SIMULATION
# Final netlists with the kit's cell models, four-state from X and without
# the models' timing.
GATESIM = poppy
GATESIM_THREADS ?= 3

# $(call run_gatesim,FILE_LIST,TOP,LOG,PLUSARGS)
run_gatesim = $(GATESIM) sim -f $(1) -nospecify --top $(2) --seed 1 --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) $(4) > $(3) 2>&1 || $(call log_tail,$(3))

# FOUR-STATE SIMULATION
# RTL in the gate-level simulator, every flop and memory word from X. Kit
# cells are read as libraries, with their timing checks off.

# $(call fourstate_sim,RUN,LIBRARIES,SOURCES,TOP,OPTIONS) writes RUN.f and RUN.log.
fourstate_sim = { $(foreach file,$(2),echo '-v $(file)';) $(foreach file,$(3),echo '$(file)';) } > $(1).f \
  && $(GATESIM) sim -f $(1).f --top $(4) --seed 1 --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
  --timescale 1ns/1ps -nospecify $(5) > $(1).log 2>&1

# $(call run_fourstate,RUN,LIBRARIES,SOURCES,TOP,OPTIONS)
run_fourstate = $(call fourstate_sim,$(1),$(2),$(3),$(4),$(5)) || $(call log_tail,$(1).log)

# A run that is meant to fail: the caller judges the exit status and the log.
# $(call try_fourstate,RUN,LIBRARIES,SOURCES,TOP,OPTIONS)
try_fourstate = $(call fourstate_sim,$(1),$(2),$(3),$(4),$(5))

# BENCH RUNS
# The RTL testbench in the same simulator, for a bad-input build of it: DEFINES
# are the bench's own switches.
# $(call try_bench,RUN,LIBRARIES,SOURCES,TOP,DEFINES,PLUSARGS) writes RUN.f and RUN.log. The run is meant
# to fail: the caller judges the exit status and the log.
try_bench = { $(foreach file,$(2),echo '-v $(file)';) $(foreach file,$(3),echo '$(file)';) } > $(1).f \
  && $(GATESIM) sim -f $(1).f --top $(4) --seed 1 --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
  --timescale 1ns/1ps -nospecify $(addprefix +define+,$(5)) $(6) > $(1).log 2>&1

# ANNOTATED GATE-LEVEL SIMULATION
# As run_gatesim, with the cell models' paths and timing checks on and the
# routed delays of one SDF on the testbench's design instance. Checks that
# fail set their flop to X, and every one is written to RUN/checks.txt.
# $(call run_gatesim_sdf,RUN,TOP,PLUSARGS,SDF,SCOPE,DELAYS) with DELAYS min or max
run_gatesim_sdf = $(GATESIM) sim -f $(1)/files.f --top $(2) --seed 1 --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) -sdf $(6):$(5)=$(4) -tchk_xgen -tchk_report $(1)/checks.txt $(3) \
  > $(1)/sim.log 2>&1 || $(call log_tail,$(1)/sim.log)

# The count of failed timing checks, one a row after the report's heading,
# or "none written" where the run wrote no report.
# $(call gatesim_violations,RUN)
gatesim_violations = $$(if [ -f $(1)/checks.txt ]; then tail -n +2 $(1)/checks.txt | grep -c .; else echo none written; fi)
