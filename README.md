# Sedge-RAD

Sedge-RAD is the two-step random-access detector of a 5G base-station baseband, one instance per 100 MHz sector. It
takes a msgA as frequency-domain samples from the front-end FFT (four antennas, 16-bit I and Q), detects the PRACH
preambles of four Zadoff-Chu roots, associates the strongest with its PUSCH occasion and DMRS port, estimates the
channel from the DMRS and equalizes the payload with a single-layer MMSE combiner. It is one flat ASAP7 block,
`sedge_rad`, closed at 1.0 GHz at the slow corner, with six 256x128 SRAMs and four 128x64 register files.

![layout](runs/layout.png)

**Status: SIGNOFF PASS, with one requirement missed.** The RTL is frozen at commit 1488cb4. The flow takes it from
RTL to a routed, filled GDS in about six minutes. `make signoff` on a clean checkout (`runs/r10-whole-signoff.rst`,
`runs/r11-signoff-pass.rst`) gave SIGNOFF PASS, and every own check passed in the same run. The plan's about 50,000
placed cells is not met: the design has 88,839, which the specification's limit of 100,000 cells lets through. That
miss stands in `signoff/pending`.

## Targets and results

Figures from the whole sign-off run r10 (equal in r11) unless a run is named; `runs/README.rst` has every run.

| target (specification) | measured | run |
|---|---|---|
| core 1.0 GHz at SS, 0.63 V, 100 C; fabric 500 MHz; shift 100 MHz | setup +24.2 ps (func, SS), hold +9.4 ps (func, FF); shift setup +774 ps; clock slew 29 ps, skew 41 ps | r10 |
| uncertainty 30 / 60 ps setup, 8 ps hold; 5% OCV, 10% on memories | in the SDC; sign-off `sdc` passes | r10 |
| port budgets 650 / 450 / 900 ps | from the mean clock arrival; `sdc`, `constrained`, `clocks` port skew (19 ps) pass | r10 |
| full scan, chains of at most 400 flops | 40 chains, 376 flops at most (38 on core_clk, 2 on fabric_clk); a shift through every chain of the routed netlist passes | r10 |
| clock gating throughout | 4 unit gates and 819 gates from synthesis | r01 |
| outline 1.6:1, long side east-west, 53% starting utilization | die 263.52 x 166.32 um (1.584:1), 53.5% after placement, 55.5% routed | r10 |
| signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9; sign-off `routing` passes with top layer M7 | r10 |
| SLVT at most 35% of cells | 12.0% routed | r10 |
| static IR drop at most 3% per rail | 1.42% (9.9 mV) | r10 |
| combiner latency at most 16 cycles, equal for every RE | 15 cycles for every RE: asserted in every bench run on the RTL, and checked for 1,248 symbols in a simulation of the routed netlist | r10 |
| combiner registers at most 32 sinks after placement | 25 at most, routed | r10 |
| payload at most 2,800 cycles | 2,510 | r10 |
| four-root occasion at most 10,500 cycles | 9,934 | r10 |
| about 50,000 placed cells | 73,159 synthesized, 88,839 placed: open | r10 |
| DRC: no class of error beyond a stock block's | none; router violations 0; LVS passes | r10 |
| coverage 90% of lines and branches; mutants | 100% and 98.9%; 27 of 30 and 19 of 20 caught | r10 |

Bench figures come from the sign-off bench check's workload run on the RTL. Figures that involve the memories rest on
their typical-only Liberty views and are estimates, and sign-off counts each memory at its Liberty power plus the
specification's 1.2 or 0.5 mW, so the IR drop is computed at 42.5 mW in the memories against the 9.2 mW that the
specification states. The DRC deck samples 92 of the die's 459 windows in each run.

## RTL freeze

The RTL is frozen at commit 1488cb4. It was first frozen at 99787a2; the one change since fixes `MSGA_COUNT` when a
core reset meets the end of a fabric reset, for a failing bench run (design review, change C4). Later RTL changes need
a reason from a report, a review or a failing test.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of the lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, early sign-off and the own checks |
| `make` | synthesis and the layout flow through placement, with a picture |
| `make final` | the flow through routing, fill and the merged GDS |
| `make signoff` | the whole flow from a clean checkout and the whole sign-off run, with the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the scan chains |
| `make views-check` | reads each view back: the abstract's pins, the chains on the netlist, each mode's SDC, each Liberty view against flat timing |
| `make clock-figures` | clock insertion delay and skew of the routed block at both corners, on sign-off's parasitics (after `make signoff`) |

Results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from committed files.

Tools the project needs: the sign-off command `signoff` (only its SIGNOFF PASS is sign-off), Verilator, Yosys,
OpenROAD, KLayout, Python 3 with NumPy and pytest, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which tool runs each step. The ASAP7 platform
is taken from the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the macro models for simulation |
| `model/` | bit-exact reference model, stimulus and the case generator |
| `tb/` | top-level testbench |
| `tests/` | cases written by the model, model self-checks, bad inputs for the own checks |
| `constraints/` | SDC by mode |
| `flow/` | the Tcl flow library and the block's floorplan, power, clock and routing settings |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
