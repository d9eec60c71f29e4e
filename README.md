# Sedge-RAD

Sedge-RAD is the two-step random-access detector of a 5G base-station baseband, one instance per 100 MHz sector. It
takes a msgA as frequency-domain samples from the front-end FFT (four antennas, 16-bit I and Q), detects the PRACH
preambles of four Zadoff-Chu roots, associates the strongest with its PUSCH occasion and DMRS port, estimates the
channel from the DMRS and equalizes the payload with a single-layer MMSE combiner. It is one flat ASAP7 block,
`sedge_rad`, closed at 1.0 GHz at the slow corner, with six 256x128 SRAMs and four 128x64 register files.

![layout](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit 99787a2. The flow takes it from RTL to a routed, filled GDS
in about eight minutes. The last whole sign-off run (`runs/r04-first-signoff.rst`) passed the bench, coverage,
mutants, gate-level simulation, equivalence, the RTL comparison, structure, placement, routing, LVS, power and slack
in both modes; the runs after it (`runs/r05-fixes.rst`, `runs/r07-clock-buffers.rst`) cleared its crossing, port
buffer, exception, port-skew and clock-slew misses. Still open: static IR drop (6.0% against 3%), two DRC rule classes of the
kit's deck (V1.S.3 and V0.M1.AUX.3), and the recorded figures. Every open item stands in `signoff/pending` with its
figure. The design is about 75% above the plan's 50,000 placed cells.

## Targets and results

Figures from the sign-off run r04 unless a run is named; `runs/README.rst` has every run.

| target (specification) | measured | run |
|---|---|---|
| core 1.0 GHz at SS, 0.63 V, 100 C; fabric 500 MHz; shift 100 MHz | setup +26.6 ps (func, SS), hold +12.2 ps (func, FF); shift setup +775 ps; clock slew 32 ps, skew 42 ps | r07, r04 |
| uncertainty 30 / 60 ps setup, 8 ps hold; 5% OCV, 10% on memories | in the SDC; sign-off `sdc` passes | r04 |
| port budgets 650 / 450 / 900 ps | from the mean clock arrival; `sdc`, `constrained`, `clocks` port skew pass | r04, r05 |
| full scan, chains of at most 400 flops | 40 chains, 376 flops at most (38 on core_clk, 2 on fabric_clk); a shift through every chain of the routed netlist passes | r07 |
| clock gating throughout | 4 unit gates and 819 gates from synthesis | r01 |
| outline 1.6:1, long side east-west, 53% starting utilization | die 263.52 x 166.32 um (1.584:1), 53.4% after placement | r05 |
| signals M1 to M7, power M8 and M9 | supply pins on M9; sign-off `routing` passes with top layer M7 | r04 |
| SLVT at most 35% of cells | 6.1% placed, 10.4% routed | r05, r07 |
| static IR drop at most 3% per rail | 6.03% (VSS), 5.97% (VDD): open | r04 |
| combiner latency at most 16 cycles, equal for every RE | 15 cycles, asserted for every RE in every bench run (RTL only) | bench |
| combiner registers at most 32 sinks after placement | 15 at most, placed and routed | r05, r07 |
| payload at most 2,800 cycles | 2,510 | bench |
| four-root occasion at most 10,500 cycles | 9,934 | bench |
| about 50,000 placed cells | 72,887 synthesized, 87,952 placed: open | r01, r04 |
| DRC: no class of error beyond a stock block's | V1.S.3 (74), V0.M1.AUX.3 (1): open | r05 |
| coverage 90% of lines and branches; mutants | 100% and 98.9%; 26 of 30 and 19 of 20 caught | r04 |

Bench figures come from the sign-off bench check's workload run on the RTL at commit 99787a2 and later. Figures that
involve the memories rest on their typical-only Liberty views and are estimates.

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
| `make signoff` | the whole flow from a clean checkout and the whole sign-off run, with the own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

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
