# SYNTHESIS
export DESIGN_NAME = fbc_slice
LEVEL_PREFIX = slice
export SDC_FILE = constraints/fbc_slice.flow.sdc
export SYNTH_BLACKBOXES =
# The slice's own hierarchy; synthesis stops on a module left out.
LEVEL_RTL_FILES = $(addprefix rtl/,$(addsuffix .sv,\
  fbc_async_fifo fbc_clock_gate fbc_dec_core fbc_dec_fetch fbc_dec_loop \
  fbc_dec_output fbc_dec_receive fbc_decoder fbc_enc_cdc_fifo fbc_enc_coder \
  fbc_enc_input fbc_enc_output fbc_enc_packer fbc_enc_param fbc_enc_reader \
  fbc_encoder fbc_linebuf fbc_mbist fbc_mbist_agent fbc_ram_blockbuf \
  fbc_ram_line fbc_ram_staging fbc_slice fbc_slice_ctrl fbc_sync))
MACRO_LIBS_slow = $(MEMORY_LIBS)
MACRO_LIBS_typical = $(MEMORY_LIBS)
MACRO_LIBS_fast = $(MEMORY_LIBS)
MACRO_GDS =
export LIB_FILES = $(SLOW_LIB_FILES) $(MEMORY_LIBS)
export ADDITIONAL_LEFS = $(MEMORY_LEFS)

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
# SLICE_CLOCK_TRUNK_LAYERS route long nets, clock nets and the clock trees'
# upper levels with rules and on layers of their own (flow/route.tcl); no
# layout uses them (attempts 24c, 24d and 27a). SLICE_MAX_WIRE_LENGTH bounds
# the wires that repair_design leaves unbuffered.
export TIMING_MODEL = coupled
export AREA_PER_PERIOD = 20
export WIDE_LATE_NETS =
export SPACED_NET_LENGTH =
export SPACED_CLOCK_NETS =
export CLOCK_TRUNK_RULE =
export CLOCK_TRUNK_LAYERS = $(SLICE_CLOCK_TRUNK_LAYERS)
export HOLD_TIMING_MODEL = plain
export REPAIR_DONT_USE = BUFx2_ASAP7* INVx1_ASAP7* INVx2_ASAP7*
export MAX_WIRE_LENGTH = $(SLICE_MAX_WIRE_LENGTH)

# FLOORPLAN
# The first synthesis gave 6,983 um2 of cells, 16,102 of them flops. The
# scan swap adds 0.073 um2 a flop (8,157 um2), placement repair about 4%,
# and taps and macros 3,389 um2: 11,872 um2 at 53% is a core of 22,400 um2.
# It keeps the planned aspect of 130:122, on whole sites and rows, inside a
# 1.08 um margin for the pins. The die width is a multiple of 0.432 um so
# that the slice lands on the top's M3 and M5 tracks.
export DIE_AREA = 0 0 156.384 147.15
export CORE_AREA = 1.08 1.08 155.304 146.07

# MACROS
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# PINS
# Groups along the north edge, west to east, in the order of the spine's
# buses: the NoC side toward the AXI ports, the pixels toward the streams.
# The read beats and the writeback pixels take the two ends, above the
# register files that they write.
export PIN_LAYERS = M5 M3
export PIN_GROUPS = rd_beat_* / rd_req_* / hdr_in_* / hdr_out_* / wr_req_* wr_beat_* / \
  clk_noc rst_noc_n / test_mode scan_en scan_in* scan_out* / clk_core rst_core_n / \
  cfg_* bist_* / px_out_* / px_in_*

# GRID
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# No cell sits on an M1 rail farther than this from the rail's last M5
# stripe (um); the memory grid's halo leaves longer rail ends beside the
# memories.
export RAIL_END_REACH = 2.0
GRID_VARS = RAIL_END_REACH

# CLOCK TREE
# The memories' clock pins leave the tree while it is built and are hung on
# it after.
export CTS_MEMORY_MASTERS = fake*
export CTS_EXTRA_ARGS =
export CTS_FOLLOW_CLOCKS =
export CTS_STRUCTURE_TCL =
# Hold repair may use the kit's delay cells, as at the top, since the
# repairs add no BUFx2.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Flat timing reads hold inside a slice 4 to 6 ps worse than the slice
# alone, so the slice repairs hold to 10 ps.
export HOLD_MARGIN = 10
export ROUTED_ECO_TCL =
# The top's make exports its own values to the slice's, so the slice sets
# these empty, or its final stage counts as changed whenever the top level
# calls it directly.
export HOLD_UNBUFFER_SETUP =
export HOLD_UNBUFFER_MARGIN =
export HOLD_UNBUFFER_STEP =
export ROUTED_SETUP_MARGIN =

# SCAN
export SCAN_CHAINS = clk_core:0-33 clk_noc:34-47
export SCAN_MAX_LENGTH = 400
export SCAN_AVOID_END = *stage1*

# PLACEMENT
export PLACE_DENSITY = 0.55
# Empty, because the slice's make also runs under the top's, whose padding
# hook it must not take.
export PRE_GLOBAL_PLACE_TCL =

# REPORTS
export REPORT_CLOCKS = clk_core clk_noc

# EQUIVALENCE
export EQUIV_CLOCKS = clk_core clk_noc
