Hop limit revision: equivalence found and signed off as far as it goes
======================================================================

Commits 6532f05, c794e8c, 3f86797 and ac8e429, on the routed base of 4ed9343
with its 506 spare cells. The run of record is the whole run
``signoff run signoff/ahlen_gw_hop.toml --record -j 8`` on the layout that
``make hop`` built at 6532f05; the later commits change only the
equivalence job and make's settings, not the layout.

Cause of the equivalence miss
-----------------------------

The sign-off run of d09dc55 (runs/2026-12-23_hop_limit.rst) failed ``equiv``
and ``rtl`` on the 8 hop limit registers, while the patch finder's SAT proof
and its simulation found them equal. Both of the finder's steps held
``scan_en`` and ``test_mode`` at 0; the comparisons hold only ``scan_en``
(``[[inserted]]``). ``test_mode`` takes the reset past its synchronizer
(``reset = test_mode ? !rst_n : !stage2_n``), so with it held at 0 the
synchronizer's output stood in for the reset of the hop limit register, and
the patch took it as a cut. With ``test_mode`` high the patched register no
longer reset with ``rst_n``.

- Checked again with only ``scan_en`` held, the patch of d09dc55 fails the
  finder's own check at the 8 registers (``u_encap.hop_limit[0..7]/D
  differs`` and ``is not proved``), so the check is seen to fail on that
  patch.
- With the hold corrected (6532f05) the finder cuts 92 base nets (91
  before), and the edited base is proved equal to the patched synthesized
  netlist at all 164 changed points and new registers, and compared by
  simulation at all 16,494.
- ``signoff run ... --only equiv,rtl`` on the new layout passed both, and
  reported that nothing failed under their pending rows; the rows are
  removed.

Spare flop names
----------------

The nine spare flops had taken the registers' names, which ``goals`` counted
as 9 cells removed and 9 added. A trial layout without the renames (edits of
the same patch, in a scratch folder) passed ``equiv`` and ``rtl``, since the
comparisons pair registers by function, and gave ``cells_removed`` 0 and
``cells_added`` 90. The spare flops now keep their names. The first run of
d09dc55 had failed ``equiv`` on spare names too; that failure came from the
reset cut above, not from the names.

