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

<img src="runs/2026-12-23_port_buffers_scan_order_routed.png" width="480" alt="routed ahlen_gw">

The picture is the routed block of commit fb6946f: the table macros along the
north edge in face-to-face pairs, the delay FIFO macros in the datapath band,
ingress pins on the west edge, egress pins on the east edge and the
pass-through bus from north to south.

## Status

Both revisions are **signed off** on the layouts of fb6946f: the whole run
`signoff run signoff/ahlen_gw.toml` with the configuration of e43f3b0 ended
SIGNOFF PASS (30 passed, its record check comparing all 18 figures with
`runs/signoff.csv`), and the whole ECO run ended SIGNOFF PASS (30 passed).
`make signoff` on a clean clone of commit b1db745 passed every step, and
both runs in it ended SIGNOFF PASS (runs/2026-12-23_release_1_2.rst): **release
1.2 is commit b1db745**. Nothing is open but the `lock_macro_power` row of
`signoff/pending`, which fails no check (below).

Two revisions are delivered: the base and the I/O ECO (moved `pt_out` pins,
500 ps ingress and 550 ps egress budgets), which is a script on the routed
base (`make eco`, doc/integration.rst).

The whole sign-off run on the layout of commit fb6946f passed every check
but one of the six planted faults of the own checks, whose fault still
damaged the chain list of the stitching while the scan check now reads the
one that the clock tree stage writes. c08f0d1 plants it in that list, and
`signoff run --only faults` then caught all six on the same layout, and a
second whole run ended SIGNOFF PASS
(runs/2026-12-23_port_buffers_scan_order.rst). Static IR drop, the last
miss of af94f46 (3.84% on VSS at the `pt_in` port buffers packed into the
top of one channel), now passes: 2.65% on VDD and 2.78% on VSS, at macros,
and 2.31% at the standard cells, since each of those buffers stands beside
the registers that it drives. Ordering the scan chains by clock leaf once
the tree is built took the hold buffers from 9,983 to 3,741. The
`lock_macro_power` row in `signoff/pending` records that the locked macro
power (the limits' 3.0 and 1.5 mW on top of the macros' Liberty power)
differs from the requirements, which take 3 and 1.5 mW per macro in all;
no check fails under it.

**RTL freeze**: the RTL is frozen at commit 447bc85 (doc/plan.rst, "RTL freeze
and outline"). The floorplan takes the frozen die (330.357 x 166.259 um,
die_area_um2 54,925, held by the specification's goal) and core (328.158 x
163.890 um, 53,782 um2) as given.

Figures come from the commit and run named in each row. "Sign-off run" is the
whole run `signoff run signoff/ahlen_gw.toml --record` on the layout of
fb6946f (runs/2026-12-23_port_buffers_scan_order.rst), which wrote the base's
row of `runs/signoff.csv`.

