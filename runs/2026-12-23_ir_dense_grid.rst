Static IR drop: denser M9 and M8 over the FIFO macros
=====================================================

After the M8 straps over the banks (2026-12-22_ir_drop_grid.rst), sign-off
measured 10.93% (VDD) and 11.01% (VSS) at the 64x64 FIFO macros. This record
gives the cause, the grid of commit af94f46, the layouts it took to route,
and the whole sign-off run on it. VDD now passes; VSS misses at one group of
port buffers.

Cause
-----

In ``ir/VDD.current.csv`` of the whole run on the layout of ff10cc2, all
10.47 mA of ``u_fifo_bank6`` enters its M4 stripes through the 18 stacks on
the strap at x 199.8 um. The other VDD strap over the macro, at 193.32 um,
has no stacks: it lay inside the 1 um halo of the macro grid of the
neighbouring ``u_fifo_bank5``, and pdngen joins no stripes to a strap there.
Counting stacks in the DEF, every FIFO macro had a single strap with stacks
for at least one net, and none had more than two. The strap's current falls from
9.0 mA at its top end (y 52 um) to 0.3 mA at the macro's bottom edge, so the
macro drew from one end of one 1.2 um strap, which is the 47 mV of the plan's
estimate, and 13 mV more in its 18 stacks.

Grid trials
-----------

Each trial built the grid alone on the floorplan and ran the router's static
analysis with sign-off's sheet and via resistances, its feed points (written
from each trial's own straps) and the macros' sign-off currents, without the
standard cells. On the grid of ff10cc2 this gave 11.49% and 11.43%, against
sign-off's 10.93% and 11.01%. The trial scripts are not kept.

==============================================================  ========  ========
grid (each row adds to the one above, unless it says otherwise)  VDD       VSS
==============================================================  ========  ========
grid of ff10cc2                                                  11.49%    11.43%
M8 over the FIFO macros (0.096 um at 1.536 um per net)           10.48%    10.54%
instead, FIFO grid halo 0.2 um                                   10.55%     9.67%
M8, halo 0.2 um and six-column stacks                             8.99%     8.18%
M9 0.99 um at 3.24 um per net (macros meet two or three)          3.27%     3.15%
one-column rail stacks                                            3.28%     3.15%
M8 of 0.136 um, four-column bank stacks                           3.20%     2.96%
M9 phase 0.54 um, two-column bank stacks                          2.63%     2.74%
FIFO stacks of four columns (the grid of af94f46)                 2.72%     2.74%
instead, FIFO stacks of three / two columns                  2.85 / 3.10%  2.87 / 3.45%
==============================================================  ========  ========

Taking the resistance of one layer to zero on the grid with one-column rail
stacks lowered the worst macro from 3.28% to 1.57% (M9), 2.08% (M8), 2.18%
(V4 to V8) and 2.92% (M4), so the remaining drop is shared by the mesh and
the stacks. ``pdngen -skip_trim`` gave 6.29% and 5.82% on the sparse grid by
keeping M8 straps over macros that a single strap of the net crosses; those
straps join nothing, and the option was not used.

The phase of the M9 straps decides how many reach the FIFO macros and how
they sit under the bump pads. Over 17 phases between 0.0 and 2.97 um, the
eight macros met 17 to 23 straps of each net with stacks. With four-column
FIFO stacks the analysis gave 2.72% at 0.54 um, where both nets have 21;
0.81, 0.86, 0.90 and 1.08 um gave 3.49%, 3.33%, 3.34% and 3.30% on VDD, and
1.89, 2.16 and 2.43 um over 3.4%.

Layouts
-------

The denser straps double the rail stacks, which take tracks on M3 to M7.
Global routing after repair overflowed on single gcell edges, each by one
track, until the layer adjustments allowed for them:

===================================================  ======================================================
layout                                               global route after repair
===================================================  ======================================================
M9 at 3.24 um, phase 1.08 um, stock adjustments      1 track on M4 at (119.7, 66.1), the datapath band
the same, 100 rounds for the route after repair      the same edge
M4 adjustment 0.10                                   0; routed, 0 router violations, setup +27.4 ps (flow)
phase 0.54 um, M8 0.136 um, six-column FIFO stacks   1 track on M5 at (156.8, 26.2), the read-data pins
                                                     of ``u_fifo_bank3`` under the stacks at its edge
four-column FIFO stacks                              2 tracks, M4 (119.1, 67.3) and the same M5 edge
M5 adjustment 0.05                                   1 track, the same M5 edge
M5 adjustment 0                                      2 tracks on M2, (119.1, 65.6) and above the
                                                     ``pt_in`` pins (152.8, 164.7)
