Release 1.6: make signoff on 05c10a1
====================================

Release 1.6 is commit 05c10a1. Its design, constraints, flow and limits are
those of release 1.5 (ee49349); it adds the installation of the Python
packages that ``make signoff`` needs (Makefile, section Python packages):
pytest and python-sat, at the versions of requirements.txt, go into a
virtual environment under build/, which every step and sign-off check runs
first on PATH.

``make signoff`` ran once on a clean clone of 05c10a1, with an empty build
folder and an empty HOME (only PATH set), on an interpreter with neither
python-sat nor pytest of its own, at four layout threads and seven sign-off
jobs a run, with the locked limits beside the clone. It started at 23:43 on
2026-12-25 and ended at 00:43, after 60 minutes: 14 for the Python
environment, synthesis, the four layouts, the hand-off views, the
equivalence jobs and the own checks, 21 for the base's and the I/O
revision's sign-off runs side by side, and 24 for the hop limit revision's
and the grade's. It exited 0 with

.. code-block:: text

   make signoff: every step passed, every revision SIGNOFF PASS or OPEN on signoff/pending alone

In that run pip found the pytest of the interpreter already present, since
pytest had been installed into it in the minutes before, and installed
python-sat alone (build/pyenv.log). ``make python-packages`` on a second
clean clone, after pytest had been removed from the interpreter again,
installed pytest 9.2.0 and python-sat 1.9.dev27 both, and
``make signoff-prerequisites`` then passed. With ``PYTHON_PACKAGES`` naming
a module that no package gives, ``make signoff-prerequisites`` failed with
``make signoff: missing: no_such_module`` and exit 2.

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
the base, 2 of 2 in the I/O revision and 5 of 5 in the grade. The hop limit
revision is open on the two rows of ``signoff/pending`` alone,
``frozen:base_layers`` and ``goals:cells_added``.

Not run
-------

The probe ``make mutant-equiv`` is not among the steps and was not run on
this release.
