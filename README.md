# Sedge-RAD

Sedge-RAD is the two-step random-access detector of a 5G base-station baseband, one instance per 100 MHz sector. It
takes a msgA as frequency-domain samples from the front-end FFT (four antennas, 16-bit I and Q), detects the PRACH
preambles of four Zadoff-Chu roots, associates the strongest with its PUSCH occasion and DMRS port, estimates the
channel from the DMRS and equalizes the payload with a single-layer MMSE combiner. It is one flat ASAP7 block,
`sedge_rad`, with six 256x128 SRAMs and four 128x64 register files, in two speed grades of the same RTL, outline and
pins: `sedge_rad` closed at 1.0 GHz at the slow corner, and `sedge_rad_1g1` closed at 900 ps (1.11 GHz). Functional
ECO 1 (ASSOC[12] SINGLE_ESTIMATE and a REVISION register) is made on each grade's routed database as the levels
`sedge_rad_eco1` and `sedge_rad_1g1_eco1`, and metal-only ECO 2 (IRQ_STATUS[3] ACCESS_ERROR, IRQ_ENABLE[3] and
REVISION 0x02) on each of those from its spare cells, as `sedge_rad_eco2` and `sedge_rad_1g1_eco2`. Metal-only ECO 4
on each ECO 2 level, as `sedge_rad_eco4` and `sedge_rad_1g1_eco4`, lets the core logic enter reset two edges after
`sample_ready`, `sym_valid` and `rpt_valid` have fallen, so that no peer counts a transfer at an edge at which the
logic behind the port is in reset, and opens the combiner's clock gate at the first edge so that the three outputs
fall there at power-up too. It replaces metal-only ECO 3 of release 1.6, whose patches, edits, constraints and
check (`eco/eco3_*.patch`, `flow/eco3/`, `flow/sedge_rad_1g1/eco3_edits.tcl`, `constraints/*eco3*`,
`signoff/*eco3.toml`, `design*_eco3.json`, `scripts/targets*_eco3.tcl`, `scripts/check_reset_outputs.tcl`) stay in the
tree outside the build and CI; they run at commit c42f5a9.

![Routed layout of sedge_rad: standard cells in grey, the six grid SRAMs and four profile register files in green, pins in red](runs/layout.png)

The picture is the routed layout of release 1.2 (r18) from `make picture`: standard cells in grey, M6 and M7 wiring
dimmed, the memories in green and the pin groups in red, with fill and the M8 and M9 mesh left out. The 1G1 grade's
layout (r21) is `runs/layout_1g1.png`; `runs/layout_eco1.png` and `runs/layout_1g1_eco1.png` mark functional ECO 1's
patch cells in yellow and its spare cells in magenta (r24), and `runs/layout_eco2.png` and `runs/layout_1g1_eco2.png`
mark the spare cells that ECO 2 used in yellow and those left in magenta (r26, r27), `runs/layout_eco3.png` and
`runs/layout_1g1_eco3.png` the same for ECO 3 (r29), and `runs/layout_eco4.png` and `runs/layout_1g1_eco4.png` the
same for ECO 4 (r32).

**Status: metal-only ECO 4, with the combiner's clock gate opening at the first edge of a core reset, signed off in
the working build (r32); no release of it yet.** `make ECO=eco4 signoff SIGNOFF_FLAGS="--record -j 6"` ended `SIGNOFF PASS sedge_rad_eco4: 29 passed` and wrote
its rows of `runs/signoff.csv`. The same with `GRADE=1g1` first ended `SIGNOFF FAIL sedge_rad_1g1_eco4: 27 passed;
failed: coverage, mutants`, on the clock-gate checker that has since been mended (`signoff-function` then passed
lock, design, bench, coverage and mutants); that run wrote the level's rows of `runs/signoff.csv`, whose figures
come from the same final database. A second recorded run of that level was killed when the machine ran out of
memory. A third had passed 24 checks and failed none (every check but `drc`, `gatesim`, `mutants`, `rtl` and
`goals`) when this work was committed; its closing line is not part of this record, so grade 1G1's ECO 4 level is
not signed off here. No release clone or `--release` run was
made. Release 1.6 (commit c42f5a9) stays the last release, with its ECO 3 levels.

