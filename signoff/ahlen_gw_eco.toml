include = ["signoff/ahlen_gw.limits.toml", "signoff/ahlen_gw_supply.toml"]
design = "design.json"

# -D base=FOLDER judges the ECO against another copy of the routed base.
[vars]
base = "build/layout"

# The RTL and its synthesis are the base's. The ECO's netlist is the one
# that sign-off writes from its DEF.
[files]
synth = "build/synth/ahlen_gw.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ahlen_gw_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahlen_gw_eco_shift.sdc"]

# The pt_out pins move, so pins and pin order are held by the own pin check
# (make eco-check) instead.
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline"]
reason = "the ECO moves the pt_out pins and mends timing with buffers and resizes on the routed base, whose clock tree, registers, macros and cell places stay"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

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

# At most 3% of the routed base's 45,129 standard cells (taps, fill and
# macros aside) are added, resized or moved, and none is removed. The count
# is the base's and must follow it when the base is rebuilt.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / 45129"
max = 0.03

[[goal]]
figure = "cells_removed"
max = 0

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

[[fault]]
name = "eco_pass_through_pins_west"
build = "cp build/layout/final.def build/eco/final.def"
command = "make eco-check -o build/layout/final.def -o build/eco/final.def"
says = "is not in the east half of the south edge"
needs = ["build/layout/final.def", "build/eco/final.def"]

[[fault]]
name = "eco_stream_pin_moved"
build = "python3 tests/faults/damage.py move-pin build/eco/final.def s_axis_tvalid"
command = "make eco-check -o build/layout/final.def -o build/eco/final.def"
says = "s_axis_tvalid moved from"
needs = ["build/layout/final.def", "build/eco/final.def"]
