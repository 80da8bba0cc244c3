Release 1.5: make signoff on ee49349
====================================

Release 1.5 is commit ee49349, the first release with the RTL mends of
486eef8 and ba8d913 (runs/2026-12-25_rtl_mends.rst). ``make signoff`` ran
once on a clean clone of it, with an empty build folder and an empty HOME
(only PATH set), at four layout threads and seven sign-off jobs a run, with
pytest and python-sat installed as the README asks and the locked limits
beside the clone. It started at 05:48 and ended at 06:55, after 67 minutes
with nothing else on the machine: 18 for synthesis, the four layouts, the
hand-off views, the equivalence jobs and the own checks, 24 for the base's
and the I/O revision's sign-off runs side by side, and 24 for the hop limit
revision's and the grade's. It exited 0 with

.. code-block:: text

   make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone

The same machine took 148 and 154 minutes for release 1.4, so its speed
varies by more than a factor of two between days.

The four layouts rebuilt byte for byte those of the sign-off runs with
``--record`` on 7215061 (``final.def`` SHA-256):

==============  ============
revision        SHA-256
==============  ============
base            d5388829...
I/O ECO         e12c5554...
hop limit       5f0254c8...
1.2 GHz grade   09be95e3...
==============  ============

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ahlen_gw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ahlen_gw_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN ahlen_gw_hop (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
           fail base_layers: 2242 changes: ...
           fail cells_added: 95 (at most 0)
   SIGNOFF PASS ahlen_gw_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each run's ``record`` check compared its figures with runs/signoff.csv and
passed (18 of 18 for the base, the hop limit revision and the grade, 19 of
19 for the I/O revision), so every figure of the run record of 7215061
holds for this release. The faults of the own checks were caught, 7 of 7 in
the base and 5 of 5 in the grade. The hop limit revision is open on the two
rows of ``signoff/pending`` alone, ``frozen:base_layers`` and
``goals:cells_added``; its clock tree, ports, pins and outline items passed.

Not run
-------

The probe ``make mutant-equiv`` is not among the steps and was not run on
this release.
