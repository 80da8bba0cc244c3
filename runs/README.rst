Run records
===========

One row per run that decided something. Timing is at SS in the functional
mode, with ideal clocks before the clock tree. Each record gives the paths,
the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
     - record
   * - trial floorplan at NUM_CLASSES = 5
     - ce49504 with NUM_CLASSES = 5
     - floorplan, stopped (row too long)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 59,617 (345.55 x 172.53)
     - 2026-12-22_num_classes_5.rst
   * - trial netlist through placement
     - 5581f26
     - placement repair
     - +120.4 (-144.8 before repair)
     - 0
     - not run
     - 1.8% of the die above capacity at global route, no layer short of tracks
     - not run
     - 53,757 (328.00 x 163.89)
     - 2026-12-22_trial_netlist.rst
   * - handshake margin at the ECO's budgets
     - 13e2fe1
     - placement repair
     - +94.8 at the design budgets (-235.1 before repair)
     - 0
     - not run
     - not run
     - not run
     - 53,757
     - 2026-12-22_handshake_margin.rst
   * - clock tree and first global route
     - e4300e7 (hold rerun at 13e2fe1)
     - global route, stopped on overflow
     - +103.4 after the tree
     - 0
     - +18.8 SS, +6.2 FF
     - 393 tracks, 377 on M6 over the lookup banks
     - not run
     - 53,757
     - 2026-12-22_clock_tree_global_route.rst
   * - first full pass to GDS
     - fddf28f
     - detailed route, fill, GDS
     - +48.4 (extracted wires, propagated clocks)
     - 0
     - +20.4 SS, +6.6 FF
     - 0
     - 0 (router and route check)
     - 53,782 (328.16 x 163.89)
     - 2026-12-22_first_full_pass.rst
   * - first whole sign-off run
     - fddf28f
     - sign-off, FAIL on ir and electrical
     - +74.8 (worst of both modes, all corners)
     - 0
     - +6.1
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-22_signoff_first.rst
   * - port buffers and repair on the routed database, whole sign-off run
     - afd4012
     - detailed route, routed repair, GDS; sign-off FAIL on faults and record, ir open
     - +83.5 (flow, extracted); +109.4 sign-off
     - 0
     - +26.6 SS, +10.6 FF (flow); +6.2 sign-off
     - 2 tracks before repair, 0 after
     - 0 (kit deck)
     - 53,782
     - 2026-12-22_port_buffers_routed_repair.rst
   * - M8 over the banks, sign-off ``--only ir``
     - ff10cc2
     - detailed route, routed repair
     - +83.5 (flow, extracted)
     - 0
     - +26.6 SS, +10.6 FF (flow)
     - 0 after repair
     - 0 (router and route check)
     - 53,782
     - 2026-12-22_ir_drop_grid.rst
   * - denser M9 (0.99 um at 3.24 um), trial
     - ff10cc2 with the M9 setting changed
     - global route, stopped on overflow
     - +107.9 at placement repair
     - 0
     - not reached
     - 1 track on M2 after repair, above the ``pt_in`` pins
     - not run
     - 53,782
     - 2026-12-22_ir_drop_grid.rst
   * - second whole sign-off run
     - ff10cc2
     - sign-off, OPEN on ir (28 passed)
     - +109.1 (worst of both modes, all corners)
     - 0
     - +6.1
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-22_signoff_second.rst
   * - I/O ECO and its whole sign-off run
     - 83ef64b (router options of 4ca4bfa) on the base of ff10cc2
     - ECO to GDS; sign-off FAIL on record (no recorded row yet), ir open (29 passed)
     - +78.2 sign-off at the ECO's budgets; +60.3 flow
     - 0
     - +6.5 sign-off; +10.6 FF flow
     - not run (incremental route of 570 nets)
     - 0 (kit deck)
     - 53,782
     - 2026-12-22_eco.rst
   * - release run of ``make signoff``, clean checkout
     - 70ed2cc, moved to 66eff13 before the ECO's record check
     - both revisions to GDS, own checks, both sign-off runs; base OPEN (ir), ECO FAIL (record)
     - +109.1 base, +78.2 ECO (sign-off)
     - 0
     - +6.1 base, +6.5 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-22_release_make_signoff.rst
   * - release 1.0, ``make signoff`` on a clean checkout
     - bc92586
     - both revisions to GDS, own checks, both sign-off runs; base OPEN (ir), ECO OPEN (ir)
     - +109.1 base, +78.2 ECO (sign-off)
     - 0
     - +6.1 base, +6.5 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_release_1_0.rst
   * - denser M9, M8 over the FIFO macros: grid trials and routing trials
     - af94f46 and seven earlier settings
     - global route, stopped on one or two tracks of overflow in six layouts; routed in two
     - +27.4 and +67.9 (flow, the two routed)
     - 0
     - +10.5 FF (flow)
     - 1 or 2 tracks until the layer adjustments of af94f46, then 0
     - 0 (router)
     - 53,782
     - 2026-12-23_ir_dense_grid.rst
   * - whole sign-off runs of both revisions on the dense grid
     - af94f46
     - sign-off; base: ir failed on a stale VDD row, then OPEN (VSS) with the pending list of af94f46; ECO OPEN (ir)
     - +95.6 base, +58.6 ECO (sign-off)
     - 0
     - +9.9 base, +9.9 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_ir_dense_grid.rst
   * - release 1.1, ``make signoff`` on a clean checkout
     - 5c2221e
     - both revisions to GDS, own checks, both sign-off runs; base OPEN (ir), ECO OPEN (ir)
     - +95.6 base, +58.6 ECO (sign-off)
     - 0
     - +9.9 base, +9.9 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_release_1_1.rst
   * - port buffers of ``pt_in`` below the lookup row (trial, IR)
     - af94f46 with the buffers moved under their pins, below the row
     - routed; ``signoff run --only ir``
     - +63.1 (flow)
     - 0
     - +10.5 FF (flow)
     - 0; the channels' fullest cuts up by 40 to 54 nets
     - 0 (router)
     - 53,782
     - 2026-12-23_port_buffers_scan_order.rst
   * - port buffers beside their loads; scan order by clock leaf (trials)
     - b6b0c91, and the above with the scan order
     - routed (b6b0c91); global route, stopped on 1 track (below-row buffers with the scan order)
     - +53.2 (flow)
     - 0
     - +10.4 FF (flow)
     - 0, and 1 track on M3
     - 0 (router)
     - 53,782
     - 2026-12-23_port_buffers_scan_order.rst
   * - whole sign-off runs of both revisions, buffers beside their loads and scan order by leaf
     - fb6946f (faults config c08f0d1)
     - sign-off; base: faults failed on the stale chain fault, then SIGNOFF PASS with c08f0d1 (record compared); ECO SIGNOFF PASS
     - +92.2 base, +54.2 ECO (sign-off)
     - 0
     - +11.2 base, +11.2 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_port_buffers_scan_order.rst
   * - release 1.2, ``make signoff`` on a clean checkout
     - b1db745
     - both revisions to GDS, own checks, both sign-off runs; base SIGNOFF PASS, ECO SIGNOFF PASS
     - +92.2 base, +54.2 ECO (sign-off)
     - 0
     - +11.2 base, +11.2 ECO
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_release_1_2.rst
   * - spare cells in the base, whole sign-off run
     - 4ed9343
     - GDS, sign-off; SIGNOFF PASS
     - +112.4 (sign-off)
     - 0
     - +10.7
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-23_spares.rst
   * - hop limit, metal-only attempts 1 to 3
     - 4ed9343 and the spare set before it
     - routed on the base, stopped (setup)
     - -534.9, -482.8, -290.8 (router's timing)
     - down to -2,799.7
     - +30.1 and better
     - 0
     - 0
     - 53,782
     - 2026-12-23_hop_limit.rst
   * - hop limit, all-layer change
     - d09dc55
     - routed on the base, sign-off
     - +39.8 (router's timing)
     - 0
     - +30.8
     - 0
     - 0
     - 53,782
     - 2026-12-23_hop_limit.rst
   * - hop limit, all-layer change with the reset cut corrected, whole sign-off run
     - 6532f05
     - routed on the base, sign-off; SIGNOFF OPEN on the metal-only target alone
     - +73.9 (sign-off); +42.3 (router's timing)
     - 0
     - +10.7
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-24_hop_limit_signoff.rst
   * - release 1.3, ``make signoff`` on a clean checkout
     - 2a3ed07
     - three revisions to GDS, own checks, three sign-off runs; base SIGNOFF PASS, I/O ECO SIGNOFF PASS, hop limit SIGNOFF OPEN (metal-only target)
     - +112.4 base, +68.8 I/O ECO, +73.9 hop (sign-off)
     - 0
     - +10.7 base, +7.6 I/O ECO, +10.7 hop
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-24_release_1_3.rst
   * - 1.2 GHz grade, layouts 1 to 4 and whole sign-off run
     - 6485eb3 to 1dcc26c
     - routed; SIGNOFF FAIL (drc at the stacks, faults rule), ir open
     - +43.3 (sign-off)
     - 0
     - +10.3
     - 0 (layout 4; 1 track on layout 1)
     - 7,717 (V7.M7.EN.1)
     - 53,782
     - 2026-12-24_grade_1200.rst
   * - 1.2 GHz grade, layouts 5 and 6, grid trials 3 and 4
     - c57f288 to 0ae9d0b
     - routed; layout 5 SIGNOFF OPEN (VSS drop 3.0353%), layout 6 SIGNOFF PASS
     - +41.4 layout 5, +41.8 layout 6 (sign-off)
     - 0
     - +10.9
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-24_grade_1200_closure.rst
   * - release 1.4, ``make signoff`` on a clean checkout, hop limit revision on a second
     - 627bce4, baa1325
     - four revisions to GDS, own checks, four sign-off runs; base, I/O ECO and grade SIGNOFF PASS; hop steps failed on 627bce4, hop SIGNOFF OPEN (metal-only target) on baa1325
     - +112.4 base, +68.8 I/O ECO, +73.9 hop, +41.8 grade (sign-off)
     - 0
     - +10.7 base, +7.6 I/O ECO, +10.7 hop, +10.9 grade
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-24_release_1_4.rst
   * - release 1.4: ``make signoff`` on clean clones of cdbe8d6 (154 minutes) and 10abff6 (148 minutes)
     - cdbe8d6, 10abff6
     - four revisions to GDS, own checks, four sign-off runs; base, I/O ECO and grade SIGNOFF PASS, hop SIGNOFF OPEN on its metal-only target alone; exit 0
     - +112.4 base, +68.8 I/O ECO, +73.9 hop, +41.8 grade (sign-off)
     - 0
     - +10.7 base, +7.6 I/O ECO, +10.7 hop, +10.9 grade
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-24_release_1_4_make_signoff.rst
   * - bank spacing proof and mutant probe (R5-1)
     - 568aae2, 3b49c87
     - RTL only: spacing proved by induction, fails on a bad copy; survivors not decided equal
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 2026-12-24_mutant_survivors.rst
   * - RTL mends (rotator window spare, macro read data re-read): four revisions laid out and signed off again, whole runs with ``--record``
     - 7215061
     - four revisions to GDS, own checks, four sign-off runs; base, I/O ECO and grade SIGNOFF PASS, hop SIGNOFF OPEN on its two pending rows alone
     - +74.2 base, +49.7 I/O ECO, +74.2 hop, +12.4 grade (sign-off)
     - 0
     - +10.5 base, +10.5 I/O ECO, +10.5 hop, +10.8 grade
     - 0 after repair (1 track at the base's first route)
     - 0 (kit deck)
     - 53,782
     - 2026-12-25_rtl_mends.rst
   * - release 1.5: ``make signoff`` on a clean clone of ee49349 (67 minutes)
     - ee49349
     - four revisions to GDS, own checks, four sign-off runs; base, I/O ECO and grade SIGNOFF PASS, hop SIGNOFF OPEN on its two pending rows alone; record checks passed; exit 0
     - +74.2 base, +49.7 I/O ECO, +74.2 hop, +12.4 grade (sign-off)
     - 0
     - +10.5 base, +10.5 I/O ECO, +10.5 hop, +10.8 grade
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-25_release_1_5_make_signoff.rst
   * - release 1.6: ``make signoff`` on a clean clone of 05c10a1 (60 minutes), Python packages installed by make
     - 05c10a1
     - four revisions to GDS, own checks, four sign-off runs; base, I/O ECO and grade SIGNOFF PASS, hop SIGNOFF OPEN on its two pending rows alone; record checks passed; exit 0
     - +74.2 base, +49.7 I/O ECO, +74.2 hop, +12.4 grade (sign-off)
     - 0
     - +10.5 base, +10.5 I/O ECO, +10.5 hop, +10.8 grade
     - 0
     - 0 (kit deck)
     - 53,782
     - 2026-12-26_release_1_6_make_signoff.rst