Release 1.6, commit c42f5a9, signed off both ECO 3 levels (r29, r30). In two clean clones of c42f5a9,
`make ECO=eco3 signoff SIGNOFF_FLAGS=--record` and the same with `GRADE=1g1` rebuilt each grade and its ECO 1 and
ECO 2 levels equal to releases 1.2 or 1.3, 1.4 and 1.5 (`base-check`, now also with release 1.5's DEF hashes),
built ECO 3 byte-equal to the working build, passed every own check and the GDS XOR, and recorded `SIGNOFF PASS
sedge_rad_eco3: 29 passed` and `SIGNOFF PASS sedge_rad_1g1_eco3: 29 passed`; `make reset-outputs` held the outputs'
fall after `rst_core_n` to its bounds at both corners, and `signoff run signoff/NAME.toml --release` ended `SIGNOFF
PASS ...: 30 passed` on each build (r30). On grade 1G1 the change needed `sample_ready`'s register on a clock leaf
10.6 ps earlier, and its worst setup is +2.4 ps against the ECO's own target of +15.9 ps (below). `runs/signoff.csv`
holds all eight levels.

Release 1.5, commit 7fe1876, signed off both ECO 2 levels (r28). In two clean clones of 7fe1876,
`make ECO=eco2 signoff SIGNOFF_FLAGS=--record` and the same with `GRADE=1g1` rebuilt each grade and its ECO 1 level,
found them equal to releases 1.2 or 1.3 and 1.4 (`make base-check`: the grade's routed DEF, synthesized netlist and
stage stamps, and ECO 1's routed DEF against r25's hash), built ECO 2, passed every own check, the changed cones'
proof and the GDS XOR, and recorded `SIGNOFF PASS sedge_rad_eco2: 29 passed` and `SIGNOFF PASS sedge_rad_1g1_eco2: 29
passed`; `signoff run signoff/NAME.toml --release` on each build then ended `SIGNOFF PASS ...: 30 passed`, the
record check holding every main figure to `runs/signoff.csv` (r28). The sign-off runs of the earlier levels were
not repeated, since their files equal their releases': release 1.4 (commit 0d7cea8, r24 and r25) stands for
`sedge_rad_eco1` and `sedge_rad_1g1_eco1`, releases 1.2 (0fc3aa4, r18) and 1.3 (e9d5839, r21) for the grades. The
grades' RTL is frozen at commit 1488cb4; the ECOs' RTL is `eco/eco1_rtl.patch`, then `eco/eco2_rtl.patch` and
`eco/eco3_rtl.patch` on it.

## Targets and results, metal-only ECO 4

Figures are sign-off's on the ECO 4 levels in the working build (r32), from the recorded runs of `make ECO=eco4
signoff` (1.0 GHz) and of sign-off's `slack` check on the same final database (1G1). Clock figures are `make
ECO=eco4 clock-figures` on sign-off's parasitics.

| target of each ECO 4 level | `sedge_rad_eco4` (on `sedge_rad_eco2`) | `sedge_rad_1g1_eco4` (on `sedge_rad_1g1_eco2`) | run |
|---|---|---|---|
| no peer counts a transfer at an edge at which the logic behind the port is in reset | the `core_reset` run's trials (pins against the 650 / 450 ps views, falls 10 ps to a period less 10 ps before the edge) pass, and fail on ECO 3's RTL (79 failures); the bound reset check passes, and fails on ECO 2's RTL | the same at 900 ps | r31, r32 |
| the three outputs known and low from the second edge after the fall, whatever the power-up state | `make ECO=eco4 check-power-up`: 1,024 of 1,024 random start states pass (`LANES` 2 and 4, 1.0 and 0.9 ns); 79 of 1,024 fail on r31's RTL | the same sources | r32 |
| frozen: ports, pins and order, outline, placement, base layers and fill, clock tree but the two new flops, V4 and M5 to M9 | kept but for the listed flops | the same | r32 |
| no cell added, removed, moved or resized; spares used; masks | 0 / 0 / 0 / 0; 13 spares; GDS differs from release 1.5 on M2, V1, V2, M3, V3, M4 only (`make gds-xor`) | 0 / 0 / 0 / 0; 16 spares; the same layers | r32 |
| setup func at SS at least release 1.5 less 3 ps (+34.0 / +15.9 ps); every mode and corner at least 0 | **+37.0 ps** (SS), +181.6 (TT), +215.2 (FF); shift +778.5 | **+9.6 ps** (SS): at least 0 met, release less 3 ps **missed**; +93.8 (TT), +122.1 (FF); shift +683.8 | r32 |
| hold at least +9.4 ps at FF, at least 0 elsewhere | +26.6 (SS), +17.9 (TT), **+11.1** (FF) | +24.8, +16.9, **+11.2** | r32 |
| `clk_core` register skew at SS at most 40 ps; mean insertion as release 1.5 | 30.0 ps, mean 244.6 ps, as release 1.5 | **35.2 ps** (release 1.5: 23.6), mean 244.3 ps | r32 |
| equivalence, crossings, DRC, LVS, IR, electrical | `equiv`, `rtl`, `crossings`, `drc`, `lvs`, `electrical` pass; IR 1.59%; the five changed registers' cones proved (`make eco-cone-proof`); the combiner gate's new enable is proved by `equiv` alone | `equiv`, `crossings`, `lvs`, `electrical` pass in the third run, and `rtl`, `drc` in the first; IR 1.63%; standard-cell power 13.11 mW; cones proved | r32 |
| bench, coverage, mutants on the patched RTL | bench 16 of 16, coverage and mutants pass | bench 16 of 16 at 900 ps, coverage and mutants pass | r32 |
| views built and read back (`make ECO=eco4 views views-check`) | 12 of 12 parts | **11 of 12**: the hand-off SPEF times `u_assoc.rpt_valid`'s input at -9.5 ps, where sign-off gives +9.6 ps | r32 |

## Targets and results, metal-only ECO 3 (release 1.6, replaced by ECO 4)

Figures are sign-off's on the ECO 3 levels in the working build (r29), whose routed DEFs the release clones built
again byte for byte with the same figures (r30); the fall after `rst_core_n` is `make reset-outputs` on sign-off's
parasitics.

| target of each ECO 3 level | `sedge_rad_eco3` (on `sedge_rad_eco2`) | `sedge_rad_1g1_eco3` (on `sedge_rad_1g1_eco2`) | run |
|---|---|---|---|
| no transfer at the edge where a core reset first acts (RTL and netlists) | the `core_reset` run's new trials pass on the ECO 3 RTL and on the routed netlist (`gatesim` 24 of 24); they fail on ECO 2's RTL | the same at 900 ps | r29 |
| fall of the three outputs after `rst_core_n`: at most 750 ps (`sample_ready`), 650 ps (`sym_valid`, `rpt_valid`) | 611.4 / 579.9 / 584.5 ps at SS, 301.2 / 279.3 / 281.1 ps at FF | 626.6 / 580.7 / 580.0 ps at SS, 310.5 / 281.8 / 280.7 ps at FF | r29 |
| frozen: ports, pins and order, outline, placement, base layers and fill, clock tree, V4 and M5 to M9 | kept: `frozen` 13 of 13 | kept: `frozen` 14 of 14, with `sample_ready`'s register on a neighbouring leaf clock net as the one exception | r29 |
| no cell added, removed, moved or resized; spares used | 0 / 0 / 0 / 0; 8 spares (NOR2 1, AO22 2, BUF 4, INV 1); sign-off counts 20 nets rerouted | the same; 8 spares; 22 nets rerouted, with the two clock leaves | r29 |
| GDS layers that differ from release 1.5: at most V1, M2, V2, M3, V3, M4 | **V1, M2, V2, M3, V3, M4** (`make gds-xor`, 43 layers) | the same | r29 |
| setup func at SS at least release 1.5 less 3 ps (+34.0 / +15.9 ps); every mode and corner at least 0 | **+37.0 ps** (SS), +127.9 (TT), +178.4 (FF); shift +778.5 | **+2.4 ps** (SS, on `sample_ready`'s register input): at least 0 met, release less 3 ps **missed**; +70.6 (TT), +105.9 (FF); shift +683.8 | r29 |
| hold at least +9.4 ps at FF, at least 0 elsewhere | +26.6 (SS), +17.9 (TT), **+11.1** (FF) | +24.8, +16.9, **+11.3** | r29 |
| standard-cell power at most 11.4 / 13.5 mW | **11.29 mW** | **13.11 mW** | r29 |
| clocks, chains, fanout, slew, IR, SLVT, latency, bench cycles, DRC, LVS, utilization | `clk_core` skew 30.0 ps, mean 244.6 ps at SS, as release 1.5; chains unchanged, shift passes; fanout 27; `electrical` 19 of 19; IR 1.59%; SLVT 5.6%; 15 cycles; 2,510 / 9,934; DRC and LVS pass; 54.0% | skew 23.6 ps, 244.3 ps; shift passes; fanout 28; `electrical` 19 of 19; IR 1.63%; SLVT 7.8%; 15 cycles; the same bench cycles; DRC and LVS pass; 54.3% | r29 |
| equivalence; bench, coverage, mutants | `equiv` and `rtl` pass; bench 16 of 16, gate level 24 of 24; lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20 | the same, at 900 ps | r29 |
| views and read-back | 12 of 12 parts | 11 of 12: the views' SPEF, the flow's own extraction, times `sample_ready`'s register input at -11.1 ps, where sign-off's gives +2.4 ps | r29 |

## Targets and results, metal-only ECO 2

Figures are sign-off's on the ECO 2 levels in the working build (r26, r27), whose routed DEFs the release clones
built again byte for byte (r28); clock figures are `make ECO=eco2 clock-figures` on those runs' parasitics.

| target of each ECO 2 level | `sedge_rad_eco2` (on `sedge_rad_eco1`) | `sedge_rad_1g1_eco2` (on `sedge_rad_1g1_eco1`) | run |
|---|---|---|---|
| frozen: ports, pins and order, outline, placement, base layers and fill, clock tree but the used spare flops, V4 and M5 to M9 | kept: `frozen` 14 of 14, 0 changes on every item; exceptions `spare_30_8`, `spare_37_8` | kept, the same; `spare_36_8`, `spare_37_8` | r26, r27 |
| no cell added, removed, moved or resized | 0 / 0 / 0 / 0 by cell against ECO 1 (`make eco-changes`, and the edit stage checks every cell's master, place and orientation); sign-off's netlist figures count the two pairs of REVISION ties whose outputs went from open to connected and back as 2 added and 2 removed | the same | r26, r27 |
| spare cells used by type and group; nets rerouted only those whose connections change | 14 used in groups 23, 30, 36, 37 (INV 3, NAND2 4, NOR2 1, AOI21 2, OAI21 1, AO22 1, SDFH 2); 32 nets change (17 new), each listed in r26; sign-off counts 38 rerouted, the 32, the four groups' tie nets that lost stubs and the two REVISION tie nets that went | 16 used in groups 22, 29, 35, 36, 37 (two more for IRQ_ENABLE's read decode, which synthesis left in two parts); 34 nets change (19 new); sign-off counts 41, with five groups' tie nets | r26, r27 |
| GDS layers that differ from release 1.4: at most V1, M2, V2, M3, V3, M4 | **V1, M2, V2, M3, V3, M4**; every base layer, M1 and V4 up equal (`make gds-xor`, 43 layers) | **V1, M2, V2, M3, V3, M4**, the same | r26, r27 |
| setup func at SS at least release 1.4 less 3 ps (+35.0 / +15.9 ps); every mode and corner at least 0 | **+37.0 ps** (SS), +181.6 (TT), +213.8 (FF); shift +778.5 ps | **+18.9 ps** (SS), +93.7 (TT), +122.2 (FF); shift +683.8 ps | r26, r27 |
| hold at least +9.4 ps at FF, at least 0 elsewhere | +26.6 (SS), +17.9 (TT), **+11.1 ps** (FF) | +24.8 (SS), +16.9 (TT), **+11.1 ps** (FF) | r26, r27 |
| standard-cell power at the workload at most 11.4 / 13.5 mW | **11.29 mW, met** (release 1.4: 11.28) | **13.10 mW, met** (13.10) | r26, r27 |
| `clk_core` skew and mean insertion within 0.5 ps of release 1.4; `clk_fabric` mean within 2 ps | skew 30.0 / 22.7 ps, mean 244.6 / 164.0 ps at SS / FF, as release 1.4; `clk_fabric` mean 104.8 / 64.8 ps (104.6 / 64.7) | skew 23.6 / 18.1, mean 244.3 / 163.1, as release 1.4; `clk_fabric` 119.5 / 81.1 ps (119.3 / 81.0) | r26, r27 |
| chains of at most 400, fanout, slew, IR drop, SLVT, latency, bench cycles, DRC, LVS, utilization | 40 chains, 377 flops at most, shift through every chain passes, the two used flops chained and the 38 unused exempt by name; fanout 27 (combiner), 32 at most on any pin; slew 219.7 ps worst (`eco1_read_3/B1`); IR VSS 1.59%, VDD 0.75%; SLVT 5.6%; 15 cycles; 2,510 / 9,934 cycles; DRC no class beyond a stock block's, router 0; LVS passes; 54.0% | 377 at most, shift passes; fanout 28, 32 on any pin; slew 236.2 ps worst, on the read-data gate `eco1_read_5/B1` (release 1.4: 233.8); IR VSS 1.63%, VDD 0.84%; SLVT 7.8%; 15 cycles; the same bench cycles at 900 ps; DRC and LVS as for the 1.0 GHz level; 54.3% | r26, r27 |
| equivalence | sign-off's `equiv` (with the doubly patched synthesis) and `rtl` pass; the project's proof of the six changed registers' cones (`make eco-cone-proof`) passes in 8 s | the same | r26, r27 |
| views and read-back; abstract | 12 of 12 parts; LEF equal to ECO 1's in outline and all 422 pins (ECO 1's equal to release 1.0's, r24) | the same | r28 |
| bench, coverage, mutants on the doubly patched RTL | 16 of 16, gate-level 24 of 24; lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20; the patched bench fails on ECO 1's RTL | 16 of 16 at 900 ps, the same | r26, r27 |

## Targets and results, functional ECO 1

Figures are sign-off's on the ECO levels in r24 (`sedge_rad_eco1` from the record run in a clean clone;
`sedge_rad_1g1_eco1` from the same clone's runs, whose layout is byte-equal to r22's) unless the run says otherwise;
r25's release-bar runs gave the same slack per mode and corner, power, IR drop, skew, utilization and frozen-check
counts;
r22 gives the rounds that led to them and the registers that the ECO changes.

| target of each ECO level | `sedge_rad_eco1` (on release 1.2) | `sedge_rad_1g1_eco1` (on release 1.3) | run |
|---|---|---|---|
| frozen: ports, pins, pin order, outline, placement of start cells, clock tree (added sinks only, listed), M8 and M9 | kept: `frozen` passes 9 of 9; the three new registers and the 40 spare flops are the listed sinks | kept, the same | r24 |
| at most 200 cells added for the function, at most 100 removed; spare cells apart; nets rerouted recorded | 73 added for the function (the 3 registers, 30 cells of their cones and the REVISION ties, 40 gates of the edits), 0 removed, 0 moved, 0 resized; 400 spare cells; 198 nets rerouted | 75 added for the function, 0 removed, 0 moved, 4 resized (threshold voltage, in the repair); 400 spare cells; 218 nets rerouted | r24 |
| setup at least release less 5 ps at SS in func (+34.7 / +14.7 ps), at least 0 everywhere | func +38.0 ps (SS), +182.2 (TT), +213.6 (FF); shift +778.6 ps (SS) | func +18.9 ps (SS), +93.9 (TT), +121.9 (FF); shift +683.7 ps (SS) | r24 |
| hold at least +9.4 ps at FF (review E5), at least 0 everywhere | +26.6 (SS), +17.9 (TT), +11.1 ps (FF) | +24.8 (SS), +16.9 (TT), +11.3 ps (FF) | r24 |
| standard-cell power at the workload at most 11.4 / 13.5 mW | **11.28 mW, met** (release 1.2: 11.28) | **13.10 mW, met** (release 1.3: 13.10) | r24 |
| placed utilization at most 56%; `clk_core` register skew at SS at most 40 ps; mean insertion delay within 2 ps of the release | 54.0%; skew 30.0 ps; insertion 244.6 / 164.0 ps at SS / FF (release 1.2: 244.5 / 164.0) | 54.3%; skew 23.6 ps; insertion 244.3 / 163.1 ps at SS / FF, as release 1.3 | r24 |
| chains, fanout, IR drop, SLVT, latency, bench cycles, DRC, LVS, the grade's other limits | chains of 377 flops at most, shift through every chain passes; fanout 27; IR VSS 1.59%, VDD 0.75%; SLVT 5.6%; 15 cycles; 2,510 / 9,934 cycles; DRC no class beyond a stock block's, router 0; LVS passes | chains of 377 at most, shift passes; fanout 28; IR VSS 1.63%, VDD 0.84%; SLVT 7.8%; 15 cycles; 2,510 / 9,934 cycles at 900 ps; DRC and LVS as for the 1.0 GHz level | r24 |
| equivalence with the patched RTL and its synthesized netlist | `equiv` and `rtl` pass | `equiv` and `rtl` pass | r24 |
| bench, coverage, mutants on the patched RTL | 16 of 16; lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20 | the bench at 900 ps, 16 of 16 | r22, r24 |
| views and read-back; abstract against release 1.0's | 12 of 12 parts; outline and all 422 pins the same | 12 of 12; the same | r24 |

## Targets and results, grade 1G1

Figures are sign-off's from r21 unless the run says otherwise; r19 and r20 give the grade's first path table and
its trials.

| target of the grade | 1G1, release 1.3 | run |
|---|---|---|
| setup at least 0 ps at 900 ps, every mode and corner | func +19.7 ps (SS), +93.7 (TT), +122.3 (FF); shift +683.7 ps (SS) | r21 |
| hold at least 0 ps at every corner, both modes | +24.8 (SS), +16.9 (TT), +10.9 ps (FF) | r21 |
| at most 13.5 mW in the standard cells at the workload, run at 900 ps | **13.10 mW, met**, 3.98 mW of it (30.3%) in the clock network (release 1.2 scaled to 900 ps: 12.54 and 3.48 mW) | r21 |
| placed utilization of the fixed core at most 56% | 53.3% placed, 54.2% routed | r21 |
| outline, pins, supply straps and layers of release 1.2; abstract equal to release 1.0's | die 263.52 x 166.32 um (locked); `scripts/compare_abstracts.py` against release 1.0's LEF: outline and all 422 pins the same | r21 |
| port budgets 650 / 450 / 900 ps, as at 1.0 GHz | counted from the mean clock arrival; `sdc`, `constrained`, `clocks` pass; port skew 10.0 ps | r21 |
| register skew of `clk_core` at SS at most 40 ps | 23.6 ps (18.0 ps at FF) | r21 |
| SLVT at most 35% of cells | 7.8% routed | r21 |
| static IR drop at most 3% per rail | VSS 1.63% (11.4 mV), VDD 0.84% | r21 |
| combiner fanout at most 32; latency 15 cycles for every RE | 28; 15 cycles on the routed netlist; no register cloned | r21 |
| scan chains of at most 400 flops; clock gating | 40 chains, 376 flops at most, shift through every chain passes; 4 unit and 820 synthesis gates | r21 |
| payload at most 2,800 cycles; occasion at most 10,500 | 2,510; 9,934 (bench at 900 ps) | r21 |
| DRC, LVS, coverage, mutants | no class beyond a stock block's, router 0, LVS passes; lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20 | r21 |
| hand-off views and their read-back | GDS, LEF, Liberty at both corners (library `sedge_rad_1g1_slow` and `_fast`), netlist, SPEF, SDC per mode and corner, scan chains; read-back 12 of 12 parts since the views' fix of release 1.4 (11 of 12 in release 1.3) | r23 |

Placed cells: 80,290 (release 1.2: 78,736). Sign-off's total power 59.2 mW, 46.1 mW of it in the memories at their
typical-only views (an estimate).

## Targets and results, 1.0 GHz grade

The 1.0 GHz grade is release 1.2 in release 1.3. Sign-off figures are from r18 for release 1.2, r17 for release 1.1 and r12 for release 1.0; `runs/README.rst` has
every run and its record.

| target (specification or recovery) | release 1.2 | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| core 1.0 GHz at SS, 0.63 V, 100 C; fabric 500 MHz; shift 100 MHz | func setup +39.7 ps (SS), +183.3 (TT), +214.8 (FF); func hold +26.7 (SS), +17.9 (TT), +11.1 ps (FF); shift setup +778.6 ps (SS), shift hold as func | setup +22.4, +187.5, +217.5; hold +27.8, +18.0, +10.6; shift +782.6 | setup +24.2, +169.5, +208.0; hold +31.2, +17.5, +9.4; shift +773.7 | r18, r17, r12 |
| no margin below release 1.0's: setup at least +24.2 ps (func, SS), hold at least +9.4 ps (FF) | met (+39.7 and +11.1 ps); every setup figure and hold at TT and FF at or above 1.0's; hold at SS +26.7 ps against 1.0's +31.2 ps, which the stated floors allow | hold met, setup missed | | r18 |
| at most 80,000 placed cells | **78,736, met** | 80,956, missed | 88,839 | r18, r17 |
| at most 11.4 mW in the standard cells at the workload | **11.28 mW, met**, 3.13 mW of it (27.7%) in the clock network | 11.64 mW (3.37 mW), missed | 11.97 mW (3.41 mW) | r18, r17, r15 |
| uncertainty 30 / 60 ps setup, 8 ps hold; 5% OCV, 10% on memories | in the SDC; sign-off `sdc` passes | same | same | r18 |
| port budgets 650 / 450 / 900 ps | counted from the mean clock arrival; `sdc`, `constrained`, `clocks` pass; port skew 12.6 ps (limit 50) | port skew 46.8 ps | port skew 19 ps | r18 |
| clocks | skew at the registers 30.0 ps at SS against the tree target of 40 ps (sign-off's figure 30 ps); clock slew 30 ps; insertion delay 244.5 ps mean at SS to the core registers, 104.3 ps to the fabric registers | skew 70.9 ps; 255.1 and 113.2 ps | skew 41 ps; 252.6 and 110.9 ps | r18 |
| modes: functional and scan shift; full scan, chains of at most 400 flops | 40 chains, 376 flops at most, reordered along the clock tree; a shift through every chain of the routed netlist passes | same | same chains, location order | r18 |
| clock gating throughout | 4 unit gates and 820 gates from synthesis, each asserted closed within its idle window in every run of the checked bench | same | same | r18 |
| outline 1.6:1, long side east-west, 53% starting utilization | die 263.52 x 166.32 um = 43,829 um2 (the locked goal), 53.3% after placement, 53.8% routed; pins and straps of 1.0 (abstract compared pin by pin) | 54.1% routed | 55.5% routed | r18 |
| signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9; `routing` passes | same | same | r18 |
| SLVT at most 35% of cells | 5.6% routed | 14.8% | 12.0% | r18 |
| static IR drop at most 3% per rail | 1.59% (11.1 mV) | 1.51% | 1.42% | r18 |
| combiner latency at most 16 cycles, equal for every RE | 15 cycles for every RE, on the RTL and the routed netlist | same | same | r18 |
| combiner registers at most 32 sinks after placement | 27 at most, routed | 16 | 25 | r18 |
| payload at most 2,800 cycles; four-root occasion at most 10,500 | 2,510; 9,934 | same | same | r18 |
| DRC: no class of error beyond a stock block's; LVS | none; router violations 0; LVS passes | same | same | r18 |
| coverage and mutants | lines 100%, branches 98.9%; mutants 29 of 30 and 20 of 20 | same | same | r18 |
| power at the workload | 53.8 mW at sign-off, 42.5 mW of it in the memories; 20.5 mW with the memories at the specification's 9.2 mW | 54.2 mW; 20.8 mW | 54.5 mW; 21.2 mW | r18 |

Figures that involve the memories rest on their typical-only Liberty views and are estimates. Sign-off counts each
memory at its Liberty power plus the specification's 1.2 or 0.5 mW, so the IR drop is computed at 42.5 mW in the
memories against the 9.2 mW that the specification states. The DRC deck samples 92 of the die's 459 windows in each
run. Bench figures come from the sign-off bench check's workload run on the RTL.

## Closed and open

Closed with ECO 4 (r31, r32):

* The core reset no longer lets a peer count a transfer while the logic behind the port is in reset: the outputs are
  registered low at the first edge after the fall and the logic enters reset two edges later (interface, Resets;
  plan, Metal-only ECO 4; integration notes). Review T5 and the 1G1 sample_ready port gate of ECO 3 are gone, since
  the outputs come straight from their flops again.
* At power-up `sym_valid` no longer keeps its power-up value after the first edge: the combiner's clock gate opens
  with the early reset (review U14, r32), and `check-power-up` fails on the earlier form in 79 of 1,024 start states.
* The design review of ECO 4 (rows U1 to U14) and the reset structure that sign-off's crossing check asks for.

Open, with figure and cause (ECO 4):

* Grade 1G1's ECO 4 level keeps +9.6 ps of setup at SS against the ECO's own target of +15.9 ps: the reset tree now
  starts at a spare flop, slower than the synchronizer's SLVT register, 15 um from the tree's first cell, clocked one
  buffer up the tree (r31).
* Grade 1G1's views read back 11 of 12 parts. The hand-off SPEF, the flow's own extraction, times the reset tree's
  path to `u_assoc.rpt_valid` at -9.5 ps, where sign-off's parasitics give +9.6 ps. The integration notes tell the
  chip.
* The clock-gate checker does not require the combiner's gate to be open at the first two edges of a core reset (only
  its effect is tested, by `check-power-up` and the handshake trials), and its idle rule now ends at the first edge
  after a fall for every unit, so a correlator, detector or estimator gate wrongly open at those two edges is not
  caught.
* `check-power-up` rests on the simulator's two-state random start, which its maker calls a trial. It varies neither
  the fall nor the rise against the clock and runs in zero delay only.
* The silicon cases in which the outputs and the new stages see a fall one edge apart are not simulated (U4); the
  count of a msgA done before the logic's reset edge whose report is lost is stated but not tested (U6); the
  together/alone window of the two resets is derived from the synchronizer stages, not measured.
* `REVISION` still reads 0x02, so software cannot tell ECO 4 from ECO 2 or ECO 3.
* No release clones or `--release` runs of the ECO 4 levels were made, and their DEF hashes are not in
  `eco/releases.sha256`.
* `.ci/run` on a clean clone of d1e5825 with an empty HOME passed in 1,683 s (exit 0), with two sign-off runs beside
  it; it includes each ECO 4 configuration's lock, design, bench, coverage and mutants, the four-state check,
  `check-power-up` and the bench at 900 ps.

Closed with ECO 3 (r29; replaced by ECO 4):

* A core reset's edge no longer shows a transfer: the synchronized core reset gates `sample_ready`, `sym_valid` and
  `rpt_valid` (interface, sections Ports and Resets; plan, section Metal-only ECO 3; integration notes). The bench
  patch's trials, with the pin falling from 10 ps to a period less 10 ps before the edge, fail on ECO 2's RTL with
  the dropped beat and pass on ECO 3's, at both periods (`tb/README.rst`).
* The change is metal-only on release 1.5's databases of both grades: eight spares each, no cell added, moved or
  resized, the masks V1 to M4, and on grade 1G1 one register on a neighbouring clock leaf (r29). The base is held to
  release 1.5's DEF hashes as well as the earlier ones.
* The synchronizer register's release paths to the three ports are false for setup in the ECO 3 constraints, with
  the assertion `release_quiet` in every bench run; the fall through the asynchronous clear, which no timing run
  saw, is bounded by `make reset-outputs`, which was seen to fail on tighter bounds, on ECO 2's layout and without
  bounds.
* `make ECO=eco3 eco-registers` against ECO 2's synthesis finds no new, missing or changed register (131,072
  patterns): the change is in the three ports' cones alone, which sign-off's `equiv` and `rtl` prove.
* `make ci` adds each ECO 3 configuration's lock, design and bench with mutants and coverage, the four-state check
  and the bench at 900 ps. `.ci/run` on a clean clone with an empty HOME passed in 502 s on 936f7b7, in 488 s on
  c42f5a9 (release 1.6) and in 489 s on bfaba4d.

Open in release 1.6, with figure and cause (ECO 3; the ECO 4 levels replace these):

* Grade 1G1's ECO 3 level keeps +2.4 ps of setup at SS against the ECO's own target of release 1.5 less 3 ps
  (+15.9 ps). `sample_ready`'s path had about 20 ps of slack at 900 ps, and every spare that can join it is a slow x1
  cell 20 um or more away: an AND before the port buffer missed the port budget by 39.3 ps, a NAND2 in the second
  inverter's place by 23.7 ps, a NOR2 in the first inverter's place by 10.1 ps and, with the register's output on
  its faster input, by 4.9 ps (r29). The register then moved to a leaf 10 ps earlier, which meets the port budget
  (+8.2 ps) and leaves its own input +2.4 ps. The locked limit of 0 is met.
* On the same level the views' read-back passes 11 of 12 parts: the hand-off SPEF is the flow's own extraction,
  which times that register input at -11.1 ps. The chip should time the block with sign-off's parasitics there, or
  allow for it (integration notes).
* In silicon the sender sees `sample_ready` through its 650 ps budget, so a core reset that starts less than 1,400 ps
  before the edge at which it acts can still show a transfer there (review T5). Removing that window needs the
  ingress's reset one edge or more after the port's, which metal alone cannot do; a front end that shares the core
  reset loses nothing.
* Software cannot tell ECO 3 from ECO 2: `REVISION` still reads 0x02, since the change was to touch nothing else.
* The ECO 3 levels' views were built and read back in the working build on the DEFs that the release clones built
  again byte for byte, not in the clones (r29, r30).
* At TT and FF the 1.0 GHz level's worst path is now `sample_ready`'s port path, +127.9 ps at TT (release 1.5's
  worst there was +181.6 ps); at SS the worst stays +37.0 ps, on another path.

Closed in release 1.5 (metal-only ECO 2; runs r26 to r28):

* The specification gives IRQ_STATUS[3] ACCESS_ERROR, IRQ_ENABLE[3] and REVISION 0x02, with the outcome where a set
  and a clear meet (interface, sections Registers, Access errors and Change levels; plan, section Metal-only ECO 2).
  The RTL, model and bench changes are patches applied after ECO 1's; the bench patch changes only IRQ_ENABLE's
  read-write mask and REVISION's value among the locked lines, and its new tests sit in the `ahb` run right after
  the ERROR transfers. On the doubly patched RTL the bench passes 16 of 16 at both periods, mutants 29 of 30 and
  20 of 20, coverage as before; the patched bench fails on ECO 1's RTL (r26).
* `make ECO=eco2 eco-registers` against release 1.4's synthesis lists the two new registers and `irq`,
  `ahb_hrdata[0]`, `[1]` and `[3]`, and nothing else.
* The ECO is three scripted stages on release 1.4's routed database: the edits (nets reused by function, each gate
  to the free spare of its type with the least wire, copies chosen by slack and fanout, the new flops on a leaf of
  IRQ_STATUS[0] to [2] and in that leaf's chain, REVISION's tie moves), the branch route in a session of its own with
  every other net held, and the splice onto the kept wires. No cell is added, removed, moved or resized, and the
  masks are V1, M2, V2, M3, V3 and M4 on both levels (r26, r27). The review's findings S1 to S5 are each covered by
  a run or table (design review, section Metal-only ECO 2).
* The base: the rebuilt ECO 1 DEFs equal r25's hashes in the working build and in both release clones, the first
  builds to compare them; the GDS is held by an XOR of all 43 layers against a second stream of its DEF (S5).
* The ECO levels' own equivalence ends with an answer: `make eco-cone-proof` proves the six changed registers'
  cones against the synthesized doubly patched RTL with a SAT solver, in about 8 s; it fails on a swapped flop map.
* `make ci` adds each ECO 2 configuration's lock, design and bench on the doubly patched RTL, with mutants,
  coverage and the four-state check, and their bench at 900 ps. `.ci/run` on a clean clone with an empty HOME
  passed in 923 s on 8f78457 and in 916 s on ae53a87, each beside the two release runs.

Open, with figure and cause (ECO 2):

* Sign-off's frozen figures count 2 cells added and 2 removed on each ECO 2 level, while its `placement` and
  `base_layers` items find no cell changed and `make eco-changes` finds none by name, master and place. Its start and
  final netlists differ only in the four REVISION ties of bits 0 and 1, two of which lost their load and two gained
  one; the figures appear to count a tie with an open output as absent. Not traced further.
* On grade 1G1's ECO 2 level the worst slew is still ECO 1's read-data gate `eco1_read_5/B1`, 236.2 ps of the 250 ps
  limit (233.8 ps in release 1.4). The patch's own cells have at least 32.5 ps of setup slack (`read_3_n`,
  `read_3`, on the read path from HADDR).
* The branch route holds the nets whose pins lie within 10 um of a change window; a farther net's wire that strays
  into a window would be no obstacle to it. Sign-off's DRC and LVS found nothing on either level.
* The edit rules (port copies with 150 ps of slack and room under the fanout limit, scan enable from a flop of the
  same clock with 100 ps of slack at its SE pin, one far branch per net, five further anchors) grew in the rounds of
  r26 and r27 and were all applied to both levels; other patches may need others.
* The views of all four ECO levels were rebuilt and read back (12 of 12 each) in the working build on inputs equal
  to the release clones', not in the clones themselves (r28).

Closed in release 1.4 (functional ECO 1 and the views; runs r22 to r25):

* The specification gives ASSOC[12] SINGLE_ESTIMATE, REVISION at 0x018 and the outcome rule, and which levels carry
  them (interface, section Change levels; plan, section Functional ECO 1). The RTL, model and bench changes are
  patches in `eco/` that `make ECO=eco1` applies to a copy; the bench patch's header lists its changed lines, and
  the new tests sit in the `ahb` and `outcomes` runs. On the patched RTL the bench passes 16 of 16 at both periods,
  mutants 29 of 30 and 20 of 20, coverage as before; the patched bench fails on the frozen RTL (r22).
* `make eco-registers` lists the registers whose next state the patched netlist changes against the frozen one:
  three new and 43 changed on each grade (r22).
* The ECO is one scripted stage on each released routed database: the new registers' cones copied from the patched
  netlist, 40 gates that turn the changed registers' old next states into the new ones, 400 spare cells, the new
  registers stitched into the nearest chains, legalization around locked start cells, an incremental route and a
  repair that moves no start cell. Sign-off's `equiv` and `rtl` prove both ECO netlists; the first round's
  equivalence found one register wrong, which the third round fixed (r22).
* The rebuilt grades equal their releases: `make base-check` holds the routed DEF, synthesized netlist and stage
  stamps to `eco/releases.sha256`, and passed in the clean clones of r24 and r25.
* The views: grade 1G1's slow Liberty view was 9.0 ps optimistic on `sym_ready` setup because the timing model leaves
  out paths through an adder's carry-to-sum arc, and 15.6 to 17.6 ps pessimistic on six `ahb_hwdata` hold arcs
  because the view's session timed gate inputs on one net together. Both are fixed in the views' generation; every
  level's read-back passes 12 of 12, and each level's Liberty library carries its own name (r23, r24).
* `make ci` adds each ECO configuration's lock, design and bench on the patched RTL, with mutants and coverage, the
  cases' check against the patched model and the four-state reset check. `.ci/run` on a clean clone of 2929595 with
  an empty HOME passed in 896 s with nothing else running (1,003 s on 2f371b3 beside the release clones' flows), and on
  a clean clone of 0d7cea8 in 480 s on the machine of r25.

Open, with figure and cause:

* The ECO levels' own equivalence runs (`make ECO=eco1 equivalence`) ended with no answer (20 and 27 minutes); sign-off's
  `equiv` and `rtl` prove the ECO netlists, with 2,314 of 45,683 of `rtl`'s compare points resting on random cycles,
  as for the releases (r22, `tools/README.rst`).
* The bench patch also lets a case take its samples from another case's folder, so the new cases need no samples of
  their own; its header lists those lines beside the two changed locked checks. The `ahb` run's IDLE transfer to
  0x018 stays, since IDLE gets OKAY anywhere.
* `flow/lib/eco_edit.tcl` repeats the scan stitch stage's clock-root walk, because that stage script is frozen with
  release 1.2.
* On grade 1G1's ECO level the slowest data pin is the new read-data gate's input from the old read value,
  233.8 ps of the 250 ps limit at SS (`eco1_read_5/B1`).
* Grade 1G1's `flow/sedge_rad_1g1/floorplan.tcl` repeats the 1.0 GHz grade's macro rows, blockages and taps, and
  `tools/synth_grade.tcl` repeats `tools/synth.tcl`, because the 1.0 GHz grade's files stay as release 1.2 signed them
  off and cannot take a fixed core or a settings argument. They should become one when the 1.0 GHz grade is next
  rebuilt.
* The 1.0 GHz grade's recovery checks only a moved cell's own slack, although a slower flavour loads its drivers more;
  its routed repair follows and release 1.2 signed off. The grade checks the drivers too.
* Grade 1G1's `clk_fabric` registers are clocked 14.9 ps later at SS (119.2 ps) and 16.5 ps later at FF than
  release 1.2's; the chip's tree must take that up (integration notes).
* The flow's placement and clock-tree stages keep the platform's wire values, which were not compared with sign-off's;
  after the fix 1 to 4 ps remain on two of the five worst paths, untraced, and the global-route estimate reads the
  clock nets 15% high.
* The inverters beside the QN-only scan flops (6,824 in the grade, 6,614 in release 1.2) remain the largest class
  that layout cannot touch: synthesis keeps each register's polarity so that sign-off's register check and the
  equivalence checker pair registers by name (r17, r16).
* The butterfly's positive clamp survives as a mutant; it cannot be reached, by the bound in `tb/README.rst`.
* Equivalence in CI takes the reference's x as don't care. Every x is accounted for, and each is held by a bench
  assertion, but the strict runs tried did not finish in 25 to 28 minutes (`tools/README.rst`).
* The bound checkers do not run on the netlists, which are flat, nor at a release, where sign-off counts only the
  bench proper.
* The memories' timing and power are typical-only estimates, and the DRC deck samples 92 of 459 windows.

Closed in release 1.3 (grade 1G1; runs r19 to r21):

* Timing at 900 ps on release 1.2's routed database came first (r19): -60.3 ps on 1,609 endpoints, with a clock share
  of -4 to 36 ps on the worst paths, short adder chains, and room for a lower threshold voltage and for skew. No RTL
  change was needed, so the 1.0 GHz grade was not touched.
* The grade has its own sign-off configuration, design file, constraints (written from the 1.0 GHz grade's by
  `scripts/grade_constraints.py` and compared in CI), settings in `flow/sedge_rad_1g1/` and build folder
  (`make GRADE=1g1`). Its core and pins are release 1.2's, placed from a list generated from release 1.2's
  floorplan, since the pin placer moved 205 pins for the grade's netlist (r20, g1).
* Synthesis builds the grade's paths against 780 ps at high effort (1% more logic area), and the placed netlist is
  proved equal to the RTL, in CI too.
* The flow's parasitics are brought to sign-off's from global routing on: on the grade's layout the routed extraction
  read 9.6% more signal capacitance than sign-off and now 0.1%, and the worst paths' slack came within 4 ps instead
  of 10 ps (r20). Setup is repaired to 15 ps.
* The recovery's guard is 36 ps, 4% of the period, and the grade's recovery counts the slack of each moved cell's
  drivers as well as its own. No useful skew was needed.
* `make ci` also checks the grade: its constraints against the 1.0 GHz grade's, its bench at 900 ps, its flow through
  placement with the placed checks, equivalence and early sign-off. `.ci/run` on a clean clone of commit c7a54af
  with an empty HOME passed in 597 s, four parts side by side.
* Release 1.2's hold at SS (+26.7 ps against release 1.0's +31.2 ps) meets the recovery's stated floors (setup at
  least +24.2 ps at SS, hold at least +9.4 ps at FF), and is listed as met.

Open, with figure and cause:

* Grade 1G1's slow Liberty view fails one part of `make GRADE=1g1 views-check` (11 of 12 pass): its `sym_ready` setup
  arc is 9.0 ps optimistic against the block's flat timing with derates (134.9 against 143.9 ps), and six
  `ahb_hwdata` hold arcs are 15.6 to 17.6 ps pessimistic, beyond the tolerance of 5 and 15 ps (r21). The chip should
  give `sym_ready` 9 ps more than the view asks, or time it flat. Release 1.2's views pass.
* Grade 1G1's `flow/sedge_rad_1g1/floorplan.tcl` repeats the 1.0 GHz grade's macro rows, blockages and taps, and
  `tools/synth_grade.tcl` repeats `tools/synth.tcl`, because the 1.0 GHz grade's files stay as release 1.2 signed them
  off and cannot take a fixed core or a settings argument. They should become one when the 1.0 GHz grade is next
  rebuilt.
* The 1.0 GHz grade's recovery checks only a moved cell's own slack, although a slower flavour loads its drivers more;
  its routed repair follows and release 1.2 signed off. The grade checks the drivers too.
* Grade 1G1's `clk_fabric` registers are clocked 14.9 ps later at SS (119.2 ps) and 16.5 ps later at FF than
  release 1.2's; the chip's tree must take that up (integration notes). Both grades' views carry the same Liberty
  library and cell name, `sedge_rad`.
* The flow's placement and clock-tree stages keep the platform's wire values, which were not compared with sign-off's;
  after the fix 1 to 4 ps remain on two of the five worst paths, untraced, and the global-route estimate reads the
  clock nets 15% high.
* The inverters beside the QN-only scan flops (6,824 in the grade, 6,614 in release 1.2) remain the largest class
  that layout cannot touch: synthesis keeps each register's polarity so that sign-off's register check and the
  equivalence checker pair registers by name (r17, r16).
* The butterfly's positive clamp survives as a mutant; it cannot be reached, by the bound in `tb/README.rst`.
* Equivalence in CI takes the reference's x as don't care. Every x is accounted for, and each is held by a bench
  assertion, but the strict runs tried did not finish in 25 to 28 minutes (`tools/README.rst`).
* The bound checkers do not run on the netlists, which are flat, nor at a release, where sign-off counts only the
  bench proper.
* The memories' timing and power are typical-only estimates, and the DRC deck samples 92 of 459 windows.

Closed in release 1.2 (trials t18 to t26 of r16, release in r18):

* Placed cells 80,956 to 78,736. The 775 buffers that release 1.1 put behind the gated clocks that the tree left bare
  are gone; tied pins share a tie cell, up to 16 within 10 um (411 tie cells to 49); and repair may size scan flops
  between SDFHx1 and SDFHx3, which took 1,007 setup repair buffers out.
* Standard-cell power 11.64 to 11.28 mW. Besides the cells above, logic cells with more than 40 ps of setup slack
  move to a slower, less leaky threshold voltage on the routed database (15,974 cells; SLVT share 14.8% to 5.6%).
* Setup at SS +22.4 to +39.7 ps: the flow repairs setup to a margin of 22 ps (17 before).
* Register skew at SS 70.9 to 30.0 ps: the correlator's memory branch is driven from beside its gate, and the
  registers behind the bare gates are no longer clocked about 19 ps after the others.
* `.ci/run` on a clean clone of commit 198cf5e with an empty HOME passed in 540 s, after r18's release run had
  ended.

Closed in release 1.1:

* Where release 1.0's cells and power went, counted before any change (r15): 5,058 of its 8,493 hold buffers sat on
  memory inputs clocked after the registers that write them, 2,744 on scan hops into later clock leaves, and 4,632
  buffers were the timing-driven placer's own repair. `make cell-causes` gives these counts and the standard-cell
  power by group for any routed build.
* Hold buffers from 8,493 to 1,152: the memory clocks hang on branches of their own from the root of their tree; the
  scan chains are reordered along the clock tree; hold repair pads only the ends that miss its margin. The placer
  keeps no buffers of its own repair, so design repair follows the constraints' limits. The flow reads its
  constraints with each stage's parasitics, so its port budgets count from sign-off's register (r16).
* The record of r12 rests on the project's own path script, and the records and the specification speak
  impersonally.
* `make ci` ran its parts side by side (three jobs) and checks what it checked before: `.ci/run` on a clean clone of
  commit d97e308 with an empty HOME ended in 587 s, against 1,032 s for release 1.0's sequential run.
* The hand-off views, their read-back, the abstract compared with release 1.0's pin by pin, the clock figures and the
  integration notes are renewed for each release (r18 for 1.2).

## RTL freeze

The RTL is frozen at commit 1488cb4. It was first frozen at 99787a2; the one change since fixes `MSGA_COUNT` when a
core reset meets the end of a fabric reset, for a failing bench run (design review, change C4). No RTL changed after
1488cb4. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of the lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, early sign-off and the own checks; for grade 1G1 its constraints check, its bench at 900 ps, and its flow through placement with the same checks; for functional ECO 1 and metal-only ECO 2 and 3 the lock, design, bench, coverage and mutants on the patched RTL, the cases against the patched model, the four-state reset check and the bench at 900 ps |
| `make ECO=eco2 ...`, `make ECO=eco3 ...` | any target below for metal-only ECO 2 on ECO 1's routed database, or ECO 3 on ECO 2's (levels `sedge_rad_eco2`, `sedge_rad_eco3`, and the same with `GRADE=1g1`); `final` runs the edit, branch-route and splice stages |
| `make ECO=eco3 reset-outputs` | the fall of `sample_ready`, `sym_valid` and `rpt_valid` after `rst_core_n`, through the synchronizer's clear, at both corners on sign-off's parasitics (after `make signoff`), against the bounds in the level's targets |
| `make ECO=eco1 ...` | any target below for functional ECO 1 on the grade (level `sedge_rad_eco1`, or `sedge_rad_1g1_eco1` with `GRADE=1g1`; results in `build/LEVEL/`, patched sources in `build/eco1/src/`); `final` runs the ECO stage on the grade's routed database |
| `make GRADE=1g1 ...` | any target below for speed grade 1G1 (level `sedge_rad_1g1`, results in `build/sedge_rad_1g1/`); without `GRADE` the targets build the 1.0 GHz grade |
| `make constraints-check` | the grade's constraints against what `scripts/grade_constraints.py` writes from the 1.0 GHz grade's |
| `make` | synthesis and the layout flow through routing, fill and the merged GDS, with the picture |
| `make signoff` | the whole flow from a clean checkout, the own checks of the routed block, the cell count by class and the whole sign-off run, then the same for the grade's ECO levels (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_BASE=skip` leaves out the grade's own run when `base-check` passes) |
| `make base-check` | the grade's rebuilt routed DEF, synthesized netlist and stage stamps against its release's (`eco/releases.sha256`) |
| `make ECO=eco1 eco-registers` | the registers whose next state the patched netlist changes against the frozen one, with their cones |
| `make ECO=eco1 eco-changes` | the ECO level's cells added, removed and resized by class against its grade's routed database |
| `make ECO=eco1 eco-cases` | writes the ECO's own cases from the patched model (`eco-cases-check` compares every case with it) |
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
| `constraints/` | SDC by mode, for each grade (the 1G1 files are generated) |
| `flow/` | the Tcl flow library and the block's floorplan, power, clock and routing settings, for each grade, and the ECOs' edits (`flow/eco1/` to `flow/eco3/`) |
| `scripts/` | own checks of the targets that sign-off does not measure, the views read-back and the reports by class |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the ECOs' patches of the RTL, model and bench, and the release hashes of the builds that ECOs start from |
