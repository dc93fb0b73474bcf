include = "signoff/fbc_top.limits.toml"
design = "designs/fbc_top.json"
# The top simulates all eight slices as RTL, so its tools get three times their time-outs.
patience = 3

# The make's BUILD, given by -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/fbc_top/1_synth.v"
def = "$build/fbc_top/final.def"
gds = "$build/fbc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fbc_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# SLICES AND MEMORIES
[[macro]]
name = "fbc_slice"
lef = "$build/fbc_slice/fbc_slice.lef"
gds = "$build/fbc_slice/final.gds"
lib = { slow = "$build/fbc_slice/fbc_slice.SS.lib", typical = "$build/fbc_slice/fbc_slice.TT.lib", fast = "$build/fbc_slice/fbc_slice.FF.lib" }
model = ["rtl/fbc_slice.sv"]

# The kit's register-file models have the wrong ports, so all three macros use the project's models.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops after the floorplan and stitches chains 384 to 437 after global placement"

# FIXED PORTS
[[allow]]
what = "constant_output"
names = [
  "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_awlen", "m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize",
  "m_axi_awburst", "m_axi_arburst", "m_axi_awlock", "m_axi_arlock", "m_axi_awcache",
  "m_axi_arcache", "m_axi_awprot", "m_axi_arprot", "m_axi_awqos", "m_axi_arqos",
  "m_axi_wlast",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
]
reason = "fixed by the interface: one ID a direction, INCR bursts of one write beat or at most eight read beats, 32-byte aligned addresses, and zero lock, cache, protection and QoS. The register slave's OKAY responses come from registers that the synthesis keeps, so they are no constant outputs in the netlist"

[[allow]]
what = "unread_input"
names = [
  "m_axi_bid", "m_axi_rid", "m_axi_bresp[0]", "m_axi_rresp[0]", "s_axil_awaddr[0]",
  "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot",
]
reason = "IDs are fixed a direction and answered in order, bit 1 of a response alone tells an error, the register slave ignores address bits 1:0, and it takes no protection"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_noc_n", "rst_vdec_n"]
modes = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through the two-stage synchronizers of the link control"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_noc_n", "rst_vdec_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester's resets reach the logic directly and stay high while shifting"

# CLK_CORE AND CLK_NOC CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray*", "*.rd_gray*"]
gated_by = ["u_link.core_link_up", "u_link.noc_up"]
reason = "Gray pointers of the encode and decode frame command FIFOs, whose synchronizers clear while their half of the link is down"

[[crossing]]
scheme = "synchroniser"
from = ["*enc_done_gray*", "*bus_error_gray*"]
gated_by = ["u_link.core_link_up"]
reason = "Gray counts of encode frames completed and bus errors seen on clk_noc, whose synchronizers clear while the clk_core half is down"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.ready_noc*", "u_link.u_core_rst.stage2*"]
reason = "ready flags of the link handshake, each a level taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "frame command words, read only where the synchronized Gray write pointer shows them written"

# CONSTANT SLICE OUTPUTS
[[crossing]]
scheme = "static"
from = [
  "u_slice*.hdr_out_data[7]", "u_slice*.hdr_out_data[12]", "u_slice*.hdr_out_data[13]", "u_slice*.hdr_out_data[14]", "u_slice*.hdr_out_data[15]",
  "u_slice*.hdr_out_data[23]", "u_slice*.hdr_out_data[28]", "u_slice*.hdr_out_data[29]", "u_slice*.hdr_out_data[30]", "u_slice*.hdr_out_data[31]",
  "u_slice*.hdr_out_data[39]", "u_slice*.hdr_out_data[44]", "u_slice*.hdr_out_data[45]", "u_slice*.hdr_out_data[46]", "u_slice*.hdr_out_data[47]",
  "u_slice*.hdr_out_data[55]", "u_slice*.hdr_out_data[60]", "u_slice*.hdr_out_data[61]", "u_slice*.hdr_out_data[62]", "u_slice*.hdr_out_data[63]",
]
reason = "bit 7 of each channel's length and the zero field 15:12 of each encoded header entry, tied low inside the slice"

