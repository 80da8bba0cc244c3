Handshake margin at the ECO's budgets
=====================================

The ECO may not touch flops or clock gates, so the base must already keep
100 ps of slack on the four handshake inputs when the stream ports are timed
at the ECO's budgets (500 ps ingress input delay, 550 ps egress output
delay, DR-9). The check is ``make eco-ports`` on the repaired placement, with
ideal clocks and placement parasitics.

What failed
-----------

At commit 5581f26 ``s_axis_tvalid`` had 117.8 ps. On the next placement of a
later netlist it had 54.8 ps, and the check failed. The path ran from the pin
through the accept gate and six levels of credit logic into the ready flop:

.. code-block:: text

   s_axis_tvalid (in)                                    503.1
   _38339_/Y (AND2x2_ASAP7_75t_R)           5    57.3    560.4
   rebuffer3978/Y (BUFx2_ASAP7_75t_R)       7    91.3    651.7
   ... INV, AO21, OA21, NOR2, AND4 ...
   remap9391/Y (AO32x1_ASAP7_75t_R)               39.7    855.9
   u_ingress.s_axis_tready$_DFF_P_/D                       856.0
   slack                                                    84.2 (after the RTL change)

Since the ingress credit now checks whether the next beat starts a packet,
``s_axis_tvalid`` and ``s_axis_tlast`` reach the ready flop. Synthesis and
repair saw 184 ps of slack at the specification's 400 ps budget and had no
reason to shorten the path.

Fixes
-----

- RTL (commit 447bc85): both candidate readies are worked out from flops, and
  the beat on the pins only selects one. This alone gave 84.2 ps, because
  synthesis still folded the select into the credit logic.
- Constraints (commit c098089): synthesis and layout now read the functional
  SDC with its design budget set, which is the ECO's budgets with 100 ps
  more on ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready`` and
  ``pt_in_valid``. Sign-off still reads the specification's budgets from the
  same file.

=================  ==========  ==============  ===================
port               5581f26     RTL change      RTL and budgets
=================  ==========  ==============  ===================
m_axis_tready      276.3 ps    311.7 ps        339.6 ps
s_axis_tvalid      117.8 ps    84.2 ps         201.5 ps
s_axis_tlast       191.6 ps    135.7 ps        201.7 ps
pt_in_valid        282.4 ps    292.9 ps        320.4 ps
other ports        205.0 ps    203.2 ps        189.8 ps
=================  ==========  ==============  ===================

With the design budgets, placed WNS at the design budgets is +94.8 ps after
repair (-235.1 ps before it). These figures rest on ideal clocks; the check is
repeated on the routed database.