| target (the specification's) | base | commit, run |
| --- | --- | --- |
| throughput at least 500 Mpps (`bench_mpps`) | 500 | fb6946f, sign-off run |
| latency at most 15 cycles (`bench_latency_cycles`) | 14 | fb6946f, sign-off run |
| bench, coverage, mutants, gate-level bench | pass | fb6946f, sign-off run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +92.2 ps, hold +11.2 ps | fb6946f, sign-off run |
| slew, capacitance, fanout, port buffers | pass | fb6946f, sign-off run |
| routing, DRC, LVS by tracing | pass; router and route check 0 violations | fb6946f, sign-off run |
| static IR drop at most 3% | VDD 2.65% (`u_fifo_bank6`), VSS 2.78% (`prefix_bank[0]`); standard cells 1.47% and 2.31% | fb6946f, sign-off run |
| power on the workload | 158.62 mW | fb6946f, sign-off run |
| global route with no overflow | 0 after repair | fb6946f, `make route` |
| handshake ports at the ECO budgets, 100 ps of slack | 136.8 ps worst (`s_axis_tvalid`), routed and extracted | fb6946f, `make eco-ports-routed` |
| outline 2:1, frozen die and core | die 330.357 x 166.259 um, 52.07% starting utilization | fb6946f, `make check-floorplan` |
| about 48,000 placed standard cells | 45,113 routed: 25,062 logic, 7,134 buffers (3,741 from hold repair, 2,244 port buffers), 11,445 inverters, 549 ties, 194 clock gates, 729 clock tree; taps and fill apart; 34,214 synthesized | fb6946f, `make check-cells` |
| SLVT at most 25% of cells | 0.4% (routed netlist) | fb6946f, `make check-cells` |
| scan: 16 chains balanced within one flop, shift | 16 chains of 757 and 758 flops, 12,113 flops, ordered by clock leaf; shift passes on the routed netlist | fb6946f, `make check-floorplan`, `make scan-shift` |
| four-state run, no control output unknown after reset | pass | fb6946f, `make xcheck` |
| hand-off views | built and checked (LEF, pins, netlist, SDC, Liberty and SPEF at SS/TT/FF, GDS) | fb6946f, `make handoff` |
| planted faults of the own checks | 6 of 6 caught (5 of 6 in the first whole run, before the fault of c08f0d1) | b1db745, release 1.2 run |

ECO revision (targets of its own: 500 ps in on `s_axis_*`, 550 ps out on
`m_axis_*`, `pt_out_*` in the east half of the south edge, at most 3% of the
instances changed). "ECO run" is the whole run `signoff run
signoff/ahlen_gw_eco.toml --record` on the ECO of the base of fb6946f
(runs/2026-12-23_port_buffers_scan_order.rst), which ended SIGNOFF PASS with
30 checks passed and wrote the ECO's row of `runs/signoff.csv`.

| target | ECO | commit, run |
| --- | --- | --- |
| pins moved, every other pin unchanged | 513 `pt_out` pins 54.72 um east, to x 165.184 to 219.872 um; 4,823 checks pass | fb6946f, `make eco-check` |
| instances added, resized or moved, at most 3% | 1 changed of 45,113 (0.002%), 0 removed; 515 nets routed again | fb6946f, ECO run |
| setup and hold at the ECO's budgets, both modes, SS/TT/FF | setup +54.2 ps, hold +11.2 ps | fb6946f, ECO run |
| slew, capacitance, fanout, port buffers | pass | fb6946f, ECO run |
| netlist equal to the unchanged RTL | proved (equiv, rtl, `make eco-equiv`) | fb6946f, ECO run |
| static IR drop at most 3% | VDD 2.65%, VSS 2.78% | fb6946f, ECO run |
| power on the workload | 158.86 mW | fb6946f, ECO run |
| routing, DRC, LVS by tracing | pass | fb6946f, ECO run |
| hand-off views | built and checked | fb6946f, `make handoff-eco` |

Open items stand in `signoff/pending`. The locked limits give the planned
size of 48,000 cells, and both sign-off's size check and the own cell check
hold the synthesized netlist to 1.5 times that (72,000).

## Release

**Release 1.2 is commit b1db745.** `make signoff` on a clean clone of it
(runs/2026-12-23_release_1_2.rst, 102 minutes) passed every build step and
own check in both revisions, rebuilt the layouts of the records byte for
byte, and both sign-off runs ended SIGNOFF PASS: the base with 30 checks
passed and its record check comparing 18 figures, the ECO with 31 passed
and its record check comparing 19. Its figures are those of the tables
above. The block is signed off in both revisions.

Release 1.2 differs from release 1.1 in the `pt_in` port buffers standing
beside the registers that they drive (b6b0c91), the scan chains ordered by
clock leaf after the clock tree (fb6946f), the planted scan fault in the
routed chain list (c08f0d1) and the recorded rows of both revisions. They
took the VSS drop from 3.84% to 2.78% and the routed cells from 51,813 to
45,113.

Release 1.1 is commit 5c2221e. `make signoff` on a clean clone of it
(runs/2026-12-23_release_1_1.rst, 108 minutes) passed every build step and
own check in both revisions, rebuilt the layouts of the records byte for
byte, and both sign-off runs ended SIGNOFF OPEN with their record checks
passing and only the VSS drop open, as `signoff/pending` lists it. The block
is not signed off.

Release 1.0 is commit bc92586. `make signoff` on a clean clone of it
(runs/2026-12-23_release_1_0.rst) passed every build step and own check in
both revisions, and both sign-off runs ended SIGNOFF OPEN with only the
static IR drop open, the miss that `signoff/pending` lists with its figure,
cause and attempts. The block is not signed off; the release goes on from the
best routed database, as the requirements allow for a listed miss. The run
rebuilt the layouts of the sign-off and ECO records byte for byte. An earlier
release run (runs/2026-12-22_release_make_signoff.rst) failed the ECO's
record check, whose recorded row then lacked one figure.

Release 1.1 differs from it in the power grid of af94f46, which took the
static drop from 11.01% to 3.84% (VSS) and passes VDD.

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it
needs). It runs the model's tests, the bench with coverage and mutants under
sign-off, the four-state run, synthesis, the flow through global placement
with its checks, equivalence of the placed netlist to the RTL, and the early
sign-off run on the placed DEF. It takes about 10 minutes on four threads.

`make signoff` is the sign-off of both revisions. From the netlist it lays
out the base to GDS, runs every own check (floorplan and pin sides, cells and
Vt mix, scan shift through every chain, the four-state run, the handshake
margin at the ECO's budgets), builds the base's hand-off views, runs the ECO
(`make eco`, `make eco-check`, `make eco-equiv`, `make handoff-eco`), and then
runs `signoff run` on signoff/ahlen_gw.toml and signoff/ahlen_gw_eco.toml,
one after the other. Every step runs even when an earlier one fails, and the
target fails unless every step passes and both runs end in SIGNOFF PASS. From
an empty build/ it took 92 to 108 minutes on this machine: about 15 for the
layouts, the ECO, the hand-off views and the checks at four layout threads,
and 40 to 50 for each sign-off run at eight threads (`SIGNOFF_JOBS`); the
release 1.2 run took 102 (runs/2026-12-23_release_1_2.rst).

Other targets: `make place` (through placement repair), `make cts`, `make route`
(to the routed database), `make gds`, `make pictures`, `make picture`,
`make congestion`, `make eco-ports`, `make eco-ports-routed`, `make scan-shift`,
`make xcheck`, `make check-floorplan`, `make check-cells`, `make handoff`,
`make eco`, `make eco-check`, `make eco-equiv`, `make handoff-eco`,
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
| `constraints/` | SDC by mode for the base and for the ECO; the base's functional one also holds the flow's budget set |
| `eco/` | the ECO's make include, its pin-move stage and its pin check |
| `flow/` | one Tcl script per layout stage and `stages.mk` |
| `scripts/` | own checks (floorplan, cells, scan shift, four-state run, port slack), the cell count by step and the drop map |
| `signoff/` | the sign-off configurations of both revisions, the locked limits, the feed points and the pending list |
| `runs/` | run records with their pictures |
| `tools/` | everything that names the team's four tools |
