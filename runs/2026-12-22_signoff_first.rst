First whole sign-off run
========================

``signoff run signoff/ahlen_gw.toml -j 8 --record`` (signoff 1.6d) on the
routed layout of commit fddf28f (runs record 2026-12-22_first_full_pass.rst):
``build/layout/final.def`` and ``final.gds``, the synthesized netlist, both
modes (``func`` and ``shift``) at SS, TT and FF, parasitics extracted by
sign-off, power on the bench's workload and static IR drop from the plan's
bump array. The run took 38 minutes on eight threads. It wrote
``runs/signoff.csv``; the record check was therefore not compared.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ahlen_gw (not signed off): 27 passed; failed: ir, electrical;
   not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        14 of 14 items passed, 126 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 266 s
   PASS  gatesim      22 of 22 items passed, 438 s
   PASS  grid         7 of 7 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  placement    4 of 4 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 757 s
   FAIL  electrical   10 of 13 items passed, 758 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  corners      11 of 11 items passed, 760 s
   PASS  macros       11 of 11 items passed, 939 s
   PASS  power        3 of 3 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1806 s
   FAIL  ir           0 of 2 items passed, 1806 s
   PASS  routing      6 of 6 items passed, 1863 s
   PASS  exceptions   3 of 3 items passed, 2247 s
   PASS  clocks       10 of 10 items passed, 2247 s
   PASS  constrained  19 of 19 items passed, 2248 s
   PASS  sdc          20 of 20 items passed, 2250 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 49 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures: setup slack 74.8 ps and hold slack 6.1 ps (worst over both modes
and all corners), power 158.08 mW, die 54,925 um2, core 53,782 um2, cell
area 7,616.9 um2, wire length 753,687 um, 34,214 synthesized cells.

Failing items
-------------

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 12 pins over; worst rebuffer596/A 0.3627 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst rebuffer596/A 0.3627 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 21.414 % (at most 3), 150 mV at prefix_bank[6].u_sram.u_macro (190.232, 122.832)
         fail drop/VSS: 20.927 % (at most 3), 146 mV at u_vni_bank1.u_macro (128.078, 122.832)

Each is a row in ``signoff/pending``.

IR drop
~~~~~~~

In sign-off's node voltages (``ir/VDD.voltage.csv``) the worst drops are
each macro's supply node: six table macros at 0.550 to 0.559 V, two at 0.602
V, the FIFO macros at 0.623 to 0.63 V (of 0.7 V). The worst standard cell
(a macro clock driver at 176.3, 52.7 um) is at 0.6778 V, 3.2%. The table
macros in MY (west of a channel) are the worst. The likely cause, not yet
tested: the macro grid (``flow/pdn.tcl``) joins each macro's M4 supply
stripes to the top straps only where a strap crosses the macro, and a
16.72 um wide macro meets one or two straps. The next layout gives the
macros straps of their own and judges the drop with ``--only ir``.

Electrical
~~~~~~~~~~

The twelve slew misses are at SS only, on rebuffer cells of timing repair;
the flow repairs slew on estimated wires at global route but not on the
extracted wires of the routed database. The port buffer miss is on
s_axis_tvalid: its input buffer was taken out by timing repair, after the
RTL change that lets it only select between two readies. Both go into a
scripted ECO stage on the routed database.

What passed
-----------

Among the 27: slack in both modes at every corner, clocks (propagated tree,
port registers near the mean arrival), routing, DRC on the kit's deck (on
116 of 578 windows, as the tool samples), LVS by tracing (the kit has no
LVS deck), equivalence of the final netlist, the RTL match, gate-level
simulation of the bench on the synthesized and final netlists, power,
crossings, the six planted faults of the own checks, and goals
(bench_mpps 500, bench_latency_cycles 14).

Notes of the run that bear on the figures: the macro timing views are
typical only, so paths through them are estimates; their power is only what
their Liberty gives, so power and IR drop are estimates too; the antenna
check is not applicable, since the kit has no antenna rules.
