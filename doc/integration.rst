Ahlen-GW integration notes
==========================

``ahlen_gw`` is one slice of a border switch's VXLAN-to-SRv6 gateway, built
flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). It takes packets on a 512-bit
AXI4-Stream from the west, sends them on as IPv6 with a segment routing header
to the east, and carries a 513-bit pass-through bus from north to south. It
holds 22 SRAM macros. Function and registers are in the interface
specification (doc/interface.rst), and the floorplan, clocking and budgets in
the design plan (doc/plan.rst).

On the routed base of commit 7215061, which carries 528 spare cells, the
whole sign-off run of the base ended SIGNOFF PASS (runs/2026-12-25_rtl_mends.rst).
Measured figures name their commit and run record.

Revisions
---------

We deliver four revisions. The base is the frozen design, the ECO is an I/O
change made by a script on the routed base database, the hop limit revision
(below) is a functional change made by a script on the same base, and the
1.2 GHz grade (below) is the same RTL laid out anew for a shorter clock.

=============================  ================================  ===========================================
item                           base                              ECO
=============================  ================================  ===========================================
RTL                            447bc85, mended by ba8d913        same RTL, netlist proved equal to it
database                       ``make route``, build/layout/     ``make eco`` on the routed base, build/eco/
clock tree, macros, flops      as laid out                       unchanged
other instances                as laid out                       at most 3% added, resized or moved
``s_axis_*`` input delay       400 ps                            500 ps
``m_axis_*`` output delay      450 ps                            550 ps
``pt_out_*`` pins              south edge, west half             south edge, east half
all other pins and budgets     as in the tables below            unchanged
outline and supply grid        as laid out                       unchanged
sign-off configuration         signoff/ahlen_gw.toml             signoff/ahlen_gw_eco.toml
hand-off views                 ``make handoff``, build/handoff/  ``make handoff-eco``, build/handoff-eco/
=============================  ================================  ===========================================

On the base of 7215061 the ECO moved the 513 ``pt_out`` pins 80.64 um east,
to x 165.312 to 245.792 um, resized 11 cells, and routed 667 nets again. At
its budgets sign-off reads setup +49.7 ps and hold +10.5 ps over both modes
and all corners, and its netlist is proved equal to the RTL
(runs/2026-12-25_rtl_mends.rst; the first ECO run is
runs/2026-12-22_eco.rst).

Hop limit revision
------------------

``ahlen_gw_hop`` is the base with one more configuration word: target 0x31
index 1 holds the hop limit of every encapsulated packet in bits 7:0, reset
to 64, read back with zeros in bits 127:8 (the revision's interface
specification, eco/hop/spec.patch on doc/interface.rst). A slice that never
writes the word behaves as the base. Software tells the revisions apart by a
read of 0x31 index 1, which is an error on the base and the I/O revision.

The revision is a metal-only change on the routed base (``make hop``). Its
RTL, model and bench are patches in eco/hop/ that make applies to a copy of
the frozen sources in build/hop/src/ (``make hop-src``). The script then:

- synthesizes the patched RTL with the base's settings (``make hop-synth``);
- finds the changed logic against the routed base's netlist
  (``eco/hop_patch.py find``). Registers, clock gate enables, macro inputs
  and outputs are compared by random simulation and proved by SAT where the
  signatures agree. Each changed point is traced down both cones while they
  agree, and a shared base net is replaced as a whole where that gives every
  point that it reaches the new function. Where repair cloned that net's
  driver, each clone takes a buffer from the one patch output. The patch's cones stop at every
  net that a base net carries, which is proved the same way;
- maps the patch onto the kinds of cell that the spare clusters hold, gives
  every gate a spare of its kind near the logic that it joins, and gives a
  gate that drives a register's data pin the spare nearest that pin
  (``eco/hop_patch.py apply``). It proves again that the edited base gives
  every changed point the new netlist's function. Both steps hold only
  ``scan_en`` at 0, as the functional-mode comparison does; ``test_mode``
  stays free, since it takes the reset past its synchronizer;
- makes the edits on the routed database and routes only the touched nets
  (``eco/hop_route.tcl``). No base cell is removed, moved or resized, and
  the stage fails if one is.

