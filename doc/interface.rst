Sedge-RAD interface
===================

This is what ``sedge_rad`` shows at its ports and registers. It is written to verify from: every behaviour a testbench
may check is stated here, and where two requests meet on one resource the outcome is given. The computation itself is
specified in the Sedge-RAD specification.

Ports
-----

All signals are active high unless named ``_n``. Every output comes straight from a flop.

=================  ===  =====  ==========  ======================================================
port               dir  width  clock       description
=================  ===  =====  ==========  ======================================================
``clk_core``       in   1      --          core clock, 1.0 GHz
``rst_core_n``     in   1      async       core reset, asynchronous assertion, synchronized inside
``sample_data``    in   128    core        four antennas, antenna ``a`` in ``[32a+31:32a]``, I above Q
``sample_valid``   in   1      core        beat valid
``sample_last``    in   1      core        last beat of a msgA
``sample_ready``   out  1      core        registered; the block takes a beat when valid and ready
``sym_data``       out  40     core        weight ``[39:32]``, I ``[31:16]``, Q ``[15:0]`` (Q3.12)
``sym_valid``      out  1      core        symbol valid
``sym_last``       out  1      core        last data RE of the msgA
``sym_ready``      in   1      core        sink takes the symbol when valid and ready
``rpt_data``       out  64     core        report, see below
``rpt_valid``      out  1      core        report valid
``rpt_ready``      in   1      core        sink takes the report when valid and ready
``clk_fabric``     in   1      --          AHB clock, 500 MHz, asynchronous to ``clk_core``
``rst_fabric_n``   in   1      fabric      HRESETn, deasserted synchronously to ``clk_fabric``
``ahb_hsel``       in   1      fabric      AHB-Lite slave select
``ahb_haddr``      in   12     fabric      byte address
``ahb_htrans``     in   2      fabric      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in   1      fabric      write
``ahb_hsize``      in   3      fabric      only 2 (word) is legal
``ahb_hburst``     in   3      fabric      accepted and ignored
``ahb_hprot``      in   4      fabric      accepted and ignored
``ahb_hwdata``     in   32     fabric      write data (data phase)
``ahb_hready``     in   1      fabric      bus ready
``ahb_hreadyout``  out  1      fabric      slave ready
``ahb_hrdata``     out  32     fabric      read data (data phase)
``ahb_hresp``      out  1      fabric      0 OKAY, 1 ERROR
``irq``            out  1      fabric      level, ``IRQ_STATUS & IRQ_ENABLE`` not zero
``scan_en``        in   1      --          scan shift enable, 0 in functional use
``scan_mode``      in   1      --          scan mode, 0 in functional use
``scan_in``        in   40     --          scan chain inputs
``scan_out``       out  40     --          scan chain outputs, 0 in the RTL
=================  ===  =====  ==========  ======================================================

``rst_fabric_n`` must be held low for at least four ``clk_fabric`` cycles, with ``clk_core`` running, so that the
core side of the registers sees it; ``rst_core_n`` may be a pulse of any width.

The streams follow the usual valid/ready rule: a transfer happens on a rising edge of ``clk_core`` where valid and
ready are both high. Once valid is high, the block holds its data stable until the transfer; the block never waits for
ready before raising valid. The block never accepts a beat while ``sample_ready`` is low.

Sample input
^^^^^^^^^^^^

A msgA is 1,483 beats, 139 preamble subcarriers and then 1,344 payload REs, with ``sample_last`` on the last. The
sender may pause (``sample_valid`` low) anywhere and for any time. ``sample_ready`` is low:

* in a core reset, at every edge after the one at which it falls (Resets), until a configuration has arrived
  after the reset;
* from the second clock edge after the edge that takes a beat with ``sample_last``, until the msgA is done (its
  reports are queued and the combiner has read its grid);
* while the core has no configuration (after a fabric reset, once the msgA in flight is done, until a new commit);
* for one cycle after the first beat of a msgA, when a snapshot or a fabric reset reaches the core with that beat.
  After a commit, such a msgA gets either the old snapshot or the new one, whole.

Because ``sample_ready`` is registered, one more beat can be taken at the edge between: it is held in the skid buffer
and becomes the first beat of the next msgA, processed with whatever configuration the core holds when that msgA
starts. A ``sample_last`` on any beat other than 1,483 is a framing error: the association report says so,
the payload is not equalized and nothing is sent on ``sym_*``. Beats after 1,483 are taken and dropped until
``sample_last``. A framing error in the preamble part releases the grid at once. ``sample_ready`` is still low from
the second edge after that last beat, for a few cycles.

Symbol output
^^^^^^^^^^^^^

