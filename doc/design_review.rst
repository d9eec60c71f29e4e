Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in writing it and were given only
the requirements and the plan, its section on speed grade 1G1 once more, with release 1.2's records beside it, and
its section on functional ECO 1 with the released RTL, bench and sign-off configurations beside it, and its section
on metal-only ECO 2 with release 1.4's patches, bench and sign-off configurations beside it.
Each finding was worked through as a concrete case. The table keeps the failing case, its severity, what changed in
the plan, and the testbench run (described in the testbench's notes) or layout run (in the run records) that covers
it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With no preamble detected the combiner never reads the last RE, so ``sample_ready`` stayed low for good; a
       preamble-only msgA released the grid while later roots still read bank 5.
     - high
     - One *msgA done* event from the association unit, after the last root and either the combiner's last read or an
       outcome with nothing to equalize.
     - ``outcomes``: an empty occasion, a retry, a fallback and a msgA outside the grid's occasion, each followed at
       once by another msgA whose results are checked.
   * - 2
     - A registered ``sym_ready`` shows a taken symbol again in the next cycle, or overwrites one when ready falls; a
       sink whose ready follows valid by a cycle never completes. The same on ``rpt_*``.
     - high
     - ``sym_ready`` and ``rpt_ready`` load the port register and pop the queue directly; a registered copy only
       returns credits.
     - ``ready``: ready held low for thousands of cycles, ready one cycle after valid, then random; ``backpressure``.
   * - 3
     - Windows of a fixed 16 bins: with Ncs = 8 a root has 17 shifts of 14.73 bins, so preambles were misnumbered and
       the timing advance was wrong.
     - high
     - Ncs programmed; ``floor(139 / Ncs)`` windows a root at fractional starts; preambles numbered on across roots;
       a 64-entry table; timing advance from the fractional start.
     - ``windows`` (Ncs = 8, both sides of a root boundary, window edges) and ``ncs13``; model self-checks.
   * - 4
     - Profile banks chosen by bin parity put both operands of every butterfly from stage 2 on in one bank, and an
       occasion took 16,600 cycles.
     - high
     - Bank by the parity of all eight position bits, address ``position[7:1]``.
     - Assertion in ``u_prof`` (no read and write of one address in a cycle); ``occasion_cycles`` goal in
       ``workload``.
   * - 5
     - At one lane the four beats finish the sum in cycle 11 and the symbol leaves in cycle 17; at four lanes a
       registered ready halves the port rate.
     - high
     - Lanes 2 or 4 only; ready steers the port directly; a 20-entry output queue; the latency table holds at both.
     - Latency assertion in ``u_comb`` on every run; ``payload_cycles`` goal in ``workload``.
   * - 6
     - A 1.5 ns core reset falls between two ``clk_fabric`` edges about a quarter of the time, and the core then waits
       for a configuration that is never resent.
     - medium
     - *Configuration needed* is a level from the core, synchronized to the fabric, and the registers resend while it
       is up.
     - ``core_reset``: a one-cycle core reset in mid-traffic, then a sample in the first cycle after it.
   * - 7
     - A synchronizer on HRESETn drops an AHB write whose address phase follows the reset's rising edge, though the
       bus sees OKAY.
     - medium
     - ``rst_fabric_n`` is the fabric domain's synchronous reset, timed as an input; only the core sees it through a
       synchronizer.
     - ``fabric_reset``: an AHB write and read in the first cycle after ``rst_fabric_n`` rises, and a fabric reset in
       mid-traffic.
   * - 8
     - Channels of 9.9 um between the grid macros under soft blockages pushed the 532 bank registers and their hold
       buffers 50 to 86 um away, and all their nets left through the channel mouth.
     - medium
     - Channels of about 12 um kept open; soft blockages only between back-to-back macros; the read select merged
       along the row.
     - Placement run record in ``runs/``: channel use and global-route overflow at the channel mouths.
   * - 9
     - Per-lane copies of the channel estimates take no sink off any register, break the rule that clones come from
       placed timing, and are merged by synthesis.
     - medium
     - No clones in the RTL; clones only for failing placed paths, each recorded.
     - Own fanout check on the placed and routed database; a run record for each clone.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A payload slower than the correlator: the roots finish about 9,500 cycles after the preamble with most of the
       payload missing; the estimator read the previous msgA's words, or *msgA done* fired before ``sample_last`` and
       the input hung.
     - high
     - The association starts only when the last root is judged and the ingress holds *payload complete* or *framing
       error*; the ingress keeps these as flags until the release.
     - ``slow_payload``: payload symbols 800 cycles apart, results unchanged.
   * - 2
     - Windows ran the wrong way round: under TS 38.211 a shift ``C_v`` peaks at bin ``-C_v 256 / 139``, so preamble 1
       was reported as 16.
     - high
     - Window ``v`` starts at ``(-v Ncs 256 / 139) mod 256`` and delay moves to higher bins; stimulus from the
       time-domain definition.
     - Model self-checks; ``windows`` and ``ncs13`` with preambles generated in the time domain.
   * - 3
     - A reference set by its root alone lacks the linear phase of the DFT of a Zadoff-Chu sequence, so every root but
       u = 1 peaked far from bin 0.
     - high
     - Each root register holds ``U`` and ``V``; the reference is ``T[(U m (m+1) / 2 + V m) mod 139]``.
     - Model self-check against a numerical DFT; every case uses roots other than 1.
   * - 4
     - A zero-delay peak leaks into the window below with most of its power, which was reported as the strongest
       preamble with a large timing advance.
     - high
     - Windows start two bins early; a window whose peak is its edge bin with a stronger neighbour across the edge is
       rejected; the timing advance counts from the nominal start.
     - ``windows`` (zero delay at fractional window starts); model self-checks.
   * - 5
     - A msgA ending inside the preamble waited for a fourth-root read that never came, and the input hung.
     - high
     - A framing error before the preamble is complete ends the msgA at once with its association report.
     - ``framing``: last on beats 100, 1,000 and 1,490, then an ordinary msgA.
   * - 6
     - One registered step per macro pair in the read select made the combiner latency 17 cycles and unequal between
       banks.
     - medium
     - The select is merged combinationally along the row into one register at the east end, in cycle 3.
     - Latency assertion in ``u_comb``; grid read path in the placed timing record.

Changes after the reviews
-------------------------

Four changes to the plan came from tests and runs rather than from the reviews. They were worked through in the
same way. C4 changed the RTL after its freeze, with the failing bench run as the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With a plain two-flop synchronizer on ``rst_core_n``, a one-cycle reset pulse reached the core two edges
       late: ``sample_ready`` stayed high in the first cycle after the pin rose, and the beat taken there was lost
       when the reset arrived.
     - high
     - The synchronizer's two stages clear asynchronously and stay out of the scan chains; every other register
       keeps its synchronous reset. The scan-mode reset bypass was removed, since synthesis merged it into every
       register's reset logic and the pin then reached core flops outside the synchronizer.
     - ``core_reset`` (one-cycle resets in mid-traffic, a beat in the first cycle after each); sign-off crossings.
   * - C2
     - The detector kept every window's strongest bin until the root's total power was known: 20,811 flops, where
       40 chains of 400 hold 16,000.
     - high
     - The detector sums the total power during the last stage, then reads the final bins back from the profile
       banks and judges one window at a time; no report changes.
     - Every bench run; ``occasion_cycles`` goal; run r01; the scan check on the placed design.
   * - C3
     - A fabric reset of one to three fabric cycles could end before the core side had cleared its msgA-done
       toggle, so ``MSGA_COUNT`` restarted at 1.
     - low
     - The interface asks for a fabric reset of at least four fabric cycles.
     - ``fabric_reset`` (both resets together, ``MSGA_COUNT`` read back).
   * - C4
     - A legal four-cycle fabric reset with a core reset pulse that starts from six core cycles before
       ``rst_fabric_n`` rises to two cycles after it cleared the msgA-done toggle after the fabric side had left its
       reset. After an odd number of msgAs, ``MSGA_COUNT`` then read 1 and ``IRQ_STATUS[1]`` was set with no msgA
       done. Found by a surviving mutant.
     - low
     - The fabric side takes toggle changes as seen without counting them for its first seven cycles after reset.
       The core holds a msgA done back for 16 cycles after it sees the fabric reset end, so that event is counted
       late rather than lost.
     - ``fabric_reset`` (second part: 63 trials over the core reset's start and width).

Speed grade 1G1
---------------

The plan's section on speed grade 1G1 and its draft limits were reviewed before any layout of the grade. The plan and
the limits were fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The draft scaled the port budgets with the period (585 ps west, 405 ps east). The chip's wires do not get
       shorter, so a block signed off there would be up to 65 ps short at the chip.
     - high
     - The 1.0 GHz grade's 650, 450 and 900 ps stay. About 170 to 200 ps remain to the first sample register, and
       370 to 400 ps for the ``sym_ready`` and ``rpt_ready`` cones.
     - Run r19's table: on release 1.2's layout at 900 ps the sample ports pass (+24.9 ps at ``sample_ready``) and
       the two ready inputs miss by about 50 ps. In release 1.3 (r21) sign-off's ``sdc`` and ``slack`` pass, and
       the worst setup path of the grade is ``sym_ready`` to the queue count, at +19.7 ps.
   * - G2
     - Release 1.2's 11.28 mW at 900 ps is 12.54 mW, so a cap of 13.0 mW left 0.46 mW for every faster cell.
     - medium
     - At most 13.5 mW in the standard cells at the workload, a locked goal on sign-off's total less the memories,
       with the workload run at the grade's period.
     - r20 (12.87 to 13.10 mW over three trials) and r21, with the power by group against release 1.2.
   * - G3
     - A shorter clock tree was taken as the main lever, but the clock's share of the worst paths is 4 to 28 ps, while
       each needs about 63 ps.
     - medium
     - Release 1.2's tree settings and scan ordering stay; useful skew only on early capture registers, with hold at
       FF checked.
     - r19's clock-share column (-4 to 36 ps, median 13 ps, over the 80 worst endpoints). No skew was applied, since
       the grade met 900 ps without it (r20, r21).
   * - G4
     - An RTL change after synthesis and layout trials throws them away and re-signs the 1.0 GHz grade, which had
       1,264 cells, 0.117 mW and 1.7 ps of hold to spare.
     - medium
     - Timing alone at 900 ps on release 1.2's routed database first; its table decides any RTL change.
     - r19: no path needs more than synthesis, threshold voltage and skew can give, so the RTL and the 1.0 GHz grade
       stay as release 1.2 signed them off.
   * - G5
     - The outline is fixed, and release 1.2 placed 53.3% of 41,990 um2, so faster adders had no area budget.
     - medium
     - At most 56% placed (about 1,130 um2 of cells more); threshold swaps before sizing.
     - The floorplan check holds the grade to 53% within 3 points; r20 and r21 give 53.3% placed and 54.2% routed.

Functional ECO 1
----------------

The plan's section on functional ECO 1 was reviewed against the requirements, the released RTL, interface, bench and
sign-off configurations before the patch was written. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A retry enable that resets to 1 is cleared by every present write of ASSOC, since every bench case writes 0
       to the unused bits. The ``outcomes`` case's second msgA then gives outcome 2 with one estimate instead of
       outcome 1 with two, and ``windows`` and ``stress`` fail the same way.
     - high
     - The field is ``ASSOC[12]`` SINGLE_ESTIMATE, reset 0, where 0 keeps today's behaviour.
     - r22: the locked bench on the patched RTL with no bench patch passes 11 of its 12 runs, ``outcomes``,
       ``windows`` and ``stress`` among them; ``ahb`` fails only on the ASSOC mask (E2). With the bench patch all
       twelve pass on the patched RTL and, in r24, on both ECO netlists (sign-off's ``bench`` and ``gatesim``).
   * - E2
     - The bench must change locked checks, and no run can be added: ``ahb`` writes 0xFFFFFFFF to ASSOC and expects
       0xF37 where the ECO reads 0x1F37, and its unmapped list holds 0x018. The bench has twelve runs, the most
       that sign-off takes.
     - medium
     - The patch changes exactly the ASSOC mask and the unmapped list, lists them in its header, and puts the new
       tests inside the ``ahb`` and ``outcomes`` runs.
     - ``eco/eco1_bench.patch`` (its header lists every changed line) against the locked bench; r22 gives the
       new tests' mutants and the runs that fail on the unpatched RTL.
   * - E3
     - About 400 spare cells include scan flops with inputs tied and outputs open; the chain check counts every
       scan flop as a register and fails on one that is on no chain.
     - medium
     - Spare cells carry the prefix ``spare_``, which the ECO levels' chain check exempts, with the reason, in
       ``scripts/targets_eco1.tcl`` and ``scripts/targets_1g1_eco1.tcl``.
     - The chain check and the shift simulation on each ECO netlist (r22, r24): every register on one chain, 42
       exempt by name (the 40 spare flops and the core reset synchronizer's two stages).
   * - E4
     - Sign-off's lock check wants each configuration to include the locked limits file of its own name, and only
       the grades' files were locked.
     - medium
     - ``sedge_rad_eco1.limits.toml`` and ``sedge_rad_1g1_eco1.limits.toml`` are locked, each repeating its grade's
       limits, and each ECO configuration includes its own.
     - ``signoff run --only lock,design`` on each ECO configuration in r22 and in every CI run.
   * - E5
     - "No worse than the base by 5 ps" lets hold at FF fall from +11.1 to +6.1 ps, below the +9.4 ps floor that
       release 1.2 kept, and flat chip timing has read hold a few ps worse than the block alone.
     - low
     - Hold at FF at least +9.4 ps on both ECO levels.
     - Sign-off's hold at FF for each ECO level (r24).

Metal-only ECO 2
----------------

The plan's section on metal-only ECO 2 was reviewed against the requirements, release 1.4's RTL patches and ECO
edits, the interface description, the integration notes, the bench, the sign-off configurations and sign-off's notes
on frozen checks, before the change was made. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop's clock pin joins a ``clk_fabric`` leaf net, whose wires run on M4 to M7. Unrouting and
       routing again every net whose pins change redraws that net's V4 and M5 shapes, moves its registers' clock
       arrivals and adds V4 and M5 to the masks. The router also moves neighbouring wires unless they are held.
     - high
     - Every net keeps its wires. A net that gains a pin gets a branch from its nearest shape on M2 to M4, and a
       pin that leaves takes only its own stub. The change is routed in a session of its own with every other net
       held as special wiring, and spliced into the DEF. V4 and M5 to M9 are frozen layers in sign-off.
     - Sign-off's frozen check with those layers on each ECO 2 level, the XOR of every GDS layer against release
       1.4's, and the rerouted nets and clock figures against release 1.4 (r26, r27).
   * - S2
     - ECO 1 left the address decode as release 1.2 synthesised it, where 0x018 is unmapped, and rebuilt only the
       next states of ``ahb_hreadyout`` and ``ahb_hresp``. Taken as the set term, that decode sets ACCESS_ERROR on
       every read of ``REVISION`` while the bus answers OKAY, and the ``ahb`` run's reset value of ``IRQ_STATUS``
       reads 0x8.
     - high
     - The set term is release 1.4's own refuse, the next state of ``ahb_hreadyout`` as ECO 1 rebuilt it.
     - ``ahb``: a read and a write of ``REVISION`` among the ACCESS_ERROR checks set nothing and ``irq`` stays
       low, and ``IRQ_STATUS`` reads 0 after the first read of ``REVISION``. Equivalence of each ECO 2 netlist
       with the doubly patched RTL (r26, r27).
   * - S3
     - The read data, ``data_index`` and the snapshot have clock gates on ``clk_fabric`` beside the logic that the
       change touches. On the read data's leaf net ``irq_status[3]`` is clocked only on reads, so a refused write
       sets nothing and a write of 1 clears nothing.
     - medium
     - Both new flops take the leaf net of ``irq_status[0]`` to ``[2]``, which no clock gate drives, and join that
       leaf's chain.
     - ``ahb``: a refused write of size 0 and an unaligned refused write each set the bit, with ``irq`` rising
       at the edge of ``ahb_hresp``, and a write of 0x8 clears it each time, on the RTL and on each ECO 2 netlist
       (sign-off's ``gatesim``). Equivalence, and the used flops' clock nets (r26, r27).
   * - S4
     - The checks after the ERROR transfers read ``NCS``, ``IRQ_ENABLE`` and ``STATUS``, never ``IRQ_STATUS``, so
       the locked lines that the bench patch was to change do not exist. With bit 3 set by those transfers and
       never cleared, the later locked checks of ``IRQ_STATUS`` read 0x9, 0x9 and 0x8 against 0x1, 0x1 and 0x0. A
       transfer with ``ahb_hready`` low cannot be made, since the bench drives it from the block's own ready.
     - medium
     - The patch changes only the read-write mask of ``IRQ_ENABLE`` (0xF) and the value of ``REVISION`` (0x02).
       The new tests sit right after the ERROR checks and end with bit 3 clear and ``IRQ_ENABLE`` at 0. The case
       with ``ahb_hready`` low is left to equivalence.
     - ``eco/eco2_bench.patch``, whose header lists every changed line group, against ECO 1's bench. ``ahb``
       passes on the doubly patched RTL and fails on ECO 1's. Equivalence of each ECO 2 netlist (r26, r27).
   * - S5
     - The GDS is written with its write times, so release 1.4's GDS hashes in r25 differ from any rebuild, and a
       base that must equal them by hash never does.
     - medium
     - The base is held by the ECO 1 levels' DEF hashes from r25 and the grades' files. The GDS is compared by an
       XOR of every layer against one streamed from the base DEF.
     - The base check at the start of each ECO 2 build, the GDS XOR of release 1.4's rebuild, and sign-off's
       frozen check against release 1.4's DEF (r26, r27).

Metal-only ECO 3
----------------

The cases below were worked through on the plan's section on metal-only ECO 3, its RTL patch, release 1.5's routed
databases and the first layouts of the change, against the interface description and the sign-off configurations.
The plan was fixed for each finding but the last, which metal alone cannot mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Idle block, ``sample_ready`` high; a sender raises ``sample_valid`` with a msgA's first beat after edge N, and
       ``rst_core_n`` falls 300 ps before edge N+1. Both are high at N+1, so the sender moves on, while the reset
       clears the ingress at N+1 and the beat is dropped; the msgA then has 1,482 beats and ends as a framing error.
       ``sym_valid`` and ``rpt_valid`` also stay high from the fall to that edge.
     - high
     - The top gates the three outputs with the synchronized core reset, which falls with the pin; on the layout a
       spare AO22 before each port buffer.
     - ``core_reset``: the pin falling at several offsets before the edge, mid-msgA and at the skid beat, and with
       a symbol and a report waiting; it fails on ECO 2's RTL. The same bench on each ECO 3 netlist (sign-off's
       ``gatesim``) and equivalence with the patched RTL (r29).
   * - T2
     - On the first layout each gate took its reset from the nearest copy of the reset tree, five cells deep, and
       the gate of ``sample_ready`` stood beside the register, 75 um from the port buffer: the fall reached the port
       699 ps after the pin at SS on the 1.0 GHz grade.
     - medium
     - The gates take the reset from a chain of their own on the synchronizer's output (three spare buffers and an
       inverter). The gate of ``sample_ready`` takes the place of the register's first inverter on the path, and a
       gate's wire to the cell it takes over or to its port buffer counts four times in the spare choice.
     - ``make reset-outputs`` on each ECO 3 level at both corners (r29).
   * - T3
     - The clocked path from the synchronizer's register through the gates to the ports missed setup by 366 ps on
       the 1.0 GHz grade and by 398 ps on grade 1G1 at SS, although the register launches only the reset's release,
       and the output registers are low at that edge.
     - medium
     - The level's functional constraints make that path false for setup, and the assertion ``release_quiet`` in
       the top holds the reason.
     - The assertion in every run of the bench; sign-off's ``slack`` and ``exceptions`` on each ECO 3 level (r29).
   * - T4
     - The timer passes by the synchronizer's asynchronous clear unless preset and clear arcs are enabled, so neither
       the flow nor sign-off times the fall from ``rst_core_n`` to the ports, and the pin's own bound of one core
       period does not reach them.
     - medium
     - ``make reset-outputs`` times these paths with the arcs enabled, on sign-off's parasitics, against 750 ps for
       ``sample_ready`` and 650 ps for ``sym_valid`` and ``rpt_valid``, which the interface gives the sender.
     - ``reset-outputs`` on each ECO 3 level at both corners, seen to fail on tighter bounds and on ECO 2's layout
       (r29).
   * - T5
     - The sender sees ``sample_ready`` through its 650 ps budget, so a core reset that starts less than 1,400 ps
       before the edge at which it acts still shows the sender a transfer there on silicon, and that beat is lost.
     - medium
     - None on metal alone at the time: it needs the logic's reset one edge or more after the port's, a change to
       the reset's timing in every unit. The interface and the integration notes stated the window.
     - Closed by metal-only ECO 4 (below).
   * - T6
     - On grade 1G1's layout the input of spare buffer ``spare_15_2`` has no access point for the router
       (DRT-0073), so the branch route of the first layout stopped.
     - low
     - The edits leave that spare out.
     - The branch route of ``sedge_rad_1g1_eco3``: 0 violations (r29).
   * - T7
     - On grade 1G1 ``sample_ready``'s path from its register to the port had some 20 ps of slack in release 1.5 at
       900 ps, with the spare cells 20 um or more from its cells. An AND in front of the port buffer missed the port
       budget by 39.3 ps at sign-off, a NAND2 in the place of the second inverter by 23.7 ps, and a NOR2 in the
       place of the first inverter by 10.1 ps, and by 4.9 ps with the register's output on its faster input.
     - medium
     - The register also moves to a neighbouring leaf clock net, clocked 10.6 ps earlier, in the grade's own part of
       the edits: the port path has +8.2 ps and the register's input +2.4 ps, below the ECO's target of +15.9 ps.
     - Sign-off's ``slack``, ``frozen`` (the register listed) and hold on ``sedge_rad_1g1_eco3`` (r29); the target
       miss is open (README).

Metal-only ECO 4
----------------

The plan's section on metal-only ECO 4, in its first form with two spare stages behind the synchronizer and the
reset tree on the second, was reviewed against the requirements and the interface description by a reviewer with
no part in it. The cases U1 to U9 are that review's; U10 to U13 came from the runs of the change, and U14 from a
later study of power-up with every flop started at random.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The reset tree moved from the synchronizer's SLVT register to a spare flop 40 um away on grade 1G1, whose
       output took 145 ps: 47 endpoints missed setup at SS, the worst by 77.0 ps, where release 1.5 left the tree
       +19.9 ps.
     - high
     - The stage that drives the tree takes its spare first, beside the tree's first cell, and on grade 1G1 both new
       stages take their clock from the net one buffer above the synchronizer's leaf.
     - Sign-off's ``slack`` on both ECO 4 levels at every corner (r31).
   * - U2
     - At the ports alone, in zero delay, ECO 2 and ECO 4 look alike: both register the outputs low at the first edge
       after the fall, and a beat taken there is lost with its msgA. The difference is inside: on ECO 2 the logic is
       already in reset at that edge. A bench that watches only the ports cannot fail on ECO 2.
     - high
     - The interface states plainly what ECO 4 changes and what it does not. A checker bound into the design fails a
       run at any edge where a port transfers while the logic's reset acts.
     - That checker in every run of the ECO 4 bench, seen to fail on ECO 2's RTL (r31).
   * - U3
     - The fall reaches the handshake registers through an untimed clear and a long copy chain, and the new stage
       through a short one, so a fall close to an edge can reach them at different edges.
     - medium
     - The handshake registers take the AND of the synchronizer and both new stages, so they fall no later than the
       edge after the first new stage does, one edge before the logic, whatever the arrival. The interface gives the
       edges for both cases.
     - ``make eco-cone-proof`` of the five changed registers on both levels; sign-off's ``equiv`` and ``rtl`` (r31).
   * - U4
     - The bench runs in zero delay, so the cases where the outputs and the new stage see a fall at different
       edges are never simulated.
     - medium
     - None in the bench; U3's structure orders them.
     - Open (README).
   * - U5
     - The assertion that ``sym_valid`` is high only while the combiner is busy was clocked on the combiner's gated
       clock, so a closed gate hid the very case that it guards.
     - low
     - ``combiner_clock_on`` in the top, on ``clk_core``: ``sym_valid`` implies the combiner's clock request.
     - Every run of the ECO 4 bench (r31).
   * - U6
     - A msgA done while the outputs are low but before the logic's reset is counted in ``MSGA_COUNT`` although its
       report is lost, and the interface did not say so.
     - low
     - The interface says so.
     - Not tested (README).
   * - U7
     - A runt pulse that clears only one synchronizer stage could reach the new stage and miss the handshake
       registers.
     - low
     - None needed in the final form: the AND holds every stage behind the synchronizer, so the outputs fall no later
       than one edge before the logic whichever stages see the pulse.
     - Reasoning only.
   * - U8
     - Wording: the sample input section and Resets named the edge differently; "both resets" clashed with the
       interface's name for a core and a fabric reset; the gate window had no silicon slip.
     - low
     - Reworded in the interface and the plan.
     - Text.
   * - U9
     - The sign-off configurations named three spare flops where the edits used two.
     - low
     - Corrected.
     - Text.
   * - U10
     - In the first form the outputs fell at the third edge, behind two new stages. After a pulse of one or two
       cycles ``sample_ready`` was still high at the first edges after the rise, so ECO 2's bench failed its check
       of the first cycle after the reset, and beats that a sender offered then were lost.
     - high
     - The outputs take the synchronizer itself, which falls with the pin, in the AND, so they fall at the first
       edge.
     - ECO 2's ``core_reset`` run on the ECO 4 RTL, 16 of 16 runs (r31).
   * - U11
     - A second form cleared only the synchronizer's first stage and fed that stage's output to the AND as well as to
       the next stage. Sign-off's crossing check refuses a first stage that feeds anything but the next flop.
     - medium
     - The final form keeps the synchronizer's two cleared stages as they were and adds the two plain stages behind
       its output.
     - Sign-off's ``crossings`` on both levels (r31).
   * - U12
     - The clock gate checks hold the gates open from the first edge after the fall to the second after the rise,
       the window of the levels before ECO 4, and failed on ECO 4, whose units are in reset from the third edge after
       the fall to the fourth after the rise.
     - medium
     - The ECO 4 bench patch moves the checks' reset window to the plan's ECO 4 window, in the patched copy.
     - The gate checks in every run of the ECO 4 bench (r31).
   * - U13
     - On grade 1G1 the gate where the reset enters ``rpt_valid``'s next state also feeds the report count, so
       moving its reset pin would change ``count[4]`` as well.
     - medium
     - There the AND goes in front of the register's data input, on a spare AO22.
     - ``make eco-cone-proof`` and sign-off's ``equiv`` on ``sedge_rad_1g1_eco4`` (r31).
   * - U14
     - ``sym_valid`` is on the combiner's gated clock, whose gate opened only for the logic's reset. At power-up, with
       ``sym_valid`` up at 1, the combiner's request at 0 and the two plain stages at 1, the clear waited for the
       logic's reset, so ``sym_valid`` stayed 1 at edge 2 (and sometimes 3) and a ready sink took a symbol that no
       msgA made.
     - high
     - The combiner's gate opens for the early reset in the place of the logic's reset. On the layout the gate's
       enable is rebuilt from the start and busy registers and the early reset on three spares (r32).
     - ``make ECO=eco4 check-power-up``, which starts every flop at random (r32); sign-off's ``equiv`` on both ECO
       4 levels (r32).