# POWER
# VDD and VSS bumps are M9 pads on a 50 um checkerboard centred on the outline, 13 columns by 7 rows,
# each 16 um long and 4 um wide on the nearest M9 strap of its net: a bump at column i and row j,
# at (38.985 + 50 i, 36.3 + 50 j) um, is VDD where i + j is even. The sources are the pads' middles,
# 3 um west of the column for VDD and 3 um east for VSS, as the grid stage places them and
# flow/bumps.tcl lists them. They are the only sources of the grid.
[power]
sources.VDD = [
  ["M9", 35.985, 36.3], ["M9", 135.985, 36.3], ["M9", 235.985, 36.3], ["M9", 335.985, 36.3],
  ["M9", 435.985, 36.3], ["M9", 535.985, 36.3], ["M9", 635.985, 36.3], ["M9", 85.985, 86.3],
  ["M9", 185.985, 86.3], ["M9", 285.985, 86.3], ["M9", 385.985, 86.3], ["M9", 485.985, 86.3],
  ["M9", 585.985, 86.3], ["M9", 35.985, 136.3], ["M9", 135.985, 136.3], ["M9", 235.985, 136.3],
  ["M9", 335.985, 136.3], ["M9", 435.985, 136.3], ["M9", 535.985, 136.3], ["M9", 635.985, 136.3],
  ["M9", 85.985, 186.3], ["M9", 185.985, 186.3], ["M9", 285.985, 186.3], ["M9", 385.985, 186.3],
  ["M9", 485.985, 186.3], ["M9", 585.985, 186.3], ["M9", 35.985, 236.3], ["M9", 135.985, 236.3],
  ["M9", 235.985, 236.3], ["M9", 335.985, 236.3], ["M9", 435.985, 236.3], ["M9", 535.985, 236.3],
  ["M9", 635.985, 236.3], ["M9", 85.985, 286.3], ["M9", 185.985, 286.3], ["M9", 285.985, 286.3],
  ["M9", 385.985, 286.3], ["M9", 485.985, 286.3], ["M9", 585.985, 286.3], ["M9", 35.985, 336.3],
  ["M9", 135.985, 336.3], ["M9", 235.985, 336.3], ["M9", 335.985, 336.3], ["M9", 435.985, 336.3],
  ["M9", 535.985, 336.3], ["M9", 635.985, 336.3],
]
sources.VSS = [
  ["M9", 91.985, 36.3], ["M9", 191.985, 36.3], ["M9", 291.985, 36.3], ["M9", 391.985, 36.3],
  ["M9", 491.985, 36.3], ["M9", 591.985, 36.3], ["M9", 41.985, 86.3], ["M9", 141.985, 86.3],
  ["M9", 241.985, 86.3], ["M9", 341.985, 86.3], ["M9", 441.985, 86.3], ["M9", 541.985, 86.3],
  ["M9", 641.985, 86.3], ["M9", 91.985, 136.3], ["M9", 191.985, 136.3], ["M9", 291.985, 136.3],
  ["M9", 391.985, 136.3], ["M9", 491.985, 136.3], ["M9", 591.985, 136.3], ["M9", 41.985, 186.3],
  ["M9", 141.985, 186.3], ["M9", 241.985, 186.3], ["M9", 341.985, 186.3], ["M9", 441.985, 186.3],
  ["M9", 541.985, 186.3], ["M9", 641.985, 186.3], ["M9", 91.985, 236.3], ["M9", 191.985, 236.3],
  ["M9", 291.985, 236.3], ["M9", 391.985, 236.3], ["M9", 491.985, 236.3], ["M9", 591.985, 236.3],
  ["M9", 41.985, 286.3], ["M9", 141.985, 286.3], ["M9", 241.985, 286.3], ["M9", 341.985, 286.3],
  ["M9", 441.985, 286.3], ["M9", 541.985, 286.3], ["M9", 641.985, 286.3], ["M9", 91.985, 336.3],
  ["M9", 191.985, 336.3], ["M9", 291.985, 336.3], ["M9", 391.985, 336.3], ["M9", 491.985, 336.3],
  ["M9", 591.985, 336.3],
]