One symbol per data RE (symbols not in ``DMRS_MASK``), in grid order (symbol, then subcarrier), only for a msgA whose
association outcome is *equalized* or *equalized on retry*. ``sym_last`` marks the last. The two output ports are
independent, so the order between a msgA's symbols and its association report is free. While ``sym_ready`` is low the
port holds its symbol and the block stops reading the grid once its 20-entry queue is committed; no symbol is lost or
repeated. With ``sym_ready`` high and the queue empty the sink sees at most one symbol every ``4 / LANES`` cycles.
After a stall the queued symbols leave on consecutive cycles.

Reports
^^^^^^^

Every msgA gives its detection reports (one per detected preamble, root by root, in increasing preamble number) and
then exactly one association report. The FIFO holds 16 reports and the port register one more; while it is full the detector and the association
unit wait, and no report is dropped.

Detection report, ``rpt_data[63:60]`` = 1:

==========  ============================================================
bits        field
==========  ============================================================
``59:54``   preamble number (0 to 63)
``53:52``   root (0 to 3)
``51:44``   timing advance ``ta`` in bins
``43:34``   peak phase, 1,024 to a turn
``33:0``    peak power ``Pk``
==========  ============================================================

Association report, ``rpt_data[63:60]`` = 2:

==========  ============================================================
bits        field
==========  ============================================================
``59:57``   outcome: 0 equalized, 1 equalized on retry, 2 fallback, 3 no detection, 4 not in grid, 5 framing error
``56:51``   preamble number of the last candidate taken (0 if none)
``50:49``   its DMRS port
``48:45``   its PUSCH occasion
``44``      DMRS quality of the last estimate passed
``43:42``   estimates run (0 to 2)
``41:0``    ``Ntot`` of the last estimate, ``usat(Ntot, 42)`` (0 if none)
==========  ============================================================

Other report types are not used.

Association outcome
^^^^^^^^^^^^^^^^^^^

Outcomes 3, 4 and 5 come without an estimate, as the specification's association section describes. Otherwise the
strongest detection is estimated first, and the outcome is 0 when its DMRS quality passes. When it fails and the
second strongest detection lies in this grid's PUSCH occasion, that one is estimated too, and the outcome is 1 if its
quality passes and 2 (fallback) if not, with two estimates run. With no second detection in the grid a failed first
estimate gives outcome 2 with one estimate run.

``ASSOC.SINGLE_ESTIMATE`` bounds a msgA to one estimate. At 0, the reset value, the unit retries as above, so
software that writes 0 to the bit behaves exactly as on releases 1.2 and 1.3. At 1 the second detection is never
taken: a failed first estimate gives outcome 2 with one estimate run (``[43:42]`` = 1), and the report names the
strongest detection with its quality bit 0 and its ``Ntot``, as if there were no second detection in the grid.
Outcomes 0, 3, 4 and 5, the detection reports and the symbols of an equalized msgA do not depend on the bit. Like
every configuration field it reaches the core by a commit, so each msgA is processed with the value in the snapshot
that the core held when the msgA started. For example, the ``outcomes`` case's second msgA (strongest detection 3
fails, detection 10 in the grid passes) gives outcome 1 with two estimates at 0, and outcome 2 with one estimate,
naming preamble 3, at 1.

Registers
---------

AHB-Lite slave on ``clk_fabric``, zero wait states. Only word transfers (``ahb_hsize`` = 2) at word-aligned, mapped
addresses are legal; any other NONSEQ or SEQ transfer gets the two-cycle ERROR response and changes no register,
except that on the metal-only ECO 2 levels it sets ``IRQ_STATUS[3]``. IDLE and BUSY transfers get OKAY and do
nothing. Writes to read-only registers and to unused bits are ignored.

========  ==============  ===========  ===========  =======================================================
offset    name            access       reset        fields
========  ==============  ===========  ===========  =======================================================
0x000     ``ID``          RO           0x53524144   block identifier
0x004     ``CTRL``        WO, reads 0  --           ``[0]`` COMMIT: send the shadow registers to the core
0x008     ``STATUS``      RO           --           ``[0]`` commit busy, ``[1]`` configuration needed (from the core),
                                                    ``[2]`` a commit has been made since the fabric reset
0x00C     ``IRQ_STATUS``  W1C          0            ``[0]`` commit done, ``[1]`` msgA done, ``[2]`` configuration needed
                                                    with nothing committed, ``[3]`` ACCESS_ERROR (metal-only
                                                    ECO 2 only)