The metal-only change, with every gate on a spare cell, missed setup at SS on
the header bits in three attempts (-535, -483 and -291 ps,
runs/2026-12-23_hop_limit.rst), and stays as a target in ``signoff/pending``.
The delivered revision is the all-layer change (``HOP_NEW_CELLS = 1``): its 89
gates and 6 buffers are new cells beside the logic that they join, legalized
with every base cell locked, and the nine new registers are spare flops, which
keep their spare names (``patch.rpt`` and ``registers.txt`` in the build give
each spare's register; the equivalence comparison pairs them by function). On
the base of 7215061 it routed 197 nets again with no violation; sign-off found
setup +74.2 ps and hold +10.5 ps (runs/2026-12-25_rtl_mends.rst). ``make hop
HOP_NEW_CELLS=0`` runs the metal-only attempt on the present base, which was
not tried.

The same script would make the change on the I/O revision: ``make hop`` with
``HOP_BASE_DIR=build/eco`` takes the I/O revision's routed database and
netlist as its base, since the I/O change kept every spare cell.

The nine new flops (the hop limit and its access flag) are spare flops,
which are not in the scan chains, so the revision's chains are the base's.
Scan test does not reach the new logic, and after a scan test the register
holds whatever the shift left there until the next reset sets 64 again.

1.2 GHz grade
-------------

``ahlen_gw_1200`` is the same RTL closed at 833 ps for a derivative switch
that runs the slice at 1.2 GHz, where one lookup every two cycles carries
600 Mpps. It is synthesized at its own clock into its own netlist, proved
equal to the RTL, and laid out in build/layout-1200/ by ``make grade-route``
with the settings of flow/settings_1200.tcl over the base's. Its views come
from ``make grade-handoff`` into build/handoff-1200/, and its sign-off
configuration is signoff/ahlen_gw_1200.toml. The outline, pins, pin sides,
macros and bump array are the base's.

==========================  ===================================  ==================================================
item                        base                                 1.2 GHz grade
==========================  ===================================  ==================================================
``clk``                     1,000 ps                             833 ps, uncertainty 30 ps setup and 8 ps hold
``s_axis_*``, ``tready``    400 ps                               333 ps
``m_axis_*``, ``tready``    450 ps                               375 ps
``pt_*``                    500 ps                               417 ps
scan ports in ``func``      500 ps                               417 ps
``shift`` mode              10 ns                                10 ns, as the base
macro power for IR          3.0 and 1.5 mW                       3.6 and 1.8 mW
power at its clock          161.75 mW (std cells 22.90)          193.51 mW (std cells 27.40)
standard cells              47,503, SLVT 0.3%                    47,332, SLVT 1.9%, LVT 35.4%, RVT 62.7%
grid                        as in Supply                         as the base
static IR drop              2.22% VDD, 2.62% VSS                 2.66% VDD, 3.00% VSS (2.996%)
clock-to-output, SS mean    548.3 ps                             489.5 ps
==========================  ===================================  ==================================================

Power is sign-off's figure on the workload run at each clock, on the layouts
of 7215061, and standard cells are the routed ones without the 528 spare
cells. The grade keeps 0.03 mV of margin on VSS at the west end of the table
row (``prefix_bank[0]``), so a chip that uses the grade must feed it from the
same bump array, and any drop of its own grid comes on top.

The I/O ECO could not be made on the grade as it stands. At the ECO's
budgets scaled to the cycle (417 ps in, 458 ps out, 333 ps on
``s_axis_tready``, 375 ps on ``m_axis_tready``) the routed grade misses by
17.9 ps on ``s_axis_tvalid`` and keeps 2.6 ps on ``s_axis_tlast``, 46.2 ps
on ``pt_in_valid`` and 59.6 ps on ``m_axis_tready`` (``make
grade-eco-ports-routed GRADE_PORT_BUDGETS=eco`` on 7215061), where the base
keeps 100 ps for an ECO that may not touch flops or clock gates. A grade
meant to take the ECO would be laid out to the ECO's budgets with that
margin, as the base is. A trial placement at those budgets kept 154.7 ps on
``s_axis_tvalid`` but was not routed (runs/2026-12-24_grade_1200_closure.rst).

Ports and pins
--------------

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.
Pins alternate between the two layers of their edge (``pin_hor_layers`` and
``pin_ver_layers`` in flow/settings.tcl). The spans are the pin regions of
flow/floorplan.tcl on the die of 330.357 x 166.259 um.

==================  ==========================================  ====  ============================  ======
interface           ports                                       pins  edge                          layers
==================  ==========================================  ====  ============================  ======
ingress             ``s_axis_tdata[511:0]``,                    595   west, y from 2 um to 3 um     M4, M6
                    ``s_axis_tkeep[63:0]``,                           below the macro row's halo
                    ``s_axis_tuser[15:0]``, ``s_axis_tlast``,
                    ``s_axis_tvalid`` in, ``s_axis_tready``
                    out
egress              ``m_axis_tdata[511:0]``,                    595   east, same span               M4, M6
                    ``m_axis_tkeep[63:0]``,
                    ``m_axis_tuser[15:0]``, ``m_axis_tlast``,
                    ``m_axis_tvalid`` out, ``m_axis_tready``
                    in
pass-through in     ``pt_in_data[511:0]``, ``pt_in_valid`` in   513   north, middle half, x from    M5, M7
                                                                      82.589 to 247.768 um
pass-through out    ``pt_out_data[511:0]``, ``pt_out_valid``    513   south, base west half (x      M5, M7
                    out                                               from 2.000 to 165.179 um),
                                                                      ECO east half
clock, reset, test  ``clk``, ``rst_n``, ``scan_en``,            36    north, east of the macro row  M5, M7
                    ``test_mode``, ``scan_in[15:0]`` in,
                    ``scan_out[15:0]`` out
==================  ==========================================  ====  ============================  ======

That makes 2,252 signal pins, and ``VDD`` and ``VSS`` are the M9 straps. The
pin list of each revision gives every pin's edge, layer and centre.

Clock and port budgets
----------------------

There is one clock, ``clk``, in two modes.

==========================  ======================  ======================
figure                      ``func``                ``shift``
==========================  ======================  ======================
period                      1,000 ps                10,000 ps
uncertainty, setup / hold   30 ps / 8 ps            30 ps / 8 ps
derate, cells and nets      0.95 early, 1.05 late   0.95 early, 1.05 late
derate, SRAM macros         0.90 early, 1.10 late   0.90 early, 1.10 late
==========================  ======================  ======================

Input and output delays count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The flow's SDC takes that reference from
``at_mean_arrival clk`` in the sign-off's ``/opt/signoff/sdc.tcl``, which
names the register nearest the mean as reference pin once the tree is built.
The hand-off SDCs have the reference pin written out (section Hand-off
constraints below). On the routed base of 7215061 sign-off reads the mean
register arrival as 403.1 ps at SS and 250.6 ps at FF, with the port
registers within 13.3 ps and 13.8 ps of it (runs/2026-12-25_rtl_mends.rst). Every
minimum delay is 0. Every input, ``clk`` included, is driven by
``BUFx2_ASAP7_75t_R`` and every output sees 3 fF, which stand for the
neighbour's port buffer and about 13 um of wire.

Maximum delays in ``func`` (ps). The layout column is the set that synthesis
and layout close to, explained below.

=============================================================  ======  ====  ===  ======
ports                                                          dir     base  ECO  layout
=============================================================  ======  ====  ===  ======
``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``           in      400   500  500
``s_axis_tlast``, ``s_axis_tvalid``                            in      400   500  600
``s_axis_tready``                                              out     400   400  400
``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``  out     450   550  550
``m_axis_tready``                                              in      450   450  550
``pt_in_data``                                                 in      500   500  500
``pt_in_valid``                                                in      500   500  600
``pt_out_data``, ``pt_out_valid``                              out     500   500  500
``scan_in``, ``scan_out``                                      in/out  500   500  500
=============================================================  ======  ====  ===  ======

The base column is the specification's budget, held by
signoff/ahlen_gw.limits.toml and by the ``base`` set of
constraints/ahlen_gw_func.sdc. The SDC also holds an ``eco`` set and a
``design`` set, chosen by the environment variable ``STREAM_BUDGETS``, and
falls back to ``base`` when it is unset. Sign-off reads the SDC with the
variable unset, and the hand-off SDCs are always written with it unset, so
both hold ``base``.

Synthesis and layout use ``design``, which is the ECO's budgets with 100 ps
more on the four handshake inputs. These inputs fan out into the ingress
credits, the hold selects of about 600 egress flops and the clock gates at
the port columns, and the ECO may not touch flops or clock gates. The base
layout therefore has to leave the ECO its 100 ps on them. On the routed
layout of 7215061 at the ECO's budgets they had 169.1 ps (``m_axis_tready``),
175.0 ps (``s_axis_tvalid``), 177.6 ps (``s_axis_tlast``) and 170.6 ps
(``pt_in_valid``), and every other port at least 35.6 ps (``make
eco-ports-routed``).

In ``shift`` every stream, pass-through and scan port has 5,000 ps, half the
shift period. ``rst_n`` has no clocked budget. Its wire to the synchronizer
is bounded at one period from the pin (1,000 ps in ``func``, 10,000 ps in
``shift``) and has no hold check.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``, and may change at any
time. It acts on nothing directly. ``ahlen_reset_sync`` samples it in two
plain flops, which are kept out of the scan chains, and synchronizes both
the assertion and the release. ``s_axis_tready`` and ``m_axis_tvalid`` are
plain flop outputs. The edges at which they fall and rise, what happens to
the packets inside, and the upstream's rule for ingress TUSER bit 0, by
which the ingress finds the next packet after a reset, are given in the
interface specification (sections Reset and Ingress TUSER).

The minimum pulse is 3 cycles of ``clk``, with the clock running (the
interface specification, section Reset). It follows from the synchronizer. Of
the three edges inside such a pulse, the first and the last may fall in the
first flop's setup or hold window, which still leaves one clean low sample.

The pass-through bus is not reset and keeps running. With ``test_mode`` at 1
the reset comes straight from the pin.

Scan and test
-------------

Case analysis holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1
in ``shift`` (constraints/ahlen_gw_shift.sdc, 10 ns period). In ``shift``
every flop loads its scan input and every clock gate is open, because
``scan_en`` is the gates' test enable. The tester holds ``rst_n`` still while
the chains shift.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, balanced within
one flop. flow/scan_stitch.tcl stitches them after global placement, one
vertical strip of flops each, running south and back north so that both ends
lie near the scan pins (build/layout/scan_chains.txt). Once the clock tree is
built, flow/cts.tcl orders each chain anew: it keeps the chain's flops and
both ends and visits the others leaf by leaf, so that few shift paths join
flops on two clock nets, and writes build/layout/scan_chains_tree.txt, the
list of the routed layout. The scan flops (SDFH) have only QN, so a chain
with an odd number of flops shifts out the complement of what went in; each
list gives every chain's length and parity. The routed netlist of 7215061
has 12,648 flops in chains of 790 and 791, and the shift simulation passes
through every chain in the order of the list (``make scan-shift``). A buffer
stands between each scan port and its chain end. The ECO keeps the flops, so
its chains are meant to stay the same.

Supply
------

Standard cells take ``VDD`` and ``VSS`` from M1 and M2 followpins. Above them
the grid has straps only on M8 and M9, and M3 to M7 carry only the via stacks
from the rails to M9. The M9 straps are the block's supply pins. Each macro's
M4 supply stripes are joined to the M9 straps over it, and M8 straps over the
macros join those M9 straps sideways.

=====================  ===========  ===========  ==========================================
layer                  width        pitch/net    placement
=====================  ===========  ===========  ==========================================
M1, M2 followpins      0.018 um     every row    on the cell rows
M8, horizontal         0.15 um      0.54 um      midway between two rails
M8 over the banks      0.2 um       0.768 um     midway between two of the banks' stripes
M8 over the FIFOs      0.48 um      1.536 um     midway between two of the macros' stripes
M9, vertical (pins)    0.99 um      2.98 um      first at 0.54 um, nets alternate
=====================  ===========  ===========  ==========================================

IR drop is judged on these assumptions:

- Bumps stand on a 50 um grid per rail. The ``VDD`` grid is centred on the
  core and the ``VSS`` grid is offset by 25 um in x and y. Every bump over
  the core has a 16 um pad and is fed at eight points 2 um apart along each
  M9 strap of its net under the pad (signoff/ahlen_gw_supply.toml, written by
  ``make supply-sources``). The chip must place the block on the same array
  (the design plan, section Power grid and IR drop).
- The static drop limit is the specification's 3% per rail, all of it the
  block's own, because the block is fed straight from the bumps. Sign-off
  judges it at the typical corner, where 3% of 0.70 V is 21 mV.
- The requirements take 3 mW per ``fakeram_256x128`` and 1.5 mW per
  ``fakeregfile_64x64`` for the IR analysis. Sign-off adds these figures
  (signoff/ahlen_gw.limits.toml) to the power that the macros' Liberty views
  give, so it judges about 5.9 mW and 7.05 mW per macro, 139 mW for the 22
  macros and 162 mW in all (7215061, runs/2026-12-25_rtl_mends.rst).

On the layout of 7215061 sign-off measured 2.22% on ``VDD`` (at a 64x64
macro) and 2.62% on ``VSS`` (at a macro clock driver by the north edge)
(runs/2026-12-25_rtl_mends.rst). An earlier grid on af94f46 measured 3.84%
on ``VSS`` at the ``pt_in`` port buffers, which stood packed into the top of
one channel; they now stand beside their registers. The first grid measured
10.93% and 11.01% (runs/2026-12-22_ir_drop_grid.rst). A chip that feeds the block through its own grid rather than
straight from bumps must count its own drop on top.

Estimates from the SRAM views
-----------------------------

``fakeram_256x128`` and ``fakeregfile_64x64`` have typical Liberty views
only, so the SDC gives them twice the cells' derate. Every figure that rests
on them is an estimate:

- setup +74.2 ps and hold +10.5 ps over both modes and all corners
  (7215061, runs/2026-12-25_rtl_mends.rst), as far as their paths start or
  end at a macro
- hold into the macros at FF after the clock tree, 18.3 ps worst, at the
  256x128 banks' control pins (7215061, build/layout/8_cts_macro_hold.rpt)
- power, 161.75 mW on the workload run, and the IR drop above, since the
  macros' power is what their Liberty gives plus the limits' figures
  (7215061, runs/2026-12-25_rtl_mends.rst)

The block's Liberty models read the same typical macro views at every
corner, but their port arcs pass only port flops and buffers.

Hand-off views
--------------

The views are built, not committed. For the base, ``make route`` builds the
routed database and ``make handoff`` then writes the views below into
build/handoff/ and checks them (``make handoff-views`` leaves out the GDS).
For the ECO, ``make eco`` builds build/eco/ and ``make handoff-eco`` writes
the same set of views into build/handoff-eco/.

========  ======================================  ==========================================
view      base file                               contents
========  ======================================  ==========================================
GDS       ahlen_gw.gds                            copy of build/layout/final.gds
LEF       ahlen_gw.lef                            abstract of the routed database
pin list  ahlen_gw_pins.csv                       port, direction, edge, layer, x_um, y_um
netlist   ahlen_gw.v                              routed netlist, scan chains stitched
Liberty   ahlen_gw_{ss,tt,ff}.lib                 ``func`` timing model, one per corner
SPEF      ahlen_gw_{ss,tt,ff}.spef                extracted wires, one per corner
SDC       ahlen_gw_{func,shift}_{ss,tt,ff}.sdc    plain constraints, one per mode and corner
========  ======================================  ==========================================

Each Liberty model is written on its corner's SPEF from the flow's
functional SDC without its driving cells. That SDC still sources the
sign-off's ``sdc.tcl``, so it is kept in work/ and is no hand-off file. The
check (check.rpt) reads every model with the timer and holds the ports of
every view to the RTL's, and the GDS to the LEF.
``make handoff`` passed on the layout of 7215061, with a clock to output (mean
of the first table entries) of 548.3 ps at SS, 406.0 ps at TT and 324.4 ps at
FF. ``make handoff-eco`` passed on its ECO, with 585.4 ps, 431.1 ps and
343.3 ps. The ECO's views carry
the ECO's constraints (constraints/ahlen_gw_eco_func.sdc and
constraints/ahlen_gw_eco_shift.sdc).

