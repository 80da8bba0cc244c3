Static IR drop and the grid over the macros
===========================================

The first whole sign-off run (2026-12-22_signoff_first.rst) measured 21.4%
(VDD) and 20.9% (VSS) against the specification's 3%, both at table macros.
This record gives the cause, the fix that landed (commit ff10cc2), the
trials that did not, and what is still open. The drop is judged with
``signoff run signoff/ahlen_gw.toml --only ir`` on a routed layout, each run in
its own ``--out``. The trials at the power grid stage used the router's own
static analysis (``analyze_power_grid``) on the grid alone, with the macros'
sign-off currents and the sign-off feed points and sheet resistances; those
scripts are not kept in the project.

Loads
-----

Sign-off's power run on the routed netlist gives 159.08 mW (afd4012). Of that,
the macros take 138 mW: each 256x128 bank 5.83 mW (8.3 mA) and each 64x64
FIFO macro 7.07 mW (10.1 mA), since sign-off adds the limits' 3.0 and 1.5 mW
(``[power.macro_mw]``) to the power that the macros' Liberty views give (2.8
and 5.6 mW). The specification takes 3 mW and 1.5 mW per macro for the IR
analysis. The doc/plan.rst estimate of 0.7% and 1.3% used those figures and a
sheet model of an M8 and M9 mesh that covers the whole core.

Cause
-----

The grid had no M8 over the macros: the macro grid blocks the core grid's
straps over each macro, and it only joined the macros' M4 stripes to the M9
straps that cross them. A bank is 84 um tall and two or three M9 straps of
each net cross it. Where no bump pad lies over those straps, the bank's whole
current runs along them from the M8 mesh below the lookup row.

Sign-off's node voltages show it. In ``ir/VDD.current.csv`` of an ``--only ir``
run on the layout of fddf28f,
the 8.34 mA of ``prefix_bank[6]`` enters its stripes through 218 stacks on
the two straps at x 186.84 and 193.32 um, neither of them under a bump. The
banks with a bump-fed strap (``u_vni_bank1``, ``prefix_bank[5]``) stay at
0.693 V, the others fall to 0.550 to 0.602 V:

.. code-block:: text

   prefix_bank\[6\].u_sram.u_macro   VDD  M1  190.2320  122.8320  0.550104
   prefix_bank\[4\].u_sram.u_macro   VDD  M1  145.0340  122.8320  0.553063
   u_delay_fifo.u_fifo_bank6.u_macro VDD  M1  196.4740   40.6560  0.623175
   u_vni_bank1.u_macro               VDD  M1  128.0780  122.8320  0.693391

Taking the resistance of one layer at a time to zero in the grid-stage trial
left the worst bank at 0.548 V for M4, 0.552 V for the vias V4 to V8 and
0.559 V for M8, but raised it to 0.691 V for M9. The M9 run was the cause.

Fix: M8 over the banks
----------------------

A macro grid for the 256x128 banks now adds M8 straps (0.096 um, 0.768 um per
net, the pitch of the banks' own M4 stripes), each midway between two
stripes, so that the stacks of both nets pass beside them. They join every
M9 strap that crosses a bank. The grid stage's rule check and supply check
pass, and the layout routes as before (no overflow, no router violation).

``--only ir`` on the layout of this flow (``build/layout_ir``, the flow of
ff10cc2):

=========================  ================  ================
worst node                 before (afd4012)  after (ff10cc2)
=========================  ================  ================
VDD, 256x128 banks         149.9 mV, 21.42%  33.3 mV, 4.75%
VDD, 64x64 FIFO macros     76.8 mV, 10.97%   76.5 mV, 10.93%
VDD, standard cells        22.0 mV, 3.15%    21.7 mV, 3.09%
VSS, 256x128 banks         146.5 mV, 20.94%  29.6 mV, 4.23%
VSS, 64x64 FIFO macros     77.6 mV, 11.08%   77.1 mV, 11.01%
VSS, standard cells        28.8 mV, 4.11%    28.0 mV, 3.99%
=========================  ================  ================

The before column is from the whole sign-off run on the layout of afd4012
(2026-12-22_port_buffers_routed_repair.rst), the after column from
``--only ir`` on the layout of ff10cc2.

.. code-block:: text

   fail drop/VDD: 10.93 % (at most 3), 76.5 mV at u_delay_fifo.u_fifo_bank6.u_macro (196.474, 40.656)
   fail drop/VSS: 11.013 % (at most 3), 77.1 mV at u_delay_fifo.u_fifo_bank3.u_macro (160.942, 40.656)

The drop maps, drawn by ``scripts/drop_map.py`` from sign-off's
``ir/NET.voltage.csv`` with each macro drawn over its outline, colour the
worst node of every 1 um square from no drop (dark blue) to 22% (yellow):
2026-12-22_ir_drop_VDD_before.png (the layout of fddf28f, whose grid is the
one of afd4012), 2026-12-22_ir_drop_VDD_after.png and
2026-12-22_ir_drop_VSS_after.png (ff10cc2).

.. code-block:: text

   VDD: 828499 nodes, worst 149.9 mV (21.41%)    before
   VDD: 824101 nodes, worst 76.5 mV (10.93%)     after
   VSS: 824101 nodes, worst 77.1 mV (11.01%)     after

Trials that did not land
------------------------

- M8 over the banks at the core's phase (0.54 um), so that the straps run on
  from the channels: the straps cut every stack from the banks' stripes, and
  the banks were cut off from both nets.
- M8 over the whole core at the banks' phase (0.768 um): the grid stage
  stopped with PDN-0179, since the followpin rails lost their stacks.
- Macro halos stretched over the channels, so that the banks' grid covers
  the whole row: refused (PDN-0008), because the channels hold rows.
- Wider M8 over the banks (0.16 and 0.18 um): the straps reach the stacks and
  the banks lose their supply.
- M9 straps 2.4 and 3.0 um wide at the same pitch: 100 spacing violations on
  M9, since straps of 1 um and more need 1 um of space.
- M9 straps 0.99 um wide at 3.24 um per net, which keeps the 0.5 um spacing
  of narrower straps and puts two or three straps of each net over every FIFO
  macro: the grid-stage trial gave 6.4% at the FIFO macros and 2.9% at the
  banks (macros alone), but the doubled stacks took 6% of M3 and M4, and the
  global route after repair overflowed by one track on M2 in the die margin
  above the ``pt_in`` pins (152.8, 165.3 um). Not kept.

Open
----

- The FIFO macros draw 10.1 mA each through one or two M9 straps, fed from
  the M8 mesh above the FIFO row only: in ``ir/VDD.current.csv`` the whole
  10.07 mA of ``u_fifo_bank6`` runs down the strap at x 199.8 um from y 55 um.
  At the specification's 1.5 mW the same grid would drop about a fifth of
  this, which is an estimate from the linear grid, not a sign-off figure.
- The standard cells at the top of the channels drop 3.99% on VSS, 32 um from
  the nearest VSS bump row (``input5889`` at 154.7, 164.7 um, a port buffer
  of the pass-through bus).
- Both stay in ``signoff/pending``.