0x010     ``IRQ_ENABLE``  RW           0            ``[2:0]``, and ``[3]`` with metal-only ECO 2
0x014     ``MSGA_COUNT``  RO           0            ``[15:0]`` msgAs done since the fabric reset, wraps
0x018     ``REVISION``    RO           see below    ``[7:0]`` change level, ``[31:8]`` read 0 (from functional
                                                    ECO 1 on)
0x020     ``NCS``         RW           8            ``[7:0]`` cyclic shift Ncs, 2 to 139
0x024     ``THRESHOLD``   RW           0x0A00       ``[15:0]`` detection factor, Q8.8
0x028     ``ROOT0``       RW           0            ``[7:0]`` U, ``[15:8]`` V, both 0 to 138
0x02C     ``ROOT1``       RW           0            as ROOT0
0x030     ``ROOT2``       RW           0            as ROOT0
0x034     ``ROOT3``       RW           0            as ROOT0
0x038     ``ASSOC``       RW           0            ``[2:0]`` NPPR_LOG2, ``[5:4]`` NDMRS_LOG2 (0 to 2),
                                                    ``[11:8]`` GRID_OCCASION, ``[12]`` SINGLE_ESTIMATE
                                                    (functional ECO 1 only)
0x03C     ``DMRS_MASK``   RW           0x0004       ``[13:0]`` DMRS symbols, 1 to 4 bits set
0x040     ``GOLD``        RW           0            ``[15:0]`` N_ID, ``[16]`` n_SCID, ``[31:24]`` SLOT (0 to 159)
0x044     ``AVG_SCALE``   RW           5461         ``[15:0]`` ``round(65536 / (12 Nsym))``
0x048     ``QUALITY``     RW           0x0010       ``[15:0]`` DMRS quality threshold, Q12.4
========  ==============  ===========  ===========  =======================================================

Configuration registers (0x020 to 0x048) are shadows: a write changes what the next commit sends and nothing else.
The core's behaviour for values outside the stated ranges is not specified.

Change levels
^^^^^^^^^^^^^

Functional ECO 1 adds ``REVISION`` and ``ASSOC.SINGLE_ESTIMATE``. The levels ``sedge_rad_eco1`` and
``sedge_rad_1g1_eco1`` carry both. Releases 1.2 and 1.3 (levels ``sedge_rad`` and ``sedge_rad_1g1``) carry neither.
Metal-only ECO 2 is made on top of functional ECO 1. It adds ``IRQ_STATUS[3]`` ACCESS_ERROR and its enable
``IRQ_ENABLE[3]``, and raises ``REVISION`` to 0x02. Its levels ``sedge_rad_eco2`` and ``sedge_rad_1g1_eco2`` carry
ECO 1's changes as well. Software can tell the three apart by a read of 0x018. Metal-only ECO 4, made on top of
ECO 2, changes only what a core reset does at the ports and inside the core (Resets). It replaces metal-only ECO 3
of release 1.6. Its levels ``sedge_rad_eco4`` and ``sedge_rad_1g1_eco4`` answer every transfer below as the ECO 2
levels do, ``REVISION`` included, so software cannot tell ECO 4 from ECO 2.

================================  ========================  ========================  ========================
transfer or field                 releases 1.2 and 1.3      ``sedge_rad_eco1``,       ``sedge_rad_eco2``,
                                                            ``sedge_rad_1g1_eco1``    ``sedge_rad_1g1_eco2``
================================  ========================  ========================  ========================
read of 0x018                     ERROR, like every         OKAY, 0x00000001          OKAY, 0x00000002
                                  unmapped word
write of 0x018                    ERROR, nothing changes    OKAY, nothing changes     OKAY, nothing changes
``ASSOC[12]``                     unused: writes ignored,   SINGLE_ESTIMATE, RW,      SINGLE_ESTIMATE, RW,
                                  reads 0                   reset 0                   reset 0
``ASSOC`` after 0xFFFFFFFF        reads 0x00000F37          reads 0x00001F37          reads 0x00001F37
``IRQ_STATUS[3]``                 unused, reads 0           unused, reads 0           ACCESS_ERROR, W1C,
                                                                                      reset 0
``IRQ_ENABLE`` after 0xFFFFFFFF   reads 0x00000007          reads 0x00000007          reads 0x0000000F
a transfer that gets ERROR        changes nothing           changes nothing           sets ``IRQ_STATUS[3]``
================================  ========================  ========================  ========================

Every other word outside the register table (0x01C, 0x04C to 0xFFC) still answers ERROR at every level. A driver
that writes 0x7 to ``IRQ_ENABLE`` sees no change at the ECO 2 levels; one that writes all ones also enables
ACCESS_ERROR.

Access errors
^^^^^^^^^^^^^

