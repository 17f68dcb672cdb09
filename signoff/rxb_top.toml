include = "signoff/rxb_top.limits.toml"
design = "design.json"

# The constraint audit searches the paths from each of the 6,689 inputs
# twice, at about 0.4 s a search on the routed top, and the DRC deck reads
# 492 windows at about 2 CPU minutes each; both take over an hour, so every
# time-out is eight times the command's own.
patience = 8

# the partition's views; -D port_views=FOLDER points at another set
[vars]
port_views = "build/rxb_port"

# the divided clocks leave gates on clk_x, so every edge of theirs is a clk_x edge
related_clocks = [["clk_x", "clk_s", "clk_f"]]

[files]
synth = "build/synth/rxb_top/rxb_top.v"
def = "build/rxb_top/11_finish.def"
gds = "build/rxb_top/rxb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxb_top.func.sdc", "constraints/rxb_top.func.deselected.sdc"]
vars = { PORT_VIEWS = "$port_views" }

[[mode]]
name = "shift"
sdc = ["constraints/rxb_top.shift.sdc", "constraints/rxb_top.shift.deselected.sdc"]
vars = { PORT_VIEWS = "$port_views" }

# macros
[[macro]]
name = "rxb_port"
lef = "$port_views/rxb_port.lef"
gds = "$port_views/rxb_port.gds"
lib = { slow = "$port_views/rxb_port_slow.lib", typical = "$port_views/rxb_port_typical.lib", fast = "$port_views/rxb_port_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# the layout's copy of the header bank's abstract, whose rails start 0.24 um
# from the pin edge; pins, size and function are the kit's
[[macro]]
name = "fakeregfile_128x64"
lef = "build/rxb_top/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["fill_credit*"]
modes = ["func"]
output_ns = [0.0, 1.9]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's registers become scan flops and are stitched onto the clk_x chain behind the last partition after placement, and the clock gates that synthesis infers get test_mode on their test enable then"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_s_n", "rst_f_n"]
to = ["u_port*"]
modes = ["func"]
reason = "the raw clk_s and clk_f resets enter each partition at its pins and are synchronized inside it, in each domain that they reset; the partition's own sign-off judges those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_x_n", "rst_s_n", "rst_f_n"]
modes = ["func"]
reason = "each raw reset pin enters two-register synchronizers of its own domain at the top: u_reset_sync for clk_x, and u_sync_s and u_sync_f of the clock generator"
