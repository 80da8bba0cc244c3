Spare cells in the base
=======================

Commit 4ed9343 (layout), signed off on the layouts of 4ed9343 with the
configurations of 7c3a6ca.

The base had no spare cells, so a fix found after the masks are made would
have needed every layer. ``flow/spares.tcl`` now adds them after scan
stitching (doc/plan.rst, "Spare cells"): one cluster of 22 cells for every
1,000 registers of a unit, at least one in each unit of 50 registers or more,
and one more where the block is farthest from a cluster. That is 23 clusters
and 506 cells.

Five layouts led there. Each was judged at global route:

.. list-table::
   :header-rows: 1

   * - spare set
     - global route after repair
     - note
   * - 22 clusters of 23, at the unit's median register, packed in one lump
     - 1 track over
     - the legalizer pushed the unit's cells aside
   * - same, cells three sites apart on every fourth row
     - 1 track over
     - the same gcell edge, beside the configuration unit's read-back logic
   * - 22 clusters of 25, in the least crowded 10 um bin within 20 um
     - 0, routed (setup +77.8 ps, hold +10.9 ps in the flow)
     - the first hop limit attempt was made on this base
   * - 27 clusters of 22 (one per 700 registers), the mix with one-cell joins
     - 2 tracks over
     - the same edge; more iterations or a smaller M4 adjustment only moved it
   * - 23 clusters of 22 (one per 1,000 registers), bins with their neighbours
     - 0 at the first route, routed
     - this layout

The one edge that overflowed lies at x 119.1 um, y 66 um, on M4, among the
configuration unit's read-back logic and the nets of ``prefix_bank[4]``. It
fails by one or two tracks whenever the cell count there rises, so the spare
count stays at 1.1%.

Results
-------

The whole run ``signoff run signoff/ahlen_gw.toml --record`` ended SIGNOFF
PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt, levels,
record, which wrote the base's row of ``runs/signoff.csv``)::

    PASS  faults       7 of 7 items passed, 34 s
    SIGNOFF PASS ahlen_gw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - fb6946f (no spares)
     - 4ed9343 (spares)
   * - setup (sign-off)
     - +92.2 ps
     - +112.4 ps
   * - hold (sign-off)
     - +11.2 ps
     - +10.7 ps
   * - power on the workload
     - 158.62 mW
     - 158.61 mW
   * - cell area
     - 7,451.8 um2
     - 7,483.5 um2
   * - routed standard cells
     - 45,113
     - 45,129, of them 506 spares
   * - planted faults caught
     - 6 of 6
     - 7 of 7 (with ``handoff_sdc_port``)

The base run's report folder was emptied afterwards by a sign-off run that
was started by mistake and stopped at once, so its IR figures and power
breakdown were not kept. Its verdict, its log and the row that it wrote stand.

Own checks on this layout: ``make check-floorplan`` passed 9,449 checks,
``make check-cells`` lists the 506 spares apart, and ``make handoff`` passed
with the new plain SDCs (clock to output at SS 557.3 ps).
