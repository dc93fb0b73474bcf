# SLICE VIEWS AGAINST FLAT TIMING BY PIN
# The top in functional operation with its slices read as their Liberty
# views, and flat with the slices' final netlists and extracted wires, at
# the slow and the fast corner, one session each. At every slice pin the
# two must agree on the arrival at the top's loads (outputs) or on the
# required time at the driver (inputs), for setup and hold. Each class of
# pins, by name, direction and clock, may be optimistic by at most
# VIEW_PIN_TOLERANCE ps. The check first runs with the fast view read at the
# slow corner, and must fail there on the figures.
VIEW_PINS_DIR = $(BUILD)/view_pins
VIEW_PIN_CORNERS = SS FF
VIEW_PIN_TOLERANCE ?= 5
VIEW_PIN_SDC = constraints/fbc_top.func.sdc
VIEW_PIN_INPUTS = $(TOP_NETLIST) $(BUILD)/fbc_top/final.spef $(FLOW)/view_pins.tcl \
  $(wildcard constraints/fbc_top.*.sdc) constraints/ocv.sdc
view_pin_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MEMORY_LIBS)
slice_view = $(BUILD)/fbc_slice/fbc_slice.$(1).lib

# $(call view_pin_run,MODEL,LIBS,DUMP)
view_pin_run = PINS_MODEL=$(1) PINS_FILE=$(3) PINS_SDC=$(VIEW_PIN_SDC) LIB_FILES="$(2)" \
  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF=$(BUILD)/fbc_top/final.spef SLICE_SPEF=$(BUILD)/fbc_slice/final.spef \
  $(call run_pnr,$(FLOW)/view_pins.tcl,$(3:.txt=.log))

# $(call view_pin_compare,VIEW_DUMP,FLAT_DUMP,SLICE_VIEW,CORNER,REPORT)
view_pin_compare = python3 $(FLOW)/view_pins.py --view $(1) --flat $(2) --liberty $(3) --corner $(4) \
  --tolerance $(VIEW_PIN_TOLERANCE) --report $(5)

$(VIEW_PINS_DIR)/flat_%.txt: $(VIEW_PIN_INPUTS) $(SLICE_NETLIST) $(BUILD)/fbc_slice/final.spef
	@mkdir -p $(@D)
	$(call view_pin_run,flat,$(call view_pin_libs,$*),$@)

$(VIEW_PINS_DIR)/view_%.txt: $(VIEW_PIN_INPUTS) $(call slice_view,%)
	@mkdir -p $(@D)
	$(call view_pin_run,view,$(call view_pin_libs,$*) $(call slice_view,$*),$@)

$(VIEW_PINS_DIR)/fast_view_SS.txt: $(VIEW_PIN_INPUTS) $(call slice_view,FF)
	@mkdir -p $(@D)
	$(call view_pin_run,view,$(call view_pin_libs,SS) $(call slice_view,FF),$@)

.PHONY: slice-view-pins slice-view-pins-fault

slice-view-pins: slice-view-pins-fault \
  $(foreach corner,$(VIEW_PIN_CORNERS),$(VIEW_PINS_DIR)/view_$(corner).txt $(VIEW_PINS_DIR)/flat_$(corner).txt)
	@status=0; $(foreach corner,$(VIEW_PIN_CORNERS),\
	  $(call view_pin_compare,$(VIEW_PINS_DIR)/view_$(corner).txt,$(VIEW_PINS_DIR)/flat_$(corner).txt,\
	    $(call slice_view,$(corner)),$(corner),$(VIEW_PINS_DIR)/$(corner).txt) || status=1;) \
	grep -h '^VIEWPINS ' $(foreach corner,$(VIEW_PIN_CORNERS),$(VIEW_PINS_DIR)/$(corner).txt) \
	  > $(VIEW_PINS_DIR)/summary.txt; \
	exit $$status

slice-view-pins-fault: $(VIEW_PINS_DIR)/fast_view_SS.txt $(VIEW_PINS_DIR)/flat_SS.txt
	@if $(call view_pin_compare,$(VIEW_PINS_DIR)/fast_view_SS.txt,$(VIEW_PINS_DIR)/flat_SS.txt,\
	    $(call slice_view,FF),SS,$(VIEW_PINS_DIR)/fault.txt) > $(VIEW_PINS_DIR)/fault.log 2>&1; then \
	  echo "the fast view passed against the slow flat top"; false; fi
	@grep -q '^VIEWPINS FAIL SS setup: [0-9]* of ' $(VIEW_PINS_DIR)/fault.log \
	  && ! grep -q '^VIEWPINS FAIL .*: no result' $(VIEW_PINS_DIR)/fault.log \
	  || { cat $(VIEW_PINS_DIR)/fault.log; echo "the comparison did not fail on the figures"; false; }
	@grep '^VIEWPINS ' $(VIEW_PINS_DIR)/fault.log
	@echo "the comparison refuses the fast view at the slow corner"
