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

<img src="runs/2026-12-23_spares_routed.png" width="480" alt="routed ahlen_gw">

The picture is the routed base of commit 4ed9343, with its 506 spare cells:
the table macros along the north edge in face-to-face pairs, the delay FIFO
macros in the datapath band, ingress pins on the west edge, egress pins on
the east edge and the pass-through bus from north to south.

## Status

Four revisions are delivered: the base, the I/O ECO (moved `pt_out` pins,
500 ps ingress and 550 ps egress budgets, `make eco`), the hop limit
revision (target 0x31 index 1, `make hop`), both ECOs scripts on the routed
base (doc/integration.rst), and the 1.2 GHz speed grade `ahlen_gw_1200`, the
same RTL laid out anew at 833 ps (`make grade-route`, doc/plan.rst "1.2 GHz
grade").

- **Base: signed off** on the layout of 4ed9343, with spare cells: the whole
  run `signoff run signoff/ahlen_gw.toml --record` ended SIGNOFF PASS with 29
  checks passed and wrote the base's row of `runs/signoff.csv`
  (runs/2026-12-23_spares.rst).
- **I/O ECO: signed off** on the ECO of the base of 4ed9343: the whole run
  `signoff run signoff/ahlen_gw_eco.toml --record` ended SIGNOFF PASS with 30
  checks passed and wrote the ECO's row of `runs/signoff.csv`.
- **Hop limit revision: SIGNOFF OPEN on its metal-only target alone.** The
  metal-only change missed setup in three attempts (-291 ps at best), so the
  all-layer change stands in (90 new gates, 9 spare flops). Its whole run
  `signoff run signoff/ahlen_gw_hop.toml --record` on the layout of 6532f05
  ended SIGNOFF OPEN with 27 checks passed, `equiv` and `rtl` among them;
  only `frozen` and `goals` (cells_added 90) are open, both listed in
  `signoff/pending` (runs/2026-12-24_hop_limit_signoff.rst). The earlier
  `equiv` and `rtl` misses came from the patch finder holding `test_mode`
  at 0, which let the reset synchronizer's output stand in for the reset.
- **1.2 GHz grade: signed off** on the layout of 0ae9d0b: the whole run
  `signoff run signoff/ahlen_gw_1200.toml -j 8 --record` ended SIGNOFF PASS
  with 29 checks passed and wrote the grade's rows of `runs/signoff.csv`
  (runs/2026-12-24_grade_1200_closure.rst). Its first layouts failed the
  deck at the rail stacks and missed 3% of static drop
  (runs/2026-12-24_grade_1200.rst); the grid of trial 4 in the plan closes
  both, with 0.3 mV left on VSS.
- **Release 1.4 is commit cdbe8d6** (runs/2026-12-24_release_1_4_make_signoff.rst).
  `make signoff` on clean clones of cdbe8d6 and of 10abff6 exited 0: SIGNOFF PASS for the
  base, the I/O ECO and the grade, SIGNOFF OPEN for the hop limit revision
  on its two metal-only rows alone, every own step passing, and the four
  layouts rebuilt byte for byte.
- Between 10abff6 and cdbe8d6, 568aae2 adds the bank spacing proof (`make
  prove-spacing`, in `make ci` and in `make signoff`'s steps), and 252b01d
  to d810c41 add the mutant probe (`make mutant-equiv`) and their records
  (R5-1, runs/2026-12-24_mutant_survivors.rst). They change no layout, no
  sign-off configuration and no RTL. Commits after cdbe8d6 change only the
  README and run records.

Open items stand in `signoff/pending`: the hop limit revision's metal-only
target (`ahlen_gw_hop:frozen`, `ahlen_gw_hop:goals:cells_added`). The review
findings R5-1 to R5-5, R6-1 to R6-7 and R7-1 stand in doc/design_review.rst with
what was fixed and what is open. Open among them: the grade is not laid out
for the I/O ECO (R6-1: at the ECO's budgets scaled to 833 ps it keeps 27.6 ps
on `s_axis_tvalid`, against the 100 ps the base keeps), and the 12 trial
global routes of R5-2 were not repeated on the grade's final grid, whose
read-back band is 95% full at its fullest column against the base's 97%.
The `lock_macro_power` row is gone: the locked macro power is larger than the
specification's, and a pass at it covers the specification's load
(doc/plan.rst, "Power grid and IR drop"). Two mutant survivors of the bench,
outside the hop logic, still survive the new case `adjacent`, which reads
and writes their banks right behind and ahead of lookups. Both could show
only if a bank were accessed at the edge right after a read; `make
prove-spacing` proves by induction on the RTL that none is, and fails on a
copy whose clearing walk reads. The equivalence tool finds the inverted
macro clock unequal at the macro's pin, which it compares, and gave no
answer on `captured` stuck at 1 within 30 minutes. They stay listed as
weaknesses, with that reason (R5-1, runs/2026-12-24_mutant_survivors.rst).

**RTL freeze**: the RTL is frozen at commit 447bc85 (doc/plan.rst, "RTL freeze
and outline"). The floorplan takes the frozen die (330.357 x 166.259 um,
die_area_um2 54,925, held by the specification's goal) and core (328.158 x
163.890 um, 53,782 um2) as given. The hop limit revision's RTL is a patch on
a copy (eco/hop/).

"Sign-off run" is the whole run `signoff run signoff/ahlen_gw.toml --record`
on the layout of 4ed9343 (runs/2026-12-23_spares.rst). Rows that name
fb6946f are figures of the layout before the spares (release 1.2), which this
round did not measure again.

| target (the specification's) | base | commit, run |
| --- | --- | --- |
| throughput at least 500 Mpps (`bench_mpps`) | 500 | 4ed9343, sign-off run |
| latency at most 15 cycles (`bench_latency_cycles`) | 14 | 4ed9343, sign-off run |
| bench, coverage, mutants, gate-level bench | pass | 4ed9343, sign-off run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +112.4 ps, hold +10.7 ps | 4ed9343, sign-off run |
| slew, capacitance, fanout, port buffers | pass | 4ed9343, sign-off run |
| routing, DRC, LVS by tracing | pass; router and route check 0 violations | 4ed9343, sign-off run |
| static IR drop at most 3% | VDD 2.65%, VSS 2.78% (at `prefix_bank[0]`) | 2a3ed07, release run (the same layout) |
| power on the workload | 158.61 mW, with the locked macro power; standard cells 20.41 mW (clock 4.59, sequential 8.87, combinational 6.95) | 4ed9343, sign-off run; breakdown from the release run on 2a3ed07 |
| global route with no overflow | 0 at the first route | 4ed9343, `make route` |
| about 48,000 placed standard cells | 45,129 routed, of them 506 spare cells (23 clusters), listed apart; 34,214 synthesized | 4ed9343, `make check-cells` |
| SLVT at most 25% of cells | 0.8% (routed netlist) | 4ed9343, `make check-cells` |
| scan: 16 chains balanced within one flop, shift | 16 chains of 757 and 758 flops, 12,113 flops, spares left out; shift passes on the routed netlist | 4ed9343, `make check-floorplan`, `make scan-shift` |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 557.3 ps at SS | 4ed9343, `make handoff` |
| clock tree: mean at most 420 ps, spread 30 ps, gates at most 200 ps ahead (SS) | 394.9 ps, 27.3 ps, 133.2 ps | layout of 4ed9343, `make check-clock-tree` on 2200096 |
| planted faults of the own checks | 7 of 7 caught | 4ed9343, sign-off run |

ECO revision (targets of its own: 500 ps in on `s_axis_*`, 550 ps out on
`m_axis_*`, `pt_out_*` in the east half of the south edge, at most 3% of the
instances changed). "ECO run" is the whole run `signoff run
signoff/ahlen_gw_eco.toml --record` on the ECO of the base of 4ed9343, which
ended SIGNOFF PASS with 30 checks passed.

| target | ECO | commit, run |
| --- | --- | --- |
| pins moved, every other pin unchanged | 513 `pt_out` pins moved east; 4,823 checks pass | 4ed9343, `make eco-check` |
| instances added, resized or moved, at most 3% | 1 resized of 45,129 (2.2e-5), 0 added, moved or removed; 592 nets routed again | 4ed9343, ECO run |
| setup and hold at the ECO's budgets, both modes, SS/TT/FF | setup +68.8 ps, hold +7.6 ps | 4ed9343, ECO run |
| handshake ports at the ECO budgets, 100 ps of slack | pass | 4ed9343, `make eco-ports-routed` |
| slew, capacitance, fanout, port buffers | pass | 4ed9343, ECO run |
| netlist equal to the unchanged RTL | proved (equiv, rtl) | 4ed9343, ECO run |
| static IR drop at most 3% | 2.78% worst | 4ed9343, ECO run |
| power on the workload | 158.84 mW; standard cells 20.64 mW (clock 4.59, sequential 8.87, combinational 7.18) | 4ed9343, ECO run |
| routing, DRC, LVS by tracing | pass | 4ed9343, ECO run |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 582.9 ps at SS | 4ed9343, `make handoff-eco` |

Hop limit revision (target 0x31 index 1, reset 64; the specification's
change is eco/hop/spec.patch). "Hop run" is the whole run `signoff run
signoff/ahlen_gw_hop.toml --record` on the all-layer change of 6532f05 on the
base of 4ed9343 (runs/2026-12-24_hop_limit_signoff.rst).

| target | hop limit revision | commit, run |
| --- | --- | --- |
| bench, coverage, mutants on the patched RTL | pass (12 runs; two mutant survivors, both outside the hop logic, listed in R5-1) | 6532f05, hop run |
| metal-only change: no cell added, removed, moved or resized, base layers kept | missed: -534.9, -482.8 and -290.8 ps at SS in three attempts; listed in `signoff/pending` | attempt 1 on the spare set before 4ed9343, attempts 2 and 3 on 4ed9343 (runs/2026-12-23_hop_limit.rst); `make hop HOP_NEW_CELLS=0` repeats the last |
| all-layer change routed on the base | 90 new gates, 9 spare flops under their own names, 189 nets routed again, 0 violations; cells_added 90, cells_removed, moved and resized 0 | 6532f05, `make hop`, hop run |
| patch equal to the synthesized patched RTL | proved at all 164 changed points and new registers by the patch finder | 6532f05, `make hop-patch` |
| netlist equal to the synthesized netlist and to the patched RTL | proved (equiv, rtl); `make hop-equiv` equivalent | 6532f05, hop run; ac8e429, `make hop-equiv` |
| setup and hold, both modes, SS/TT/FF | setup +73.9 ps, hold +10.7 ps | 6532f05, hop run |
| static IR drop at most 3% | 2.78% worst (VSS), VDD 2.65% | 6532f05, hop run |
| power on the workload | 158.63 mW; standard cells 20.42 mW | 6532f05, hop run |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 557.4 ps at SS | 6532f05, `make handoff-hop` |
| sign-off verdict | SIGNOFF OPEN: 27 passed; open frozen and goals (cells_added), both in `signoff/pending`; 28 passed in the release run, whose record check compared 18 of 18 figures | 6532f05, hop run; 2a3ed07, release run |

1.2 GHz grade (the specification's grade limits: 833 ps, budgets 333, 375
and 417 ps, macro power 3.6 and 1.8 mW, at least 600 Mpps). "Grade run" is
the whole run `signoff run signoff/ahlen_gw_1200.toml -j 8 --record` on the
layout of 0ae9d0b (runs/2026-12-24_grade_1200_closure.rst).

| target | 1.2 GHz grade | commit, run |
| --- | --- | --- |
| throughput at least 600 Mpps, latency at most 15 cycles | 600.24 Mpps, 14 cycles | 0ae9d0b, grade run |
| bench, coverage, mutants, gate-level bench | pass (mutants 28 of 30, control 20 of 20) | 0ae9d0b, grade run |
| netlist synthesized at 833 ps equal to the frozen RTL | proved (equiv, rtl); `make grade-equiv` equivalent | 0ae9d0b, grade run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +41.8 ps, hold +10.9 ps | 0ae9d0b, grade run |
| routing, DRC, LVS by tracing | pass; global route 0 overflow, router 0 violations, deck 0 markers | 0ae9d0b, grade run |
| static IR drop at most 3% | VDD 2.68%, VSS 2.95% (at `prefix_bank[0]`) | 0ae9d0b, grade run |
| power on the workload at 1.2 GHz | 189.66 mW | 0ae9d0b, grade run |
| SLVT at most 25% of cells | 2.7% of 44,607 routed standard cells | 0ae9d0b, `make grade-check-cells` |
| scan shift, floorplan and pin sides, four-state run | pass: 16 chains, 12,113 flops; 9,449 floorplan checks | 0ae9d0b, `make grade-scan-shift`, `grade-check-floorplan`, `grade-xcheck` |
| handshake margin at the grade's budgets | pass (92.8 ps worst, `pt_in_valid`) | 0ae9d0b, `make grade-eco-ports-routed` |
| clock tree: mean at most 420 ps, spread 30 ps, gates at most 200 ps ahead (SS) | 339.4 ps, 21.3 ps, 121.7 ps | 0ae9d0b, `make grade-check-clock-tree` |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 488.2 ps at SS | 0ae9d0b, `make grade-handoff` |
| planted faults of the own checks | 5 of 5 caught | 0ae9d0b, grade run |

The locked limits give the planned size of 48,000 cells, and both sign-off's
size check and the own cell check hold the synthesized netlist to 1.5 times
that (72,000).

## Release

**Release 1.4 is commit cdbe8d6** (runs/2026-12-24_release_1_4_make_signoff.rst).
`make signoff` on a clean clone of cdbe8d6, with an empty build folder and an
empty HOME, took 154 minutes with nothing else on the machine and exited 0 ("every
step passed, every revision SIGNOFF PASS or OPEN on signoff/pending
alone"), as it did on 10abff6 in 148 minutes. `ahlen_gw` ended
SIGNOFF PASS (30 passed, record 18 of 18, faults 7 of 7), `ahlen_gw_eco`
SIGNOFF PASS (31 passed, record 19 of 19), `ahlen_gw_1200` SIGNOFF PASS (30
passed, record 18 of 18, faults 5 of 5) and `ahlen_gw_hop` SIGNOFF OPEN (28
passed, record 18 of 18) with only `frozen` and `goals` (cells_added 90)
open, both in `signoff/pending`. Every own step passed, and all four layouts
rebuilt byte for byte (`final.def` ce72bec2..., fbbcd498..., abc86a81...,
7a5d3e0c...). Two earlier partial runs, on 627bce4 and baa1325, stand in
runs/2026-12-24_release_1_4.rst.

Release 1.3 (2a3ed07, runs/2026-12-24_release_1_3.rst) signed off the base
and the I/O ECO with the hop limit revision open on its metal-only target.
Release 1.2 (b1db745, runs/2026-12-23_release_1_2.rst) signed off the base
and the I/O ECO before the spare cells.
Releases 1.1 (5c2221e) and 1.0 (bc92586) ended SIGNOFF OPEN on the static IR
drop (runs/2026-12-23_release_1_1.rst, runs/2026-12-23_release_1_0.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it
needs). It runs the model's tests, the bench with coverage and mutants under
sign-off, the four-state run, synthesis, the flow through global placement
with its checks, equivalence of the placed netlist to the RTL, and the early
sign-off run on the placed DEF, then places the 1.2 GHz grade and checks its
floorplan. Since 568aae2 it also runs the bank spacing proof
(`make prove-spacing`), whose prover is SymbiYosys with Yices, both installed
on the machine. `.ci/run` took 12.4 minutes on four threads on a clean clone
of a69b3b0, with only PATH and an empty HOME.

`make signoff` is the sign-off of all four revisions. It first checks its
prerequisites and stops with a list of what is missing: beyond the installed
tools named below it needs the Python packages pytest (the model's planted
fault) and python-sat (the hop limit patch's proofs), for example
`python3 -m pip install pytest python-sat`. From the netlist it lays out the
base to GDS, runs every own check (floorplan and pin sides, cells and Vt mix,
scan shift through every chain, the four-state run, the handshake margin at
the ECO's budgets, the routed clock tree), builds the base's hand-off views, runs the I/O ECO
(`make eco`, `make eco-check`, `make eco-equiv`, `make handoff-eco`) and the
hop limit revision (`make hop-src`, `make hop`, `make hop-equiv`,
`make handoff-hop`) and the 1.2 GHz grade (`make grade-synth` to
`make grade-handoff`), and then runs `signoff run` on signoff/ahlen_gw.toml
and signoff/ahlen_gw_eco.toml side by side and on signoff/ahlen_gw_hop.toml
and signoff/ahlen_gw_1200.toml after them (three at once ran out of memory).
The verdict step alone is `make signoff-verdict`. Every step runs even when an earlier
one fails, and the target fails unless every step passes and every run ends
in SIGNOFF PASS or in SIGNOFF OPEN with only the rows of `signoff/pending`.
The four-revision run took 154 minutes on 15 cores on a clean clone of
cdbe8d6 (release 1.4): 47 for the builds and own checks, 52 for the base's
and the I/O revision's runs side by side, 55 for the hop limit revision's and
the grade's. Since 568aae2 its steps include `make prove-spacing`, and its
prerequisite check looks for `sby` and `yices-smt2` too.

Other targets: `make place` (through placement repair), `make cts`, `make route`
(to the routed database), `make gds`, `make pictures`, `make picture`,
`make congestion`, `make eco-ports`, `make eco-ports-routed`, `make scan-shift`,
`make xcheck`, `make check-floorplan`, `make check-cells`, `make handoff`,
`make eco`, `make eco-check`, `make eco-equiv`, `make handoff-eco`,
`make spares`, `make hop-src`, `make hop-synth`, `make hop-patch`, `make hop`,
`make hop-equiv`, `make handoff-hop`, `make signoff-prerequisites`,
`make supply-sources`, `make plan-profile`, `make check-clock-tree`,
`make prove-spacing`, and the probe `make mutant-equiv` (about 30 minutes;
it records what the equivalence tool says about the bench's two mutant
survivors and passes nothing). `make grade-TARGET` makes TARGET
for the 1.2 GHz grade in its own folders (for example `make grade-route`,
`make grade-check-floorplan`, `make grade-supply-sources`).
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
| `constraints/` | SDC by mode for the base, the ECO and the 1.2 GHz grade; the functional ones also hold the flow's budget set |
| `eco/` | the I/O ECO's make include, pin-move stage and pin check; the hop limit revision's patches (`eco/hop/`), patch finder, routing stage and make include |
| `flow/` | one Tcl script per layout stage and `stages.mk` |
| `scripts/` | own checks (floorplan, cells, scan shift, four-state run, port slack, clock tree), the cell count by step, the path profile and the drop map |
| `signoff/` | the sign-off configurations of the four revisions, the locked limits, the feed points and the pending list |
| `runs/` | run records with their pictures |
| `tools/` | everything that names the team's four tools |
