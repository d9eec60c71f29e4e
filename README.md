# Sedge-RAD

Sedge-RAD is the two-step random-access detector of a 5G base-station baseband, one instance per 100 MHz sector. It
takes a msgA as frequency-domain samples from the front-end FFT (four antennas, 16-bit I and Q), detects the PRACH
preambles of four Zadoff-Chu roots, associates the strongest with its PUSCH occasion and DMRS port, estimates the
channel from the DMRS and equalizes the payload with a single-layer MMSE combiner. It is one flat ASAP7 block,
`sedge_rad`, closed at 1.0 GHz at the slow corner, with six 256x128 SRAMs and four 128x64 register files.

![Routed layout of sedge_rad: standard cells in grey, the six grid SRAMs and four profile register files in green, pins in red](runs/layout.png)

The picture is the routed layout of release 1.1 (r17) from `make picture`: standard cells in grey, M6 and M7 wiring
dimmed, the memories in green and the pin groups in red, with fill and the M8 and M9 mesh left out.

**Status: release 1.1, signed off.** Release 1.1 is commit 52120b3. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of it gave SIGNOFF PASS with every own check passing, and `signoff run signoff/sedge_rad.toml
--release` on the same build gave SIGNOFF PASS against the release bars (both in r17). Release 1.1 recovers area
and power from release 1.0 (commit 1120f5e, r12 and r14) with the same RTL, outline, pins, supply straps, port
budgets and clock periods. The commits after 52120b3 change documents, run records, `runs/signoff.csv` and the
project's own report scripts only. The RTL is frozen at commit 1488cb4.

## Targets and results

Sign-off figures are from r17 for release 1.1 and r12 for release 1.0; `runs/README.rst` has every run and its
record.

