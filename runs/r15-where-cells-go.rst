r15: where release 1.0's repair cells and power go
==================================================

Release 1.0 has 88,839 placed standard cells, 15,680 more than synthesis gave, and they take 11.966 mW of the
54.512 mW that sign-off reports. Of these cells, 8,493 are hold buffers, 6,400 inverters beside flops and 4,704
buffers of design repair, 19,597 cells (22%) between them. This record counts them by cause on the routed database
of release 1.0, together with the standard-cell power by group, before any change was made for release 1.1. The
counts decide where the recovery of area and power in 1.1 starts.

What was run
------------

The counts were taken on a rebuild of release 1.0 (the design files of commit 1120f5e), whose layout is byte for
byte r12's, and on a run of sign-off's parasitics, power and slack checks on that build (SIGNOFF PARTIAL, every item
passed, in 512, 514 and 1,011 s). That run's slack figures equal r12's in every mode and corner. Three of the
project's scripts then read the routed DEF:

- ``scripts/cell_classes.tcl`` counts the placed cells by class and unit, as in r12 (88,839 cells in 16 classes,
  every count equal to r12's), and writes the class of each cell to a table.
- ``scripts/repair_causes.tcl`` loads the DEF, the fast-corner Liberty views, sign-off's FF parasitics and the
  functional constraints as sign-off reads them in an OpenROAD session of its own. It follows every hold buffer,
  inverter beside a flop and design-repair buffer to the pins it serves and back to what drives it, and times the
  hold paths into those pins.
- ``scripts/power_groups.py`` joins sign-off's power of each instance (``power/instances.tsv``, the workload test
  at TT) with the class table and adds it up by group.

After ``make signoff``, ``make cell-causes`` runs all three on the build and sign-off's output. For r15 they were
run by hand. ``B`` is the
build folder of the rebuild and ``B/signoff_ps`` the output folder of the sign-off run.

.. code-block:: none

    signoff run signoff/sedge_rad.toml --only parasitics,power,slack --out B/signoff_ps

    # cell count by class, and the class of each cell
    CHECK_DEF=B/sedge_rad/6_final.def \
      CHECK_LOGS="B/sedge_rad/logs/2_1_floorplan.log ... B/sedge_rad/logs/6_final.log" \
      CHECK_REPORT=B/causes/cell_classes.txt CHECK_INSTANCES=B/causes/instances.tsv \
      openroad -exit -no_splash scripts/cell_classes.tcl

    # repair cells by cause, timed at the fast corner
    CAUSES_DEF=B/sedge_rad/6_final.def CAUSES_SPEF=B/signoff_ps/parasitics/FF.spef \
      CAUSES_CLASSES=B/causes/instances.tsv CAUSES_REPORT=B/causes/repair_causes.txt CAUSES_THREADS=3 \
      openroad -exit -no_splash scripts/repair_causes.tcl > B/causes/repair_causes.log

    # standard-cell power by group
    python3 scripts/power_groups.py --power B/signoff_ps/power/instances.tsv \
      --classes B/causes/instances.tsv --report B/causes/power_groups.txt

``CHECK_LOGS`` names the logs of the ten stages from floorplan to final, as the Makefile does. The repair script
ended with ``repair_causes: PASS`` (8,493 hold buffers, 6,400 inverters, 4,704 design-repair buffers), and the other
two wrote their reports, which they do only when they pass.

Hold buffers
------------

Each chain of hold buffers is followed forward, through other buffers and through the inverters beside flops, to
the pins it serves. A chain fed by an input port is counted with the input ports, and any other by the pins at its
end, so a hold buffer in front of an inverter that drives a memory pin counts with the memory pins. Skew is the
capture clock's arrival less the launch clock's on the worst hold path into those pins at FF (for an input port,
less the arrival at the register that the port budgets count from). Each buffer goes in the bin of the largest skew
among its pins.

r15, ``scripts/repair_causes.tcl`` with sign-off's FF parasitics, hold buffers by skew in ps:

=====================  =======  ======  =====  =====  =====  =====  =====  =====
endpoint class         buffers  pins    < 0    0-10   10-20  20-30  30-40  40 up
=====================  =======  ======  =====  =====  =====  =====  =====  =====
memory inputs          5,058    1,120   0      0      0      0      42     5,016
scan inputs (SI)       2,744    2,202   0      12     147    1,547  788    250
input ports            424      159     0      0      32     372    20     0
register D pins        248      255     0      2      13     130    77     26
output ports           19       19      16     3      0      0      0      0
all                    8,493            16     17     192    2,049  927    5,292
=====================  =======  ======  =====  =====  =====  =====  =====  =====

Memory inputs take 5,058 of the 8,493 hold buffers, about 4.5 for each of the 1,120 pins they serve, and 5,016 of
them cover a skew of 40 ps or more. In release 1.0 each memory clock pin hangs on the nearest leaf of the register
tree, behind a buffer of its own, so it is clocked after the registers. r13's clock figures put the memory clock
pins at 192.5 ps mean at FF and the core registers at 165.5 ps, about 27 ps apart, and a skew of 40 ps or more
means that the registers writing the memories sit on early leaves as well. On top of the skew, every memory input
has a hold time of 50 ps in the memories' Liberty views. The worst hold endpoint in the clock stage's log before
its repair is a memory input as well (``u_prof.u_pair1_even.u_macro/waddr_in[5]``, -52.7 ps).

The scan inputs take 2,744 buffers on 2,202 SI pins, 2,585 of them at a skew of 20 ps or more. A chain joins a
flop's QN to the next flop's SI with no logic between, so wherever the next flop hangs on a later leaf of the tree,
the whole skew has to be made up with buffers.

The input ports take 424 buffers on 159 pins, 372 of them at 20 to 30 ps. The port budgets count from the register
nearest the mean clock arrival, and the sample registers are clocked about 22 ps after it at FF, as r12's worst hold
paths show. Register D pins take only 248 buffers and the output ports 19.

The cell count by class sorts the same buffers by what ends their chain, without passing the inverters and without
regard to ports: 2,650 at a scan input, 4,809 at a D pin or the inverter before it, 1,015 at a memory input and 19 at
logic or a port. A chain that ends at an inverter in front of memory write data is a D pin there and a memory input
here.

By stage
~~~~~~~~

The stage logs of the rebuild give the hold repair of each stage (the messages RSZ-0046 and RSZ-0032, and the
worst hold slack of the repair's own table, at the flow's parasitics of that stage):

==============  =============  ============  ========================
stage           endpoints      hold buffers  worst hold slack, ps
==============  =============  ============  ========================
placement       26             28            -9.1 before and after
clock tree      16 and 1,941   28 and 5,360  -52.7 to +10.0
global route    13 and 74      10 and 1,436  -1.7 to +10.4
routed          10             1,631         +6.7 to +12.8
all                            8,493
==============  =============  ============  ========================

The two passes of the clock tree and global route stages are the hold pass inside setup repair and the stage's own
hold repair. The logs add up to the 8,493 hold buffers of the layout, so no later step took one out. The clock
stage left every endpoint at or above the flow's hold margin of 10 ps (+10.0 ps worst). The global route and routed
stages then added 1,446 and 1,631 more, because each stage's parasitics (global route estimates, then extraction)
moved endpoints near the margin below it again. 3,077 hold buffers, more than a third, come from that repeated
padding.

Inverters beside flops
----------------------

An inverter beside a flop is one of synthesis's inverters at a flop's QN, D or SI, or at a scan output (through
buffers). r15 sorts them by what drives the inverter and what its output reaches through buffers:

==========  =========================  ======
driven by   output reaches             cells
==========  =========================  ======
QN          logic                      2,530
QN          a D pin                    1,044
QN          a memory input             945
logic       a D pin                    832
QN          a D pin and logic          530
QN          an SI pin and logic        256
QN          an output port             140
QN          an SI pin                  50
            14 other positions         73
all                                    6,400
==========  =========================  ======

ASAP7's scan flops have a QN output only, and all 14,702 scan flops of the design are SDFH cells. Synthesis keeps
every register's polarity, so that the equivalence checks can match the registers one to one by name. A register
read through its QN then needs an inverter wherever its true value is used: by logic (2,530), by the next register
that copies it (1,044) and by a memory that takes it as write data (945). The 832 inverters driven by logic are
counted beside flops only because their output reaches a D pin. The 50 that reach an SI pin alone are what is left
where repair moved a flop's other loads off the inverter behind it.