On the ECO 2 levels a NONSEQ or SEQ transfer that gets ERROR sets ``IRQ_STATUS[3]`` at the ``clk_fabric`` edge that
ends its address phase. That is the edge at which ``ahb_hresp`` rises and ``ahb_hreadyout`` falls for the first cycle
of the response. Bad sizes, unaligned addresses and unmapped words set it alike, for reads and for writes. Nothing
else sets it. IDLE and BUSY transfers, cycles with ``ahb_hsel`` or ``ahb_hready`` low, cycles with ``rst_fabric_n``
low, and the legal word transfers to ``REVISION`` leave it alone. The refused transfer still changes no other
register. For example, a word read of 0x01C, the first unmapped word after ``REVISION``, gets ERROR and sets the bit,
while a word read of 0x018 gets OKAY and does not.

The bit is cleared by a write of 1 to bit 3 of ``IRQ_STATUS``, at the edge that ends the write's data phase. A write
of 0 to bit 3 leaves it, whatever the other bits of the write are. ``irq`` is registered from the next state of
``IRQ_STATUS`` and ``IRQ_ENABLE``, as for bits 0 to 2. With ``IRQ_ENABLE[3]`` set it therefore rises at the same edge
as ``ahb_hresp``, and falls at the edge that ends the data phase of the clearing write unless another enabled bit is
set. A fabric reset clears both ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``.

Commit and configuration transfer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Writing 1 to ``CTRL.COMMIT`` copies the shadows into the snapshot and sends it to the core; ``STATUS.commit_busy`` is
set until the core has loaded it. The core loads a snapshot only between msgAs, so a commit made during a msgA
completes after that msgA is done. Completion sets ``IRQ_STATUS.commit_done``.

* A shadow write while a commit is in flight changes only the shadow. The snapshot in flight is unchanged.
* ``COMMIT`` while a commit is in flight is remembered (at most one); when the first completes, the shadows are copied
  again and sent.
* While the core shows *configuration needed* and no transfer is in flight, the registers resend the last snapshot.
  A resend shows neither commit busy nor commit done. If nothing has been committed since the fabric reset,
  ``IRQ_STATUS[2]`` is set instead. It is set at every edge while this holds, so a write of 1 clears it only after a
  commit.

Resets
^^^^^^

========================  ====================================================================================
event                     outcome
========================  ====================================================================================
core reset alone          Core units and the core's configuration cleared, and ``sample_ready``, ``sym_valid``
                          and ``rpt_valid`` low, at the edges given below. Registers unchanged. The registers
                          resend the last snapshot, and the first beat taken afterwards starts a new msgA. A msgA
                          not yet done is lost, with its beats, and so is every report and symbol not yet
                          taken.
fabric reset alone        Registers, snapshot and handshake state cleared. The core finishes the msgA in flight,
                          then drops its configuration and waits for a commit (``sample_ready`` low).
                          ``MSGA_COUNT`` restarts at 0. It counts the msgA in flight, also when that msgA is done
                          while ``rst_fabric_n`` is still low, and every later msgA. For a msgA that sends no
                          symbols, the block leaves out the one whose association report raises ``rpt_valid`` at
                          the first or second ``clk_core`` edge after ``rst_fabric_n`` falls, with the report port
                          empty. It counts the one whose report comes from the third edge on.
msgA done while           Counted once the reset ends. Then ``MSGA_COUNT`` reads 1 (by the 13th ``clk_fabric``
``rst_fabric_n`` is low   edge after the rise), ``STATUS`` reads 2 (configuration needed, nothing committed),
                          ``IRQ_STATUS`` reads 6 (msgA done, configuration needed with nothing committed) and
                          ``irq`` is low, because the reset has cleared ``IRQ_ENABLE``. Setting
                          ``IRQ_ENABLE[1]`` raises ``irq`` at once.
both resets together      As at power-up: ``MSGA_COUNT`` reads 0 and nothing is committed. The resets count as
                          together when ``rst_core_n`` is low at any time from the fall of ``rst_fabric_n`` until
                          it rises. A core reset that starts three or more core cycles after the rise is a core
                          reset alone, and one that starts in between can count either way, as can one that ends
                          less than two core cycles before ``rst_fabric_n`` falls. A msgA done between the rise and
                          such a core reset may be left out of ``MSGA_COUNT``, and no reset ever sets
                          ``IRQ_STATUS[1]``.
first AHB cycle after     A transfer whose address phase is in the first cycle after ``rst_fabric_n`` rises is
``rst_fabric_n`` rises    taken normally.
first core cycle after    ``sample_ready`` is low until the resent configuration has arrived, so no beat is taken in
``rst_core_n`` rises      the first cycle.
========================  ====================================================================================