| target (specification or release 1.1) | release 1.1 | release 1.0 | run |
|---|---|---|---|
| core 1.0 GHz at SS, 0.63 V, 100 C; fabric 500 MHz; shift 100 MHz | func setup +22.4 ps (SS), +187.5 (TT), +217.5 (FF); func hold +27.8 (SS), +18.0 (TT), +10.6 ps (FF); shift setup +782.6 ps (SS), shift hold as func | setup +24.2, +169.5, +208.0; hold +31.2, +17.5, +9.4; shift +773.7 | r17, r12 |
| no margin below release 1.0's: setup at least +24.2 ps (func, SS), hold at least +9.4 ps (FF) | hold met (+10.6 ps); **setup missed by 1.8 ps** (+22.4 ps), see Open | | r17 |
| at most 80,000 placed cells (1.1) | **80,956, missed**, see Open | 88,839 | r17 |
| at most 11.4 mW in the standard cells at the workload (1.1) | **11.64 mW, missed** (3.37 mW of it in the clock network), see Open | 11.97 mW (3.41 mW) | r17, r15 |
| uncertainty 30 / 60 ps setup, 8 ps hold; 5% OCV, 10% on memories | in the SDC; sign-off `sdc` passes | same | r17 |
| port budgets 650 / 450 / 900 ps | counted from the mean clock arrival; `sdc`, `constrained`, `clocks` pass; port skew 46.8 ps (limit 50) | port skew 19 ps | r17 |
| clocks | skew at the registers 70.9 ps at SS, **missed** against the tree target of 40 ps, see Open (sign-off's figure 71 ps); clock slew 30 ps; insertion delay 255.1 ps mean at SS to the core registers, 113.2 ps to the fabric registers | skew 41 ps, slew 29 ps; 252.6 and 110.9 ps | r17 |
| modes: functional and scan shift; full scan, chains of at most 400 flops | 40 chains, 376 flops at most, reordered along the clock tree; a shift through every chain of the routed netlist passes | same chains, location order | r17 |
| clock gating throughout | 4 unit gates and 820 gates from synthesis, each asserted closed within its idle window in every run of the checked bench | same | r17 |
| outline 1.6:1, long side east-west, 53% starting utilization | die 263.52 x 166.32 um = 43,829 um2 (the locked goal), 53.3% after placement, 54.1% routed; pins and straps of 1.0 (abstract compared pin by pin) | 55.5% routed | r17 |
| signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9; `routing` passes | same | r17 |
| SLVT at most 35% of cells | 14.8% routed | 12.0% | r17 |
| static IR drop at most 3% per rail | 1.51% (10.6 mV) | 1.42% | r17 |
| combiner latency at most 16 cycles, equal for every RE | 15 cycles for every RE, on the RTL and the routed netlist | same | r17 |
| combiner registers at most 32 sinks after placement | 16 at most, routed | 25 | r17 |
| payload at most 2,800 cycles; four-root occasion at most 10,500 | 2,510; 9,934 | same | r17 |
| DRC: no class of error beyond a stock block's; LVS | none; router violations 0; LVS passes | same | r17 |
| coverage and mutants | lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20 | same | r17 |
| power at the workload | 54.2 mW at sign-off, 42.5 mW of it in the memories; 20.8 mW with the memories at the specification's 9.2 mW | 54.5 mW; 21.2 mW | r17 |

Figures that involve the memories rest on their typical-only Liberty views and are estimates. Sign-off counts each
memory at its Liberty power plus the specification's 1.2 or 0.5 mW, so the IR drop is computed at 42.5 mW in the
memories against the 9.2 mW that the specification states. The DRC deck samples 92 of the die's 459 windows in each
run. Bench figures come from the sign-off bench check's workload run on the RTL.

## Closed and open

Closed in release 1.1:

* Where release 1.0's cells and power went, counted before any change (r15): 5,058 of its 8,493 hold buffers sat on
  memory inputs clocked after the registers that write them, 2,744 on scan hops into later clock leaves, and 4,632
  buffers were the timing-driven placer's own repair. `make cell-causes` gives these counts and the standard-cell
  power by group for any routed build.
* Hold buffers from 8,493 to 1,152: the memory clocks hang on branches of their own from the root of their tree, 60
  ps ahead of the registers' mean at SS; the scan chains are reordered along the clock tree; hold repair pads only the ends that miss its
  margin. The placer keeps no buffers of its own repair, so design repair follows the constraints' limits. The flow
  reads its constraints with each stage's parasitics, so its port budgets count from sign-off's register (r16).
* The record of r12 rests on the project's own path script, and the records and the specification speak
  impersonally.
* `make ci` runs its parts side by side (three jobs) and checks what it checked before: `.ci/run` on a clean clone of
  commit d97e308 with an empty HOME ended in 587 s, against 1,032 s for release 1.0's sequential run. Its first three
  minutes ran beside the end of r17's release run, whose last check (rtl) used about one core.
* The hand-off views, their read-back (12 parts), the abstract compared with release 1.0's pin by pin, the clock
  figures and the integration notes are renewed for release 1.1.

Open, with figure and cause:

* Placed cells: 80,956 against 80,000. The rest of the way is held by 6,654 inverters beside the QN-only scan flops
  (ASAP7's only scan flop has QN alone, and synthesis keeps each register's polarity so that sign-off's register check
  and the equivalence checker pair registers by name): 1,642 sit between two registers that the RTL copies one into
  the other, 991 before memory write data and 2,847 before logic that reads the register's true value (r17). Synthesis with registers free to
  go or to hold their complement gave 923 fewer cells but dropped or joined 256 registers (r16).
* Standard-cell power: 11.64 mW against 11.4 mW. Hold and repair buffers fell from 1.41 to 0.90 mW, but the
  inverters and logic that now drive the wires the hold buffers drove rose from 3.23 to 3.46 mW, and the registers'
  clock pins and the clock network (7.29 mW, 63%) follow from the RTL's 14,704 registers and 824 clock gates (r17).
* Setup at the slow corner: +22.4 ps against release 1.0's +24.2 ps, on
  `u_dmrs.lanes[1].u_derotate.conj_s1` into `sum_re[32]`. The flow repairs setup to 17 ps on its own extraction,
  which read +18.3 ps on this path's build against sign-off's +22.4 ps. Hold at the slow corner is +27.8 ps against
  1.0's +31.2 ps, where 1.0 carried 7,300 more hold buffers.
* Clock skew at the registers: 70.9 ps at SS against the specification's tree target of 40 ps (40.5 ps in 1.0). The
  eight profile memory clock pins load the correlator's clock gate net, so the registers behind it come about 30 ps
  after the others. One driver for those pins (trial t17 of r16, made after r17 started and not in this release)
  brought the skew to 50.3 ps in the flow's own extraction.
* The butterfly's positive clamp survives as a mutant; it cannot be reached, by the bound in `tb/README.rst`.
* Equivalence in CI takes the reference's x as don't care. Every x is accounted for, and each is held by a bench
  assertion, but the strict runs tried did not finish in 25 to 28 minutes (`tools/README.rst`).
* The bound checkers do not run on the netlists, which are flat, nor at a release, where sign-off counts only the
  bench proper.
* The memories' timing and power are typical-only estimates, the DRC deck samples 92 of 459 windows, and the flow's
  extraction reads more wire capacitance than sign-off's.

## RTL freeze

The RTL is frozen at commit 1488cb4. It was first frozen at 99787a2; the one change since fixes `MSGA_COUNT` when a
core reset meets the end of a fabric reset, for a failing bench run (design review, change C4). No RTL changed after
1488cb4. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of the lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, early sign-off and the own checks |
| `make` | synthesis and the layout flow through routing, fill and the merged GDS, with the picture |
| `make signoff` | the whole flow from a clean checkout, the own checks of the routed block, the cell count by class and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make views` | the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of each mode and corner, and the scan chains |
| `make views-check` | reads each view back: the abstract's pins, the chains on the netlist, each mode's SDC, each Liberty view against flat timing |
| `make clock-figures` | clock insertion delay and skew of the routed block at both corners, on sign-off's parasitics (after `make signoff`) |
| `make cell-classes` | the routed block's placed cells by class and unit |
| `make cell-causes` | hold buffers by endpoint and skew, inverters beside flops by position, design-repair buffers by limit, and standard-cell power by group (after `make signoff`) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from committed files. To
rebuild and sign off, run `make signoff` in a clean checkout.

Tools the project needs: the sign-off command `signoff` (only its SIGNOFF PASS is sign-off), Verilator, Yosys,
OpenROAD, OpenSTA, KLayout, Python 3 with NumPy and pytest, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions and which tool runs each step. The
ASAP7 platform is taken from the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the macro models for simulation |
| `model/` | bit-exact reference model, stimulus and the case generator |
| `tb/` | top-level testbench and the checkers bound into the design |
| `tests/` | cases written by the model, model self-checks, bad inputs for the own checks |
| `constraints/` | SDC by mode |
| `flow/` | the Tcl flow library and the block's floorplan, power, clock and routing settings |
| `scripts/` | own checks of the targets that sign-off does not measure, the views read-back and the reports by class |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
