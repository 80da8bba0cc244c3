Release 1.4: make signoff on 627bce4, hop limit revision on baa1325
===================================================================

The single ``make signoff`` of all four revisions that this record lacks was
run later on 10abff6, which is release 1.4
(runs/2026-12-24_release_1_4_make_signoff.rst). This record keeps the two
partial runs that came before it.

``make signoff`` was run on a clean clone of commit 627bce4, which holds the
1.2 GHz grade signed off on the layout of 0ae9d0b, the clock tree check, the
hand-off SDC units (R5-4) and the verdict fix (R5-5), with an empty build
folder and an empty HOME (only PATH set), at four layout threads and seven
sign-off jobs a run. It started at 13:25 and ended at 15:22, after 116 minutes: 23 minutes
for synthesis, the four layouts, the hand-off views, the equivalence jobs and
the own checks, 43 for the base's and the I/O revision's sign-off runs side
by side, and 50 for the grade's (the hop run beside it failed at once). A
run of ``.ci/run`` on another clean clone (e8b9e66, passed in 7.5 minutes)
shared the machine for its first minutes.

The run failed on the hop limit revision: its bench patch no longer applied
to the sources once the base's bench had gained the ``adjacent`` case
(R5-1), so ``make hop-src``, ``hop``, ``hop-equiv`` and ``handoff-hop``
stopped with ``eco/hop/bench.patch does not apply`` and the hop sign-off run
failed on missing files (R7-1). Commit baa1325 makes the patch again on the
present sources. Its hop steps and the hop sign-off run were then run on a
clean clone of baa1325, in the same way (empty build folder and HOME). The
commits between 627bce4 and baa1325 change the hop patch, documents and an
analysis script that no make step reads, so the base's, the I/O
revision's and the grade's results below hold for baa1325. One whole ``make
signoff`` on baa1325 has not been run.

Layouts rebuilt in the clones (``final.def`` SHA-256):

==============  ===========  ==============================================
revision        SHA-256      against the records
==============  ===========  ==============================================
base            ce72bec2...  byte for byte release 1.3's
I/O ECO         fbbcd498...  byte for byte release 1.3's
hop limit       abc86a81...  byte for byte release 1.3's (clone of baa1325)
1.2 GHz grade   7a5d3e0c...  byte for byte the grade run's (0ae9d0b)
==============  ===========  ==============================================

Steps
-----

Lines from the two runs' output:

.. code-block:: text

   == make route, gds, pictures
   == make check-floorplan        9449 checks passed, 0 failed
   == make check-cells            PASS: 34196 logic cells ... PASS: SLVT is 0.8% of cells (routed)
   == make scan-shift             PASS: 16 chains, 12113 flops, 1564 shift cycles
   == make xcheck                 PASS: four-state run, 332 edges
   == make eco-ports-routed       PASS: handshake ports keep 100 ps at the ECO budgets
   == make check-clock-tree       SS: 12161 registers, mean 394.9 ps, spread 27.3 ps; 194 clock gates, most ahead 133.2 ps
   == make handoff                clock to output ss 557.3 ps, tt 414.8 ps, ff 333.0 ps; PASS
   == make eco, eco-check         4823 checks passed, 0 failed
   == make eco-equiv              equivalent
   == make handoff-eco            clock to output ss 582.9 ps, tt 431.9 ps, ff 345.7 ps; PASS
   == make hop-src ... handoff-hop   eco/hop/bench.patch does not apply (627bce4)
   == make grade-synth            PASS: SLVT is 0.9% of cells
   == make grade-route, gds, pictures
   == make grade-check-floorplan  9449 checks passed, 0 failed
   == make grade-check-cells      PASS: 33723 logic cells ... PASS: SLVT is 2.7% of cells (routed)
   == make grade-scan-shift       PASS: 16 chains, 12113 flops, 1564 shift cycles
   == make grade-xcheck           PASS: four-state run, 332 edges
   == make grade-eco-ports-routed PASS: handshake ports keep 0 ps at the specification's budgets
   == make grade-check-clock-tree SS: 12161 registers, mean 339.4 ps, spread 21.3 ps; 194 clock gates, most ahead 121.7 ps
   == make grade-equiv            equivalent
   == make grade-handoff          clock to output ss 488.2 ps, tt 365.0 ps, ff 294.9 ps; PASS
   SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ahlen_gw_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL ahlen_gw_hop (not signed off): 1 passed; failed: design, bench, ... (no hop sources)
   SIGNOFF PASS ahlen_gw_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff verdict: failed: ahlen_gw_hop
   make signoff: failed: hop-src hop hop-equiv handoff-hop verdict

   clean clone of baa1325:
   == make hop-src, hop           final.def abc86a81...
   == make hop-equiv              equivalent
   == make handoff-hop            PASS: hand-off views agree with the top's ports
   SIGNOFF OPEN ahlen_gw_hop (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Figures
-------

=========================  ==============  ==============  ==============  ==============
figure (sign-off run)      base            I/O ECO         hop limit       1.2 GHz grade
=========================  ==============  ==============  ==============  ==============
verdict                    PASS, 30        PASS, 31        OPEN, 28        PASS, 30
setup, worst of all        +112.4 ps       +68.8 ps        +73.9 ps        +41.8 ps
hold, worst of all         +10.7 ps        +7.6 ps         +10.7 ps        +10.9 ps
power on the workload      158.61 mW       158.84 mW       158.63 mW       189.66 mW
static IR drop VDD / VSS   2.65% / 2.78%   2.65% / 2.78%   2.65% / 2.78%   2.68% / 2.95%
planted faults caught      7 of 7          2 of 2          none listed     5 of 5
record check               18 of 18        19 of 19        18 of 18        18 of 18
=========================  ==============  ==============  ==============  ==============

The hop limit column is the run on the clone of baa1325 (44 minutes). Every
recorded figure is within the record check's bounds of runs/signoff.csv. The
mutants check of all four revisions passed with the same two noted
survivors (28 of 30), which R5-1 lists.

Result
------

``make signoff`` on 627bce4 failed (exit 2) on the hop limit revision alone,
and its verdict step named it, as R5-5 asks. The base and the I/O revision
ended SIGNOFF PASS, the grade SIGNOFF PASS with 30 checks passed, and every
own step of those three passed. On baa1325 the hop limit revision's steps
passed and its run ended SIGNOFF OPEN with only the two rows of
``signoff/pending`` open, both of its metal-only target: ``frozen`` and
``goals`` (cells_added 90). Release 1.4 is commit baa1325, on the evidence of
these two runs. A single ``make signoff`` of all four revisions on baa1325,
which the release asks for, has not been run.