M2 adjustment 0.20 (af94f46)                         0; routed, 0 router violations
===================================================  ======================================================

``sign-off --only ir`` on the first routed layout (phase 1.08 um) gave
3.14% (VDD, ``u_fifo_bank6``) and 3.21% (VSS, ``prefix_bank[0]``), close to
the trials, which led to the phase and M8 width of af94f46.

On the layout of af94f46 the flow's routed repair ended at setup +67.9 ps
(SS) and hold +10.5 ps (FF), with 0 router violations and 51,813 standard
cells (51,743 before); the handshake ports keep 179.0 ps at the ECO's
budgets (``s_axis_tvalid``), and every own check passes.

Sign-off
--------

The whole run (``signoff run signoff/ahlen_gw.toml -j 10 --record``) passed
27 checks and failed ``ir``: VDD passed under its pending row, which sign-off
then asks to remove, and VSS missed at the standard cells. ``lock`` was not
applicable, since the run was made in a checkout without the lock folder
beside it. ``--only ir,lock`` with the pending list of af94f46 then gave
``lock`` pass and ``ir`` open on VSS alone.

.. code-block:: text

   fail drop/VSS: 3.8383 % (at most 3), 26.9 mV at input5873 (154.683, 164.7)
   VDD: 824711 nodes, worst 18.6 mV (2.66%)
   VSS: 824711 nodes, worst 26.9 mV (3.84%)

====================================  =================  =================
worst node                            ff10cc2            af94f46
====================================  =================  =================
VDD, 64x64 FIFO macros                76.5 mV, 10.93%    18.6 mV, 2.66%
VDD, 256x128 banks                    33.3 mV, 4.75%     18.2 mV, 2.60%
VDD, standard cells                   21.7 mV, 3.09%    10.4 mV, 1.48%
VSS, 64x64 FIFO macros                77.1 mV, 11.01%    18.8 mV, 2.68%
VSS, 256x128 banks                    29.6 mV, 4.23%     19.5 mV, 2.78%
VSS, standard cells                   28.0 mV, 3.99%     26.9 mV, 3.84%
setup, worst of all                   +109.1 ps          +95.6 ps
hold, worst of all                    +6.1 ps            +9.9 ps
power on the workload                 159.09 mW          159.05 mW
====================================  =================  =================

The maps 2026-12-23_ir_drop_VDD_dense.png and 2026-12-23_ir_drop_VSS_dense.png
(``scripts/drop_map.py``, top colour at 3%, red above it) show the one red
spot: the top of the channel between ``prefix_bank[4]`` and
``prefix_bank[5]``.

ECO on this base
----------------

``make eco`` on the routed base of af94f46 moved the 513 ``pt_out`` pins
54.72 um east as before and changed no cell (0 added, resized, moved or
removed, 588 nets routed again; ``eco_changed_share`` 0 against the 51,813
base cells). ``make eco-check`` passed 4,823 checks, ``make eco-equiv``
proved the netlist equal to the RTL, and ``make handoff-eco`` passed. The
whole run ``signoff run signoff/ahlen_gw_eco.toml -j 10 --record`` ended
SIGNOFF OPEN: 29 passed, ``ir`` open with the base's VSS miss (3.84%, the
same cells), setup +58.6 ps and hold +9.9 ps at the ECO's budgets, power
159.28 mW.

Open
----

The VSS miss is at the ``pt_in`` port buffers at the west end of the top
row of that channel, 32 um from the nearest VSS bump row. The rows there
start at x 154.49 um, and the VSS strap at 153.90 um lies over the bank's
halo, where no rail reaches it, so the rails run 2.7 um to the strap at
157.14 um. In the first routed layout (phase 1.08 um) a VSS strap overlapped
that row end, and the same cells dropped 18.9 mV (2.7%). A phase of 0.74 um
or more feeds the end, but gives the FIFO macros fewer VDD straps (3.3% to
3.5% in the trials). A trial that gave tapcell an x halo of 0.5 um left
the rows where they were, since they end at the macros' placement halo, and
the drop was the same. A second trial gave the banks a placement halo of
0.5 um at their sides (and their grid the same halo), so that the rows start
at 153.90 um under the strap; the cells then moved, and the clock tree stage
stopped with two macros clocked outside their 30 to 40 ps window, so its drop
was not measured. Rows under the halo with the clock tree's macro windows
rebalanced, or a channel whose ends fall on the strap grid, are the next
ideas. The row stays in
``signoff/pending``.
