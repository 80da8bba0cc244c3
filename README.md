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

<img src="runs/2026-12-25_rtl_mends_routed.png" width="480" alt="routed ahlen_gw">

The picture is the routed base of commit 7215061, with its 528 spare cells:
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

All four were laid out and signed off again on commit 7215061, after two
RTL mends: the rotator's window gained a spare entry, so that a one-SID hit
no longer loses an egress cycle behind a hit whose last output beat takes
two input beats, and the delay FIFO's read stage and the SID fetch read
their word again while they wait, so that macro read data are taken only in
the cycle after a read (runs/2026-12-25_rtl_mends.rst). The base now takes
the grade's power grid and global route settings.

- **Base: signed off.** The whole run `signoff run signoff/ahlen_gw.toml
  --record` on the layout of 7215061 ended SIGNOFF PASS with 29 checks
  passed and wrote the base's rows of `runs/signoff.csv`.
- **I/O ECO: signed off.** The whole run `signoff run
  signoff/ahlen_gw_eco.toml --record` on the ECO of that base ended SIGNOFF
  PASS with 30 checks passed.
- **Hop limit revision: SIGNOFF OPEN on its metal-only target alone.** The
  metal-only change missed setup in three attempts on an earlier base
  (-291 ps at best, runs/2026-12-23_hop_limit.rst), so the all-layer change
  stands in (89 new gates, 6 buffers, 9 spare flops). Its whole run `signoff
  run signoff/ahlen_gw_hop.toml --record` on the change of 7215061 ended
  SIGNOFF OPEN with 27 checks passed; only `frozen` (item `base_layers`) and
  `goals` (cells_added 95) are open, both listed in `signoff/pending`.
- **1.2 GHz grade: signed off.** The whole run `signoff run
  signoff/ahlen_gw_1200.toml -j 7 --record` on the layout of 7215061 ended
  SIGNOFF PASS with 29 checks passed and wrote the grade's rows of
  `runs/signoff.csv`. Its static drop on VSS is 2.996%, 0.03 mV under the
  specification's 3%, at 193.51 mW on the workload run.
- **Release 1.6 is commit 05c10a1.** `make signoff` on a clean clone of it,
  which installs its own Python packages, rebuilt the four layouts byte for
  byte and exited 0, with every record check passing (section Release).

Open items stand in `signoff/pending`: the hop limit revision's metal-only
target (`ahlen_gw_hop:frozen:base_layers`, `ahlen_gw_hop:goals:cells_added`).
The review findings R5-1 to R5-5, R6-1 to R6-7 and R7-1 stand in
doc/design_review.rst with what was fixed and what is open. Open among them:
the grade is not laid out for the I/O ECO (R6-1), the 12 trial global routes
of R5-2 were not repeated on the present grid, whose read-back band is 96%
full at its fullest column in the base and 95% in the grade, and one mutant
survives the bench (`captured` stuck at 1 in `prefix_bank[5]`, R5-1). It
could show only if a bank were accessed at the edge right after a read,
which `make prove-spacing` proves never happens; the step from there to
unchanged outputs is reasoning, and the mutant stays a listed weakness. The
bench does not check `s_axis_tready` outside reset, so a held ingress shows
only through the latency and the run's cycle count.

