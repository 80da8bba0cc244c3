1.2 GHz grade: DRC and IR closure
=================================

Commits c57f288 to 0ae9d0b. The first record of the grade
(runs/2026-12-24_grade_1200.rst) ended on two misses: 7,717 DRC markers of
V7.M7.EN.1 from the rail stacks' M6 pads on the tracks, and a static drop of
3.18% (VDD) and 3.31% (VSS). This record drops the M6 setting, lays out two
grids of the plan's power grid section in full, and gives the whole run of
the second.

Layouts
-------

===  ==================================================  ==================================================
run  change                                              result
===  ==================================================  ==================================================
5    grid trial 3 (M8 0.2 um over the banks, 0.48 um     global route 0 overflow; router setup +39.5 ps,
     over the FIFOs, V5 fixed vias in the macro          hold +11.5 ps, 0 violations; whole run SIGNOFF
     stacks, six bank stack columns, M9 at 2.98 um),     OPEN, 28 passed: drc clean, VDD 2.75%, VSS
     no M6 pads on the tracks (c57f288)                  3.0353% open
6    grid trial 4: as 5 with the core's M8 straps at     global route 0 overflow; router setup +37.8 ps,
     0.15 um (0ae9d0b)                                   hold +11.5 ps, 0 violations; whole run SIGNOFF
                                                         PASS, 29 passed
===  ==================================================  ==================================================

Layout 5 routes without the M6 setting and with no overflow, so the extra
tracks that R5-2 sought at the read-back were not needed on this grid (M9 at
2.98 um moves every stack column). The deck then ran 258 rules with no
marker. Its whole run (``signoff run signoff/ahlen_gw_1200.toml -j 6
--record``, 52 minutes) ended::

  OPEN  ir           1 of 2 items passed, 2041 s
        fail drop/VSS: 3.0353 % (at most 3), 21.2 mV at prefix_bank[0].u_sram.u_macro (9.44, 122.832)
  PASS  drc          3 of 3 items passed, 3002 s
  PASS  faults       5 of 5 items passed, 49 s
  SIGNOFF OPEN ahlen_gw_1200 (not signed off): 28 passed; open: ir

with setup +41.4 ps, hold +10.9 ps and 189.66 mW. VDD dropped 2.75% at
``u_fifo_bank5``.

IR drop
-------

The drop maps of layout 5 put the worst VSS drop inside ``prefix_bank[0]``
(21.3 mV) with the south-west corner cells at 15 mV. Every bank's M8 straps
form an island joined only through M9, so the bank's current leaves through
its six VSS straps into the core below the table row and runs about 25 um
east to the first VSS bump column in the core's M8: 10.8 of its 11.8 mA
cross x = 25 um there. Grids rebuilt at the fixed placement of the first
grade layout and judged by ``signoff run ... --only ir``:

=====================================  ======  =====================  =======================
grid                                   VDD     VSS                    note
=====================================  ======  =====================  =======================
trial 3 (layout 5's)                   2.74%   3.036%, 21.3 mV        bank 0
core M8 0.15 um (trial 4)              2.67%   2.953%, 20.7 mV        bank 0
trial 4 with eight bank stack columns  2.67%   2.897%, 20.3 mV        stacks' M5 to M7 pads
                                                                      0.84 um wide over the
                                                                      banks, 4,442 more
                                                                      crossings with routes
trial 5 with the M9 offset at 1.83 um  2.63%   2.979%, 20.9 mV        worst moves to
                                                                      ``u_fifo_bank3``
=====================================  ======  =====================  =======================

The core's M8 at 0.16 um breaks its spacing to the rail stacks' pads
(73,272 markers in the grid), and M8 over the banks at 0.22 um or more cuts
the banks off. The grade takes trial 4, which adds no crossing with the
routes. Eight columns would take tracks from the channel routes.

Sign-off of layout 6
--------------------

The whole run ``signoff run signoff/ahlen_gw_1200.toml -j 8 --record`` on the
layout of 0ae9d0b (34 minutes) ended::

  PASS  ir           2 of 2 items passed, 1377 s
  PASS  drc          3 of 3 items passed, 1606 s
  PASS  faults       5 of 5 items passed, 49 s
  SIGNOFF PASS ahlen_gw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote the grade's rows of runs/signoff.csv.

==============================  ========================================
figure                          grade, layout 6
==============================  ========================================
setup, worst of modes/corners   +41.8 ps (SS)
hold, worst                     +10.9 ps
power at 1.2 GHz                189.66 mW on the workload (TT)
static IR drop                  VDD 2.68% (18.7 mV, ``u_fifo_bank5``),
                                VSS 2.95% (20.7 mV, ``prefix_bank[0]``)
DRC                             258 rules, no marker
bench                           600.24 Mpps, latency 14 cycles
mutants                         28 of 30, control 20 of 20
planted faults                  5 of 5, ``clock_gate_lead`` among them
==============================  ========================================

The VSS drop keeps 0.3 mV to the specification's 3%, so any change to the
grade's grid or placement is to be judged by ``ir`` again.

Own checks on layout 6:

- ``make grade-check-floorplan``: 9,449 checks passed.
- ``make grade-check-cells``: 44,607 standard cells, SLVT 2.7%, LVT 34.7%,
  RVT 62.6%.
- ``make grade-scan-shift``: 16 chains, 12,113 flops, 1,564 shift cycles.
- ``make grade-xcheck``: four-state run passed, 332 edges.
- ``make grade-eco-ports-routed``: handshake ports keep 92.8 to 119.0 ps at
  the grade's budgets.
- ``make grade-check-clock-tree``: mean register arrival 339.4 ps at SS,
  spread 21.3 ps, clock gates at most 121.7 ps ahead of the mean
  (``u_context_gate``).
- ``make grade-equiv``: EQUIVALENT.
- ``make grade-handoff``: every view agrees with the top's ports; clock to
  output 488.2, 365.0 and 294.9 ps at SS, TT and FF.

Attempt at the ECO's budgets (R6-1)
-----------------------------------

A scratch run synthesized and placed the grade to the I/O ECO's budgets
scaled to 833 ps (417 ps in, 458 ps out) with 83 ps more on the handshake
inputs, as the base is laid out with 100 ps. After repair, ``make
eco-ports`` at the ECO budgets read ``s_axis_tvalid`` 154.7 ps,
``s_axis_tlast`` 172.3 ps, ``m_axis_tready`` 249.5 ps and ``pt_in_valid``
305.0 ps, with a worst slack of +69.0 ps at the design budgets. The tree
stage then stopped with ``u_sid_bank2`` 29.3 ps ahead of the registers at
FF, outside its 30 to 40 ps window: repair had moved it to 41.2 ps, and the
chain rebuilt for it landed 0.7 ps short. The attempt was not routed, and
the grade keeps its own budgets. On layout 6 the handshake ports keep
27.6 ps (``s_axis_tvalid``), 35.0 ps (``s_axis_tlast``), 92.8 ps
(``pt_in_valid``) and 101.4 ps (``m_axis_tready``) at the scaled ECO
budgets.

Not run or open
---------------

- The 12 trial global routes of R5-2 were not repeated on the new grids. The
  band's fullest column uses 1,113 of 1,174 horizontal tracks (95%) on
  layout 6, against 97% in the base (``scripts/band_usage.py``).
- R6-1: the grade is not laid out for the I/O ECO.
- Two mutant survivors stay listed (R5-1).
