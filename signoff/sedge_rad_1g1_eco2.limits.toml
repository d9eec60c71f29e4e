# Sedge-RAD, flat block, metal-only ECO 2 on speed grade 1G1: the specification's limits, as for the grade
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeregfile_128x64 = 0.5

# Clocks: functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks: scan shift, both ports driven at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets of the 1.0 GHz grade, since the wires across the chip do not get shorter

# Sample input, west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Symbols and reports, east edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.900]

# Throughput at the planned two lanes
[[goal]]
figure = "bench_payload_cycles"
max = 2800

[[goal]]
figure = "bench_occasion_cycles"
max = 10500

# Outline of the 1.0 GHz grade: die 263.52 x 166.32 um
[[goal]]
figure = "die_area_um2"
max = 43829

[[goal]]
figure = "die_width_um"
min = 263.51
max = 263.53

[[goal]]
figure = "die_height_um"
min = 166.31
max = 166.33

# Standard cells at the workload: release 1.2's 11.28 mW at 900 ps is 12.54 mW
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5
