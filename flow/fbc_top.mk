# SYNTHESIS
# The slices are black boxes, timed by the routed slice's views, one a
# corner, and laid from its abstract and GDS.
export DESIGN_NAME = fbc_top
LEVEL_PREFIX = top
export SDC_FILE = constraints/fbc_top.flow.sdc
export SYNTH_BLACKBOXES = fbc_slice
# The top uses no full adder: the timing-model writer leaves out FAx1's arc
# from CON to SN, one output to another, and so the model of run 21 read
# m_axi_rvalid 5.2 ps better than flat timing, on a path through that arc.
DONT_USE_CELLS += FAx1_ASAP7*
LOWER_LEVEL = fbc_slice
SLICE_DIR = $(BUILD)/fbc_slice
MACRO_LIBS_slow = $(SLICE_DIR)/fbc_slice.SS.lib
MACRO_LIBS_typical = $(SLICE_DIR)/fbc_slice.TT.lib
MACRO_LIBS_fast = $(SLICE_DIR)/fbc_slice.FF.lib
MACRO_GDS = $(SLICE_DIR)/final.gds
export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIBS_slow)
export ADDITIONAL_LEFS = $(SLICE_DIR)/fbc_slice.lef
export SET_RC_TCL = flow/top_rc.tcl
# Its content counts for every stage.
LEVEL_INPUTS = $(SET_RC_TCL) $(EXTRACTION_RULES_TCL) $(NOISE_CURES_TCL)

# TIMING MODEL AND SPACING
# Setup repair in every step times paths with the layout tool's crosstalk
# model (tools/timing_model.tcl) and may spend 20% of area for 1% of the
# period, and the repairs add no x1 or x2 buffer or inverter. The model's
# push grows with each net's wire, so the long nets of the slice-interface
# buses and the port paths need stronger, shorter stages. Hold is repaired
# as sign-off reads it (HOLD_TIMING_MODEL), since hold repair by the model
# took 8,700 more cells in the slice and 24,000 to 33,000 at the top
# (runs/crosstalk.rst, attempts 24a and 24d). Run 27b gave these settings.
# SPACED_NET_LENGTH, SPACED_CLOCK_NETS, CLOCK_TRUNK_RULE and
# TOP_CLOCK_TRUNK_LAYERS route long nets, clock nets and the clock trees'
# upper levels with rules and on layers of their own (flow/route.tcl); no
# layout uses them (attempts 24c, 24d and 27a). TOP_MAX_WIRE_LENGTH bounds
# the wires that repair_design leaves unbuffered.
export TIMING_MODEL = coupled
export AREA_PER_PERIOD = 20
export WIDE_LATE_NETS =
export SPACED_NET_LENGTH =
export SPACED_CLOCK_NETS =
export CLOCK_TRUNK_RULE =
export CLOCK_TRUNK_LAYERS = $(TOP_CLOCK_TRUNK_LAYERS)
export HOLD_TIMING_MODEL = plain
export REPAIR_DONT_USE = BUFx2_ASAP7* INVx1_ASAP7* INVx2_ASAP7*
export MAX_WIRE_LENGTH = $(TOP_MAX_WIRE_LENGTH)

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
# The top has no memories. Each clock's slice pins get a tree of their own
# from the port, apart from the top's registers, and the earlier of the two
# is delayed at its root until the slices' registers and the top's own
# arrive at the same mean at the slow corner (flow/top_clock.tcl). The
# slices' own means behind their clock pins, from the slice's timing on its
# extracted layout (make slice-means, run 35a): clk_core 277.6 ps over its
# flops less 16.0 ps at the first buffer behind its clock port, clk_noc
# 252.0 less 27.4, at SS.
# The top's scan chains are then stitched along the leaves of the trees
# (flow/scan_leaf_order.tcl).
export CTS_MEMORY_MASTERS =
export CTS_EXTRA_ARGS =
export CTS_FOLLOW_CLOCKS = clk_cfg:clk_core
export CTS_STRUCTURE_TCL = $(FLOW)/top_clock.tcl
CTS_STRUCTURE_INPUTS = $(FLOW)/scan_leaf_order.tcl
export SLICE_CLOCK_MEANS = clk_core:262 clk_noc:225
CTS_STRUCTURE_VARS = SLICE_CLOCK_MEANS SCAN_CHAINS SCAN_AVOID_END
# Hold repair may use the kit's delay cells, which the platform's list of
# cells to avoid leaves out with the other xp cells. In run 21, 23,785 of the
# 28,488 hold buffers were BUFx2 and BUFx4, which give 13 to 15 ps at FF;
# HB4xp67 gives 34 ps for 1.4 times a BUFx2's area.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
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
# The repair on extracted wires aims 15 ps of setup above the flow's own
# constraints: sign-off read run 22b 11.5 ps worse than the flow's final
# report (+16.2 against +27.7 ps), and flat timing read run 22d's clk_noc
# outputs at -15.6 ps where the flow kept at least +8.5 ps.
export ROUTED_SETUP_MARGIN = 15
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
