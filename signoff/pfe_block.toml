# Sign-off settings of the block pfe that both grades share

# SRAMs, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

# scan shift only
[[coverage.exclude]]
module = "pfe_stream_table"
text = ["if (scan_en) begin"]
reason = "the offer move under scan_en is reached only in scan shift. Scan flops are inserted at layout, so no functional run can check it on the netlists, and every bench run fails if scan_en is ever 1"

# fixed fields of the prefetch link
[[allow]]
what = "constant_output"
names = ["pf_data[0]", "pf_data[1]", "pf_data[2]", "pf_data[8]", "pf_data[9]", "pf_data[10]", "pf_data[11]", "pf_data[12]", "pf_data[13]", "pf_data[14]"]
reason = "a prefetch uses the demand-read format with kind 0 in bits 2 to 0, and its id holds the prefetch flag (1) and six zero bits above the tracker index"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mesh_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters through a two-flop synchronizer of its own domain"

# the seven-layer technology of the stack set-up script, with the kit's cells
[platform]
lef = ["build/stack/lef/asap7_tech_1x_201209.lef", "build/stack/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/stack/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/stack/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