In a core reset, ``sample_ready``, ``sym_valid`` and ``rpt_valid`` are registered low at the first ``clk_core``
edge after ``rst_core_n`` falls, also at power-up whatever state the flops come up in, so a peer sees them low at
every later edge while the reset lasts, whatever its port budget. Every other core register enters reset two edges later, at one and the same edge, so the logic
behind each port is never in reset at an edge where the port can still transfer. A transfer at the edge where the
outputs fall is made as usual: a symbol or report taken there has been sent, and a beat taken there belongs to the
msgA in progress. At the edge where the logic enters reset, every msgA that is not done is lost with its beats, the
skid beat included, and so is every report and symbol still in the block. A msgA that is done before that edge is
counted in ``MSGA_COUNT`` even if its reports are lost. For example, with a fall 300 ps before edge 1 in
simulation, a beat offered at edge 1 is taken and lost at edge 3, and the sender starts its msgA again from the
first beat after the reset. The outputs and the logic leave reset together, and run normally from the fifth
``clk_core`` edge after ``rst_core_n`` rises. ``sample_ready`` then stays low until the resent configuration has
arrived.

In silicon the block's own synchronizer can see a fall or a rise that comes close to an edge only at the next
edge. The outputs then fall at the first or second edge after the fall, and the logic enters reset at the third or
fourth, always at least one edge after the outputs have fallen. The logic runs normally again from the fifth or
sixth edge after the rise.

ECO 4 does not change what a core reset loses, since the msgA in progress was lost before as well. It changes the
edge at which the logic behind the ports enters reset. On the levels before ECO 4 every core register, the three
output registers included, saw the reset at the same edge, so a peer counted a transfer at the edge where the
logic behind the port was already in reset, and no register took the beat. On ECO 4 every transfer that a peer
counts is one that the block makes.

A msgA is counted in ``MSGA_COUNT``, and sets ``IRQ_STATUS[1]``, by the third rising edge of ``clk_fabric`` after the
later of two ``clk_core`` edges: the edge at which its last output (symbol or report) is taken, and the 20th edge after
``rst_fabric_n`` rises. A read whose address phase ends at that edge or later returns the new count. At the specified
clocks this is at most three ``clk_fabric`` cycles after the last output and at most 13 after the rise. The count can
also come before the last output is taken, since a msgA is done once its reports are queued and its grid has been
read.

The figures follow from the crossings. The msgA done event leaves the core as a toggle, which the fabric takes through
two flops and counts at the next edge. After a fabric reset, the core sees the rise through two flops, holds the reset
for two more cycles and then holds msgA done events back for 16 cycles, so a held event toggles at the 20th
``clk_core`` edge after the rise. The hold keeps the event clear of the fabric's first seven cycles after the reset, in
which toggle changes are ignored because a core reset at the end of the fabric reset can clear the toggle. Each
synchronizer is counted at two edges, as in simulation. In silicon either crossing can take one edge more.

Where requests meet
-------------------

====================================================  ===========================================================
case                                                  outcome
====================================================  ===========================================================
ingress write and correlator read on bank 5           the write wins; the read is retried the next cycle; results
                                                      are unchanged
shadow write while a commit is in flight              only the shadow changes
``COMMIT`` while a commit is in flight                sent after the current one
report FIFO full                                      detector and association wait; no report lost
``sym_ready`` low                                     symbol held; reads stop on credits; none lost or repeated
``rpt_ready`` low                                     report held; none lost or repeated
sample beat in the first cycle after a core reset     not taken (``sample_ready`` low)
sample beat, symbol or report at the edge where       transferred: a symbol or report has been sent, and a beat
``sample_ready``, ``sym_valid`` and ``rpt_valid``     is lost with its msgA when the logic enters reset two
fall in a core reset                                  edges later (Resets)
sample beat while ``sample_ready`` falls              taken, first beat of the next msgA
AHB transfer in the first cycle after fabric reset    taken
AHB transfer while ``rst_fabric_n`` is low            not taken: ``ahb_hreadyout`` stays high with OKAY, and
                                                      ``IRQ_STATUS[3]`` is not set
AHB read whose address phase ends at the edge that    returns the written value, as an in-order AHB-Lite master
ends a write's data phase to the same register        expects
``IRQ_STATUS`` bit set and cleared at one edge        the bit stays set, for bits 0 to 3 alike. The clear is the
                                                      end of a write's data phase with 1 in the bit. For ``[3]``
                                                      the set is a refused transfer whose address phase lies
                                                      beside that data phase.
====================================================  ===========================================================
