Ahlen-GW design plan
====================

``ahlen_gw`` is one slice of a border switch's VXLAN-to-SRv6 gateway, built in
ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C. It takes VXLAN packets from one
400GbE port's ingress pipeline, looks the inner destination up in the slice's
own VRF-scoped prefix tables and sends the packet on as IPv6 with a segment
routing header. A 513-bit pass-through bus from the ingress pipeline to the
traffic manager crosses the block from north to south. What is seen at the
ports and registers is given in the interface specification.

We implement the block flat. Every long path in it (table read data into the
resolver, the rotator, the pass-through bus) would cross any partition
boundary that we could draw, and about 48,000 cells with 22 macros is well
within the tools' reach. The cell count and the cell area (about 7,000 um2
after scan replacement) are the plan's estimates. The trial netlist's figures
replace them at RTL freeze, and every size derived from them is recomputed
then.

Units and pipeline
------------------

Each unit is one module in its own file under ``rtl/``. From west to east:

- ``ahlen_ingress`` holds the port registers, the beat and packet credits and
  ``s_axis_tready``. It writes every beat into the delay FIFO and passes the
  first two beats of each packet to the parser. After reset it drops beats
  until one carries the first-beat marker.
- ``ahlen_parser`` recognizes the headers and extracts the VNI, the inner
  destination, the header length to remove (64, 68 or 72 bytes), the inner
  length and the packet class. Lengths come from the headers and never from
  TLAST, so the first beat can leave before the last one arrives.
- ``ahlen_hash`` forms the VNI address and one bucket address per class. Every
  bucket hash takes in the VNI and the family as well as the masked
  destination, so the routes of different tenants for one address fall in
  different buckets. The hash length of each class and family is a
  configuration register.
- ``ahlen_vni_match`` (VNI channel) matches the six candidate entries of the
  two VNI banks and broadcasts their VRFs and match bits.