Hand-off constraints
--------------------

A hand-off SDC holds plain SDC only, with no ``source``, no variable and no
file path, so that any timer can read it with the netlist and SPEF of its
corner. The Liberty models carry their own timing and take none of these
files. ``make handoff`` writes each file in the router's timing session,
which reads the routed database, the corner's SPEF and the flow's SDC of the
mode (flow/handoff_sdc.tcl), and then saves the constraints with
``write_sdc``. Every port has its own commands in the file, and every port
delay counts from the reference pin described below.

=========================  ============================================================
command                    contents
=========================  ============================================================
``create_clock``           ``clk``, 1,000 ps in ``func``, 10,000 ps in ``shift``
``set_clock_uncertainty``  30 ps setup, 8 ps hold
``set_propagated_clock``   ``clk``, since the tree is built
``set_input_delay``        each input's budget as ``-max`` and 0 as ``-min``
``set_output_delay``       each output's budget as ``-max`` and 0 as ``-min``
``set_max_delay``          one period from ``rst_n``, ``-ignore_clock_latency``
``set_false_path``         ``-hold`` from ``rst_n``
``set_case_analysis``      ``scan_en`` and ``test_mode``, 0 in ``func``, 1 in ``shift``
``set_timing_derate``      0.95 early and 1.05 late, 0.90 and 1.10 on the macros
``set_driving_cell``       ``BUFx2_ASAP7_75t_R`` on every input
``set_load``               3 fF on every output
``set_units``              ``-time ps -capacitance fF``, after ``current_design``
=========================  ============================================================