Design-repair buffers
---------------------

Design repair's 4,704 cells are the 4,632 of the class "design repair, fanout buffers" (2,357 buffers and 2,275
inverters) and the 72 slew buffers. The fanout class holds the repair cells numbered below the first port buffer,
which the placement stage puts in right after the timing-driven global placement, so these cells come from the
repair passes inside that placement. The placement log records those passes (message GPL-0107) as +441.9 um2
(+3.62%) and +25.4 um2 (+0.20%) of cell area, +3.83% in all. The design repair that runs after placement then
reported 33 slew violations and no other kind, and put in 145 buffers on 139 nets.

r15 follows each buffer tree of design repair back to the net that it buffers and out to that net's sinks, and
infers the limit from the net as a single wire. A net with more sinks than the constraints' fanout limit of 32
counts as fanout, and any other as slew or capacitance, which the script cannot tell apart.

===========================  ========  =====
limit, net as a single wire  buffers   nets
===========================  ========  =====
fanout (over 32 sinks)       1,843     590
slew or capacitance          2,861     2,230
all                          4,704     2,820
===========================  ========  =====

By the sinks of their net, 2,861 buffers sit on nets of up to 32 sinks, 919 on 33 to 64, 265 on 65 to 128, 212 on
129 to 512 and 447 on more than 512. The script's grouping stops at a cell of setup repair, so one driver's buffer
tree can show as several nets, whose sinks then overlap. The nets with the most buffers:

=======  ============  ======  =======  ===============================================
buffers  net           sinks   HPWL um  what drives it
=======  ============  ======  =======  ===============================================
228      ``net8894``   15,526  416.6    ``scan_en``, through its port buffer
50       ``net9914``   1,182   146.6    ``scan_en``, behind setup repair
42       ``net11850``  1,166   199.4    ``scan_en``, behind setup repair
38       ``net11853``  1,237   138.0    ``scan_en``, behind setup repair
24       ``net11864``  1,608   125.1    ``scan_en``, behind setup repair
22       ``net11862``  671     82.1     ``scan_en``, behind setup repair
21       ``net11842``  294     151.0    ``scan_en``, behind setup repair
21       ``net11841``  546     215.7    ``scan_en``, behind setup repair
20       ``_018939_``  130     105.5    ``u_comb.second_beat``, through its QN inverter
16       ``net11880``  511     64.4     ``scan_en``, behind setup repair
15       ``net11879``  480     79.1     ``scan_en``, behind setup repair
13       ``net11851``  3,878   320.6    ``scan_en``, behind setup repair
11       ``net11854``  288     89.8     ``scan_en``, behind setup repair
11       ``net9902``   384     59.5     ``scan_en``, behind setup repair
10       ``net11839``  255     109.4    ``scan_en``, behind setup repair
=======  ============  ======  =======  ===============================================

The sources were traced back driver by driver in the same DEF with the class table. ``net8894`` is the output of
``input8894``, the buffer of the ``scan_en`` port. Its 15,526 sinks are the SE pins of the 14,702 scan flops and of
the 824 clock gates (820 from synthesis, 4 of the units), and 14 of the 15 nets above are branches of that tree.
Over the whole tree 628 cells of design repair (623 counted under fanout on 35 nets, 5 under slew) and 84 of setup
repair stand between the port buffer and those pins. In the workload ``scan_en`` does not switch, so the 621
fanout cells on it take 0.018 mW of the class's 0.747 mW, all of it leakage. The other large net, ``_018939_``, is
the combiner register ``u_comb.second_beat`` behind the inverter at its QN.

Power by group
--------------

r15, ``scripts/power_groups.py`` on sign-off's power of each instance (the workload test at TT, in mW):

======================  ======  ========  =========  =======  ======  =====
group                   cells   internal  switching  leakage  total   share
======================  ======  ========  =========  =======  ======  =====
clock network           2,183   1.625     1.712      0.071    3.408   28.5%
registers               14,704  3.426     0.484      0.009    3.920   32.8%
inverters beside flops  6,400   0.043     0.289      0.003    0.335   2.8%
logic                   50,972  1.335     1.493      0.065    2.894   24.2%
repair buffers          14,580  0.409     0.963      0.038    1.410   11.8%
standard cells          88,839  6.838     4.942      0.186    11.966
memories                10      32.032    0.025      1.289    33.346
======================  ======  ========  =========  =======  ======  =====