- ``ahlen_bank_match`` (one in each bucket bank's channel) captures the word at
  the macro pins, compares prefix and VRF there and sends on about 20 bits.
- ``ahlen_resolver`` keeps the hits whose VRF belongs to the matching VNI entry
  and picks the longest. A tie goes to the lower bank.
- ``ahlen_result_queue`` keeps one descriptor per packet in order, and a second
  queue with its own credit for the word of each configuration packet.
- ``ahlen_delay_fifo`` holds the data in eight 64x64 two-port macros and each
  beat's last bit and byte count in a 64-entry flop FIFO. A packet longer than
  the FIFO passes through it in cut-through.
- ``ahlen_encap`` reads the SID list and the source address register when the
  packet reaches the head of the queue, and builds 54 to 110 bytes of
  Ethernet, IPv6 and SRH. It holds the SID banks and the 128-bit source
  address register (target 0x31, reset value 0), and makes the configuration
  accesses to both at this point of the pipeline.
- ``ahlen_rotator`` removes the old headers, inserts the new ones and realigns
  the body in two stages (coarse and fine) over a window of up to three
  beats: a slot, a spare and the delay FIFO's output register. The spare
  takes the beat that arrives while an all-header first beat leaves, so a
  last output beat that takes two input beats never leaves the window short.
- ``ahlen_egress`` holds the port registers, whose hold select is the
  ``m_axis_tready`` pin, and a two-entry skid buffer. It sets TUSER bit 6 on
  the first beat of every packet.
- ``ahlen_config`` decodes configuration packets, one 128-bit word each, makes
  the accesses to the VNI and prefix banks and the class registers, and hands
  those to the SID banks and the source address register on to the
  encapsulator. After reset it clears every table word in a 256-cycle walk.
- ``ahlen_passthru`` holds the two ``pt`` stages. Stage 2 loads on the stage-1
  valid. No ``pt`` flop is reset and the valid flops are not gated, because
  the bus has no ready and runs through a reset of the slice.

Every macro, clock gate and synchronizer stands behind a wrapper
(``ahlen_sram_256x128``, ``ahlen_sram_64x64_2p``, ``ahlen_clock_gate``,
``ahlen_reset_sync``).

Only packets of two beats or more take a lookup slot, so two slot-taking starts
are at least two cycles apart and ``s_axis_tready`` depends on credits alone.
A configuration packet uses its own slot at the point where lookups read the
same table, which puts every table access in stream order. The lookup
pipeline never stalls. Backpressure acts at the ingress through the credits
and at the egress through the queue and the delay FIFO.

The lookup timing, counted from the edge that accepts beat 0 with no packet
ahead and ``m_axis_tready`` high:

====  ====================================================================
edge  step
====  ====================================================================
0, 1  beats 0 and 1 in the ingress port registers
2     parse result registered
3     hashes done, bank addresses in the channel address flops
4     the ten lookup banks sample the address
5     read words captured at the macro pins
6     prefix compares in each bucket channel, VNI compares in its channel
7     VRF compares against the six candidates, bucket hits
8     longest match picked, descriptor written
9     SID banks sample the list index, source address read
10    SID words captured
11    header built
12    coarse rotation
13    fine rotation, egress port register loaded
14    first beat transferred on egress
====  ====================================================================

The first output beat transfers on edge 14, so the latency is 14 cycles
against the specification's 15. Parse and hash have stages of their own
because the hash outputs travel up to 215 um to the far channel. We keep the
spare cycle for a timing fix found at placement.

Memories
--------

==============  =====  ======================  ============  ======================
role            count  macro                   size (um)     word
==============  =====  ======================  ============  ======================
VNI map         2      ``fakeram_256x128``     16.72 x 84.0  three VNI entries
prefix buckets  8      ``fakeram_256x128``     16.72 x 84.0  one prefix
SID lists       4      ``fakeram_256x128``     16.72 x 84.0  one SID, or MACs
delay FIFO      8      ``fakeregfile_64x64``   8.36 x 28.0   64 bits of a beat
==============  =====  ======================  ============  ======================

The prefix buckets are 2 x NUM_CLASSES banks, and the FIFO macros have one
read and one write port. The word layouts are in the interface specification,
section Tables. All signal pins of both macros lie on one vertical edge on
M4, and both block M1 to M4. Their only Liberty views are typical (218 ps
clock to output, 50 ps setup and hold), which sign-off derates by 10%. Every
timing figure below that rests on these views is an estimate. The kit's
behavioural models are unfit (the 256x128 model ORs a write into the old word
and the 64x64 model has the wrong ports), so RTL and netlist simulation use
our own models with overwrite semantics. As in the kit's models, their read
data are valid only in the cycle after a read. The VNI and bucket banks
capture them at that edge. The delay FIFO's read stage and the SID fetch
stage read their word again in every cycle that they wait, and the FIFO
returns a word's credit only when it leaves the read stage, so that no write
lands on a word still being read.

Clocking, reset and test
------------------------

There is one clock, ``clk``, with a period of 1.0 ns in mode ``func`` and 10
ns in mode ``shift`` (scan shift). Case analysis holds ``scan_en`` and
``test_mode`` at 0 in ``func`` and at 1 in ``shift``. Both modes have 30 ps of
setup and 8 ps of hold uncertainty and are timed with 5% OCV at the slow and
fast corners. Registers that load on a valid are gated through
``ahlen_clock_gate``, whose test enable is ``scan_en``. Where a gated group
holds a reset flop, the enable is ORed with the synchronized reset so that the
reset reaches the flop.

``rst_n`` acts on nothing directly. ``ahlen_reset_sync`` samples it in two
plain flops and gives a reset that is synchronous on both edges, so the block
enters reset 2 or 3 edges after ``rst_n`` falls and leaves it 2 or 3 edges
after it rises. The minimum pulse is 3 cycles (the interface specification,
section Reset). We synchronize the assertion too because an asynchronous fall
of ``s_axis_tready`` or ``m_axis_tvalid`` close to an edge breaks the
neighbour's setup, and the neighbour's flops can then disagree on whether a
beat was transferred while it keeps running. The same fall on a clock gate
enable could clip a clock pulse. Both handshake outputs are therefore plain
flop outputs, which clear at the first edge after the synchronized reset
rises and stay 0 through the table walk. All other flops use the
reset synchronously, which also suits ASAP7's scan flops, none of which has an
asynchronous reset. Data registers are not reset. ``test_mode`` bypasses the
synchronizer so that scan controls the reset.

A reset in mid-traffic drops every packet inside the block. A packet that was
leaving on egress ends without TLAST, and the receiver finds the next packet
by TUSER bit 6 (the interface specification, sections Egress TUSER and
Reset).

Full scan uses SDFH flops, which have QN only, so the chains invert. There are
16 chains balanced within one flop, swapped in after the floorplan and
stitched by location after global placement. Once the clock tree is built,
each chain visits its flops leaf by leaf, so that a shift path rarely joins
two leaves of the tree and needs no hold delay cells. At about 11,000 flops
(our estimate) a chain holds about 690. ``scan_en`` gets its own buffer tree.

Floorplan
---------

The core is a 2:1 rectangle with its long side west to east, at 52% starting
utilization (cell area after scan replacement plus macro area, over the core
area). With the plan's cell area:

.. code-block:: text

   macros  14 x 16.72 x 84.0 + 8 x 8.36 x 28.0 = 19,662.7 + 1,872.6 = 21,535.4 um2
   core    (7,000 + 21,535.4) / 0.52          = 54,875.7 um2
   height  sqrt(54,875.7 / 2)                 = 165.6 um
   width   2 x 165.6                          = 331.3 um

The core is therefore 331.3 x 165.6 um, rounded to the site grid by the
floorplan script. The outline is set from the trial netlist and frozen at RTL
freeze. A cell area of 10,000 um2 would give 348.3 x 174.1 um.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 447bc85: the first full pass to GDS and the first
whole sign-off run called for no RTL change (their misses are in the supply
grid and in repair on the routed database). From here an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
outline that the 52% starting utilization gave, measured on the layout of
commit fddf28f:

.. code-block:: text

   die    330.357 x 166.259 um   die_area_um2  54,925
   core   328.158 x 163.890 um   core_area_um2 53,782
   starting utilization 52.07%, 55% after routing

From then on the floorplan takes these as given (``die_area`` and
``core_area`` in flow/settings.tcl: die (0, 0) to (330.357, 166.259), core
(1.080, 1.080) to (329.238, 164.970)), so that a netlist change cannot move
the outline, and ``make check-floorplan`` fails when the floorplan or the
placed layout differs from them by more than one database unit. The
specification's die-area goal holds the die to 54,900 to 54,930 um2.

The mends of the delay FIFO's read stage, the SID fetch and the rotator
window came after the freeze and add about 800 cells, so the frozen outline
now starts at 52.56% (base) and 52.60% (1.2 GHz grade). The floorplan check
admits 51.5% to 53.5% for that reason.

.. code-block:: text

    north   pt_in (middle half)                              clk rst scan
   +---------------------------------------------------------------------+
   | [P P][P P][V V][P P][P P]            lookup pairs | [S S][S S]  |   |
   |  face-to-face pairs, 11 um channels, 84 um tall   |  SID pairs  |   |
   +---------------------------------------------------------------------+
   | ingress | parser, hash | resolver | pt stage 1 | encap | rotator | egress
   |         |  delay FIFO macros in one row   |  pt stage 2 (south middle)
   +---------------------------------------------------------------------+
    south   pt_out (base: west half)         (ECO: east half, kept free)

The fourteen 256x128 macros stand in one row along the north edge, starting at
the west edge of the core. They form face-to-face pairs (MY west of the channel, R0 east of it), so
each channel serves two macros. In these orientations each macro's read-data
pins lie in its south part, next to the datapath band, and its address and
clock pins above them. The first global route, with R180 and MX, had the read
data at the top of the row and overflowed by 393 tracks on M6 over the lookup
banks; with MY and R0 it had none (runs records of the clock tree and first
global route, and of the first full pass). The VNI pair sits in the
middle of the five lookup pairs so that its broadcast reaches both ends, and
the two SID pairs stand east of them above the encapsulator. A pair with its
channel is 2 x 16.72 + 11 = 44.44 um wide.

===========  ==============  ====================  =================  =========
NUM_CLASSES  256x128 macros  row width             core width at 52%  left over
===========  ==============  ====================  =================  =========
4            14              7 x 44.44 = 311.1 um  331.3 um           20.2 um
5            16              8 x 44.44 = 355.5 um  about 350 um       -5.5 um
===========  ==============  ====================  =================  =========

At 4 classes the 20.2 um left at the east end hold the north-east pins. At 5
classes the row is 5.5 um wider than the core (with about 7,500 um2 of cells),
and 10 um channels still leave no room for those pins. So a 5-class floorplan
must be drawn and placed before that size is chosen, and the floorplan check
tests the row width at the chosen NUM_CLASSES.

The eight FIFO macros stand side by side (66.9 x 28.0 um) inside the band
between the parser and the rotator. A strip along the south edge holds no
macro and is kept at low placement density, so that the ``pt_out`` wires from
stage 2 in the middle can reach either half of the edge. All 513 wires cross
a vertical cut next to stage 2. At half of the M4 and M6 tracks
(1 / 0.048 + 1 / 0.064 = 36.5 tracks per um) they need 513 / (0.5 x 36.5) =
28 um, so the strip is 28 um tall. Base and ECO wires are then about equally
long, at most 166 um.

Channels
~~~~~~~~

Each channel is 11 um wide between the pin edges of its two macros and 84 um
tall. It holds the capture flops, the compare logic and the hold buffers of
its pair. The vertical tracks across 11 um are 306 on M3, 229 on M5 and 172 on
M7, about 700 in all. Pin access takes M3 near the read data, which leaves
about 400 on M5 and M7. The broadcast buses therefore run on M6 over the
macros, where 84 um give 1,312 tracks, and drop into each channel locally.

=========================================  ===============  ====================
signals                                    bucket channel   SID channel
=========================================  ===============  ====================
write word (M6 over the macros)            128              128
read-back word (M6)                        128
destination and family (M6)                65
address and control                        12               12
results to the band                        40               256 (two read words)
total                                      373              396
vertical in the channel after the M6 move  52 of 400 (13%)  268 of 400 (67%)
=========================================  ===============  ====================

The SID read words would still fill two thirds of the channel. We capture them
in the channel and send them south on M5 and M7 over the pair, whose 44.4 um
give 1,620 tracks (17% used). The broadcast buses and the 78 bits of VNI
candidates take 399 of the 1,312 M6 tracks over the row (30%). Capture and
compare logic spreads over the channel's height, and global-route congestion
in the channels is checked at every trial.

The ``pt_in`` bus enters over the macro row on M5 and M7, which the macros do
not block, is registered and crosses the datapath band at right angles. In the
layouts the placer puts most of stage 1's registers into the two channels
under the middle of the pins, spread from y 110 to 160 um, and each port
buffer stands beside the registers that it drives.

Pins
~~~~

West and east pins use the horizontal layers M4 and M6, and north and south
pins the vertical layers M5 and M7, alternating pin by pin. Track pitches
from the kit's technology LEF are 0.048 um on M4 and M5 and 0.064 um on M6 and
M7. The stream pins stay within the 79.6 um of the band below the macro row
(165.6 - 84.0 - 2.0 um halo).

==========================  ====  =========================  ======  ========  =====================
group                       pins  edge and span              layers  pitch     tracks per pin
==========================  ====  =========================  ======  ========  =====================
``s_axis_*``                595   west, 79.6 um              M4, M6  0.134 um  5.6 (M4), 4.2 (M6)
``m_axis_*``                595   east, 79.6 um              M4, M6  0.134 um  5.6 (M4), 4.2 (M6)
``pt_in_*``                 513   north, middle half         M5, M7  0.323 um  13.5 (M5), 10.1 (M7)
``pt_out_*``                513   south, west half           M5, M7  0.323 um  13.5 (M5), 10.1 (M7)
``clk``, ``rst_n``, test    36    north, east of the row     M5      0.51 um   10.5 (M5)
==========================  ====  =========================  ======  ========  =====================

Half of the north or south edge is 165.6 um, and the north-east group has
18.2 um east of the row and its halo. Where two layers alternate, each carries
every second pin. Every pin then has four or more tracks of its layer, which
leaves room for the port buffers' access. The east half of the south edge
stays free for the ECO's ``pt_out`` pins.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, with 0
ps minimum delays. The base closes every stream port at the ECO's budgets as
well and keeps 100 ps of slack on the three handshake paths with real fanout,
because the ECO may not touch flops or clock gates.

====================  =============  =========  =============================================
ports                 base budget    closed at  path inside the block
====================  =============  =========  =============================================
``s_axis_*`` inputs   400 ps input   500 ps     pin, buffer, flop (tvalid and tlast also feed the credits)
``s_axis_tready``     400 ps output  400 ps     flop, buffer, pin
``m_axis_*`` outputs  450 ps output  550 ps     flop, buffer, pin
``m_axis_tready``     450 ps input   450 ps     hold select of about 600 egress flops
``pt_in_*``           500 ps input   500 ps     pin, wire, buffer, stage 1
``pt_out_*``          500 ps output  500 ps     stage 2, up to 166 um of wire, pin
====================  =============  =========  =============================================

The fanout paths get 1,000 - 450 - 30 - 20 (setup) - 100 = 400 ps from
``m_axis_tready`` to its hold selects, and 1,000 - 500 - 30 - 20 - 100 = 350
ps from ``s_axis_tvalid``, ``s_axis_tlast`` and ``pt_in_valid`` to the credits
and the port-column clock gates.

The SDC drives every input, ``clk`` included, with ``BUFx2_ASAP7_75t_R`` and
loads every output with 3 fF. Both stand for a neighbour block's own port
buffer and the wire to it. The kit's SS Liberty gives the BUFx2 input pin 0.51
fF, and the platform's wire model gives M4 0.19 fF per um, so 13 um of wire
makes up the rest (0.51 + 13 x 0.19 = 3.0 fF). Into 3 fF at SS the BUFx2 has
30 to 34 ps of delay and 22 to 27 ps of transition, far inside its 92 fF
limit. RVT is the slowest of the kit's three flavours, which makes the
assumption safe for setup.

Hold into the macros (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro input pin is 5 fF, and a channel flop drives one or two of them over
a short wire. At the fast corner an SDFHx1 (LVT) then gives 40 to 57 ps from
clock to QN. Against 50 ps of macro hold plus 8 ps of uncertainty every macro
input would miss by up to 18 ps. The macros' clock pins therefore hang on the
register tree and are clocked 30 to 40 ps early. On the typical view this
gives:

=====================================  ===========  ===========  =============
path                                   need         have         margin
=====================================  ===========  ===========  =============
flop to macro input, hold at FF        18 to 28 ps  40 to 57 ps  +12 to +39 ps
macro read data to flop, hold at FF    about 20 ps  156 ps       about 136 ps
channel flop to macro address, setup   125 ps       883 ps       758 ps
=====================================  ===========  ===========  =============

A macro input needs 50 + 8 - (30 to 40) ps. Read data arrive 218 x 0.9 - 40 =
156 ps after the capture edge at the earliest. The address needs 55 ps of
derated setup, 30 ps of uncertainty and the 40 ps of early clock, against
1,000 - 117 ps (clock to QN into 11 fF at SS). Wires and hold buffers leave
over 600 ps of that.

Derates take up to about 17 ps of the hold margin (10% on the macro hold, and
5% OCV on the data and on about 100 ps of split clock branches), so the
inputs with the shortest wires still need a buffer or two. Repair may use the
kit's delay cells, and each channel keeps room for about five buffers on
each macro input. The hold report after clock tree synthesis, at the fast
corner by macro pin group, replaces these figures.

Power grid and IR drop
----------------------

Standard cells take power from M1 and M2 followpins. Above them the grid has
vertical straps on M9, 0.99 um wide at a 2.98 um pitch per net, so that the
two nets alternate every 1.49 um and five or six straps of a net lie under a
bump's pad, and horizontal straps on M8 (0.15 um at 0.54 um), each midway
between two rails. A strap under 1 um wide needs 0.5 um of space on M9, and
one of 1 um or more needs 1 um, so 0.99 um is the widest strap. M8 cannot
carry wide straps here, because a strap over a rail of the other net would
cut that rail's stacks; 0.15 um is the widest that keeps its spacing to the
stacks' pads. Stacked vias of one column join M9 to M2 wherever a strap
crosses a rail of its net, and the macros' M4 supply stripes to M9 over each
macro. The first strap lies 0.54 um from the core's edge. M3 to M7 carry no
straps, only the stacks.

Over the macros the core grid stops, and each macro has a grid of its own:

- 256x128 banks: M8 straps of 0.2 um at the banks' stripe pitch (0.768 um
  per net), each midway between two stripes, join every M9 strap that crosses
  a bank. Stacks of six columns, built with the kit's VIA56 for the V5 cut.
- 64x64 FIFO macros: M8 straps of 0.48 um at 1.536 um per net, midway
  between the macros' stripes, join the M9 straps that cross a macro, and
  stacks of four columns join the stripes to them. The grid's halo is 0.2 um:
  at the placement halo of 1 um, a strap that lay in a neighbour's halo got no
  stacks. Six columns would drop less but blocked M5 at the macros' pin edges
  in global routing.

This is trial 4 of the grade's grid trials below, which the base took with
the RTL mends (section "Routing at the read-back").

The block is fed straight from the chip's bumps, so the whole 3% static drop
per rail is its own. That is 21 mV at 0.70 V and 18.9 mV at 0.63 V.

Loads
~~~~~

The specification takes 3 mW per 256x128 macro and 1.5 mW per 64x64 macro
for the IR analysis. Sign-off adds these figures to the power that the
macros' Liberty views give on the workload, so it draws more:

=======================  ==========================  =================  ======
load                     basis                       sign-off's figure  each
=======================  ==========================  =================  ======
14 macros 256x128        Liberty 2.8 mW + 3.0 mW     5.83 mW            8.3 mA
8 macros 64x64           Liberty 5.6 mW + 1.5 mW     7.07 mW            10.1 mA
standard cells           sign-off's power run        about 21 mW
total                                                159 mW             227 mA
=======================  ==========================  =================  ======

The figures are those of sign-off's power run on the layout of afd4012
(runs/2026-12-22_port_buffers_routed_repair.rst). The standard cells draw
0.4 mW per 1,000 cells, or 1 uA for about two cells.

The bumps stand in a staggered array. Each rail has bumps on a 50 um square
grid, and the VSS grid is offset from the VDD grid by 25 um in x and y, so
the nearest bumps are 35.4 um apart. The VDD array is centred on the core,
and every bump whose centre lies over the core feeds the block. Each bump has
a 16 x 16 um pad, which covers four or five M9 straps of its own net. The
feed points given to sign-off are eight points on M9 along each strap whose
full width lies under the pad, 2 um apart and spanning 14 um, centred on the
pad. The outer VDD rows overhang the core edge by about 1 um, and their points
are moved inward to stay on the straps. With the present core of
328.158 x 163.89 um:

===  ============================================================  =====  ======  ===========
net  bump centres (um, core origin)                                bumps  straps  feed points
===  ============================================================  =====  ======  ===========
VDD  x = 14.079 + 50i (i = 0 to 6), y = 6.945 + 50j (j = 0 to 3)   28     128     1024
VSS  x = 39.079 + 50i (i = 0 to 5), y = 31.945 + 50j (j = 0 to 2)  18     84      672
===  ============================================================  =====  ======  ===========

The feed points are generated from the M9 wiring of the layout's DEF by
``make supply-sources``, and the chip must place the block on the same array.

Drop by path
~~~~~~~~~~~~

Sign-off uses 0.401 ohm per square on M8 and M9, 0.487 on M4, and 11.8, 8.2
and 6.3 ohm per cut on V4 and V5, V6 and V7, and V8. A 0.99 um M9 strap has
0.405 ohm per um, and a stack from M4 to M9 of two cuts on each level about
23 ohm.

- A macro draws through the M9 straps that cross it. A load I spread evenly
  over a length L of n straps of r ohm per um drops I r L / 2n when fed from
  one end. For a 256x128 bank of the first grid (1.2 um straps of 0.334 ohm
  per um, no M8 over the bank, two straps, 84 um, fed from the row's south
  edge) that is 8.3 mA x 0.334 x 84 / 4 = 58 mV, 8%.
  The first layouts had no M8 over the banks, because the macro grid stops
  the core grid's straps there, and sign-off measured 21.4%
  (runs/2026-12-22_ir_drop_grid.rst). The M8 straps over the banks join the
  straps of a bank to those under the bumps.
- A 64x64 FIFO macro (28 um tall) met one strap of each net with stacks in
  the first grid (6.48 um pitch): 10.1 mA x 0.334 x 28 / 2 = 47 mV on one strap fed from
  one end, and sign-off measured 10.9%. With two or three straps of each net,
  joined by M8 and fed from both ends, the same path is 10.1 mA x 0.405 x 28
  / 8 / 2.5 = 6 mV. At the specification's 1.5 mW the old grid would have
  taken 10 mV.
- Stacks: the 18 stacks of a FIFO macro on one strap drop 10.1 mA x 23 / 18 =
  13 mV; on two or three straps of four columns, about 3 mV.
- The rest is the M8 and M9 mesh between the bumps and the macros. In grid
  trials with sign-off's resistances (phase 1.08 um), taking M9, M8 or the
  vias to zero resistance in turn lowered the worst macro from 3.3% to 1.6%,
  2.1% and 2.2% (runs/2026-12-23_ir_dense_grid.rst).
- Standard cells: a stack feeds 1.49 um of rail each side. Where a row ends
  next to a macro's halo, the nearest strap of a net can lie over the halo,
  and the rail then runs up to 2.7 um to the first strap that reaches it.
  The rail (j = 1 uA per um, r = 28 ohm per um for M1 and M2 in parallel)
  drops j r L^2 / 2 over that length, 0.1 mV for ordinary cells, but several
  mV under a cluster of port buffers.

- Port buffers: ``buffer_ports`` puts a buffer on its pin, and the pins of
  ``pt_in`` lie over the lookup row, where no row is free. Legalization
  then packed 304 of their buffers, with two macro clock drivers, into the
  top 4 um of one 11 um channel: 0.38 mW where a channel's 2 um band
  otherwise draws 10 to 35 uW. That put 7 mV on top of the mesh's 19 mV.
  The flow now places each such buffer beside the registers that it drives,
  which stand spread down the channels (flow/detail_place.tcl).

The locked limits give each macro 3.0 or 1.5 mW of power, and sign-off adds
that to the power that the macros' Liberty views give, so the drop is judged
at 5.83 mW per 256x128 macro and 7.07 mW per 64x64 macro, above the
specification's 3 and 1.5 mW. Static drop rises with every load current, so a
pass at the larger load also covers the specification's load, and we keep
the locked figures as they are.

Sign-off measured 2.66% on VDD and 3.84% on VSS on the layout of af94f46
(runs/2026-12-23_ir_dense_grid.rst), the VSS miss at those port buffers. With
the buffers beside their registers, the layout of fb6946f drops 2.65% (VDD,
``u_fifo_bank6``) and 2.78% (VSS, ``prefix_bank[0]``), the standard cells
1.47% and 2.31% (runs/2026-12-23_port_buffers_scan_order.rst).
On the grid of trial 4 below, which the base now shares with the grade, the
layout of 7215061 drops 2.22% (VDD, ``u_fifo_bank2``) and 2.62% (VSS)
(runs/2026-12-25_rtl_mends.rst).

Spare cells
-----------

The block carries spare cells, so that a fix found after the masks are made
changes metal layers only. We size them for the fixes that this block can
expect:

- a register of 8 to 16 bits with its write decode and read-back mux, such as
  one more configuration word. Each bit takes a flop, a two-way mux for the
  write enable (every flop here lacks an enable) and one gate where it joins
  an existing read-back or header mux, and the decode takes a few NAND and
  NOR gates.
- a few gates of control anywhere in the block, such as a changed condition
  or a stuck enable.

The gate that joins an existing mux sits at the end of a base path, after
logic that was closed without it. An AO21, OA21 or AO22 does that join in one
cell with no inverter behind it, so the mix leans on them. A spare flop holds
the complement of its register, so that its inverting output gives the true
value to those gates. A cluster of 22 cells holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - SDFHx1 (scan-capable flop)
     - 2
     - register bits
   * - AO22x1
     - 2
     - write-enable muxes, two-way joins
   * - AO21x1, OA21x2
     - 2 each
     - one-cell joins that set or clear a bit of a base mux
   * - NAND2x1, NOR2x1
     - 2 each
     - decode and control
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - control, reset terms
   * - INVx1
     - 2
     - polarity
   * - BUFx2, BUFx4
     - 1 each
     - a long or loaded net
   * - TIEHIx1
     - 1
     - a constant 1
   * - TIELOx1
     - 2
     - ties every spare input low, 28 inputs at most each

A unit gets one cluster for every 1,000 registers, and at least one when it
has 50 registers or more. That gives 22 clusters in 19 units: two each in the
result queue, the encapsulator and the egress, and one in each of the eight
prefix bank channels, ingress, parser, VNI match, configuration, resolver,
delay FIFO, rotator and pass-through. One more cluster goes where the block
is farthest from a cluster. The 23 clusters hold 506 cells, 1.1% of the
routed cells. A 16-bit register then takes the flops of eight clusters and
the muxes of eight, so a fix of that size draws on its own unit and its
neighbours, and spares near a large unit are denser than near a small one.
A cluster for every 700 registers (27 clusters) overflowed one gcell edge of
global route by two tracks in the channel below the VNI banks, beside the
read-back logic of the configuration unit, so the count stays at this.

The spares are created by a scripted stage after global placement and scan
stitching (``flow/spares.tcl``). It finds each unit's region from the places
of the unit's registers. A unit with several clusters is cut into as many
parts of equal register count along its longer side. Each cluster goes to
the register, within 20 um of the median of the registers that it serves,
that stands in the least crowded 10 um bin. Every input is tied low and every
output left open. The gates and ties are kept from repair. The spare flops
are left free, so that the tree builder clocks them from the tree like any
register and a fix inherits a balanced clock. They join no scan chain, and
the scan and floorplan checks leave them out by name (``spare_*``). The cell
count lists them apart.

Hop limit revision
------------------

A third revision, ``ahlen_gw_hop``, adds the hop limit word as a late change
made on the routed base by metal only. The base revisions stay as they are.
The specification's change and the RTL change are patches in eco/hop/, which
make applies to a copy of the frozen sources.

- Target 0x31 index 1 holds the hop limit in bits 7:0, reset to 64. The
  parser accepts index 0 and 1 of 0x31, and the resolver carries index 1 as
  local target 5, so that no new field crosses the queue.
- The encapsulator writes and reads the word where it writes and reads the
  source address, between its capture and context stages, so the word keeps
  the stream order of the source address.
- The first header beat is built exactly as in the base, with 64 in the hop
  limit byte, and the hop limit byte (byte 23 of the beat, or 27 with the
  fine shift of six) and the read-back byte (33) are laid over it. The base
  beat is a kept net, so synthesis leaves the base's header logic whole and
  the patch only adds a mux on each of the 24 overlaid bits.
- The configuration unit now carries a zero word for every read that is not
  a class register read. The base ignores that word in every read, and a hop
  limit read then returns zeros in bits 127:8 without a mux on each of them.
  In the gates this is one OR gate that replaces the net that blanked the
  word.
- The new flag and the eight register bits run on the free clock with their
  enables as muxes, because a spare flop hangs on an ungated leaf of the tree
  and its clock may not move.
- The new flops are not scanned: the spare flops are not in the chains, and
  the change does not stitch them.

The patch is found and mapped by ``eco/hop_patch.py`` (doc/integration.rst,
"Hop limit revision"). Three metal-only attempts missed setup on the header
bits by 291 ps at best, because each of the 24 bits needs a gate beside the
header register, and no spare set of about 1% holds that many there. The
all-layer change stands in: the same patch with its gates as new cells beside
that logic, and its registers on spare flops (runs/2026-12-23_hop_limit.rst).

1.2 GHz grade
-------------

A second speed grade, ``ahlen_gw_1200``, runs the same RTL at 1.2 GHz for a
derivative switch. At 1.0 GHz one lookup every two cycles gives 500 Mpps.
One-beat packets take no lookup, so the slot binds packets of two beats or
more, and at the shortest of them (65 bytes and 20 bytes of preamble and gap)
a 400GbE port carries 588.2 Mpps. At 833 ps the same slot gives 600.24 Mpps,
so ``bench_mpps`` of at least 600 leaves the bench 0.04%, one idle slot in
2,500. The grade keeps the base's RTL, macros,
outline, pin sides and bump array, and is laid out in its own folders with
its own settings (flow/settings_1200.tcl, make ``grade-TARGET``).

Specification
~~~~~~~~~~~~~

The grade's specification scales the base's by the cycle, and keeps what
does not follow the clock.

=====================================  ===============  ===============  =========================================
item                                   base             grade            basis
=====================================  ===============  ===============  =========================================
``clk`` period                         1,000 ps         833 ps           1.2 GHz
uncertainty, setup and hold            30 ps, 8 ps      30 ps, 8 ps      jitter and margin do not scale
``s_axis_*`` and ``s_axis_tready``     400 ps           333 ps           40% of the cycle
``m_axis_*`` and ``m_axis_tready``     450 ps           375 ps           45% of the cycle
``pt_*``                               500 ps           417 ps           50% of the cycle
scan shift                             10 ns            10 ns            the tester's rate
macro power for IR, 256x128 / 64x64    3.0 / 1.5 mW     3.6 / 1.8 mW     scaled with the access rate
static IR drop per rail                3%               3%
``bench_mpps``                         at least 500     at least 600     one lookup every two cycles
``bench_latency_cycles``               at most 15       at most 15       the cut-through slot is counted in cycles
SLVT share                             at most 25%      at most 25%      own check
=====================================  ===============  ===============  =========================================

Sign-off adds the macro power to the macros' Liberty power, which itself
scales with the clock, so the drop is judged at about 7.0 mW per 256x128
macro and 8.5 mW per 64x64 macro, against 5.83 and 7.07 mW in the base.

Violation profile
~~~~~~~~~~~~~~~~~

We timed the base's routed layout (2a3ed07) with the grade's constraints at
SS, with the flow's derates and uncertainty (``make plan-profile``). Sign-off's
own timing of the same layout under the grade's configuration
(``signoff run signoff/ahlen_gw_1200.toml --only timing -D
layout_dir=build/layout``) misses setup by 54.6 ps on 46 of 26,942 endpoints,
0.73 ns in all. The flow's extraction is more pessimistic and counts 132
endpoints, -1.78 ns in all, with the same worst path. Hold does not depend on
the period, and the base keeps 11.1 ps at FF in both modes.

==========================================  ========  ======  ==================================================
class                                       worst ps  misses  what closes it
==========================================  ========  ======  ==================================================
macro address and enables (SID banks)       -59.4     33      resolver ``desc_kind`` to the SID banks' ``ce_in``,
                                                              ``we_in`` and ``addr_in``: upsizing and buffering
                                                              the fanout of the kind decode
handshake ports and clock gate enables      -45.7     4       ``walk_active`` into the bank address gates; the
                                                              early gate clock (below) and sizing
resolver chain                              -35.9     13      ``candidate_first`` to ``desc_sid_index``: SLVT on
                                                              the select, synthesis at 833 ps
configuration                               -35.7     16      class length registers into the bucket address
                                                              adders: synthesis at 833 ps
rotator                                     -22.9     62      ``beat_count`` fanout to the stage data muxes:
                                                              buffering and sizing
other                                       -11.5     4       ingress lane data into the parser
scan (func mode, scan ports)                +40.7     0
macro reads                                 +424.9    0       every read word is registered next to its macro
==========================================  ========  ======  ==================================================

No class needs an RTL change. The worst path is 7% of the cycle, and every
class misses by less than the 167 ps that the cycle lost. Synthesis at the
grade's clock into its own netlist (proved equal to the RTL), and the flow's
repair at each stage, are the plan. The grade's first placement and repair
gave +43.0 ps at ideal clocks at 833 ps, where the base's gives +73.2 ps at
1,000 ps.

Clock tree
~~~~~~~~~~

The base's tree gives the registers a mean arrival of 415 ps at SS and 264 ps
at FF, 18 ps from first to last, with the macros' clock pins 30 to 40 ps ahead
of the registers at FF (8_cts.rpt of 2a3ed07). The clock gates sit at the top
of their gated branches, so their clock pins see the clock about 130 to 180
ps before the registers do, and a gate's enable has that much less than a
cycle. At 833 ps this costs more of the cycle, and so does the derate: 5% on
each side of the part of the tree that launch and capture do not share, up to
about 40 ps, is 4.8% of the grade's cycle against 4.0% of the base's.

The grade's targets, at the registers:

=========================================  ==========================  ==================
figure                                     target                      base (2a3ed07)
=========================================  ==========================  ==================
mean arrival, SS / FF                      at most 420 / 270 ps        415.4 / 264.0 ps
first to last register, SS and FF          at most 30 ps               18.3 / 18.6 ps
port registers from the mean               at most 30 ps               7.3 / 7.6 ps
macro clock pins ahead of the mean, FF     30 to 40 ps                 30 to 40 ps
clock gate pins ahead of the mean, SS      at most 200 ps              about 130 to 180 ps
=========================================  ==========================  ==================

The tree is built as the base's: a BUFx24 root, BUFx12 and BUFx16f buffers
in LVT, wires priced on M5, a skew bound of 30 ps, and each macro on a driver
chain of its own that lands it in its window. The grade's repair sizes many
registers up, which loads the leaves anew and moved the mean by 5 to 6 ps in
the first trials, so the tree stage now trims the macro drivers again after
repair, against the mean of every register. The gates stay where the builder
puts them, and the enables are closed by repair, since the gate-to-register
distance is what balances the gated branches. The flow's stage reports each
figure, and sign-off's ``clocks`` check judges the ports.

Vt and sizing
~~~~~~~~~~~~~

The grade follows the base's Vt policy (below): flops and clock buffers in
LVT, SLVT only where a path misses in LVT, RVT for leakage and hold. Synthesis
at 833 ps maps 0.9% of the cells to SLVT, and the flow's repair at the
grade's clock sizes up and swaps Vt where paths miss. The grade's first
routed layout holds 44,704 standard cells, 2.2% of them SLVT, 34.3% LVT and
63.4% RVT, against 0.8%, 31.9% and 67.4% in the base (``make
grade-check-cells``, ``make check-cells``). The leakage and power that this
costs at 1.2 GHz are given in the grade's run record.

Power grid
~~~~~~~~~~

Sign-off's IR analysis of the base's routed layout under the grade's
configuration (clock, activity and macro power at 1.2 GHz) drops 3.17% on VDD
at ``u_fifo_bank6`` and 3.32% on VSS at ``prefix_bank[0]``, against 2.65% and
2.78% at 1.0 GHz: every supply current grows by about a fifth. The grade's
first routed layout, on the first grid with the stack change below, drops
3.18% and 3.31%.

- ``prefix_bank[0]`` lies at the west end of the table row, 30 um west of
  the first VSS bump column (x 39 um). Its current reaches it along the M8
  straps over the banks, 0.096 um wide at 0.768 um per net, so the bank's
  own grid and its stacks carry most of the drop.
- The FIFO macros draw 8.5 mW each in a 28 um column, and their worst lies
  midway between VDD bump rows.
- The M9 straps are at 0.99 um, the widest that keeps 0.5 um of space at
  this pitch, so M9 can gain metal only from a closer pitch.

We tried grids within M8, M9 and the macros' stacks, each rebuilt at fixed
placement with feed points generated from its own straps, and judged by
sign-off's ``ir`` check:

=====  ==========================================================  ======  ======
trial  change against the first grid                                VDD     VSS
=====  ==========================================================  ======  ======
1      M8 over the banks 0.2 um, over the FIFOs 0.48 um, fixed      2.73%   3.11%
       V5 cuts in the macro stacks, four stack columns over the
       banks, M9 pitch 2.98 um (5 or 6 straps under a pad)
2      as 1 with the first grid's M9 pitch (3.24 um)                2.78%   3.09%
3      as 1 with six stack columns over the banks                   2.74%   3.04%
4      as 3 with the core's M8 straps at 0.15 um                    2.67%   2.95%
5      as 4 with eight stack columns over the banks                 2.67%   2.90%
6      as 5 with the M9 offset at 1.83 um                           2.63%   2.98%
=====  ==========================================================  ======  ======

The bank stacks are built from the kit's VIA56 for the V5 cut
(``macro_stack_vias``), which leaves room for six columns under the 0.99 um
M9 strap. The third grid, laid out and routed in full, dropped 2.74% on VDD
and 3.04% on VSS (the grade's run record), so VDD closed and VSS did not.

The drop maps of trial 3 show why. Every bank's M8 straps form an island
joined to the rest only through M9, so the current of ``prefix_bank[0]``
leaves through its six VSS straps into the core below the table row and then
runs about 25 um east to the first VSS bump column (x 39 um) in the core's
M8. Across x = 25 um, 10.8 of the bank's 11.8 mA flow in that M8. Trial 4
widens the core's M8 straps from 0.136 to 0.15 um, the widest that keeps
their spacing to the rail stacks' pads (0.16 um breaks it), and takes 0.6 mV
off the bank. Eight stack columns take 0.4 mV more, but widen the stacks'
M5 to M7 pads over the banks from 0.62 to 0.84 um, which the channel routes
would miss. The M9 offset only chooses which bump column gets a sixth strap,
and trial 6 moved the worst drop to the FIFO macros. Wider M8 over the banks
(0.22 um and up) cut the banks off.

The grade takes trial 4, and so does the base since the RTL mends. At fixed
placement the grade keeps 0.3 mV on VSS, so its routed layout is judged by
sign-off's ``ir`` again. The bump array, which the
grade keeps, has no VSS bump within 30 um of the west end of the table row,
and a VSS feed there is the change that would give the grid real margin.

Routing at the read-back
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration unit's read-back of the lookup banks converges in the
datapath band at x 105 to 137 um. On the first grid the rail stack columns
there (one every 1.62 um) were 97 to 100% full on M2, M4 and M6 in
every gcell row from y 55 to 74 um, while the mouth strip above them had 60
to 80% of its tracks free. An added cell or stack then overflowed one edge
near (119, 66) um by a track or two, and a layer adjustment only moved it to
another layer. The grade's first global route overflowed the same way, by one
M2 track at (112.9, 66.7) um, on the VDD stack column at x 113.40.

A gcell edge of the band on a stack column counts:

=====  ======  =======  =========  ====  ====
layer  tracks  blocked  held back  nets  free
=====  ======  =======  =========  ====  ====
M2     15      3        3          10    -1
M4     11      2        1          8     0
M6     9       4        0          5     0
=====  ======  =======  =========  ====  ====

The stack's M4 pad sits 6 nm off the M4 track, so it blocks its own track
and the one below. Its 0.054 um M6 pads take four or five of the nine M6
tracks. On the base's edge at (119.1, 66.1) um, seven of the nine nets on M4
are read-back nets (the
``read_word`` outputs of ``prefix_bank[4]`` and 54 um OA332-to-AND3 nets).

The grade puts the stacks' M6 pads on the M6 tracks
(``stack_ongrid_layers``), which frees 20 M6 tracks across the band's stack
columns, and holds back no M4, since any share of M4 rounds to a whole track
at each stack edge. The band's horizontal supply at the failing column rises
from 720 to 773 tracks, so demand falls from 97% to 90%. In 12 global routes
on copies of the base's and the grade's clock tree databases, with both
constraint sets and three margin settings, the old settings overflowed 6
times (29 tracks) and the grade's 3 times (3 tracks).

The grade's routed layout of 1dcc26c then failed sign-off's deck on
V7.M7.EN.1 at 7,717 stack positions: with its M6 pad on the track, the stack's
V7 cut loses its M7 enclosure. The grade therefore dropped the M6 setting and
kept only the M4 share of 0, on the third grid of the power grid section (M9
at 2.98 um, trial 4), which moves every stack column.

The mends of the delay FIFO's read stage, the SID fetch and the rotator
window add about 800 cells. On the old grid the base's global route then
overflowed after repair by 3 tracks on the stack column at x 111.2 um, from
y 55 to 66 um, and by 3 or 4 tracks with M4 shares of 0.05 and 0, or an M2
share of 0.15. The base now takes the grade's grid and global route
settings. Its first global route has one track over and its route after
repair none. Summed over the band's gcell rows (y 55 to 74 um) and its
horizontal layers M2, M4 and M6, the fullest gcell column of the first
global route uses 1,124 of 1,174 tracks (96%) at x 110.01 um in the base and
1,115 (95%) at x 118.56 um in the grade (``scripts/band_usage.py`` on each
9_global_route.gcells). The 12 trial routes were not repeated on this grid,
so the margin at the read-back stays a listed weakness.

Vt policy
---------

- Flops and clock buffers are LVT.
- SLVT is used only where a path misses in LVT, on at most 25% of the cells.
- RVT recovers leakage on paths with slack after closure, and serves hold
  repair, whose delay cells come from the kit.
- Our own check counts the SLVT share on the routed design.
