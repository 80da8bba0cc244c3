Port buffers beside their registers, scan order by clock leaf
=============================================================

The whole sign-off runs on the layouts of af94f46 left one miss: static IR
drop on VSS, 3.84% (26.9 mV), at the ``pt_in`` port buffers in the top row
of the channel between ``prefix_bank[4]`` and ``prefix_bank[5]``
(2026-12-23_ir_dense_grid.rst). The same layout carried 10,511 hold buffers,
a fifth of its cells. This record gives the cause of each, the fixes of
b6b0c91 and fb6946f, and the whole sign-off runs on the layouts of fb6946f.

VSS drop: cause
---------------

From ``ir/VSS.voltage.csv`` of the whole run on af94f46, 429 cell pins lay
over 21 mV, all within x 150 to 170 um and y 160 to 165 um. Along the channel
the drop was 19.0 to 19.5 mV up to y 160 um, the level of the mesh there and
of the neighbouring banks, and rose to 22 to 27 mV in the top six rows, also
beside the straps. So the miss was local to those rows, not the mesh's.

Sign-off's power per instance (the run's ``ir/VSS.tcl``), summed over bands
of eight rows (2.16 um) in the channel from x 153.4 to 164.9 um, gave 5 to
35 uW a band up to y 160 um and 218 and 165 uW in the top two bands, about
0.38 mW in 4 um. Tracing the port nets in the routed database: all 513
``pt_in`` port buffers stood in the tops of two channels, 209 in the one
from x 108.2 um and 304 in the one from x 153.4 um, beside two BUFx12 macro
clock drivers. ``buffer_ports`` puts each buffer on its pin, the pins lie
over the lookup row, where no row is free, and legalization moved each
buffer to the nearest free site. The registers that they drive stood spread
down the same channels, y 110 to 160 um.

The west end of the rows adds the rest: the first VSS strap that reaches
them is 2.7 um away (the one before lies over the bank's halo), which is
where the worst pins were.

Hold buffers: cause
-------------------

In the routed database of b6b0c91 (the port buffers already moved, the
chains as stitched), each scan input was traced back through hold buffers to
the flop that drives it, and the clock nets of the two flops compared:

=================================================  =======  ===========  ============
shift paths                                        paths    with hold    hold buffers
                                                            buffers
=================================================  =======  ===========  ============
both flops on one clock net (one tree leaf)          4,661        0              0
flops on two clock nets                              7,330    5,413          7,207
=================================================  =======  ===========  ============

Of 9,983 hold buffers, 7,207 sat on shift paths between two leaves of the
tree: the chains were stitched by place before there was a tree, and such a
path carries the skew between two leaves into a flop-to-flop path of one
cell. Paths within a leaf needed none.

Fixes
-----

- b6b0c91, flow/detail_place.tcl: each buffer of an input whose pin lies
  above the lookup row, within its width, starts at the mean place of the
  cells that it drives, and legalization puts it beside them. Its port net
  is kept as it is (dont-touch), since setup repair would otherwise take out
  a buffer that stands next to its register (it did so on
  ``pt_in_data[213]`` in the first trial, and the stage's port-buffer check
  stopped the flow).
- fb6946f, flow/cts.tcl: once the tree is built, each chain keeps its flops
  and both ends and visits the other flops leaf by leaf, the leaves in the
  order of their flops' mean position in the stitched order. The stage
  writes build/layout/scan_chains_tree.txt, which ``make scan-shift`` reads
  on a routed layout. The stage stops on a chain list line that it cannot
  read or a flop that the database lacks; both were seen to stop it on
  altered copies of the list.

Trials
------

Each trial laid the block out from the netlist of af94f46's synthesis (four
layout threads).

===========================================  =========  ===========  ============  ========  ==========  ==========
layout                                       cells      hold         setup SS      hold FF   global      VSS drop
                                                        buffers      (flow, ps)    (flow)    route       (sign-off)
===========================================  =========  ===========  ============  ========  ==========  ==========
af94f46                                       51,813     10,511       +67.9        +10.5     0           3.84%
port buffers below the row and its strip         50,448      9,190       +63.1        +10.5     0           2.78%
                                                                                                        (cells 2.28%)
as above, with the scan order by leaf        not routed                                      1 track     not run
b6b0c91: port buffers beside their loads      51,289      9,983       +53.2        +10.4     0           not run
fb6946f: and the scan order by leaf            45,113      3,741       +37.3        +11.5     0           2.78%
                                                                                                        (cells 2.31%)
===========================================  =========  ===========  ============  ========  ==========  ==========

The first placement, each buffer under its pin below the row and the strip
at its mouth, cleared the drop (``signoff run --only ir``: VDD 2.66%, VSS
2.78% at ``prefix_bank[0]``), but the registers stand in the channels, so
every ``pt_in`` bit went down a channel to its buffer and back up: the
channels' fullest cuts rose from 224 to 264 nets (M3) and 161 to 215 (M5),
and with the scan order global route kept one track of overflow on M3 at
(114.6, 82.1 um) after repair, on ``pt_in`` nets. Beside their loads, the
channels carry what they did on af94f46 (M3 228, M5 167, M7 119 in the
fullest channel).

