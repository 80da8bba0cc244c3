Mutant survivors: bank spacing proof and equivalence probe
==========================================================

Sign-off's ``mutants`` check leaves the same two survivors in all four
revisions (28 of 30 over all modules, 20 of 20 in control logic, runs of the
release records), and the case ``adjacent`` did not catch them (R5-1):

- mutant 11, the clock inverted at the clock pin of ``u_vni_bank0``'s macro
  (``ahlen_sram_256x128.sv:11``);
- mutant 18, ``prefix_bank[5].u_match.captured`` stuck at 1
  (``ahlen_bank_match.sv:71``).

Both could only reach the outputs if one bank were accessed at the edge
right after an edge at which it was read. This record gives the proof that
no input sequence does that, and what the equivalence tool says about each
mutant.

Bank spacing proof
------------------

``make prove-spacing`` (commit 568aae2) builds a formal harness around the
RTL (formal/): the clock toggles at every solver step, ``scan_en`` and
``test_mode`` are held low, every other input is free, the macros' read data
is free at every step, the clock gates are latches as in the kit's cell, and
the units outside the lookup path (pass-through, hash, resolver, result
queue, delay FIFO, encapsulation, rotator, egress) are cut, so that their
outputs are free too. A checker bound into ``ahlen_gw`` asserts, once a reset
has been seen, that

- no VNI bank and no bucket bank has its enable high while its
  ``read_pending`` flop is high (an access at the edge right after a read);
- a second beat is never also a packet start in the ingress framing, which
  the induction needs as a helper.

================================  ===================================================
job                               result
================================  ===================================================
RTL of 568aae2                    proved by 16-step induction (8 clock cycles); both
                                  jobs take 13 s together
RTL with                          base case fails: both the VNI and the bucket
``walk_reads.patch``              assertion (spacing.sv lines 40 and 41) within the
(tests/cases/spacing_bad)         first cycles after reset, where the clearing walk
                                  reads every bank at every edge
================================  ===================================================

A first attempt without the framing helper ended in an induction
counterexample from a state that no reset reaches (``at_start`` and
``at_second`` both high, with no beat for five cycles), and a property-
directed reachability run on the same job had not converged after 25
minutes. With the helper the induction closes at once.

Equivalence probe
-----------------

``make mutant-equiv`` (commit 252b01d, patches of 3b49c87) synthesizes each
mutant as a patch of the RTL and asks the equivalence tool whether the
netlist equals the RTL from a reset of four cycles, with registers paired
freely and ``scan_en`` and ``test_mode`` held low. The tool compares macros
at their pins. Run on 3b49c87 at two threads, while the release's sign-off
runs shared the machine:

=====================  ==========================================================
mutant                 answer
=====================  ==========================================================
11, VNI bank 0 clock   not equal, at the macro pin ``u_vni_bank0.u_macro.clk``
                       (the added inverter), in about a minute
18, bank 5 captured    no answer after the 1,800 s budget (1,524 s of search):
                       the only point found to differ is the ``captured`` flop
                       itself, no run was found that reaches a difference, and
                       10,546 registers of the RTL stayed unknown
=====================  ==========================================================

Earlier jobs of the same two mutants in a scratch folder, before the target
existed, gave the same answers: not equal at the macro pin on mutant 11, and
no answer on mutant 18 after 1,586 s at three threads. A first version of
mutant 18 there moved every bucket bank's channel under a new generate
block, which left 1,493 registers without a partner (no answer after 1,785
s); the patch now holds ``captured`` through a parameter, so that every
instance keeps its name.

Mutant 11 changes a macro's pin by construction, so the tool cannot decide
it at any scope that keeps the macro whole. Mutant 18 holds only at the top,
the smallest scope that holds both the request spacing and the resolver
that samples the bank's match registers; there the tool found no run in
which the designs part and no relation that proves them equal within its
budget. The tool's lines stand in tools/logs/mutant_equiv.txt.

Result
------

The spacing that both survivors need in order to show is proved on the RTL,
and fails as it must on a bad copy. The step from that spacing to "no output
changes" is reasoning (doc/design_review.rst, R5-1): with the inverted
clock, each access of VNI bank 0 comes half a cycle early and its read data
is still captured at the same edge; with ``captured`` stuck at 1, bank 5's
compare and hit registers load again at every edge and differ from the RTL's
only in cycles in which the resolver does not sample them. The equivalence
tool decided neither mutant equal, so both stay listed as weaknesses, and
the design is unchanged.
