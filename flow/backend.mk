# CORNERS
# The clock tree and routing stages repair at the slow and the fast corner
# together. They read their libraries by corner, so setup.tcl gets none, and
# the setting stays off the stages that they depend on.
BACKEND_STAGES = $(foreach stage,9_cts 10_route final,$(RESULTS_DIR)/$(stage).odb)
$(BACKEND_STAGES): private export LIB_FILES =
$(BACKEND_STAGES): private export LIB_slow = $(SLOW_LIB_FILES) $(MACRO_LIBS_slow)
$(BACKEND_STAGES): private export LIB_fast = $(FAST_LIB_FILES) $(MACRO_LIBS_fast)
BACKEND_VARS = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FAST_LIB_FILES MACRO_LIBS_fast CTS_MEMORY_MASTERS CTS_EXTRA_ARGS CTS_FOLLOW_CLOCKS CTS_STRUCTURE_TCL HOLD_MARGIN HOLD_CELLS

# A quarter of the tracks is kept back for detailed routing in the global
# route of the routing stage only; the placement keeps its own setting.
$(BACKEND_STAGES) $(BACKEND_STAGES:.odb=.sum): private export ROUTING_LAYER_ADJUSTMENT = 0.25

# CLOCK TREE AND ROUTING
$(eval $(call stage,9_cts,$(RESULTS_DIR)/8_placed.odb $(CTS_STRUCTURE_TCL) $(CTS_STRUCTURE_INPUTS),$(FLOW)/cts.tcl,$(BACKEND_VARS) $(CTS_STRUCTURE_VARS)))
# The router's own commands read the deck's cut rules that the technology
# LEF lacks.
export ROUTE_RULES_TCL = tools/route_rules.tcl
export CUT_RULES_LEF = $(FLOW)/asap7_cut_rules.lef
$(eval $(call stage,10_route,$(RESULTS_DIR)/9_cts.odb $(ROUTE_RULES_TCL) $(CLOCK_LAYERS_TCL) $(FINISH_ROUTE_TCL) $(CUT_RULES_LEF),$(FLOW)/route.tcl,$(BACKEND_VARS) ROUTING_LAYER_ADJUSTMENT))

# FILL AND EXTRACTION
# Fill cells only, since decaps placed after routing can break the spacing to
# the wires. Each Vt has its own, because a gap takes the implant of the cells
# beside it.
export FILL_CELLS = $(foreach tag,L R SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl
$(eval $(call stage,final,$(RESULTS_DIR)/10_route.odb $(ROUTE_RULES_TCL) $(CUT_RULES_LEF) $(ROUTED_REPAIR_TCL) $(ROUTED_ECO_TCL),$(FLOW)/finish.tcl,$(BACKEND_VARS) FILL_CELLS RCX_RULES ROUTED_ECO_TCL HOLD_UNBUFFER_SETUP HOLD_UNBUFFER_MARGIN HOLD_UNBUFFER_STEP ROUTED_SETUP_MARGIN))

$(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb ;

# GDS
# The memories have no layout in the kit and stay empty cells, which sign-off
# takes as black boxes.
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(MACRO_GDS) $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*
PYTHON_EXE ?= python3

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def $(FLOW)/gds.py $(GDS_FILES)
	$(PYTHON_EXE) $(FLOW)/gds.py $< $@ > $(LOG_DIR)/gds.log 2>&1 || $(call log_tail,$(LOG_DIR)/gds.log)

# VIEWS FOR THE TOP
# The abstract and one Liberty file a corner, from the routed slice and its
# extracted wires. Each corner is written in a session of its own.
ROUTED_CORNERS = SS TT FF
LIB_SS = $(LIB_slow)
LIB_TT = $(LIB_typical)
LIB_FF = $(LIB_fast)
ROUTED_VIEWS = $(RESULTS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(ROUTED_CORNERS),$(RESULTS_DIR)/$(DESIGN_NAME).$(corner).lib)

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef $(FLOW)/slice_views.tcl $(TIMING_MODEL_TCL) $(SDC_INPUTS)
	@$(foreach corner,$(ROUTED_CORNERS),\
	  echo "routed views: $(corner)" && \
	  VIEW_CORNER=$(corner) LIB_FILES="$(LIB_$(corner))" SDC_FILE=constraints/$(DESIGN_NAME).views.sdc \
	  $(call run_pnr,$(FLOW)/slice_views.tcl,$(LOG_DIR)/routed_views_$(corner).log) &&) true

$(RESULTS_DIR)/$(DESIGN_NAME).%.lib: $(RESULTS_DIR)/$(DESIGN_NAME).lef ;

# FINAL NETLIST
# The routed netlist without taps and fill, which have no function, for the
# top's flat timing, the gate-level runs and the hand-off.
FINAL_NETLIST = $(RESULTS_DIR)/final_netlist/$(DESIGN_NAME).v

$(FINAL_NETLIST): $(RESULTS_DIR)/final.odb $(FLOW)/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_STAGE=final NETLIST_DIR=$(@D) NETLIST_REMOVE="$(TAP_CELL_NAME) $(FILL_CELLS)" \
	  $(call run_pnr,$(FLOW)/netlist.tcl,$(LOG_DIR)/final_netlist.log)

# PICTURE
$(REPORTS_DIR)/routed.png: $(RESULTS_DIR)/final.def $(FLOW)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

# The whole die from the merged GDS, with the slices' own layout.
$(REPORTS_DIR)/die.png: $(RESULTS_DIR)/final.gds $(FLOW)/die_picture.py
	$(PYTHON_EXE) $(FLOW)/die_picture.py --gds $< --out $@ > $(LOG_DIR)/die_picture.log 2>&1

.PHONY: die_picture
die_picture: $(REPORTS_DIR)/die.png

.PHONY: cts route finish gds routed_views routed_picture final_netlist backend
cts: $(RESULTS_DIR)/9_cts.odb
route: $(RESULTS_DIR)/10_route.odb
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
routed_views: $(ROUTED_VIEWS)
routed_picture: $(REPORTS_DIR)/routed.png
final_netlist: $(FINAL_NETLIST)
backend: gds routed_views routed_picture final_netlist