The flow's setup figure is at the design budget set (the ECO's budgets with
100 ps more on the handshake inputs); its worst path on fb6946f is
``s_axis_tvalid`` into ``u_ingress.s_axis_tready``. At the ECO's budgets the
handshake ports keep 136.8 ps on the routed layout (``make
eco-ports-routed``, at least 100 asked), against 179.0 ps on af94f46.

On fb6946f the chain order left 819 shift paths between two clock nets (862
in the stage's own count before repair), 473 of them with 574 hold buffers;
the 11,220 within a leaf have none. The other 3,167 hold buffers are on
functional paths, ports and macro pins.

Sign-off
--------

The whole run ``signoff run signoff/ahlen_gw.toml -j 10 --record`` on the
layout of fb6946f (42 minutes) passed 28 checks, wrote the base's row of
runs/signoff.csv, and failed ``faults`` on one of the six planted faults:
``scan_chain_order`` still swapped two flops of the stitched chain list,
which the clock tree stage now reads and orders anew, so ``make scan-shift``
saw no fault. c08f0d1 plants the swap in build/layout/scan_chains_tree.txt,
the list that the scan check reads on a routed layout, and
``signoff run --only faults`` then caught all six on the same layout
(``FAIL: chain 3: u_config.write_word[44]$_DFF_P_ (place 100) shows 1 at
cycle 791, expected 0``).

.. code-block:: text

   PASS  ir           2 of 2 items passed
     drop/VDD: 2.654 % (at most 3), 18.6 mV at u_delay_fifo.u_fifo_bank6.u_macro (196.474, 40.656)
     drop/VSS: 2.7759 % (at most 3), 19.4 mV at prefix_bank[0].u_sram.u_macro (9.44, 122.832)
   slack setup/func/SS  0.099051 ns, pt_in_data[93] to u_passthru.pt_lane[1].stage1_data[29]$_DFF_P_/D
   slack output_setup/func/SS  0.092171 ns, u_passthru.pt_lane[5].stage2_data[63]$_DFF_P_/QN to pt_out_data[383]
   slack hold/func/FF  0.011166 ns, u_delay_fifo.g_side[38].stored[4]$_DFF_P_/QN to u_delay_fifo.g_side[40].stored[4]$_DFF_P_/SI
   FAIL  faults       5 of 6 items passed
     fail scan_chain_order: the command exited with 0 and did not print 'FAIL: chain 3:'

====================================  =================  =================
figure                                af94f46            fb6946f
====================================  =================  =================
VDD, worst node                       18.6 mV, 2.66%     18.6 mV, 2.65%
VSS, worst node                       26.9 mV, 3.84%     19.4 mV, 2.78%
VSS, standard cells                   26.9 mV, 3.84%     16.2 mV, 2.31%
VDD, standard cells                   10.4 mV, 1.48%     10.3 mV, 1.47%
setup, worst of all                   +95.6 ps           +92.2 ps
hold, worst of all                    +9.9 ps            +11.2 ps
power on the workload                 159.05 mW          158.62 mW
routed standard cells                 51,813             45,113
hold buffers                          10,511             3,741
====================================  =================  =================

The own checks on fb6946f all passed: floorplan and pin sides (9,449
checks), cells and Vt mix (SLVT 0.4%), scan shift through all 16 chains in
the order of the new list, the four-state run, the handshake margin at the
ECO's budgets (136.8 ps worst) and the hand-off views (clock to output
513.5, 379.9 and 303.8 ps at SS, TT and FF).

A second whole run ``signoff run signoff/ahlen_gw.toml -j 10`` with the
configuration of e43f3b0, on the same layout (44 minutes), ended SIGNOFF
PASS: 30 checks passed, the six faults caught, and the record check
compared all 18 figures with the row that the first run wrote.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO on this base
----------------

``make eco`` on the routed base of fb6946f moved the 513 ``pt_out`` pins
54.72 um east as before and routed their 513 nets again; the routed repair
then changed one cell and routed 2 nets (``eco_changed_share`` 2.2e-5 of the
45,113 base cells, 0 removed). ``make eco-check`` passed 4,823 checks,
``make eco-equiv`` proved the netlist equal to the RTL, and ``make
handoff-eco`` passed (clock to output 539.5, 397.2 and 316.5 ps). The whole
run ``signoff run signoff/ahlen_gw_eco.toml -j 8 --record`` (41 minutes)
ended SIGNOFF PASS: 30 checks passed, its two planted faults caught, setup
+54.2 ps (``pt_out_data[383]`` at SS) and hold +11.2 ps at the ECO's
budgets, IR drop 2.65% (VDD) and 2.78% (VSS), power 158.86 mW.

.. code-block:: text

   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ahlen_gw_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Drop map
--------

2026-12-23_ir_drop_VSS_port_buffers.png (``scripts/drop_map.py``, top colour
at 3%, red above it) is the VSS map of the whole run on fb6946f; the map of
af94f46, with its red spot at the top of the channel, is
2026-12-23_ir_drop_VSS_dense.png.
