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

<img src="runs/2026-12-22_trial_placed.png" width="480" alt="placed ahlen_gw">

The picture is the placed block of commit 5581f26: the table macros along the
north edge in face-to-face pairs, the delay FIFO macros in the datapath band,
ingress pins on the west edge and egress pins on the east edge.

## Status

The block is **not signed off**. The trial netlist has been taken through
placement and the clock tree; global route still overflows (393 tracks, 377
on M6 over the lookup banks), so detailed routing, GDS and the whole
sign-off run are open. The RTL is not frozen yet. Figures come from the
commit named in each row; the bench rows hold at 019d180 too.

| target (the specification's) | measured | commit, run |
| --- | --- | --- |
| throughput at least 500 Mpps (`bench_mpps`) | 500 | 019d180, bench workload run |
| latency at most 15 cycles (`bench_latency_cycles`) | 14 | 019d180, bench workload run |
| bench, coverage, mutants | all 11 runs pass; lines 100%, branches 267 of 268; mutants 28 of 30 and 20 of 20 | e4300e7, `make bench` |
| placed WNS at SS, functional mode, no worse than -50 ps | +120.4 ps, TNS 0 (ideal clocks) | 5581f26, runs/2026-12-22_trial_netlist.rst |
| handshake ports at the ECO budgets, 100 ps of slack | 201.5 ps worst (`s_axis_tvalid`), after placement | 13e2fe1, runs/2026-12-22_handshake_margin.rst |
| hold into the macros at FF after the clock tree | 16.5 ps worst (256x128 control pins), no miss | 13e2fe1, runs/2026-12-22_clock_tree_global_route.rst |
| outline 2:1 at 52% utilization | core 328.00 x 163.89 um, 52.04% | 5581f26, runs/2026-12-22_trial_netlist.rst |
| about 48,000 placed standard cells, NUM_CLASSES 3 to 5 | 39,012 at NUM_CLASSES = 4; the row does not fit at 5 | 5581f26, runs/2026-12-22_num_classes_5.rst |
| SLVT at most 25% of cells | 0.3% (synthesized netlist) | 5581f26, `make check-cells` |
| scan: 16 chains balanced within one flop | 16 chains of 756 and 757 flops | 5581f26, `make check-floorplan` |
| equivalence, rtl match, structure, crossings, gate-level bench | pass on the database after the clock tree | 13e2fe1, `signoff run -D layout=8_cts --only ...` |
| constraints (early sign-off on the placed DEF) | lock, sdc, constrained, exceptions, taps pass | 13e2fe1, `make early` |
| global route with no overflow | 393 tracks of overflow (open) | e4300e7, runs/2026-12-22_clock_tree_global_route.rst |
| setup and hold after routing, IR drop at most 3%, DRC, LVS | not run yet | |

Open items stand in `signoff/pending`. The locked limits give a planned size
of 96,000 cells, twice the requirements' 48,000; the own cell check holds the
synthesized netlist to 1.5 x 48,000, and the item is listed there.

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it
needs). It runs the model's tests, the bench with coverage and mutants under
sign-off, the four-state run, synthesis, the flow through global placement
with its checks, equivalence of the placed netlist to the RTL, and the early
sign-off run on the placed DEF. It takes about 10 minutes on four threads.

Other targets: `make place` (through placement repair), `make cts`, `make route`
(stops at global route for now), `make picture`, `make congestion`,
`make eco-ports`, `make scan-shift`, `make check-cells`, `make handoff`,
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