The reference pin is the clock pin of the register nearest the mean
arrival, chosen as sign-off chooses it. Sign-off times each corner in a
session of its own, and the register nearest the mean is a different one at
each corner. We therefore write one file per mode and corner rather than
one file with a reference per corner. On the routed base of 7215061 the
register is ``u_encap.source_address[60]$_DFF_P_`` at SS,
``u_encap.source_address[0]$_DFF_P_`` at TT and
``u_encap.source_address[105]$_DFF_P_`` at FF. A chip-level timer then
counts each budget from its own clock arrival at that pin, which includes
the chip's latency to the block's ``clk`` pin. A mean arrival written as a
number would leave that latency out.

Before routing, ``make handoff-views`` writes the files from the placed
database with an ideal clock, and the port delays then have ``-clock clk``
alone.

``make handoff`` reads every file back twice, and ``make handoff-sdc`` does
only this (scripts/check_handoff_sdc.tcl, report sdc_MODE_CORNER.rpt):

- A session on the routed database with the written file must find the same
  worst setup and hold slack as with the flow's SDC, within 0.01 ps.
- A fresh session reads the corner's Liberty, the hand-off netlist, the
  written file and the hand-off SPEF. It fails on any command that is not
  SDC or an object query, on a variable, a quote, a command separator or a
  file path, on a port delay without a reference pin once routed, and on any
  warning or error while the file is read.
