include = ["signoff/ahlen_gw_1200.limits.toml", "signoff/ahlen_gw_1200_supply.toml"]
design = "design_1200.json"

# -D layout=8_cts judges an earlier stage's database, and -D layout_dir=FOLDER
# another folder's, while working.
[vars]
layout = "final"
layout_dir = "build/layout-1200"

[files]
synth = "build/synth-1200/ahlen_gw.v"
def = "$layout_dir/$layout.def"
gds = "$layout_dir/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ahlen_gw_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahlen_gw_1200_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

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

[[fault]]
name = "pass_through_pin_east"
build = "python3 tests/faults/damage.py move-pin build/layout-1200/5_detail_place.def pt_out_data[0]"
command = "make grade-check-floorplan GRADE_OLD='build/layout-1200/5_detail_place.def build/layout-1200/scan_chains.txt'"
says = "is not in the west half"
needs = ["build/layout-1200/3_scan_replace.def", "build/layout-1200/5_detail_place.def", "build/layout-1200/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage.py slvt build/synth-1200/ahlen_gw.v --share 0.3"
command = "python3 scripts/check_cells.py build/synth-1200/ahlen_gw.v --planned-cells 48000"
says = "FAIL: SLVT is"
needs = ["build/synth-1200/ahlen_gw.v"]

[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/damage.py swap-flops build/layout-1200/scan_chains_tree.txt --chain 3 --place 100"
command = "make grade-scan-shift GRADE_OLD='build/layout-1200/final.def build/layout-1200/scan_chains_tree.txt'"
says = "FAIL: chain 3:"
needs = ["build/layout-1200/final.def", "build/layout-1200/scan_chains_tree.txt"]

[[fault]]
name = "handoff_sdc_units"
build = "python3 tests/faults/damage.py drop-units build/handoff-1200/ahlen_gw_func_ss.sdc"
command = "make grade GRADE_TARGET=build/handoff-1200/sdc_func_ss.rpt GRADE_OLD='build/handoff-1200/ahlen_gw_func_ss.sdc build/handoff-1200/ahlen_gw.v'"
says = "FAIL: no set_units"
needs = ["build/layout-1200/final.odb", "build/handoff-1200/ahlen_gw_func_ss.sdc", "build/handoff-1200/sdc_func_ss.slack", "build/handoff-1200/ahlen_gw.v", "build/handoff-1200/ahlen_gw_ss.spef"]

[[fault]]
name = "clock_gate_lead"
build = "python3 tests/faults/damage.py gate-lead build/checks-1200/clock_tree.rpt --lead 250"
command = "make grade-check-clock-tree GRADE_OLD='build/checks-1200/clock_tree.rpt'"
says = "ahead of the mean, at most 200"
needs = ["build/checks-1200/clock_tree.rpt"]

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[2]", "s_axis_tuser[3]", "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "ingress TUSER bits 7:2 are reserved and ignored, as the interface specification states"
