include = "signoff/fbc_slice.limits.toml"
design = "designs/fbc_slice.json"

# The make's BUILD, given by -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/fbc_slice/1_synth.v"
def = "$build/fbc_slice/final.def"
gds = "$build/fbc_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_slice.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fbc_slice.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_slice.shift.sdc"]

# PORT BUDGETS
# Every slice port is a flop beside its pin, so the top takes 60% of the period on both sides.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MEMORIES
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
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# HEADER BITS
[[allow]]
what = "constant_output"
names = [
  "hdr_out_data[7]", "hdr_out_data[12]", "hdr_out_data[13]", "hdr_out_data[14]", "hdr_out_data[15]",
  "hdr_out_data[23]", "hdr_out_data[28]", "hdr_out_data[29]", "hdr_out_data[30]", "hdr_out_data[31]",
  "hdr_out_data[39]", "hdr_out_data[44]", "hdr_out_data[45]", "hdr_out_data[46]", "hdr_out_data[47]",
  "hdr_out_data[55]", "hdr_out_data[60]", "hdr_out_data[61]", "hdr_out_data[62]", "hdr_out_data[63]",
]
reason = "bit 7 of each channel's length and the zero field 15:12 of an encoded header entry, which the format keeps at zero"

[[allow]]
what = "unread_input"
names = [
  "hdr_in_data[44]", "hdr_in_data[45]", "hdr_in_data[46]", "hdr_in_data[47]",
  "hdr_in_data[60]", "hdr_in_data[61]", "hdr_in_data[62]", "hdr_in_data[63]",
]
reason = "the zero fields of channels 2 and 3 of a decode header entry, which no decoder reads (those of channels 0 and 1 carry slot address bits in a frame marker)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray*", "*.rd_gray*"]
reason = "Gray pointers of the encoder's beat and header FIFOs and of the decoder's block information FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["*written_gray*", "*finished_gray*"]
reason = "Gray counts of staging words written on clk_noc and of staging slots finished on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_sel_q*", "u_mbist.strobe_q*", "u_mbist.u_agent.ack*"]
reason = "BIST select and write strobe toward the clk_noc agent, and the agent's acknowledge back. The strobe toggles once for each staging write, with address and data held, and toggles again only after the acknowledge has toggled back. Select and strobe share one synchronizer, which is safe because the select rises before the first strobe and falls only after the last acknowledge has returned, so the two never change together"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "words of the decoder's block information FIFO, read only where the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["*.g_entry*.entry_data*"]
reason = "words of the encoder's beat and header FIFOs. The top pulls a word with a credit only after the slice has announced it from the synchronized Gray write pointer, so the read select follows that credit, two or more edges after the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.addr_q*", "u_mbist.bist_value"]
reason = "BIST address and data for the staging write port, held from the strobe until the acknowledge has crossed back, and written only under the agent's write enable, which follows the synchronized strobe"
