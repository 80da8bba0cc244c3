Release 1.1: make signoff on 5c2221e
====================================

``make signoff`` was run on a clean clone of commit 5c2221e, which holds the
grid of af94f46 and the recorded rows of its whole sign-off runs, with an
empty build folder and an empty HOME, at four layout threads and eight
sign-off jobs. It started at 05:08 and ended at 06:56, after 108
minutes, with a layout trial and a CI run on the machine for part of it.
Both revisions ended with only the listed VSS drop open, so 5c2221e is
release 1.1.

The base and the ECO rebuilt in the clone are byte for byte the layouts of
the record 2026-12-23_ir_dense_grid.rst (``final.def`` SHA-256 bad04955...
for the base and f8d3eca1... for the ECO).

Steps
-----

.. code-block:: text

   == make route, gds, pictures
   == make check-floorplan      9449 checks passed, 0 failed
   == make check-cells          PASS: 34196 logic cells against 72000; SLVT 0.2% (routed)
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
setup, worst of all        +95.6 ps (SS)       +58.6 ps (SS)
hold, worst of all         +9.9 ps (FF)        +9.9 ps (FF)
power on the workload      159.05 mW           159.28 mW
static IR drop (open)      3.84% (VSS)         3.84% (VSS)
routed standard cells      51,813              51,813
cells changed by the ECO                       0 (588 nets routed again)
record check               pass                pass
=========================  ==================  ==================

Result
------

``make signoff`` fails, as it must while a miss is open: both revisions end
SIGNOFF OPEN, and the one open check in each is the static drop on VSS at
the ``pt_in`` port buffers, which signoff/pending lists with its figure,
cause and attempts (2026-12-23_ir_dense_grid.rst). Every own check and every
make step passed. The block is not signed off. Release 1.1 is commit 5c2221e.
