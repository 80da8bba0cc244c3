Hop limit revision
==================

Commit d09dc55: the
revision ``ahlen_gw_hop`` adds the hop limit word (target 0x31 index 1) as a
late change on the routed base of 4ed9343.

Patch
-----

``make hop-synth`` synthesizes the patched RTL with the base's script, and
``eco/hop_patch.py find`` compares it with the routed base's netlist. Of
16,494 registers, clock gate enables, macro inputs and outputs, 155 changed:
the 128 bits of the configuration unit's word register, 24 header bits of
the encapsulator's context register, and ``u_parser.first_cfg_error``,
``u_resolver.slot4_cfg_target[0]`` and ``u_encap.capture_source_access``.
Nine registers are new. The random signatures missed the parser and resolver
changes at first, since they differ only for target 0x31 with index 1 (a
1 in 32,768 input), so every match is now proved by SAT as well.

- The word register's 128 bits are fixed by one replaced net: the base's
  shared ``_18486_`` (class read or walk) becomes "any read or walk".
- The header bits take a two-way mux each behind the kept first beat of the
  base, 72 gates in the new netlist's cells, 81 to 90 after mapping.
- The edited base was proved equal to the new netlist at all 164 changed
  points and new registers, and compared by simulation at all 16,494.

Metal-only attempts
-------------------

Each attempt mapped the patch onto the kinds of cell that the spare clusters
hold and routed only the touched nets, with every cell in its place.

.. list-table::
   :header-rows: 1

   * - attempt
     - spares and assignment
     - SS setup
     - cause
   * - 1
     - 22 clusters of 25 (AOI22, OAI22 and inverters for muxes); 9 flops and
       118 gates, each the free spare of its kind nearest the mean of what it
       joins
     - -534.9 ps, 25 endpoints
     - two cells in series on each header bit, on spares up to 122 um away;
       x1 spares driving 45 fF select nets slewed to 690 ps
   * - 2
     - 23 clusters of 22 with AO21, OA21 and AO22 (one-cell joins); spare
       flops holding their registers' complement; the gate that drives a
       register's data pin first, at that pin
     - -482.8 ps, 25 endpoints
     - the hop register's write enable, an x1 spare, drove 9 loads over
       46 fF; the header muxes came from clusters 120 um away
   * - 3
     - as 2, with a spare buffer for each group of up to four spare loads of a
       net (26 buffers), and the registers placed by what they join
     - -290.8 ps, 18 endpoints
     - the header bits' gates still come from up to five clusters across the
       block, since the 24 bits need a gate each within about 15 um of the
       header register, which no spare set of about 1% holds

The base's own slack on those header endpoints is 255 to 384 ps, so the
change fits in the period once its gates stand beside the register.

All-layer change
----------------

The all-layer change stands in (``HOP_NEW_CELLS = 1``, the default): the same
patch, with its 90 gates as new cells at the places that the assignment
wanted, legalized with every base cell locked, and the rows filled again. The
nine registers still take spare flops, which hang on the tree already, and
take the registers' names so that equivalence pairs them. The route changed
187 nets, with no router or route check violation and no antenna net::

    after the change
    corner check      WNS ps       TNS ps  endpoints
    ss     setup        39.8          0.0          0
    ss     hold         30.8          0.0          0
    ff     setup       264.6          0.0          0
    ff     hold         11.1          0.0          0

The metal-only target stays in ``signoff/pending`` (``ahlen_gw_hop:frozen``
and ``ahlen_gw_hop:goals:cells_added``).

Misses on the way
-----------------

- The first whole sign-off run of the all-layer change failed ``grid`` and
  ``ir``: the new cells' supply pins were on no net. The route stage now
  connects them.
- It also failed ``equiv``: the spare flops kept their spare names, and the
  comparison found no partner for them. They now take the registers' names,
  and hold the registers' own polarity.
- The second run failed ``parasitics`` on 25 nets and ``equiv`` on the 8
  hop limit bits: the new names were written without escaping their
  brackets, so the DEF's readers took them as bus bits. It ran out of memory
  before its end, beside two other sign-off runs.
- The own equivalence job (``make hop-equiv``) ended undecided after 50
  minutes on those names, and was not run again.
- The third run, on the escaped names, passed ``parasitics``, ``grid``,
  ``ir``, ``lvs``, ``slack`` and ``electrical``, and failed ``equiv`` and
  ``rtl`` on the 8 hop limit registers::

      FAIL  equiv        5 of 6 items passed, 768 s
              fail registers: 8 of 12124 registers' next states differ from the synthesised netlist: u_encap.hop_limit[0], ...
      FAIL  rtl          5 of 6 items passed, 1215 s
              fail registers: 8 of 12124 registers' next states differ from the RTL: u_encap.hop_limit[0], ...

  A simulation of the routed netlist (written from the final database)
  against the synthesized patched netlist, with the same random states, found
  all 16,494 points equal, and the patch finder's SAT proof covered these
  registers. The cause of the difference is not found, and both checks stand
  in ``signoff/pending`` as open.

The third run ended::

    SIGNOFF FAIL ahlen_gw_hop (not signed off): 25 passed; failed: equiv, rtl, goals; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

``goals`` counts 99 cells added and 9 removed, because the 9 spare flops
renamed to the new registers count as removed under their spare names and
added under the new ones. Each failure now has its row in
``signoff/pending``; the run had read the list before the equiv, rtl and
cells_removed rows were written, and no run has been made with them. The run
wrote the revision's row of ``runs/signoff.csv``.

Later finding
-------------

The cause of the ``equiv`` and ``rtl`` misses was found in the next round:
the patch finder held ``test_mode`` at 0, so the reset synchronizer's output
stood in for the reset of the hop limit register
(runs/2026-12-24_hop_limit_signoff.rst). The figures above stay those of
d09dc55.
