Second whole sign-off run
=========================

``signoff run signoff/ahlen_gw.toml -j 8 --record`` (signoff 1.6d) on the
routed layout of the flow of ff10cc2 (``make route gds pictures`` at four
threads, 6 minutes), both modes at SS, TT and FF. The RTL is that of 447bc85.
The run took 38 minutes and wrote runs/signoff.csv, so later runs compare
their main figures with these. The picture is
2026-12-22_signoff_second_routed.png.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN ahlen_gw (not signed off): 28 passed; open: ir; not applicable:
   frozen, antenna, rebuilt, levels, record

   OPEN  ir           0 of 2 items passed, 1701 s
         fail drop/VDD: 10.93 % (at most 3), 76.5 mV at u_delay_fifo.u_fifo_bank6.u_macro (196.474, 40.656)
         fail drop/VSS: 11.013 % (at most 3), 77.1 mV at u_delay_fifo.u_fifo_bank3.u_macro (160.942, 40.656)
   PASS  electrical   13 of 13 items passed, 627 s
   PASS  slack        36 of 36 items passed, 629 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  faults       6 of 6 items passed, 21 s

Every other check passed: lock, size, structure, design, bench, coverage,
crossings, rtl, equiv, placement, gatesim, grid, lvs, parasitics, corners,
macros, power, mutants, routing, exceptions, clocks, constrained, sdc and
goals. The kit has no antenna rules, nothing is frozen in the base and no
hardened block is inside, so those checks had nothing to judge. The one miss
is the static drop, listed in signoff/pending with its cause
(2026-12-22_ir_drop_grid.rst).

Figures
-------

.. code-block:: text

   figures: bench_latency_cycles=14 bench_mpps=500 synth_cells=34214 die_area_um2=54925
   core_area_um2=53782 cell_area_um2=7849.7 wire_length_um=7.5658e+05 power_mw=159.09
   period_ns=1 setup_slack_ns=0.10912 hold_slack_ns=0.006147 timed_endpoints=56131

=============================  =====================  =====================
figure                         first run (fddf28f)    this run (ff10cc2)
=============================  =====================  =====================
verdict                        FAIL, 27 passed        OPEN, 28 passed
static drop, VDD / VSS         21.4% / 20.9%          10.93% / 11.01%
electrical                     12 slew misses,        pass
                               one port unbuffered
setup slack, worst             +74.8 ps               +109.1 ps
hold slack, worst              +6.1 ps                +6.1 ps
power on the workload          158.08 mW              159.09 mW
cell area                      7,616.9 um2            7,849.7 um2
routed standard cells          48,320                 51,743
=============================  =====================  =====================

The flow's own figures on this layout (``build/layout/11_route_repair.rpt``):
SS setup +83.5 ps and hold +26.6 ps, FF hold +10.6 ps, no limit violation,
router and route check 0, 8,388 taps kept. ``make handoff`` passed on it
(clock to output, mean of the first table entries: 551.2 ps at SS, 407.5 ps
at TT and 325.4 ps at FF).

Not run here
------------

The own scripts (scan shift, four-state run, floorplan, cells, ECO port
margin) are not part of this command; ``make signoff`` runs them with it, and
their results on this layout are in the README.
