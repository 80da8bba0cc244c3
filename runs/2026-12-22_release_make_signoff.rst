Release run of make signoff
===========================

``make signoff`` was run on a clean clone of commit 70ed2cc with an empty
build folder, at four layout threads and eight sign-off jobs. It started at
23:29 and ended at 01:12, after 103 minutes (two sign-off runs of 45 and 43 minutes, with other work on the machine). After the base's sign-off
run, and while the ECO's run was going on, the clone was moved to commit
66eff13, which adds run records and the ECO's recorded figures
(runs/signoff.csv) and changes no script, constraint, setting or RTL; the
ECO's run therefore compared its figures with that row.

The base and the ECO rebuilt in the clone are byte for byte the layouts of
the records 2026-12-22_signoff_second.rst and 2026-12-22_eco.rst
(``final.def`` of both have the same SHA-256).

Steps
-----

.. code-block:: text

   == make route, gds, pictures          (6 minutes to GDS)
   == make check-floorplan               9449 checks passed, 0 failed
   == make check-cells                   PASS: SLVT 0.7% (routed), 34196 logic cells against 72000
   == make scan-shift                    PASS: 16 chains, 12113 flops, 1564 shift cycles
   == make xcheck                        PASS: four-state run, 332 edges, no control output unknown after reset
   == make eco-ports-routed              PASS: handshake ports keep 100 ps at the ECO budgets
   == make handoff                       PASS: hand-off views agree with the top's ports
   == make eco, eco-check                4823 checks passed, 0 failed
   == make eco-equiv                     proved equal
   == make handoff-eco                   PASS: hand-off views agree with the top's ports
   == signoff run signoff/ahlen_gw.toml
   SIGNOFF OPEN ahlen_gw (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels
   == signoff run signoff/ahlen_gw_eco.toml
   SIGNOFF FAIL ahlen_gw_eco (not signed off): 29 passed; failed: record; open: ir;
   not applicable: antenna, rebuilt, levels
   FAIL  record       17 of 18 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_changed_share
   make signoff: failed: ahlen_gw ahlen_gw_eco

Result
------

- Every own check and every make step passed, in both revisions.
- The base ended SIGNOFF OPEN: its one miss, the static drop, is listed in
  signoff/pending with its figure, cause and attempts
  (2026-12-22_ir_drop_grid.rst). Its record check passed against the
  figures of 2026-12-22_signoff_second.rst.
- The ECO ended SIGNOFF FAIL on ``record``. The row that an ``--only`` run
  wrote for it holds 16 of its 17 main figures; ``eco_changed_share``, a goal
  that needs the ``frozen`` check, was missing, since that run left
  ``frozen`` out. Its other 29 checks passed, and ``ir`` is the base's
  listed miss.
- The missing figure was then recorded by ``signoff run
  signoff/ahlen_gw_eco.toml --only frozen,goals --record`` (value 0, the
  figure of this run) and committed.

``make signoff`` fails, as it must while a miss is open. Release 1.0 is not
declared on this run: the ECO's record failure is not a listed miss. The
next ``make signoff`` on the commit that holds the whole ECO row is the
release run; with the drop still open, both revisions should then end
SIGNOFF OPEN with only the listed drop.