- The file must state its time and capacitance units once, before any
  value, and they must equal the corner's libraries' units. A copy without
  the ``set_units`` line failed with ``FAIL: no set_units``.
- In the same session ``check_setup`` must find every output with an output
  delay and every input with an input delay, apart from ``clk``, the two
  case analysis inputs and ``rst_n``. ``rst_n`` passes only with its setup
  bound, and an endpoint without a check only with a setup check, which
  leaves the first stage of the reset synchronizer. ``s_axis_tuser[7:2]``
  drive nothing and are listed.

On the routed layouts of 7215061 all six files of each revision passed both
read-backs (``make handoff`` and ``make handoff-eco``). The ECO's files carry
its own budgets, for example 500 ps on ``s_axis_tdata``. We also ran the
check on a damaged copy of ahlen_gw_func_ss.sdc without the three commands
of ``pt_out_valid``, and it failed with ``FAIL: pt_out_valid: output port
missing set_output_delay``. Copies with a ``source`` of the sign-off's
``sdc.tcl``, with a port that matches nothing and with a load read from the
environment failed on those lines too.

Two timers read the same files differently. OpenSTA 3.1 stops the clock at a
clock gate whose test enable is held at 1, so in ``shift`` at SS it finds
22,297 endpoints without a setup check, 11,921 of them scan inputs, where
the router's timer finds none. It also times an output delay from the late clock arrival at the
reference pin, without reconvergence credit, and read 98.2 ps at
``pt_out_data[383]`` in ``func`` at SS where the router's timer reads 66.7 ps.
