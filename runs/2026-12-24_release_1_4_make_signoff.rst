Release 1.4: make signoff on cdbe8d6 and 10abff6
================================================

Release 1.4 is commit cdbe8d6. ``make signoff`` ran in full on clean clones
of two commits, in the same way, and gave the same verdicts and figures:

- cdbe8d6, from 19:13 to 21:47, 154 minutes with nothing else on the
  machine: 47 for the builds and own checks (now with ``make
  prove-spacing``), 52 for the base's and the I/O revision's sign-off runs
  side by side, and 55 for the hop limit revision's and the grade's. It exited
  0 with the same line, and ``make prove-spacing`` passed among its steps.
  The commits from 10abff6 to cdbe8d6 add the bank spacing proof, the mutant
  probe and documents, and change no layout, RTL or sign-off configuration.
- 10abff6, described below.

The four layouts rebuilt byte for byte in both clones, and every figure of
the table below is the same in both runs.

``make signoff`` was run once on a clean clone of commit 10abff6, with an
empty build folder and an empty HOME (only PATH set), at four layout threads
and seven sign-off jobs a run, with pytest and python-sat installed as the
README asks and the locked limits beside the clone. It started at 16:12 and
ended at 18:41, after 148 minutes: 42 for synthesis, the four layouts, the
hand-off views, the equivalence jobs and the own checks, 56 for the base's
and the I/O revision's sign-off runs side by side, and 51 for the hop limit
revision's and the grade's side by side. It exited 0 with

.. code-block:: text

   make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone

Other jobs shared the machine during the run (the bank spacing proof and the
mutant probe of runs/2026-12-24_mutant_survivors.rst, at two to four
threads). The run on 627bce4 took 116 minutes (runs/2026-12-24_release_1_4.rst),
with the hop steps failing early; the quiet run on cdbe8d6 took 154, so the
time depends on more than the load, and 150 minutes is the figure to plan
with.

Commit 10abff6 differs from baa1325 only in documents and run records, and
from 627bce4, whose ``make signoff`` failed on the hop limit revision's bench
patch (R7-1), by the new patch. This run therefore replaces the two partial
runs of the earlier record as the evidence of release 1.4.

Layouts rebuilt in the clone (``final.def`` SHA-256):

==============  ===========  ==============================================
revision        SHA-256      against the records
==============  ===========  ==============================================
base            ce72bec2...  byte for byte release 1.3's
I/O ECO         fbbcd498...  byte for byte release 1.3's
hop limit       abc86a81...  byte for byte release 1.3's
1.2 GHz grade   7a5d3e0c...  byte for byte the grade run's (0ae9d0b)
==============  ===========  ==============================================

Steps
-----

Lines from the run's output:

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
   == make hop-src, hop           patch: 155 changed points, 9 spare flops, 90 new gates ... 164 points proved
   == make hop-equiv              equivalent
   == make handoff-hop            clock to output ss 557.4 ps, tt 414.8 ps, ff 333.0 ps; PASS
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
   ahlen_gw: SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ahlen_gw_eco: SIGNOFF PASS ahlen_gw_eco: 31 passed; not applicable: antenna, rebuilt, levels
   ahlen_gw_hop: SIGNOFF OPEN ahlen_gw_hop (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   ahlen_gw_1200: SIGNOFF PASS ahlen_gw_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone

Figures
-------

=========================  ==============  ==============  ==============  ==============
figure (sign-off run)      base            I/O ECO         hop limit       1.2 GHz grade
=========================  ==============  ==============  ==============  ==============
verdict                    PASS, 30        PASS, 31        OPEN, 28        PASS, 30
setup, worst of all        +112.4 ps       +68.8 ps        +73.9 ps        +41.8 ps
hold, worst of all         +10.7 ps        +7.6 ps         +10.7 ps        +10.9 ps
power on the workload      158.61 mW       158.84 mW       158.63 mW       189.66 mW
static IR drop, worst      2.78%           2.78%           2.78%           2.95%
                           (19.47 mV)      (19.47 mV)      (19.47 mV)      (20.66 mV)
planted faults caught      7 of 7          2 of 2          none listed     5 of 5
mutants                    28 of 30,       28 of 30,       28 of 30,       28 of 30,
                           20 of 20        20 of 20        20 of 20        20 of 20
record check               18 of 18        19 of 19        18 of 18        18 of 18
=========================  ==============  ==============  ==============  ==============

Every recorded figure is within the record check's bounds of
runs/signoff.csv, and equals the earlier records'. The hop limit revision's
two open checks are the two rows of ``signoff/pending``, both of its
metal-only target: ``frozen`` and ``goals`` (cells_added 90). The two mutant
survivors are the same in all four runs (R5-1, runs/2026-12-24_mutant_survivors.rst).

Result
------

Release 1.4 is commit cdbe8d6: from a clean checkout of it (and of
10abff6), with only the README's prerequisites, ``make signoff`` gives SIGNOFF PASS for
``ahlen_gw``, ``ahlen_gw_eco`` and ``ahlen_gw_1200``, SIGNOFF OPEN for
``ahlen_gw_hop`` on its two metal-only rows alone, passes every own step, and
rebuilds the four layouts byte for byte.
