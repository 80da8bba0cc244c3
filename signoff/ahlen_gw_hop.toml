include = ["signoff/ahlen_gw.limits.toml", "signoff/ahlen_gw_supply.toml"]
design = "build/hop/design.json"

# -D base=FOLDER judges the change against another copy of the routed base.
[vars]
base = "build/layout"

# The revision's RTL is the patched copy, and its synthesis the netlist that
# the patch was taken from.
[files]
synth = "build/hop/synth/ahlen_gw.v"
def = "build/hop/final.def"
gds = "build/hop/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ahlen_gw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahlen_gw_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes rst_n past the synchronizer to the registers, and the tester holds it still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "external reset, asynchronous to clk; two plain flops synchronize both its assertion and its release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[2]", "s_axis_tuser[3]", "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "ingress TUSER bits 7:2 are reserved and ignored, as the interface specification states"

# Metal-only: the change is wired to spare cells of the routed base.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "the hop limit register is made of the base's spare cells, joined by new wires alone, so that only metal masks change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
