RTL mends: lost egress cycle and late macro read data, four revisions again
===========================================================================

Two faults were found in the frozen RTL, so every delivered revision carried
them. Both are mended in the RTL, and the base, the I/O ECO, the hop limit
revision and the 1.2 GHz grade were laid out and signed off again.

Faults and mends
----------------

**Lost egress cycle.** The rotator's window was the slot and the delay
FIFO's output register, and it took at most one beat a cycle. In the cycle
of a two- or three-SID hit's all-header first beat it took none, because the
slot was full. When that hit's last output beat then took both its last two
input beats, the window was left empty, and a following one-SID hit spent a
cycle moving its first beat into the slot before it could join two beats. A
stream of 150-byte two-SID and 128-byte one-SID hits lost one egress cycle a
pair, and the latency grew to 80 cycles. The window now has a spare between
the slot and the FIFO's output register, which takes the beat that arrives
during the all-header beat (ba8d913).

**Macro read data used late.** The delay FIFO's read stage waited with its
read data at the macros' outputs while the output register was full, and the
SID fetch waited for the capture stage with the banks disabled. With macro
models whose read data are unknown after a cycle without a read, as the kit's
are, the second packet after reset left with a wrong byte 0. Both stages now
read their word again in every cycle that they wait, at a held address, and
the FIFO returns a word's credit only when it leaves the read stage, so that
no write lands on it (486eef8).

Tests
-----

The locked macro models now make read data unknown after a cycle without a
read (699185a). The workload case gains, past its throughput window, 1,072
hits on one-, two- and three-SID lists that never leave longer in beats than
they came, and the bench's end-of-run latency check holds every one of them
to 15 cycles (ab411b5). Bench runs (``signoff run ... --only
lock,design,bench``):

=============================  ===============================  ==================
RTL and models                 result                           workload latency
=============================  ===============================  ==================
3d64d82, new models            12 of 12 runs fail (TDATA)       not judged
486eef8, new models            ``workload`` fails               79 cycles
3d64d82, old models, new case  ``workload`` fails               80 cycles
ba8d913, new models            12 of 12 pass                    14 cycles
=============================  ===============================  ==================

The locked bench does not check ``s_axis_tready`` outside reset. A held
ingress shows only through the latency, which counts from acceptance, and in
the run's cycle count (5,981 cycles for 5,300 input beats on ba8d913, 6,449
on 3d64d82).

Layout
------

The mends add about 800 cells (34,989 synthesized against 34,214). Four
changes of the flow followed from the layouts:

- **Read-back band.** On the old grid the base's global route after repair
  overflowed by 3 tracks on the rail stack column at x 111.2 um, y 55 to
  66 um, and by 3 or 4 with M4 shares of 0.05 and 0 or an M2 share of 0.15.
  The base now takes the grade's grid and global route settings (trial 4 of
  the plan's grid section), and its route after repair has no overflow
  (d601869).
- **Macro clocks.** One trim round after hold repair left six macros 40.1 to
  43.7 ps ahead at FF, outside the 30 to 40 ps window. The trim now repeats
  with the register mean measured again, up to three rounds (f1a6114). On
  the final layouts no macro needed a trim after repair.
- **Clock spread.** The grade's routed register spread at SS was 34.4 ps
  against the specification's 30, with the tree builder bounded at 30. It
  is now bounded at 20 (a4b5c12): 21.1 ps in the base, 22.4 ps in the grade.
- **Grade port path.** Sign-off read the path from ``pt_in_data[308]``
  1.4 ps short, where the router's extraction gave 11.9 ps. The grade's
  routed repair keeps 20 ps of setup (flow estimate 21.3 ps, 7215061).

The floorplan check now admits the frozen outline's utilization up to 53.5%
(52.56% in the base, 52.60% in the grade). The hop limit patch found a
repair clone on the mended base: six base nets wanted one patch output, and
all but one were left without a driver, which the patch's own check caught
(60 ``write_word`` bits differ). Each now takes a buffer from the shared
output (09f9ac3).

Sign-off
--------

Whole runs with ``--record`` on the layouts of this round, which wrote the
rows of runs/signoff.csv:

==================  =====================  ======  ======  ======  ==========  =========
revision            verdict                setup   hold    power   IR (worst)  mutants
==================  =====================  ======  ======  ======  ==========  =========
``ahlen_gw``        PASS, 29 passed        +74.2   +10.5   161.75  2.62% VSS   29 of 30
``ahlen_gw_eco``    PASS, 30 passed        +49.7   +10.5   162.06  2.62% VSS   29 of 30
``ahlen_gw_hop``    OPEN, 27 passed        +74.2   +10.5   161.77  2.62% VSS   29 of 30
``ahlen_gw_1200``   PASS, 29 passed        +12.4   +10.8   193.51  3.00% VSS   29 of 30
==================  =====================  ======  ======  ======  ==========  =========

Slack in ps at SS and FF, power in mW on the workload run. Against release
1.4 the base's setup fell from +112.4 to +74.2 ps; its worst path now ends at
the FIFO macros' read address, through the new read hold. Power rose from
158.61 to 161.75 mW, because the workload run now carries 2,365 packets, with
two- and three-SID traffic, over 5,981 ns. The grade's power rose from 189.66
to 193.51 mW for the same reason, and its static drop on VSS from 2.95% to
2.996%, 0.03 mV under the limit at ``prefix_bank[0]``, where the plan's grid
section already found the grid's least margin. Its setup fell from +41.8 to
+12.4 ps, on the ``pt_in_data`` port paths behind the routed repair's hold
buffers. The ``record`` check was not applicable in these runs, since they
wrote the figures.

.. code-block:: text

   SIGNOFF PASS ahlen_gw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ahlen_gw_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN ahlen_gw_hop (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
           fail base_layers: 2242 changes: FILLER_100_4826 (FILLER_ASAP7_75t_L gone from 261.684 28.08 R0), ...
           fail cells_added: 95 (at most 0)
   SIGNOFF PASS ahlen_gw_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
           drop/VSS 2.9957 % (at most 3), 21 mV at prefix_bank[0].u_sram.u_macro (9.44, 122.832)
           setup/func/SS 0.012426 ns (at least 0), pt_in_data[306] to u_passthru.pt_lane[4].stage1_data[50]$_DFF_P_/D

The I/O ECO resized 11 cells and moved, added or removed none (a share of
2.4e-4, limit 3%), and routed 667 nets again. The hop limit revision adds 89
gates and 6 buffers as new cells and takes 9 spare flops. Its only open
items are the two rows of ``signoff/pending``, now narrowed to the frozen
check's ``base_layers`` item, so that a change of the clock tree, a port, a
pin or the outline would fail the run.

.. image:: 2026-12-25_rtl_mends_routed.png
   :width: 480

The routed base.

Not run
-------

The 12 trial global routes of R5-2 were not repeated on the base's new grid.
No grid change was tried for the grade's 0.03 mV of IR margin.
The one surviving mutant (``captured`` stuck at 1 in ``prefix_bank[5]``) was
not probed again. The metal-only hop change (``HOP_NEW_CELLS=0``) was not
tried on the new base.