**RTL freeze**: the RTL was frozen at commit 447bc85 (doc/plan.rst, "RTL
freeze and outline"), and 486eef8 and ba8d913 mend it after the freeze. The
floorplan takes the frozen die (330.357 x 166.259 um, die_area_um2 54,925,
held by the specification's goal) and core (328.158 x 163.890 um, 53,782 um2)
as given. The hop limit revision's RTL is a patch on a copy (eco/hop/).

"Sign-off run" is the whole run `signoff run signoff/ahlen_gw.toml --record`
on the layout of 7215061 (runs/2026-12-25_rtl_mends.rst). The own checks ran
on the same layout.

| target (the specification's) | base | commit, run |
| --- | --- | --- |
| throughput at least 500 Mpps (`bench_mpps`) | 500 | 7215061, sign-off run |
| latency at most 15 cycles (`bench_latency_cycles`) | 14, over every packet of the workload run | 7215061, sign-off run |
| bench, coverage, mutants, gate-level bench | pass; lines 100%, branches 99.6%; mutants 29 of 30, control 20 of 20 | 7215061, sign-off run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +74.2 ps, hold +10.5 ps | 7215061, sign-off run |
| slew, capacitance, fanout, port buffers | pass | 7215061, sign-off run |
| routing, DRC, LVS by tracing | pass; router and route check 0 violations | 7215061, sign-off run |
| static IR drop at most 3% | VDD 2.22%, VSS 2.62% | 7215061, sign-off run |
| power on the workload run | 161.75 mW, with the locked macro power; standard cells 22.90 mW (clock 5.31, sequential 10.23, combinational 7.36) | 7215061, sign-off run |
| global route with no overflow | 1 track at the first route, 0 after repair | 7215061, `make route` |
| about 48,000 placed standard cells | 48,031 routed, of them 528 spare cells, listed apart; 34,989 synthesized | 7215061, `make check-cells` |
| SLVT at most 25% of cells | 0.3% (routed netlist) | 7215061, `make check-cells` |
| scan: 16 chains balanced within one flop, shift | 16 chains of 790 and 791 flops, 12,648 flops, spares left out; shift passes on the routed netlist | 7215061, `make check-floorplan`, `make scan-shift` |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 548.3 ps at SS | 7215061, `make handoff` |
| clock tree: mean at most 420 ps, spread 30 ps, gates at most 200 ps ahead (SS) | 399.9 ps, 21.1 ps, 122.8 ps | 7215061, `make check-clock-tree` |
| planted faults of the own checks | 7 of 7 caught | 7215061, sign-off run |

ECO revision (targets of its own: 500 ps in on `s_axis_*`, 550 ps out on
`m_axis_*`, `pt_out_*` in the east half of the south edge, at most 3% of the
instances changed). "ECO run" is the whole run `signoff run
signoff/ahlen_gw_eco.toml --record` on the ECO of the base of 7215061, which
ended SIGNOFF PASS with 30 checks passed.

| target | ECO | commit, run |
| --- | --- | --- |
| pins moved, every other pin unchanged | 513 `pt_out` pins moved east; 4,823 checks pass | 7215061, `make eco-check` |
| instances added, resized or moved, at most 3% | 11 resized (2.4e-4), 0 added, moved or removed; 667 nets routed again | 7215061, ECO run |
| setup and hold at the ECO's budgets, both modes, SS/TT/FF | setup +49.7 ps, hold +10.5 ps | 7215061, ECO run |
| handshake ports at the ECO budgets, 100 ps of slack | pass (169.1 ps worst, `m_axis_tready`) | 7215061, `make eco-ports-routed` |
| slew, capacitance, fanout, port buffers | pass | 7215061, ECO run |
| netlist equal to the unchanged RTL | proved (equiv, rtl); `make eco-equiv` equivalent | 7215061, ECO run |
| static IR drop at most 3% | 2.62% worst (VSS) | 7215061, ECO run |
| power on the workload run | 162.06 mW | 7215061, ECO run |
| routing, DRC, LVS by tracing | pass | 7215061, ECO run |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 585.4 ps at SS | 7215061, `make handoff-eco` |

Hop limit revision (target 0x31 index 1, reset 64; the specification's
change is eco/hop/spec.patch). "Hop run" is the whole run `signoff run
signoff/ahlen_gw_hop.toml --record` on the all-layer change of 7215061 on
its base.

| target | hop limit revision | commit, run |
| --- | --- | --- |
| bench, coverage, mutants on the patched RTL | pass (12 runs; mutants 29 of 30, the survivor of R5-1) | 7215061, hop run |
| metal-only change: no cell added, removed, moved or resized, base layers kept | missed: -534.9, -482.8 and -290.8 ps at SS in three attempts on the bases of 4ed9343 and earlier; listed in `signoff/pending`; not tried on the present base | runs/2026-12-23_hop_limit.rst |
| all-layer change routed on the base | 89 new gates, 6 buffers, 9 spare flops under their own names, 197 nets routed again, 0 violations; cells_added 95, cells_removed, moved and resized 0; frozen clock tree, ports, pins and outline kept | 7215061, `make hop`, hop run |
| patch equal to the synthesized patched RTL | proved at all 164 changed points and new registers by the patch finder | 7215061, `make hop` |
| netlist equal to the synthesized netlist and to the patched RTL | proved (equiv, rtl); `make hop-equiv` equivalent | 7215061, hop run, `make hop-equiv` |
| setup and hold, both modes, SS/TT/FF | setup +74.2 ps, hold +10.5 ps | 7215061, hop run |
| static IR drop at most 3% | 2.62% worst (VSS) | 7215061, hop run |
| power on the workload run | 161.77 mW | 7215061, hop run |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 548.3 ps at SS | 7215061, `make handoff-hop` |
| sign-off verdict | SIGNOFF OPEN: 27 passed; open frozen (`base_layers`, 2,242 changes) and goals (cells_added 95), both in `signoff/pending` | 7215061, hop run |

`make hop HOP_NEW_CELLS=0` runs the metal-only change on the present base;
the three attempts that the table reports ran on the bases of 4ed9343 and
earlier.

1.2 GHz grade (the specification's grade limits: 833 ps, budgets 333, 375
and 417 ps, macro power 3.6 and 1.8 mW, at least 600 Mpps). "Grade run" is
the whole run `signoff run signoff/ahlen_gw_1200.toml -j 7 --record` on the
layout of 7215061.

| target | 1.2 GHz grade | commit, run |
| --- | --- | --- |
| throughput at least 600 Mpps, latency at most 15 cycles | 600.24 Mpps, 14 cycles | 7215061, grade run |
| bench, coverage, mutants, gate-level bench | pass (mutants 29 of 30, control 20 of 20) | 7215061, grade run |
| netlist synthesized at 833 ps equal to the frozen RTL | proved (equiv, rtl); `make grade-equiv` equivalent | 7215061, grade run |
| setup and hold, both modes, SS/TT/FF, extracted | setup +12.4 ps, hold +10.8 ps | 7215061, grade run |
| routing, DRC, LVS by tracing | pass; global route 0 overflow, router 0 violations, deck 0 markers | 7215061, grade run |
| static IR drop at most 3% | VDD 2.66%, VSS 3.00% (2.996%, at `prefix_bank[0]`) | 7215061, grade run |
| power on the workload run at 1.2 GHz | 193.51 mW | 7215061, grade run |
| SLVT at most 25% of cells | 1.9% of 47,860 routed standard cells | 7215061, `make grade-check-cells` |
| scan shift, floorplan and pin sides, four-state run | pass: 16 chains, 12,648 flops; 9,449 floorplan checks | 7215061, `make grade-scan-shift`, `grade-check-floorplan`, `grade-xcheck` |
| handshake margin at the grade's budgets | pass (46.2 ps worst, `pt_in_valid`) | 7215061, `make grade-eco-ports-routed` |
| clock tree: mean at most 420 ps, spread 30 ps, gates at most 200 ps ahead (SS) | 344.1 ps, 22.4 ps, 120.0 ps | 7215061, `make grade-check-clock-tree` |
| hand-off views, plain SDC per mode and corner | built and checked; clock to output 489.5 ps at SS | 7215061, `make grade-handoff` |
| planted faults of the own checks | 5 of 5 caught | 7215061, grade run |

The locked limits give the planned size of 48,000 cells, and both sign-off's
size check and the own cell check hold the synthesized netlist to 1.5 times
that (72,000).

## Release

**Release 1.6 is commit 05c10a1** (runs/2026-12-26_release_1_6_make_signoff.rst).
Its design, constraints, flow and limits are those of release 1.5; `make
signoff` now installs pytest and python-sat itself (section Building and
testing). `make signoff` on a clean clone of 05c10a1, with an empty build
folder and an empty HOME, on an interpreter without python-sat, took 60
minutes and exited 0
("every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending
alone"). `ahlen_gw` ended SIGNOFF PASS (30 passed, record 18 of 18, faults
7 of 7), `ahlen_gw_eco` SIGNOFF PASS (31 passed, record 19 of 19),
`ahlen_gw_1200` SIGNOFF PASS (30 passed, record 18 of 18, faults 5 of 5) and
`ahlen_gw_hop` SIGNOFF OPEN (28 passed, record 18 of 18) with only
`frozen:base_layers` and `goals:cells_added` open, both in `signoff/pending`.
Every own step passed, and all four layouts rebuilt byte for byte those of
7215061 (`final.def` d5388829..., e12c5554..., 5f0254c8..., 09be95e3...).
Commits after 05c10a1 change only documents and run records.

Release 1.5 (ee49349, runs/2026-12-25_release_1_5_make_signoff.rst) has the
same layouts and verdicts; its `make signoff` stops where the interpreter
lacks pytest or python-sat.
Release 1.4 (cdbe8d6, runs/2026-12-24_release_1_4_make_signoff.rst) carries
the two RTL faults that 486eef8 and ba8d913 mend (R8-1, R8-2), on the
earlier layouts.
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
on the machine. `.ci/run` took 6 minutes on four threads on a clean clone
of 7215061, with only PATH and an empty HOME.

`make signoff` is the sign-off of all four revisions. It first installs the
Python packages that it needs beyond the interpreter's own, pytest (the
model's planted fault) and python-sat (the hop limit patch's proofs), at the
versions that requirements.txt pins, from PyPI into a virtual environment
under build/ (`make python-packages`, log in build/pyenv.log), and puts that
environment first on PATH for every step and sign-off check. It then checks
that the installed tools named below are on PATH, and stops with a list of
what is missing. From the netlist it lays out the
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
The four-revision run took 60 minutes on 15 cores on a clean clone of
05c10a1 (release 1.6): 14 for the Python environment, the builds and own
checks, 21 for the base's and the I/O revision's runs side by side, 24 for
the hop limit revision's and the grade's. The same run took 154 minutes for release 1.4 on another day.
Its steps include `make prove-spacing`, and its prerequisite check looks for
`sby` and `yices-smt2` too.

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
| `requirements.txt` | the pinned Python packages that `make signoff` installs under build/ |
