Release 1.3: make signoff on 2a3ed07
====================================

``make signoff`` was run on a clean clone of commit 2a3ed07, which holds the
spare cells of 4ed9343, the hand-off SDCs of 7c3a6ca, the hop limit
revision with the corrected patch (6532f05, c794e8c, 3f86797, ac8e429) and
the recorded rows of all three revisions' whole sign-off runs, with an
empty build folder and an empty HOME (only PATH set), at four layout threads
and seven sign-off jobs a run. It started at 00:23 and ended at 02:06, after
103 minutes: 16 for synthesis, the three layouts, the hand-off views,
the equivalence jobs and the own checks, 43 for the base's and the I/O
revision's sign-off runs side by side, and 45 for the hop limit
revision's. A run of ``.ci/run`` on another clean clone shared the machine
for its first 7 minutes.

The three layouts rebuilt in the clone are byte for byte those of the work
tree from which the records were made (``final.def`` SHA-256 ce72bec2... for
the base, fbbcd498... for the I/O revision, abc86a81... for the hop limit
revision).

Steps
-----

Lines from the run's output:

.. code-block:: text

   == make route, gds, pictures
   == make check-floorplan      9449 checks passed, 0 failed
   == make check-cells          PASS: 34196 logic cells, the specification's limit is 72000 (1.5 x 48000 planned)
                                PASS: SLVT is 0.8% of cells, the specification's limit is 25% (routed)
   == make scan-shift           PASS: 16 chains, 12113 flops, 1564 shift cycles in 2 s; every scan_out and every flop as the chain list says
   == make xcheck               PASS: four-state run, 332 edges in 0 s, no control output unknown after reset
   == make eco-ports-routed     PASS: handshake ports keep 100 ps at the ECO budgets
   == make handoff              six plain SDCs, all 2252 ports constrained; clock to output ss 557.3 ps, tt 414.8 ps, ff 333.0 ps
                                PASS: hand-off views agree with the top's ports
   == make eco, eco-check       4823 checks passed, 0 failed
   == make eco-equiv            equivalent (exit 0)
   == make handoff-eco          six plain SDCs; clock to output ss 582.9 ps, tt 431.9 ps, ff 345.7 ps
                                PASS: hand-off views agree with the top's ports
   == make hop-src, hop         patch: 155 changed points, 9 spare flops, 90 new gates, ... 164 points proved equal to the new netlist
   == make hop-equiv            equivalent (exit 0)
   == make handoff-hop          six plain SDCs; clock to output ss 557.4 ps, tt 414.8 ps, ff 333.0 ps
                                PASS: hand-off views agree with the top's ports
   == signoff run signoff/ahlen_gw.toml
   SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff run signoff/ahlen_gw_eco.toml
   SIGNOFF PASS ahlen_gw_eco: 31 passed; not applicable: antenna, rebuilt, levels
   == signoff run signoff/ahlen_gw_hop.toml
   SIGNOFF OPEN ahlen_gw_hop (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone

Figures
-------

===========================  ==============  ==============  ==============
figure (sign-off run)        base            I/O ECO         hop limit
===========================  ==============  ==============  ==============
setup, worst of all          +112.4 ps (SS)  +68.8 ps (SS)   +73.9 ps (SS)
hold, worst of all           +10.7 ps (FF)   +7.6 ps (FF)    +10.7 ps (FF)
power on the workload (TT)   158.61 mW       158.84 mW       158.63 mW
of it standard cells         20.41 mW        20.64 mW        20.42 mW
static IR drop VDD / VSS     2.65% / 2.78%   2.65% / 2.78%   2.65% / 2.78%
planted faults caught        7 of 7          2 of 2          none listed
record check                 18 of 18        19 of 19        18 of 18
===========================  ==============  ==============  ==============

Standard-cell power is the sum of sign-off's clock, sequential and
combinational figures; the rest of ``power_mw`` is the macros' Liberty power
with the locked macro power added (138.21 mW). Every recorded figure equals
the one that runs/signoff.csv holds.

The mutants check of all three revisions passed with the same two noted
survivors, which runs/2026-12-24_hop_limit_signoff.rst discusses.

Result
------

``make signoff`` passes (exit 0): every make step and own check passed, the
base and the I/O revision ended SIGNOFF PASS, and the hop limit revision
ended SIGNOFF OPEN with only the two rows of ``signoff/pending`` open, both of
its metal-only target: ``frozen`` (base_layers, the 90 new gates and the fill
around them) and ``goals`` (cells_added 90, cells_removed, moved and resized
0). Its ``equiv`` and ``rtl`` passed. Release 1.3 is commit 2a3ed07, with the
hop limit revision delivered as the all-layer change and its metal-only
target open.
