Port buffers and repair on the routed database
==============================================

The flow of commit afd4012 was run from the netlist to GDS with
``make route gds pictures`` at four threads (8 minutes), and the whole
sign-off was run on the result (``signoff run signoff/ahlen_gw.toml -j 8``).
It answers the two ``electrical`` misses of the first whole run
(2026-12-22_signoff_first.rst). The RTL is unchanged (447bc85).

Slew misses
-----------

The twelve pins over 320 ps at SS all sat on one net of the scan-enable tree:

.. code-block:: text

   rebuffer596/A      0.320000    0.362660   -0.042660 (VIOLATED)
   ...
   rebuffer594/Y      0.320000    0.360014   -0.040014 (VIOLATED)

   Net net594: driver rebuffer594/Y (INVx1_ASAP7_75t_R), 11 loads,
   total capacitance 18.8-23.4 fF

The flow's timer reported a slew of 0 ps on ``rebuffer594/Y``. The functional
constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis, so their
nets carry constants and get no slew, and ``repair_design`` never looked at
them. Sign-off judges slew in both modes, and in shift mode the net switches.

Fix: ``repair_limits`` (flow/common.tcl) lifts the case analysis from the test
controls for the duration of ``repair_design`` at placement, global route and
on the routed database.

Port buffer
-----------

The first record said that timing repair took out the input buffer of
``s_axis_tvalid``. That was wrong. The synthesized netlist already drives pin
B of an AND gate straight from the port, and no stage of the flow buffered
ports. Every database from scan replacement onwards shows the same:

.. code-block:: text

   s_axis_tvalid net s_axis_tvalid: {_38857_ ... B}     (3_scan_replace to final)

At global placement, 1,075 switching ports met a register,
logic or several loads straight from the pin; the rest met one inverter. By
the routed database hold repair had put a delay cell on most pass-through
inputs, which sign-off accepts as a buffer, so only ``s_axis_tvalid`` failed.

Fix: detailed placement (flow/detail_place.tcl) runs ``buffer_ports`` on
inputs and outputs and gives the case-analysis inputs a buffer with
``insert_buffer``. Placement repair, global route and the routed repair stage
then fail when a switching port lacks exactly one buffer. The check was seen
to fail: run on the database after global placement, before the buffers,
it names 1,075 ports.

The 2,243 new buffers crowd the north edge, where the 513 ``pt_in`` pins
enter. The first global route, before repair, then overflowed by 2 tracks on
M2 in two gcells (one at the north edge at x 153 um, one under the lookup row
at x 119 um). That route only gives repair its wires, and the design is routed
again in whole after repair, so the first route may now overflow by up to 20
tracks (``first_route_overflow_limit``); the route after repair must have
none, and had none.

Repair on the routed database
-----------------------------

The new stage ``11_route_repair`` (flow/route_repair.tcl) runs after detailed
routing. It freezes the registers, macros and the whole clock tree (13,040
cells and 904 clock nets, traced from ``clk`` through buffers, inverters and
clock gates), removes fill, and then runs up to two rounds of extraction,
``repair_limits`` with a 20% slew and capacitance margin, setup and hold
repair, legalization of the new and resized cells only, and a new route of
their nets. The ECO runs the same stage on its own database.

.. code-block:: text

   round 0: 0 limit violations, setup 83.6 ps, hold 2.9 ps
   round 1: 1302 cells new, resized or moved, 0 removed, 2596 nets routed again
   round 1: router's violations at the end of the route: 0
   round 1: 0 limit violations, setup 83.5 ps, hold 10.6 ps
   round 2: 134 cells new, resized or moved, 0 removed, 268 nets routed again
   round 2: router's violations at the end of the route: 0
   round 2: 0 limit violations, setup 83.5 ps, hold 10.6 ps
   route check: 0 violations, 0 antenna nets

Hold at FF was 2.9 ps after detailed routing; the stage brings it to 10.6 ps.

Whole sign-off run
------------------

``signoff run signoff/ahlen_gw.toml -j 8`` on this layout took 38 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 779 s
   PASS  slack        36 of 36 items passed, 784 s
   OPEN  ir           0 of 2 items passed, 1558 s
   ERROR faults       4 of 6 items passed, 14 s
         error expected_stream: the command fails without the fault: ... No module named pytest
         error pass_through_pin_east: the command fails without the fault: make: *** [...] check-floorplan] Error 1
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 7849.7, recorded as 7616.9 (within 152)
         fail setup_slack_ns: 0.1094, recorded as 0.074759 (within 0.02)
   SIGNOFF FAIL ahlen_gw (not signed off): 27 passed; failed: faults, record; open: ir

- ``electrical`` passes, so its three pending rows were dropped.
- ``faults``: the planted faults run their commands on a clean copy first.
  pytest was missing from this machine's Python (CI installs it), and the
  floorplan check failed on the clean copy, because its chain check met the
  new port buffers between ``scan_in``/``scan_out`` and the chain ends. The
  check now follows buffers along a link (commit ff10cc2) and still fails on
  a swapped chain.
- ``record``: the port buffers and the routed repair moved the cell area by
  3% and the setup slack by 35 ps. The next whole run is recorded anew.

========================  ====================  ====================
figure                    fddf28f (first run)   afd4012 (this run)
========================  ====================  ====================
electrical                FAIL, 12 slew misses  PASS
                          and one port
setup slack, sign-off     +74.8 ps              +109.4 ps
hold slack, sign-off      +6.1 ps               +6.2 ps
power                     158.08 mW             159.08 mW
cell area                 7,616.9 um2           7,849.7 um2
routed standard cells     48,320                51,743
flow, SS setup / FF hold  +48.4 / +6.6 ps       +83.5 / +10.6 ps
========================  ====================  ====================

Routed cells by kind and step
-----------------------------

``scripts/count_buffers.py`` on the routed DEF (``make check-cells``):

.. code-block:: text

   kind                                    cells
   logic                                   24963
   buffers                                 13876
   inverters                               11452
   ties                                      549
   clock gates                               194
   clock tree                                709
   placed standard cells                   51743
   taps and fill, apart                   772336

   buffers and inverters by step         buffers inverters
   port buffers                             2244         0
   hold repair                             10565         0
   setup repair                              981      2994
   slew, load and long-wire repair            86         0
   synthesis                                   0      8458

The specification estimates about 48,000 placed cells; the layout holds
51,743, of which 10,565 are hold cells. They come from three steps: 5,686
after the clock tree, 3,468 at global route and 1,411 on the routed database.
Of their loads, 5,369 are the scan inputs (SI) of scan flops, 1,415 the data
inputs of flops, and 3,153 further hold cells in chains. The scan links join
neighbouring flops that often hang on different clock gates. On the link
from ``u_resolver.key_destination[49]`` to
``prefix_bank[0].u_match.match_length[5]``, for example, the capture clock
arrives 34 ps after the launch clock at FF, against 48 ps of clock to QN, so
little is left for the 8 ps of hold uncertainty, the library's hold time and
the 5 ps margin of repair, and any estimate that reads more skew adds a cell.
This is the likely cause of most of the hold cells; it was read from single
paths, not counted over all links.

A trial without hold repair at global route (the clock tree and the routed
stage still repairing hold) ended with 10,202 hold cells instead of 10,565,
and the routed stage then changed 3,458 cells in its first round instead of
1,302. The estimate at global route is therefore not the cause. Ordering the
chains by clock gate as well as by place would shorten the skew on the scan
links; that change to the stitching was not made in this run and stays open.
