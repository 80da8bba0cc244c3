I/O ECO on the routed base
==========================

The ECO of the requirements moves the pass-through outputs and raises two
stream budgets. ``make eco`` (commit 83ef64b, with the router options of
4ca4bfa) ran it on the routed base of the ff10cc2 flow in about a minute, and
``signoff run signoff/ahlen_gw_eco.toml -j 8`` judged the result in 43
minutes. The picture of the ECO is 2026-12-22_eco_routed.png, with the
``pt_out`` pins now in the east half of the south edge.

The change
----------

- ``s_axis_*`` inputs 500 ps and ``m_axis_*`` outputs 550 ps, in the ECO's own
  constraints (constraints/ahlen_gw_eco_func.sdc), which depend on no
  environment variable. ``s_axis_tready`` keeps 400 ps and ``m_axis_tready``
  450 ps, and every other budget is the base's.
- The 513 ``pt_out`` pins move as one group by 54.720 um, the least whole
  number of track steps of both pin layers that puts the group east of the
  die's middle (165.179 um). Each pin keeps its layer (296 on M5, 217 on M7),
  its shape, its order and its spacing.

.. code-block:: text

   pt_out: 513 pins moved 54.720 um east, from 110.464-165.152 to 165.184-219.872 um
   moved pt_out_data[9]     M7   110.480 ->   165.200
   moved pt_out_data[26]    M5   110.508 ->   165.228

The pins' nets lose their wires and are routed again, and the routed repair
stage of the base flow (flow/route_repair.tcl) then times the ECO's wires,
with the clock tree, registers and macros frozen and only buffers and resizes
allowed; it pads only endpoints that miss hold.

Changed instances
-----------------

Sign-off's frozen check against the base's DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 487 s
   cells_added 0  cells_resized 0  cells_moved 0  cells_removed 0  nets_rerouted 570

None of the 51,743 standard cells changed, against the 3% (1,552) that the
requirements allow; the goal ``eco_changed_share`` is 0. Only the 513 moved
nets and their neighbours were routed again. ``make eco-check`` passed 4,823
checks: every ``pt_out`` pin lies in the east half of the south edge, clear
of the corners, on its base layer and shape, and every other pin is where
the base has it. Its two planted faults (the base's DEF in place of the ECO's,
and a moved stream pin) are caught in the ``faults`` check.

Timing
------

=============================  ============  ==========  ============  ==========
worst slack (ps)               SS setup      SS hold     FF setup      FF hold
=============================  ============  ==========  ============  ==========
base, base budgets, sign-off   +109.1        +26.8       +298.7        +6.1
base, ECO budgets, flow        +91.2         +26.6       +273.1        +9.6
ECO, ECO budgets, flow         +60.3         +26.6       +261.2        +10.6
ECO, ECO budgets, sign-off     +78.2         +26.8       +274.2        +6.5
=============================  ============  ==========  ============  ==========

The worst setup path of the ECO runs from the second pass-through stage to a
moved pin (``pt_out_data[61]`` in the flow, ``pt_out_data[14]`` in
sign-off): the wires to the east half are longer, and the stage sits at the
middle of the south edge so that both halves stay within the 500 ps output
budget. Slew, capacitance and port buffers pass at every corner (worst slew
248.5 ps at SS against 320 ps).

Whole sign-off run
------------------

.. code-block:: text

   SIGNOFF FAIL ahlen_gw_eco (not signed off): 29 passed; failed: record; open: ir;
   not applicable: antenna, rebuilt, levels
   OPEN  ir      fail drop/VDD: 10.93 % ... u_fifo_bank6; fail drop/VSS: 11.016 % ... u_fifo_bank3
   ERROR record  error run: runs/signoff.csv has no row for ahlen_gw_eco: run once with --record, and commit it

- ``equiv`` and ``rtl`` prove the ECO's netlist equal to the unchanged RTL, and
  ``make eco-equiv`` proves it with the flow's own equivalence check.
- ``ir`` is the base's miss, since the ECO keeps the grid and the macros.
- ``record`` failed because this run was not made with ``--record``. The
  ECO's row in runs/signoff.csv was then written by ``signoff run
  signoff/ahlen_gw_eco.toml --only
  bench,size,placement,routing,power,slack,constrained,exceptions,goals
  --record``, whose 16 main figures equal this run's (``goals`` failed
  there only because ``frozen`` was not part of it). The 17th,
  ``eco_changed_share`` (0), was added by ``--only frozen,goals --record``
  after the release run (2026-12-22_release_make_signoff.rst) found it
  missing.
- The hand-off views of the ECO build and pass their check
  (``make handoff-eco``).
