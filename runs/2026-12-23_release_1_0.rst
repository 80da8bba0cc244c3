Release 1.0: make signoff on bc92586
====================================

``make signoff`` was run on a clean clone of commit bc92586 with an empty
build folder and an empty HOME, at four layout threads and eight sign-off
jobs. It started at 01:40 and ended at 03:12, after 92 minutes, with other
layout and grid trials on the machine. Both revisions ended with only the
listed static drop open, so bc92586 is release 1.0.

The base and the ECO rebuilt in the clone are byte for byte the layouts of
the records 2026-12-22_signoff_second.rst and 2026-12-22_eco.rst
(``final.def`` SHA-256 6f6167c2... for the base and 58077b65... for the ECO).

Steps
-----

.. code-block:: text

   == make route, gds, pictures
   == make check-floorplan      9449 checks passed, 0 failed
   == make check-cells          PASS: 34196 logic cells against 72000; SLVT 0.7% (routed)
   == make scan-shift           PASS: 16 chains, 12113 flops, 1564 shift cycles
   == make xcheck               PASS: four-state run, 332 edges, no control output unknown after reset
   == make eco-ports-routed     PASS: handshake ports keep 100 ps at the ECO budgets
   == make handoff              PASS: hand-off views agree with the top's ports
   == make eco, eco-check       4823 checks passed, 0 failed
   == make eco-equiv            proved equal
   == make handoff-eco          PASS: hand-off views agree with the top's ports
   == signoff run signoff/ahlen_gw.toml
   SIGNOFF OPEN ahlen_gw (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels
   == signoff run signoff/ahlen_gw_eco.toml
   SIGNOFF OPEN ahlen_gw_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, levels
   make signoff: failed: ahlen_gw ahlen_gw_eco

Figures
-------

=========================  ==================  ==================
figure (sign-off run)      base                ECO
=========================  ==================  ==================
setup, worst of all        +109.1 ps (SS)      +78.2 ps (SS)
hold, worst of all         +6.1 ps (FF)        +6.5 ps (FF)
power on the workload      159.09 mW           159.32 mW
static IR drop (open)      11.01% (VSS)        11.02% (VSS)
routed standard cells      51,743              51,743
cells changed by the ECO                       0 (570 nets routed again)
record check               pass                pass
=========================  ==================  ==================

Result
------

``make signoff`` fails, as it must while a miss is open: both revisions end
SIGNOFF OPEN, and the one open check in each is the static drop that
signoff/pending lists with its figure, cause and attempts
(2026-12-22_ir_drop_grid.rst). Every own check and every make step passed.
The block is not signed off. The requirements let the release go on from the
best routed database with the miss listed, so release 1.0 is commit bc92586.