The groups agree with sign-off's own split: its clock power is 3.408 mW, its sequential power 3.920 mW and its
combinational power 4.638 mW, the sum of the last three groups. The memories' 33.346 mW is what their typical
Liberty views give. Sign-off adds the specification's figures of 1.2 mW for each grid memory and 0.5 mW for each
profile memory (9.2 mW in all), which makes its 42.546 mW of memory power and the total of 54.512 mW.

By class, in mW:

==================================  ======  =====  ======================
class                               cells   mW     group
==================================  ======  =====  ======================
clock tree buffers                  559     2.644  clock network
clock gate output buffers           786     0.220  clock network
memory clock buffers                14      0.174  clock network
unit clock gates                    4       0.006  clock network
clock gates from synthesis          820     0.365  clock network
flops                               14,704  3.920  registers
inverters beside flops              6,400   0.335  inverters beside flops
logic                               49,671  2.802  logic
buffers from synthesis              121     0.027  logic
tie cells                           411     0.000  logic
setup repair, logic rebuilt         769     0.064  logic
port buffers                        387     0.013  repair buffers
design repair, fanout buffers       4,632   0.747  repair buffers
design repair, slew buffers         72      0.011  repair buffers
setup repair, buffers               996     0.167  repair buffers
hold repair, buffers                8,493   0.471  repair buffers
==================================  ======  =====  ======================

The hold buffers are 9.6% of the placed cells and take 3.9% of the standard-cell power. The fanout buffers of
design repair take more than the hold buffers with half as many cells. The clock tree buffers alone take 22%.

What the counts decide
----------------------

- Clock the memories ahead of the registers, on branches of their own from the root of their clock tree, so that
  the skew into the memory inputs works for hold and not against it. This concerns 5,058 hold buffers. r12 leaves
  room on the other side: +478.8 ps of setup into a memory at SS and +183.7 ps of hold out of one at FF (estimates,
  since the memories' timing views are typical only).
- Reorder the scan chains along the clock tree, so that a hop does not end at a flop clocked much later than the one
  it leaves. This concerns 2,744 hold buffers.
- Stop the repeated hold padding, so that a stage after the clock tree does not add hundreds of buffers to move
  endpoints from just under the margin to just over it (3,077 buffers).
- Take back the buffers of the placer's own repair passes, so that design repair follows the constraints' limits
  (fanout 32, transition 250 ps) and puts in only what they call for (4,632 cells, 0.747 mW, 628 of the design
  repair's cells on ``scan_en`` alone).
- Leave the inverters beside flops. They are a structure of the library (scan flops with QN only) and of the rule
  that registers keep their polarity, and they take 0.335 mW.

Figures not checked
-------------------

- The memories' power is their typical Liberty figures plus the specification's, so the memory power and the total
  are estimates. Standard-cell power rests on activity from a simulation without cell delays, so glitch power is
  left out, as sign-off notes.
- The limit of each design-repair tree is inferred from the net as a single wire, not read from the repair's own log
  for each net. The kit's Liberty views give every cell's output a capacitance limit (23 to 1,475 fF in the
  buffer and inverter view at FF), so slew and capacitance are not told apart. Whether the nets of the fanout class
  would break a limit without the placer's buffers is not known from these counts.
- The trace of the ``scan_en`` tree and its power were made with a few lines of Python on the DEF, the class table
  and sign-off's power table, not kept.
- In four of the script's batches of 500 pins the timer reported fewer hold paths than pins (1, 2, 15 and 18 short,
  36 pins in all). The log names the first pins of each batch, not the ones without a path. Every hold buffer still
  had a timed pin, so none is counted as untimed, but the skew of those 36 pins is not in the table.
- Skew was taken at FF only. The flow repairs hold at both corners.
- The stage logs count 74 and 10 endpoints with hold violations in the global route and routed stages (under the
  margin, since the worst slack was positive), against 1,436 and 1,631 buffers put in. Which endpoints each
  stage's buffers went to was not traced.
- No layout was built and nothing was changed for this record.
