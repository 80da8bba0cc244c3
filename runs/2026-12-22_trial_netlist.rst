Trial netlist through placement
===============================

This is the first full-size netlist of ``ahlen_gw`` (NUM_CLASSES = 4, all 22
macros) taken through synthesis, floorplan, scan replacement, global
placement, scan stitching, detailed placement and placement repair at the SS
corner with the real 1,000 ps clock. The run was made from a clean clone of
commit 5581f26 with ``make place picture congestion`` at eight threads.

Cell count
----------

The first synthesis of the RTL gave 32,472 standard cells. The RTL of commit
5581f26 gives the counts below. The difference comes from the deeper
configuration word queue (eight entries) and the queue and credit fixes made
while the bench was brought up.

=========================================  ==========
synthesized standard cells                 33,623
flops                                      12,113
clock gates                                194
cell area after scan replacement           6,438 um2
placed standard cells (taps, macros out)   39,012
tap cells                                  8,388
=========================================  ==========

The placed count is about 19% under the planned 48,000. NUM_CLASSES = 5 would
add only about 1,500 synthesized cells and its macro row does not fit the
2:1 outline (run record of the same date, trial floorplan at NUM_CLASSES = 5),
so we keep 4. The design is neither padded nor cut to reach the plan's
estimate, and the planned size is replaced by this figure at RTL freeze.

Floorplan
---------

The floorplan stage sized the core from the netlist at 52.04% utilization
after scan replacement: die 330.17 x 166.17 um, core 328.00 x 163.89 um. The
table row is 316.15 um wide and leaves 11.85 um east of it for the clock and
test pins. The floorplan check passed all 9,417 of its checks, with 16 scan
chains of 756 and 757 flops.

Timing after placement
----------------------

Timing is at SS with ideal clocks, placement parasitics, 5% derates (10% on the
macros), 30 ps setup uncertainty and the port budgets of the functional mode.

=====================  ============  ============
stage                  WNS           TNS
=====================  ============  ============
detailed placement     -144.8 ps     -2,437.9 ps
placement repair       +120.4 ps     0
=====================  ============  ============

Before repair the worst path ran from the configuration read-back select to
the read-back word register, through two unsized inverters driving 21 loads:

.. code-block:: text

   u_config.read_select5[6]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)    107.7  107.7
   rebuffer3357/Y (INVx2_ASAP7_75t_R)                   21     182.5  455.9
   _52185_/Y (OA331x1_ASAP7_75t_R)                             230.8  903.4
   u_config.cfg_word[35]$_DFF_P_/D                                   1079.0
   slack (VIOLATED)                                                  -144.8

Repair sized and buffered these nets. After it, the worst paths are the scan
outputs against their 500 ps functional budget (+120.4 ps) and the result
queue pointers into the SID banks' enables (+155.1 ps). The worst
register-to-register path in the lookup channels, read word to bank-local hit,
has +158.0 ps. No RTL change was needed, because placed WNS is inside the
target of -50 ps. The parse and hash paths (DR-13) are not among the worst
five.

Congestion
----------

A global route of the placed block with a quarter of the tracks held back for
detailed routing uses 27% of the routing resources (M6 43%, the most). The
channels between the table macros are numbered from the west, channel 2
being the VNI pair's. The fullest cut of each, on its vertical layers:

==========  ========  ========  ========
channel     M3        M5        M7
==========  ========  ========  ========
0           59.7%     57.9%     51.1%
1           84.1%     72.9%     63.3%
2           91.2%     86.2%     76.7%
3           84.4%     83.8%     68.3%
4           46.2%     48.8%     44.4%
5           48.4%     50.0%     41.1%
6           34.4%     34.6%     32.2%
==========  ========  ========  ========

The channels beside the VNI pair are the tightest (DR-11), because the VNI
broadcast and the destination reach both halves of the lookup row from there.
The router reports 1.8% of the die above what detailed routing can fill, with
free tracks everywhere. This is the first thing to watch at global route.

.. image:: 2026-12-22_trial_placed.png
   :width: 100%

Stream ports at the ECO's budgets
---------------------------------

The same database timed with the ECO's budgets (500 ps ingress input delay,
550 ps egress output delay) keeps the 100 ps that the handshake paths need
(DR-9), with ideal clocks:

.. code-block:: text

   m_axis_tready       276.3 ps
   s_axis_tvalid       117.8 ps
   s_axis_tlast        191.6 ps
   pt_in_valid         282.4 ps
   other ports         205.0 ps (worst of 2206)
   PASS: handshake ports keep 100 ps at the ECO budgets

``s_axis_tvalid`` has the least margin, because it now also tells the ready
flop whether the next beat starts a packet. It must be watched after the
clock tree.

Not checked in this run: hold (it waits for the clock tree), the shift mode
and IR drop.
