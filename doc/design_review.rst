Ahlen-GW design review
======================

The findings below came from reviews of the plan before design work. Each one
was shown with a concrete case worked through the plan, and each fix is now
part of the design plan and the interface specification. DR-1 to DR-14 are the
first findings, and R2-1 to R2-4 came from a second reading of the plan after
those fixes. R3-1 to R3-4 came from the release review of release 1.2, and
R4-1 to R4-8 from a review of the hop limit change and the spare plan by a
reader who had no part in them and read only the requirements, the plan and
the change. R4-9 came from the hop limit revision's sign-off run. R5-1 to
R5-5 came from the release review of e85289a, and R6 rows from a reading of
the 1.2 GHz grade's plan by a reader who had no part in it. R7-1 came from
the release run of 627bce4, and R8-1 to R8-3 from faults found in the frozen
RTL and from the layouts that followed their mends. R2-2 replaces the
asynchronous reset assertion that DR-7 first chose.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 24-beat packet's TLAST arrives at edge 23, after its descriptor was
       written at edge 7, so the packet leaves without TLAST or waits until
       edge 30. A 141-beat packet fills the 64-beat FIFO before its TLAST and
       the block deadlocks.
     - high
     - A 64-entry flop FIFO beside the FIFO macros holds each beat's last bit
       and byte count. Header lengths come from the inner IP header. Packets
       longer than the FIFO pass in cut-through.
     - long (24 and 150 beats, latency, TLAST and TKEEP)
   * - DR-2
     - Back-to-back one-beat packets arrive one a cycle and break the rule of
       one start every two cycles. Throttling after every start would hold
       the 128-byte workload to 333 Mpps.
     - high
     - Only packets of two beats or more take a lookup slot. One-beat packets
       bypass the lookup, and ``s_axis_tready`` depends on credits only.
     - onebeat (one-beat and mixed streams at full rate), workload
       (``bench_mpps``)
   * - DR-3
     - Hashed on a class's shortest length, a /16 and three /24s of one VRF
       share a two-way bucket, and one /24 falls to the /16's SID list. The
       class that holds /0 has one bucket for all VRFs.
     - high
     - Hash lengths per class and family are configuration registers, and the
       family bit is hashed. The interface specification states the bucket
       limit, and software places and expands prefixes.
     - tenants (overlapping routes across VRFs, a full bucket), classes (hash
       lengths)
   * - DR-4
     - Of two configuration packets back to back, the second overwrites a
       shared word register before the first leaves. The first then returns
       the second's word, or a SID write lands with the wrong data.
     - medium
     - A queue of configuration words runs in step with the descriptor queue,
       with its own credit. A read returns the value after every earlier write
       and before every later one.
     - config (back-to-back table dump, back-to-back SID writes)
   * - DR-5
     - With both ``pt`` stages enabled by ``pt_in_valid``, a lone beat waits
       in stage 1 for the next valid, or ``pt_out_valid`` sticks at 1 and
       repeats the beat.
     - medium
     - Stage 2 loads on the stage-1 valid, and the valid flops are not gated.
     - random1, random2 (single, sparse and back-to-back ``pt`` beats), reset
       (bus running through reset)
   * - DR-6
     - The kit's 256x128 model ORs a write into the old word and drives
       unknown data when idle. After a four-state start the clearing walk
       leaves every word unknown, and no entry can be deleted.
     - high
     - Our own models of both macros, with overwrite semantics, serve RTL and
       netlist simulation. Their read data are unknown after a cycle without
       a read, so every read's data are taken at the edge after it, and a
       stage that waits reads its word again.
     - four-state run (lookup in the first slot after the walk), config
       (overwrite that clears bits, then read-back), every bench run
       (read data unknown after a cycle without a read)
   * - DR-7
     - ``rst_n`` falls 300 ps before an edge while the synchronously reset
       ``s_axis_tready`` flop still holds 1, so a beat is taken as the logic
       resets. After a reset in mid-packet the tail looks like a new packet,
       and a tenant payload with 0x88B5 at byte 12 becomes a table write.
     - high
     - The handshake outputs clear at a clock edge, and a beat taken at that
       edge is dropped with the packets inside (final scheme in R2-2). After
       reset the ingress drops beats until one carries the first-beat marker.
       A configuration packet needs the control marker in TUSER.
     - reset (each cycle phase with the upstream continuing, an access in the
       first cycle after reset), malformed (tenant packet with EtherType
       0x88B5 forwarded unchanged)
   * - DR-8
     - A synchronously reset flop behind a closed clock gate never sees the
       reset. With ``pt_in_valid`` low through reset the ``pt`` valid flops
       stay unknown.
     - high
     - Gate enables are ORed with the reset where a group holds reset flops.
       The ``pt`` flops are not reset and their valid flops are not gated.
     - four-state run (``pt_in_valid`` idle through reset, every control
       output known after it)
   * - DR-9
     - An egress port register that loads on a registered ``m_axis_tready``
       loses a beat when ready falls and sends one twice when it returns.
       ``m_axis_tready`` and ``pt_in_valid`` drive about 600 and 512 flops,
       which leaves 320 to 370 ps after their budgets.
     - medium
     - The port register's hold select is the ready pin, and a skid buffer
       lets the pipeline use a registered ready. These paths are budgeted as
       port paths with gates at the port columns, and closed at the ECO's
       budgets with 100 ps of slack.
     - random1, random2 (ready toggling every cycle, held low for 1,000
       cycles), placed timing reports of these paths at the ECO's budgets
   * - DR-10
     - At NUM_CLASSES 5 the 16 macros need a row of about 355 um in a core of
       about 350 um, with no room for the north-east pins.
     - medium
     - The 5-class floorplan is drawn and placed before that size is chosen.
     - floorplan check of the row width at the chosen NUM_CLASSES
   * - DR-11
     - A bucket channel carries about 373 signals and a SID channel about 400,
       against about 700 tracks in 11 um, and pin access takes M3 near the
       read data.
     - medium
     - Write word, read-back and destination run on M6 over the macros and
       drop locally. SID read words leave over the macros on M5 and M7.
       Channel logic spreads over the channel's height.
     - floorplan check, global-route congestion map of the channels at each
       trial
   * - DR-12
     - At FF a scan flop's clock to output of 30 to 39 ps, against 50 ps of
       macro hold plus 8 ps of uncertainty, misses on the macro inputs by up
       to 28 ps.
     - high
     - The macros' clock pins hang on the register tree and are clocked 30 to
       40 ps early. Hold repair may use delay cells, and the channels keep
       room for its buffers.
     - hold report after clock tree synthesis, at FF by macro pin group
   * - DR-13
     - Parse, hash and the wire to the far channel in one stage take 760 to
       940 ps of the 1,000 ps period at SS.
     - medium
     - Parse is registered at edge 2 and the bank addresses at edge 3, for a
       latency of 14 cycles against 15.
     - placed timing reports at SS of the parse and hash paths, workload
       (``bench_latency_cycles``)
   * - DR-14
     - A 128-byte packet with two or three SIDs grows to three output beats,
       so 500 Mpps holds only where the output is no longer than the input.
     - low
     - The interface specification states the condition. The workload uses
       packets that do not grow.
     - workload, growth (three-SID lists, egress beats per cycle)
   * - R2-1
     - An encapsulated packet needs an IPv6 source address, and the plan gave
       it no source.
     - high
     - A 128-bit source address register (target 0x31), written and read by
       configuration packets at the SID-table point, with reset value 0.
     - config
   * - R2-2
     - ``rst_n`` asserted asynchronously reaches ``s_axis_tready``,
       ``m_axis_tvalid`` and clock gate enables. A fall just before an edge
       breaks a running neighbour's setup on the handshake and can corrupt
       its state, and it can clip a gated clock.
     - high
     - ``rst_n`` is synchronized on both edges, and nothing uses it
       asynchronously. The handshake outputs are plain flop outputs, and the
       minimum reset pulse is 3 cycles.
     - reset, sign-off's crossings check
   * - R2-3
     - After a reset in mid-packet the packet on egress ends without TLAST,
       and the receiver joins it to the next packet.
     - medium
     - Egress TUSER bit 6 marks the first beat of every packet. The bench's
       receiver keeps running through reset and starts a new packet on it.
     - reset
   * - R2-4
     - The bucket hash ignores the VNI, so every tenant's route covering one
       address falls in the same bucket of each class. Four classes of two
       ways hold at most eight such tenants.
     - medium
     - The VNI is part of every bucket hash.
     - tenants (nine VRFs with routes covering one address)

   * - R3-1
     - ``make signoff`` needs pytest for the model's planted fault, which
       only the CI script installs, and the README does not say so. A new
       user's run ends SIGNOFF FAIL on ``faults``.
     - medium
     - ``make signoff`` installs pytest and python-sat, at the versions
       that requirements.txt pins, into a virtual environment under build/
       and runs every step and sign-off check with it first on PATH; it
       stops with a plain message when an installed tool is missing.
     - ``make signoff-prerequisites`` (installs both packages where the
       interpreter has neither; fails with the list of what is missing when
       ``PYTHON_PACKAGES`` names a module that no package gives)
   * - R3-2
     - The hand-off SDC is a copy of the flow's SDC, which sources the
       sign-off command's helper by an absolute path and reads
       ``STREAM_BUDGETS`` from the environment. A chip-level timer cannot
       read it.
     - high
     - Each revision hands off one plain SDC per mode and corner, written
       from the routed database with every port delay counted from a
       reference pin, and read back in a fresh timing session that fails on
       an unconstrained port or a command that does not apply.
     - ``make handoff``, ``make handoff-eco``, ``make handoff-hop``; planted
       fault ``handoff_sdc_port``
   * - R3-3
     - The locked macro power is added to the macros' Liberty power, so the
       drop is judged at 5.83 and 7.07 mW per macro, not the
       specification's 3 and 1.5 mW.
     - low
     - The locked figures stand. A pass at the larger load covers the
       specification's load (doc/plan.rst, "Power grid and IR drop"). The
       README gives the standard cells' own power.
     - sign-off ``ir`` and ``power``
   * - R3-4
     - The base has no spare cells, so a fix found after the masks are made
       needs every layer.
     - medium
     - 23 clusters of 22 spare cells (506 cells), one for every 1,000
       registers of a unit (doc/plan.rst, "Spare cells").
     - ``make check-cells`` (spares listed apart), the hop limit revision
   * - R4-1
     - The hop limit access is carried as local target 5. If any base decode
       looked only at target bits 1:0, a hop write would also write SID bank
       0x21, or a read would return a SID word.
     - high
     - Checked in the base RTL: the SID bank access and read select need
       target bit 2 clear, and the source access needs it set, so target 5
       reaches only the new register.
     - hop, equivalence of the hop netlist to the patched RTL
   * - R4-2
     - The configuration unit now zeroes the word of every read that is not
       a class register read. An error read that returned that word would
       lose its data.
     - high
     - Checked in the base RTL: the word register loads only for accesses
       without an error, and an error packet leaves with its own bytes, so
       only reads of local targets see the zero word, and all of them
       replace it.
     - hop (reads of index 2 and above, and of other targets, with nonzero
       words), config
   * - R4-3
     - The new access flag has no reset. A stale flag could write the
       register or change byte 33 after a reset.
     - low
     - The write needs ``context_load``, which needs a packet in capture,
       and the flag is loaded with every packet, as the source address flag
       of the base is.
     - hop (reset in mid-traffic, access in the first cycle after reset)
   * - R4-4
     - Each hop bit joins three header bytes, so the change needs more
       muxes and inverters than the clusters near the encapsulator hold.
     - medium
     - The spare mix gained one-cell joins (AO21, OA21, AO22), and a unit
       gets a cluster for every 1,000 registers. The metal-only change still
       missed setup (runs/2026-12-23_hop_limit.rst), so the all-layer change
       stands in and the metal-only target is listed in signoff/pending.
     - ``make hop-patch`` (build/hop/patch/patch.rpt), hop run record
   * - R4-5
     - Gates taken from far clusters add wire delay on the header paths,
       and the spare flops' ungated leaves see skew to the gated capture
       registers.
     - medium
     - The routed change is timed on extracted wires in every mode and
       corner.
     - sign-off of ``ahlen_gw_hop`` (setup, hold, electrical)
   * - R4-6
     - The nine new flops are not scanned, so faults in the hop logic are
       not covered by scan test, and the register holds garbage after a
       scan test.
     - low
     - Stated in doc/integration.rst. A reset after scan test sets 64 again.
     - none (listed)
   * - R4-7
     - The specification's Reset section did not name the hop limit word.
     - low
     - The revision's Reset section names it.
     - hop (reset in mid-traffic)
   * - R4-8
     - The plan makes the change on the base revision only, and does not
       say how the I/O revision would take it or how software tells the
       revisions apart.
     - medium
     - doc/integration.rst says how the same script applies to the I/O
       revision. Software tells the revisions apart by a read of 0x31 index
       1, which is an error on the base revisions.
     - none (listed)

   * - R4-9
     - The patch finder and its check held ``test_mode`` at 0 as well as
       ``scan_en``. ``test_mode`` takes the reset past its synchronizer, so
       the patch took the synchronizer's output as the reset of the hop
       limit register, which equals the reset only while ``test_mode`` is
       low. The sign-off comparisons, which hold only ``scan_en``, found the
       8 hop limit registers different.
     - high
     - The finder and its check hold only ``scan_en`` at 0. The old patch,
       checked with that hold, fails at the 8 registers; the new one is
       proved (runs/2026-12-24_hop_limit_signoff.rst).
     - sign-off ``equiv`` and ``rtl`` of ``ahlen_gw_hop``, ``make hop-equiv``

   * - R5-1
     - Two mutants survived the bench in every revision: the clock inverted
       at ``u_vni_bank0``'s macro, and ``captured`` stuck at 1 in
       ``prefix_bank[5]``. Either shows only if one bank is accessed on two
       consecutive edges.
     - low
     - The bench gains the case ``adjacent``: configuration reads and writes
       of VNI bank 0 and bucket bank 5 right behind and ahead of lookups of
       the same words. Since the macro models give unknown read data after a
       cycle without a read and the workload case grew, the bench catches
       the inverted clock (which of the two does it was not run apart). The
       second mutant still survives. Every bank request is decoded from the
       one ``parse_valid`` pulse, which comes at most every other cycle, and
       the clearing walk only writes: ``make prove-spacing`` proves by
       induction on the RTL that after a reset no VNI or bucket bank is
       accessed at the edge right after a read, and fails on a copy whose
       walk reads (formal/spacing.sv). With that spacing and ``captured``
       stuck at 1, bank 5's compare and hit registers load again at every
       edge, and differ from the RTL's only in cycles in which the resolver
       does not sample them, which changes only the SID banks' address while
       they are idle. That step is reasoning, not proof. The equivalence
       tool ended without an answer after its 30-minute budget at the top,
       the smallest scope that holds both the request spacing and the
       resolver, with no run found in which the outputs part
       (runs/2026-12-24_mutant_survivors.rst). The mutant stays a listed
       weakness.
     - adjacent; sign-off ``mutants`` 29 of 30 and 20 of 20; ``make
       prove-spacing``; ``make mutant-equiv``
   * - R5-2
     - Each rail stack column (one every 1.62 um) leaves about 22
       horizontal tracks a gcell row in the band where the configuration
       read-back runs, full from y 55 to 74 um. Any added cell or stack
       overflows one edge near (119, 66) um, and the grade's first global
       route overflowed by one M2 track at (112.9, 66.7) um.
     - medium
     - The grade first put the stacks' M6 pads on the M6 tracks, which broke
       V7.M7.EN.1 at the stacks (R6-6). It now holds back no M4 and keeps
       the grid with M9 at 2.98 um, which moves every stack column; its
       global route has no overflow. With the RTL mends the base overflowed
       by 3 tracks on its old grid and now takes the grade's grid and
       settings; the band's fullest column uses 96% of its horizontal tracks
       in the base and 95% in the grade (doc/plan.rst, "Routing at the
       read-back"). The trial routes were not repeated, and the margin stays
       a listed weakness.
     - ``make global-route`` and ``make grade-global-route``, 0 overflow
       after repair; sign-off ``drc`` of both
   * - R5-3
     - The base's tree gives the registers 415 ps of insertion at SS and the
       clock gates about 150 ps less, so gate enables lose that much of the
       cycle, and the derate takes a larger share of 833 ps.
     - medium
     - The grade's plan sets insertion, spread, port and macro targets
       (doc/plan.rst, "Clock tree"). The tree stage trims macro drivers
       again after repair, which had moved 6 to 10 macros out of their
       window.
     - 8_cts.rpt of the grade; sign-off ``clocks`` and ``slack``
   * - R5-4
     - The hand-off SDCs gave times and loads as bare numbers in ps and fF,
       so a timer whose libraries use ns reads a 1,000 ns clock.
     - high
     - Every hand-off SDC states ``set_units -time ps -capacitance fF``
       after ``current_design``, taken from the writing session's units.
       The read-back fails on a file without it or with other units, and
       did so on a copy with the line removed.
     - ``make handoff``, ``handoff-eco``, ``handoff-hop``, ``grade-handoff``;
       fault ``handoff_sdc_units`` of the grade
   * - R5-5
     - ``comma`` was defined after the list of sign-off configurations used
       it, so the base's verdict was never judged by ``make signoff``.
     - high
     - ``comma`` comes first, and the verdict is its own target
       (``make signoff-verdict``). It fails on the logs of
       tests/cases/verdict_base_fail, whose base log ends in SIGNOFF FAIL.
     - ``make signoff-verdict SIGNOFF_LOG_DIR=tests/cases/verdict_base_fail``

   * - R6-1
     - The grade's layout budgets equal its specification's, and its port
       check works at those budgets with 0 ps of margin, so it repeats
       sign-off. At the I/O ECO's budgets scaled to 833 ps the routed grade
       of 7215061 misses by 17.9 ps on ``s_axis_tvalid``, where the base
       keeps 100 ps.
     - high
     - The integration notes state that the ECO cannot be made on the grade
       as laid out. One attempt synthesized and placed the grade to the
       scaled ECO budgets with 83 ps more on the handshake inputs (the base's
       100 ps scaled): after repair the handshake ports kept 154.7 ps at the
       ECO budgets, but the tree stage left ``u_sid_bank2`` 29.3 ps ahead at
       FF (window 30 to 40 ps) and stopped, so it was not routed. Open.
     - ``make grade-eco-ports-routed GRADE_PORT_BUDGETS=eco``; ``make
       eco-ports`` on the attempt's placement (154.7 ps)
   * - R6-2
     - Grid trials 1 and 3 meet 3% on VDD (2.73% and 2.74%), yet the grade
       keeps the base's grid and leaves VDD open at 3.18%. The VSS reason
       (no VSS bump near the west end of the table row) does not explain the
       VDD miss at ``u_fifo_bank6``.
     - medium
     - The grade took trial 3's grid, which met 3% on VDD (2.75%) and not
       on VSS (3.0353%), and then trial 4's, which widens the core's M8
       straps to take the west bank's current to the bumps (doc/plan.rst,
       "Power grid").
     - sign-off ``ir`` of the grade (runs/2026-12-24_grade_1200_closure.rst)
   * - R6-3
     - The clock gate target of at most 200 ps ahead of the mean is looser
       than the base's 130 to 180 ps, no enable budget is derived for 833
       ps, and no flow check holds the gates to it.
     - medium
     - An own check times the routed tree at SS and fails when the
       registers' mean arrival exceeds 420 ps, their spread 30 ps, or any
       clock gate's clock pin runs more than 200 ps ahead of the mean. The
       grade's planted fault ``clock_gate_lead`` moves one gate 250 ps ahead
       and is caught. No enable budget beyond the setup check is derived.
     - ``make check-clock-tree``, ``make grade-check-clock-tree``; sign-off
       ``faults`` of the grade
   * - R6-4
     - Hold and the own checks were argued from the base's layout, and the
       grade's run record was cited before it existed.
     - medium
     - The grade's record (runs/2026-12-24_grade_1200.rst) gives its own
       routed results: setup, hold in both modes, scan shift, equivalence
       and hand-off checks.
     - whole sign-off run of the grade; ``make grade-scan-shift``,
       ``grade-equiv``, ``grade-handoff``
   * - R6-5
     - The 1.2 GHz basis used 64-byte frames, which are one-beat packets and
       take no lookup. The lookup slot binds packets of 65 bytes or more, at
       588.2 Mpps, and ``bench_mpps`` of at least 600 against 600.24 leaves
       one idle slot in 2,500.
     - low
     - The plan gives the two-beat basis and the bench's margin.
     - sign-off ``goals`` of the grade, ``bench_mpps`` 600.24
   * - R6-6
     - The plan's track counts mixed the base's M4 edge with the grade's
       M2 edge, and the grade's settings still overflowed in 3 of 12 trial
       routes. The M6 pads on the tracks then broke V7.M7.EN.1 at the stacks.
     - high
     - The plan names each edge. The M6 setting is gone; on the grid with
       M9 at 2.98 um the grade routes with no overflow and the deck finds no
       marker.
     - sign-off ``drc`` of the grade (runs/2026-12-24_grade_1200_closure.rst)
   * - R6-7
     - design_1200.json points to the interface specification, which states
       1.0 GHz and 500 Mpps. The grade's clock and budgets stand only in the
       plan and the limits.
     - low
     - The interface specification gains a section on the speed grades:
       the grade's clock, its rate and latency, and where its budgets stand.
     - sign-off ``design`` of both grades
   * - R7-1
     - The hop limit revision's bench patch no longer applied once the base's
       bench gained the ``adjacent`` case (design.json and
       tests/gen_cases.py), so ``make signoff`` on 627bce4 failed every hop
       step and the hop run. No step between the two changes had built the
       hop sources.
     - high
     - The patch is made again on the present sources. The revision keeps
       its released list of eleven base runs and ``hop``, since the bench
       allows twelve runs and a thirteenth would break ``design``.
     - ``make hop-src``; sign-off ``lock``, ``design``, ``bench`` and the
       whole hop run on a clean clone of baa1325; ``make signoff`` on a clean
       clone of 10abff6 (runs/2026-12-24_release_1_4_make_signoff.rst)
   * - R8-1
     - With ``m_axis_tready`` high, a stream of 150-byte two-SID hits and
       128-byte one-SID hits loses an egress cycle before each one-SID hit:
       the all-header first beat of the two-SID hit takes no input beat,
       and its last output beat takes two, which leaves the slot and the
       FIFO's output register empty. The latency grows to 80 cycles and the
       ingress is held one cycle in six.
     - high
     - The rotator's window gains a spare between the slot and the FIFO's
       output register, which takes the beat that arrives during the
       all-header beat (doc/plan.rst, ``ahlen_rotator``).
     - workload (1,072 hits past the throughput window, each held to 15
       cycles of latency)
   * - R8-2
     - With macro models whose read data are unknown after a cycle without
       a read, as the kit's are, the delay FIFO's read stage and the SID
       fetch take read data one or more cycles after the read, while the
       macros are not enabled. The second packet after reset leaves with a
       wrong byte 0, and a hit behind a longer packet with wrong MACs and
       SIDs.
     - high
     - Both stages read their word again in every cycle that they wait, and
       the FIFO returns a word's credit when it leaves the read stage (DR-6).
     - every bench run, with the locked macro models
   * - R8-3
     - The mends add about 800 cells. On the base's first grid the global
       route after repair overflows by 3 tracks in the read-back band (R5-2),
       one round of macro clock trim leaves six macros outside their window,
       and the grade's routed register spread is 34.4 ps against 30.
     - medium
     - The base takes the grade's grid and global route settings, the trim
       repeats with the mean measured again, and the tree builder is bounded
       at 20 ps (runs/2026-12-25_rtl_mends.rst).
     - ``make route`` and ``make grade-route``, 0 overflow after repair;
       ``make check-clock-tree`` and ``make grade-check-clock-tree``

Each row names the bench run or flow report that covers it, whether or not
that run exists yet. Bench runs carry the names used by the testbench, and
their results are kept with the run records.
