include = ["signoff/ahlen_gw.limits.toml", "signoff/ahlen_gw_supply.toml"]
design = "design.json"

# -D layout=8_cts judges an earlier stage's database while working.
[vars]
layout = "final"

[files]
synth = "build/synth/ahlen_gw.v"
def = "build/layout/$layout.def"
gds = "build/layout/final.gds"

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

[[fault]]
name = "pass_through_pin_east"
build = "python3 tests/faults/damage.py move-pin build/layout/5_detail_place.def pt_out_data[0]"
command = "make check-floorplan -o build/layout/5_detail_place.def -o build/layout/scan_chains.txt"
says = "is not in the west half"
needs = ["build/layout/3_scan_replace.def", "build/layout/5_detail_place.def", "build/layout/scan_chains.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage.py slvt build/synth/ahlen_gw.v --share 0.3"
command = "python3 scripts/check_cells.py build/synth/ahlen_gw.v --planned-cells 48000"
says = "FAIL: SLVT is"
needs = ["build/synth/ahlen_gw.v"]

[[fault]]
name = "handshake_slack"
build = "make build/timing/eco_ports.rpt -o build/layout/7_repair.def && python3 tests/faults/damage.py slack build/timing/eco_ports.rpt s_axis_tvalid"
command = "make eco-ports -o build/layout/7_repair.def"
says = "FAIL: s_axis_tvalid: 60.0 ps, needs 100"
needs = ["build/layout/7_repair.def"]

[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/damage.py swap-flops build/layout/scan_chains_tree.txt --chain 3 --place 100"
command = "make scan-shift -o build/layout/final.def -o build/layout/scan_chains_tree.txt"
says = "FAIL: chain 3:"
needs = ["build/layout/final.def", "build/layout/scan_chains_tree.txt"]

[[fault]]
name = "handoff_sdc_port"
build = "python3 tests/faults/damage.py drop-port build/handoff/ahlen_gw_func_ss.sdc pt_out_valid"
command = "make build/handoff/sdc_func_ss.rpt -o build/handoff/ahlen_gw_func_ss.sdc -o build/handoff/ahlen_gw.v"
says = "FAIL: pt_out_valid: output port missing set_output_delay"
needs = ["build/layout/final.odb", "build/handoff/ahlen_gw_func_ss.sdc", "build/handoff/sdc_func_ss.slack", "build/handoff/ahlen_gw.v", "build/handoff/ahlen_gw_ss.spef"]

[[fault]]
patch = "tests/faults/egress_valid_reset.patch"
command = "make xcheck"
says = "m_axis_tvalid is unknown"

[[fault]]
name = "expected_stream"
build = "python3 tests/faults/damage.py flip tests/cases/onebeat.exp.hex"
command = "python3 -m pytest -q tests/test_model.py"
says = "FAILED tests/test_model.py::test_committed_cases_match_model"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[2]", "s_axis_tuser[3]", "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "ingress TUSER bits 7:2 are reserved and ignored, as the interface specification states"
