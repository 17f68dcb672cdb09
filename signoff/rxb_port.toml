include = "signoff/rxb_port.limits.toml"
design = "designs/rxb_port.json"

[files]
synth = "build/synth/rxb_port/rxb_port.v"
def = "build/rxb_port/9_finish.def"
gds = "build/rxb_port/rxb_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_port.func.sdc", "constraints/rxb_port.func.deselected.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_port.shift.sdc", "constraints/rxb_port.shift.deselected.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become their scan twins after the floorplan and are stitched into one chain per clock after placement; the clock gates that synthesis infers get test_mode on their test enable then"

# interface fields that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["wr_header[48]", "wr_header[49]", "wr_header[50]", "wr_header[51]", "wr_header[52]", "wr_header[53]", "wr_header[54]", "wr_header[55]", "wr_header[56]", "wr_header[57]", "wr_header[58]", "wr_header[59]", "wr_header[60]", "wr_header[61]", "wr_header[62]", "wr_header[63]"]
reason = "the header bank's word is 64 bits wide and the stored header fills bits 47 to 0; the interface holds the rest at 0"

[[allow]]
what = "unread_input"
names = ["fill_header[0]", "fill_header[14]", "fill_header[15]"]
reason = "a fill's kind is ignored and the last tag bit of its two sectors is the sector number, as the interface states"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_s_n", "rst_f_n"]
modes = ["func"]
reason = "the top's raw reset pins of clk_s and clk_f, taken into two-register synchronizers of rxb_reset_sync in each domain that they reset"

# port budgets, derived in the constraints from the top's budgets and wires
[[timing.port]]
name = ["hit_valid", "hit_data*", "hit_mask*", "hit_header*"]
modes = ["func"]
input_ns = [0.0, 0.89]

[[timing.port]]
name = ["hit_ready"]
modes = ["func"]
output_ns = [0.0, 0.89]

[[timing.port]]
name = ["fill_valid", "fill_header*", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 1.94]

[[timing.port]]
name = ["fill_credit"]
modes = ["func"]
output_ns = [0.0, 1.94]

[[timing.port]]
name = ["wr_*", "rd_*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["xb_*", "crd_in*", "rst_x_req", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# loads: the top's port buffer about 10 um below a south pin, and about
# 100 um of wire from a north output to the bank wrapper
[[timing.port]]
name = ["hit_ready", "fill_credit", "scan_out*"]
load_ff = 4

[[timing.port]]
name = ["wr_*", "rd_*"]
load_ff = 20
