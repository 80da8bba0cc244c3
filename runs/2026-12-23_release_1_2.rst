Release 1.2: make signoff on b1db745
====================================

``make signoff`` was run on a clean clone of commit b1db745, which holds the
layout scripts of fb6946f (``pt_in`` port buffers beside their loads, scan
chains ordered by clock leaf), the planted scan fault of c08f0d1 and the
recorded rows of both revisions' whole sign-off runs, with an empty build
folder and an empty HOME, at four layout threads and eight sign-off jobs.
It started at 13:27 and ended at 15:09, after 102 minutes: 17 for synthesis,
both layouts, the hand-off views and the own checks, 46 for the base's
sign-off run and 40 for the ECO's. Nothing else ran on the machine.
Every step passed and both revisions ended SIGNOFF PASS, so b1db745 is
release 1.2.

The base and the ECO rebuilt in the clone are byte for byte the layouts of
the record 2026-12-23_port_buffers_scan_order.rst (``final.def`` SHA-256
e88c8dd4... for the base and fd1bd702... for the ECO).

Steps
-----

Lines from the run's output:

.. code-block:: text

   == make route, gds, pictures
   == make check-floorplan      9449 checks passed, 0 failed
   == make check-cells          PASS: 34196 logic cells, the specification's limit is 72000 (1.5 x 48000 planned)
                                PASS: SLVT is 0.4% of cells, the specification's limit is 25% (routed)
   == make scan-shift           PASS: 16 chains, 12113 flops, 1564 shift cycles
   == make xcheck               PASS: four-state run, 332 edges, no control output unknown after reset
   == make eco-ports-routed     PASS: handshake ports keep 100 ps at the ECO budgets
   == make handoff              PASS: hand-off views agree with the top's ports
   == make eco, eco-check       4823 checks passed, 0 failed
   == make eco-equiv            equal to the RTL, proved (the checker's verdict)
   == make handoff-eco          PASS: hand-off views agree with the top's ports
   == signoff run signoff/ahlen_gw.toml
   SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff run signoff/ahlen_gw_eco.toml
   SIGNOFF PASS ahlen_gw_eco: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff: every step passed, both revisions SIGNOFF PASS

The ECO's run counts one check more than its earlier whole run: its record
check, which had nothing to compare when that run wrote the row, now compared
19 figures and passed. The base's record check compared 18.

Figures
-------

=========================  ==================  ==================
figure (sign-off run)      base                ECO
=========================  ==================  ==================
setup, worst of all        +92.2 ps (SS)       +54.2 ps (SS)
hold, worst of all         +11.2 ps (FF)       +11.2 ps (FF)
power on the workload      158.62 mW           158.86 mW
static IR drop, worst      2.78% (VSS)         2.78% (VSS)
routed standard cells      45,113              45,113
cells changed by the ECO                       1 (share 2.2e-5)
planted faults caught      6 of 6              2 of 2
record check               18 of 18            19 of 19
=========================  ==================  ==================

Every figure equals the one that runs/signoff.csv holds for the layouts of
fb6946f.

Result
------

``make signoff`` passes: every own check and make step passed, and both
revisions ended SIGNOFF PASS with ``signoff/pending`` holding only the
``lock_macro_power`` row, which records a difference between the locked
limits and the requirements and fails no check. Release 1.2 is commit
b1db745.
