# SYNTHESIS
# The slices are black boxes, timed by the routed slice's views, one a
# corner, and laid from its abstract and GDS.
export DESIGN_NAME = fbc_top
LEVEL_PREFIX = top
export SDC_FILE = constraints/fbc_top.flow.sdc
export SYNTH_BLACKBOXES = fbc_slice
LOWER_LEVEL = fbc_slice
SLICE_DIR = $(BUILD)/fbc_slice
MACRO_LIBS_slow = $(SLICE_DIR)/fbc_slice.SS.lib
MACRO_LIBS_typical = $(SLICE_DIR)/fbc_slice.TT.lib
MACRO_LIBS_fast = $(SLICE_DIR)/fbc_slice.FF.lib
MACRO_GDS = $(SLICE_DIR)/final.gds
export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIBS_slow)
export ADDITIONAL_LEFS = $(SLICE_DIR)/fbc_slice.lef
export SET_RC_TCL = flow/top_rc.tcl

# FLOORPLAN
# Four slices of 156.384 um and three 10.8 um channels, with 10 um at the
# west and east edges, make 677.97 um. Two rows of 147.15 um, the 68.05 um
# spine and 5 um at the north and south edges make 372.6 um (1.82:1). The
# spine is 15 rows higher than the planned 64 um, because about 2,200 wires
# cross its west half, against 1,350 planned, and its horizontal tracks
# overflowed there.
export DIE_AREA = 0 0 677.97 372.6
export CORE_AREA = 1.08 1.08 676.89 371.52

# MACROS
export SLICE_CHANNEL = 10.8
export SPINE_HEIGHT = 68.05
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
MACRO_VARS = SLICE_CHANNEL SPINE_HEIGHT

# PINS
# Buses face the spine on the west and east edges, and the through bus
# crosses on M7 from south to north. PIN_GROUPS is not used at this level.
export PIN_LAYERS = M4 M6
export PIN_VERTICAL_LAYERS = M7
PIN_VARS = PIN_VERTICAL_LAYERS SLICE_CHANNEL SPINE_HEIGHT

# GRID
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export BUMP_PITCH = 50
export EDGE_STRAP_PITCH = 2.7

# CLOCK TREE
# The top has no memories. Each slice's clock pins stay on the tree, which
# reads their insertion delay from the slice's views. A trunk along the spine
# with a tap for each slice column (CTS_STRUCTURE_TCL = $(FLOW)/top_clock.tcl)
# cleared the slice-interface hold buffers at the clock tree, but left as
# many hold buffers at global route as the stock tree, because the ports and
# the top's own scan paths take most of them (run 16).
export CTS_MEMORY_MASTERS =
export CTS_EXTRA_ARGS =
export CTS_FOLLOW_CLOCKS = clk_cfg:clk_core
export CTS_STRUCTURE_TCL =
# Flat timing of run 13 read the top's own paths 5 to 7 ps better than the
# top alone and put no path across a slice's edge among the worst, so the top
# keeps the slice's 10 ps and needs no more.
export HOLD_MARGIN = 10
# The routed stage takes out hold buffers in front of endpoints within 20 ps
# of missing setup, while they keep 15 ps of hold at FF, counting 20 ps a
# buffer (a BUFx2 and its wire take 12 to 15 ps at FF).
export ROUTED_ECO_TCL = $(FLOW)/hold_unbuffer.tcl
export HOLD_UNBUFFER_SETUP = 20
export HOLD_UNBUFFER_MARGIN = 15
export HOLD_UNBUFFER_STEP = 20
GRID_VARS = BUMP_PITCH EDGE_STRAP_PITCH

# SCAN
# The top's own chains, 384 to 437, at most 400 flops each. Those of the
# slices pass through.
export SCAN_CHAINS = clk_core:384-400 clk_noc:401-428 clk_cfg:429-430 clk_vdec:431-437
export SCAN_MAX_LENGTH = 400
export SCAN_AVOID_END = *stage1*

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW)/top_placement.tcl

# REPORTS
# The picture shows the spine, at about 0.2 um a pixel, because the viewer
# leaves out cells smaller than a pixel.
export REPORT_CLOCKS = clk_core clk_noc clk_cfg clk_vdec
export PICTURE_AREA = 0 145 677.97 228
export PICTURE_WIDTH = 3600

# EQUIVALENCE
export EQUIV_CLOCKS = clk_core clk_cfg clk_noc clk_vdec
