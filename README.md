# Ahlen-GW gateway slice

`ahlen_gw` is one slice of a data-center border switch's VXLAN-to-SRv6
gateway, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). It takes packets
from one 400GbE port on a 512-bit AXI4-Stream, removes the VXLAN outer headers
and the inner Ethernet header, looks the inner destination up in its own
VRF-scoped prefix tables and sends the packet on as IPv6 with a segment
routing header. Misses and other packets leave unchanged and flagged, always
in arrival order. It also carries a 513-bit pass-through bus from the ingress
pipeline to the traffic manager. The block holds 22 SRAM macros and is
implemented flat.

<img src="runs/2026-12-22_first_full_pass_routed.png" width="480" alt="routed ahlen_gw">

The picture is the routed block of commit fddf28f: the table macros along the
north edge in face-to-face pairs, the delay FIFO macros in the datapath band,
ingress pins on the west edge, egress pins on the east edge and the
pass-through bus from north to south.

## Status

The block is **not signed off**. The first whole sign-off run, on the routed
GDS of commit fddf28f in both modes at SS, TT and FF, ended SIGNOFF FAIL:
27 checks passed, and `ir` (static drop 21.4% at the table macros, limit 3%)
and `electrical` (12 slew misses at SS, one input port without a buffer)
failed (runs/2026-12-22_signoff_first.rst). Both are open, each with a row
in `signoff/pending`; the next layout gives the macros straps of their own
and repairs the routed database in a scripted ECO stage.

**RTL freeze**: the RTL is frozen at commit 447bc85 (doc/plan.rst, "RTL freeze
and outline"). An RTL change now needs a reason from a report, a review or a
failing test. Outline: die 330.357 x 166.259 um (die_area_um2 54,925), core
328.158 x 163.890 um (53,782 um2), 52.07% starting utilization.

Figures come from the commit and run named in each row.

| target (the specification's) | measured | commit, run |
| --- | --- | --- |
| throughput at least 500 Mpps (`bench_mpps`) | 500 | fddf28f, whole sign-off run |
| latency at most 15 cycles (`bench_latency_cycles`) | 14 | fddf28f, whole sign-off run |
| bench, coverage (90%), mutants | all runs pass; coverage and mutants pass; lines 100%, branches 267 of 268 and mutants 28 of 30, 20 of 20 at e4300e7 | fddf28f, whole sign-off run |
| gate-level bench on the synthesized and final netlists | pass | fddf28f, whole sign-off run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +74.8 ps, hold +6.1 ps | fddf28f, whole sign-off run |
| routed WNS at SS (flow's timer) | +48.4 ps, TNS 0; hold +20.4 SS, +6.6 FF | fddf28f, runs/2026-12-22_first_full_pass.rst |
| global route with no overflow | 0 (393 before the macro flip) | fddf28f, runs/2026-12-22_first_full_pass.rst |
| routing, DRC, LVS by tracing | pass; router and route check 0 violations | fddf28f, whole sign-off run |
| static IR drop at most 3% | 21.4% VDD, 20.9% VSS at the table macros (open) | fddf28f, runs/2026-12-22_signoff_first.rst |
| slew, capacitance, port buffers | 12 slew misses at SS, s_axis_tvalid unbuffered (open) | fddf28f, runs/2026-12-22_signoff_first.rst |
| power on the workload | 158.08 mW | fddf28f, whole sign-off run |
| handshake ports at the ECO budgets, 100 ps of slack | 143.1 ps worst (`pt_in_valid`), routed and extracted | 1ce5e58, `make eco-ports-routed` |
| hold into the macros at FF after the clock tree | 13.6 ps worst (256x128 control pins), no miss; macro clocks 32 to 38 ps early | fddf28f, runs/2026-12-22_first_full_pass.rst |
| outline 2:1 at 52% utilization | core 328.158 x 163.890 um, 52.07% | fddf28f, `make check-floorplan` |
| about 48,000 placed standard cells, NUM_CLASSES 3 to 5 | 48,320 routed at NUM_CLASSES = 4 (34,214 synthesized); the row does not fit at 5 | fddf28f, `make check-cells`; runs/2026-12-22_num_classes_5.rst |
| SLVT at most 25% of cells | 0.1% (routed netlist) | fddf28f, `make check-cells` |
| scan: 16 chains balanced within one flop, shift | 16 chains of 757 and 758 flops; shift passes on the routed netlist | fddf28f, `make check-floorplan`, `make scan-shift` |
| hand-off views | LEF, pin list, netlist, SDC, Liberty and SPEF for SS/TT/FF, GDS; the hand-off check passes | fddf28f, `make handoff` |
| planted faults of the own checks | 6 of 6 caught | fddf28f, whole sign-off run |

Open items stand in `signoff/pending`. The locked limits give the planned
size of 48,000 cells, and both sign-off's size check and the own cell check
hold the synthesized netlist to 1.5 times that (72,000). The die area is held
by a goal to the frozen outline, 54,900 to 54,930 um2.

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it
needs). It runs the model's tests, the bench with coverage and mutants under
sign-off, the four-state run, synthesis, the flow through global placement
with its checks, equivalence of the placed netlist to the RTL, and the early
sign-off run on the placed DEF. It takes about 10 minutes on four threads.

Other targets: `make place` (through placement repair), `make cts`, `make route`
(to the routed database), `make gds`, `make pictures`, `make picture`,
`make congestion`, `make eco-ports`, `make eco-ports-routed`, `make scan-shift`, `make check-cells`, `make handoff`,
`make supply-sources`.
Stages rerun when the content of their inputs changes. Build results go to
`build/`.

The project needs the machine's `signoff` command (the project's sign-off,
whose checks the project never repeats), the open tools OpenROAD, Yosys,
Verilator and KLayout, and the team's synthesis, place-and-route, simulation
and equivalence tools. Those four are named only in `tools/`, whose
`README.rst` gives their versions and which step each one runs.

## Contents

| folder | what it holds |
| --- | --- |
| `doc/` | the interface specification, the design plan with its floorplan and derived sizes, the design review table |
| `rtl/` | one module per file |
| `model/`, `tests/` | the Python reference model, the case generator and the generated cases |
| `tb/` | the top-level testbench, the four-state and scan-shift benches, the SRAM models |
| `constraints/` | SDC by mode; the functional one also holds the ECO's and the flow's budget sets |
| `flow/` | one Tcl script per layout stage and `stages.mk` |
| `scripts/` | own checks (floorplan, cells, scan shift, four-state run, port slack) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | run records with their pictures |
| `tools/` | everything that names the team's four tools |