The project's own equivalence job (``make hop-equiv``) pairs by name through
the synthesis stages, and ended undecided ("no relation between the
registers was found") on spare names. Its copy of the routed netlist now
gives each spare flop its register's name from ``registers.txt``, which the
patch writes (c794e8c, 3f86797); it then ended EQUIVALENT (exit 0) in about
three minutes. The job script stops on a list line whose old name is not
found exactly once, or whose new name is taken: given a line naming
``spare_c99_x``, which no instance has, it stopped with "0 instances named
spare_c99_x, not one". Before the hold was corrected, the same job with renamed
spares had ended undecided after 50 minutes.

Each spare and its register (``build/hop/patch/patch.rpt``):

==================== ======================================== ======= =======
spare flop           register                                 x um    y um
==================== ======================================== ======= =======
spare_c20_sdfhx1_0   u_encap.capture_hop_access                247.37   19.44
spare_c12_sdfhx1_1   u_encap.hop_limit[0]                      252.83   83.97
spare_c12_sdfhx1_0   u_encap.hop_limit[1]                      250.13   84.24
spare_c13_sdfhx1_0   u_encap.hop_limit[2]                      279.99   72.36
spare_c20_sdfhx1_1   u_encap.hop_limit[3]                      250.67   19.71
spare_c13_sdfhx1_1   u_encap.hop_limit[4]                      283.12   72.09
spare_c10_sdfhx1_0   u_encap.hop_limit[5]                      302.35   60.21
spare_c10_sdfhx1_1   u_encap.hop_limit[6]                      305.32   60.75
spare_c19_sdfhx1_1   u_encap.hop_limit[7]                      198.50   59.94
==================== ======================================== ======= =======

The 90 new gates: 36 AO22, 22 INV, 16 NAND2, 7 NOR2, 4 OA21, 3 AO21, 1
AOI21, 1 OAI21 (x1 and x2 drive, LVT). 930 edits, 189 nets routed again.

Layout
------

``make hop`` (router's timing on extracted wires, functional mode at the
design budgets)::

    base before the change
    corner check      WNS ps       TNS ps  endpoints
    ss     setup        80.7          0.0          0
    ss     hold         30.8          0.0          0
    ff     setup       264.8          0.0          0
    ff     hold         11.1          0.0          0
    edits: 930, nets routed again: 189
    route check: 0 violations, 0 antenna nets
    after the change
    ss     setup        42.3          0.0          0
    ss     hold         30.8          0.0          0
    ff     setup       264.3          0.0          0
    ff     hold         11.1          0.0          0

.. image:: 2026-12-24_hop_limit_signoff_routed.png
   :width: 480

``make handoff-hop`` passed: six plain SDCs read back with all 2,252 ports
constrained, clock to output at SS 557.4 ps, TT 414.8 ps, FF 333.0 ps.

Sign-off run
------------

::

    PASS  equiv        6 of 6 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 541 s
    OPEN  frozen       4 of 5 items passed, 835 s
            fail base_layers: 1940 changes: FILLER_113_1877 (FILLER_ASAP7_75t_R gone from 102.438 31.59 MX), ... [open: ...]
    PASS  slack        36 of 36 items passed, 862 s
    PASS  power        3 of 3 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1987 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail cells_added: 90 (at most 0) [open: ...]
    SIGNOFF OPEN ahlen_gw_hop (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +73.9 ps (SS, ``u_config.walk_active`` to
``u_config.write_word[31]``), hold +10.7 ps (FF), power 158.63 mW on the
workload at TT, of it standard cells 20.42 mW (clock 4.59, sequential 8.87,
combinational 6.96) and macros 138.21 mW; static drop VDD 2.65% at
``u_delay_fifo.u_fifo_bank6``, VSS 2.78% at ``prefix_bank[0].u_sram``. The
run wrote the revision's row of ``runs/signoff.csv`` again.

Before and after, sign-off's figures of the base (runs/2026-12-23_spares.rst)
against this run:

================================  ==============  ==============
figure                            base, 4ed9343   hop, 6532f05
================================  ==============  ==============
setup, SS                         +112.4 ps       +73.9 ps
hold, FF                          +10.7 ps        +10.7 ps
power on the workload             158.61 mW       158.63 mW
placed standard cells             45,129          45,219
cell area                         7,483.5 um2     7,492.1 um2
wire length                       763,466 um      765,528 um
================================  ==============  ==============

Open: only the metal-only target, ``ahlen_gw_hop:frozen`` (base_layers:
the new gates and the fill around them) and
``ahlen_gw_hop:goals:cells_added`` (90), both rows of ``signoff/pending``
with the three attempts of runs/2026-12-23_hop_limit.rst.

Mutant survivors
----------------

``mutants`` passed, with two survivors that it notes, both outside the hop
logic and not looked at before:

- ``ahlen_sram_256x128.sv:11``, the clock inverted at a table macro's clock
  pin. In a simulation without delays the macro then reads half a cycle
  early, and its data is still taken one edge after the read, so no bench
  input shows it unless two reads of one bank come on consecutive edges,
  which the lookup schedule of one packet every two cycles does not give.
  Sign-off's timing would find such a netlist, not the bench.
- ``ahlen_bank_match.sv:71``, ``captured`` stuck at 1 in one prefix bank.
  Its only loads are the compare and hit clock gates and ``compared``; held
  at 1, the bank recomputes its result on every edge, and the resolver takes
  it on the edge after the read as before, so the outputs do not change.

Both are taken as equivalent at the bench's level by the reasoning above,
which is not a proof; no new test was written for them, and they stand as a
listed weakness.
