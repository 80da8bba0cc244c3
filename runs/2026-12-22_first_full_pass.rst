First full pass: routed layout and GDS
======================================

The RTL of commit 447bc85 (unchanged since) was taken from the netlist to GDS
with ``make route gds pictures`` at four threads, on the flow of commit
fddf28f. The figures below are from that run's stage reports
(``build/layout/*.rpt``). An identical run at eight threads gave the same
figures. The whole sign-off run on this layout has its own record,
2026-12-22_signoff_first.rst.

What changed from the first global route
----------------------------------------

The first global route (2026-12-22_clock_tree_global_route.rst) overflowed by
393 tracks, 377 of them on M6 over the lookup banks. There the table macros
stood in R180 and MX, which put their read-data pins in the top of each
macro, so the ten 128-bit read words ran along the top of the row on M6 to
the configuration read-back and the VNI match below it.

The fix, in the flow only:

- The table macros stand in MY (west of each channel) and R0 (east). Each pair
  still faces its channel, and the read data now sits in the south part of
  each macro, next to the datapath band, with the address and clock pins
  above it. The floorplan check holds both (``scripts/check_floorplan.py``,
  ``check_table_pins``).
- A soft blockage keeps a 6 um strip under the table row free of cells, so
  that the read words find M2 and M4 free at the channel mouths.
- M6 keeps no tracks back for detailed routing (was 10%). A gcell holds ten
  M6 tracks, so 10% withheld one whole track in each.
- The macro clock chains now spread their drivers along the wire to the far
  clock pin, rank taps by an Elmore estimate of that wire, and trim each
  driver in turn. In the first trial of the flip, 9 macro clocks fell out of
  the 30-40 ps window (DR-12); now all 22 are inside it.

The RTL read-back bus was not changed: with the flip, M6 over the lookup
banks peaks at 56.4% of its tracks.

Clock tree (8_cts.rpt)
----------------------

.. code-block:: text

   corner    mean ps   early ps    late ps  spread ps   port regs ps
   ss          365.1      357.5      376.2       18.7           11.1
   ff          234.6      226.6      248.7       22.1           14.1

Macro clock pins are 32.0 to 38.0 ps ahead of the registers' mean arrival at
FF (40.1 to 82.9 ps at SS). Hold at FF by macro pin group, after the tree's
repair (DR-12):

.. code-block:: text

   macro              pin group            pins   ff hold ps   ss hold ps  ff misses
   fakeram_256x128    address               112         13.9         59.1          0
   fakeram_256x128    control                28         13.6         59.8          0
   fakeram_256x128    data                 1792         30.8        112.5          0
   fakeram_256x128    read data capture    1792        128.9         75.2          0
   fakeregfile_64x64  address                96         34.9        106.7          0
   fakeregfile_64x64  control                16        101.2        231.4          0
   fakeregfile_64x64  data                 1024         19.4         80.4          0
   fakeregfile_64x64  read data capture     512        129.2         99.3          0

These rest on the macros' typical-only views and are estimates.

Global route (9_global_route.rpt)
---------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              1377281        328335           23.84%             0 /  0 /  0
   Total           6994086       1313134           18.77%             0 /  0 /  0
   overflowing gcells: 0, of which 0 in the table channels
   pass-through across the datapath band    M3    74.0 % of the tracks at y 26.2 um
   over the lookup banks                    M6    56.4 % of the tracks at x 154.5 um

The fullest table channels (2 and 3, either side of the VNI pair) use 65.0%
and 60.9% of their M3 tracks. After timing repair the design is routed
again in whole, again with no overflow. The router then still writes the 3
markers of the incremental update (GRT-1279); the stage report says so.

The congestion map of M6 (2026-12-22_first_full_pass_congestion_M6.png) now
peaks over the delay FIFO macros in the datapath band, which block M1 to M4,
and no longer over the lookup banks.

Detailed route, fill and checks (10_detail_route.rpt)
-----------------------------------------------------

.. code-block:: text

   router's violations at the end of the route: 0
   taps: 8388, fill cells: 771769
   route check: 0 violations, 0 antenna nets
   Design area 29397 um^2 55% utilization.
   corner check      WNS ps       TNS ps  endpoints
   ss     setup        48.4          0.0          0
   ss     hold         20.4          0.0          0
   ff     setup       183.1          0.0          0
   ff     hold          6.6          0.0          0

Signals use M2 to M7 and the supply straps M8 and M9. Timing is on the
extracted wires of the final layout.

================================  ============================  =====================
figure                            before (first global route)   after (this run)
================================  ============================  =====================
global route overflow             393 tracks                    0
setup WNS at SS                   +103.4 ps after the tree      +48.4 ps, routed
hold WNS at FF                    +6.2 ps after the tree        +6.6 ps, routed
macro clocks in 30-40 ps at FF    22 of 22 (before the flip)    22 of 22
router violations                 not run                       0
================================  ============================  =====================

Other checks on this layout
---------------------------

- ``make eco-ports-routed`` (commit 1ce5e58): at the ECO's budgets on the
  extracted wires, m_axis_tready 150.2 ps, s_axis_tvalid 169.7 ps,
  s_axis_tlast 192.9 ps, pt_in_valid 143.1 ps; every other port at least
  113.1 ps. PASS against the 100 ps margin.
- ``make scan-shift`` on the routed netlist: 16 chains, 12,113 flops, 1,564
  shift cycles; every scan_out and every flop as the chain list says.
- ``make check-cells``: 48,320 standard cells in the routed netlist (36,724
  logic cells, 11,047 buffers, 549 ties; taps and fill not counted), SLVT
  0.1%; 34,214 cells in the synthesized netlist.
- ``make handoff``: LEF, pin list, netlist, SDC, Liberty and SPEF for SS, TT
  and FF (one session each), GDS; the hand-off check passes. Clock to output,
  mean of the first table entries: SS 459.8 ps, TT 346.0 ps, FF 282.0 ps.

Pictures: 2026-12-22_first_full_pass_routed.png (routed block),
2026-12-22_first_full_pass_congestion_M6.png (global route, M6).
