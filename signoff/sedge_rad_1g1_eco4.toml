# Sedge-RAD, flat block, metal-only ECO 4 on speed grade 1G1: sign-off configuration of the implementation
# The ECO is made on release 1.5's routed database of sedge_rad_1g1_eco2 from the spare cells, with the sources of
# build/eco4/src (the patches of ECO 1, ECO 2 and ECO 4) as the reference. The limits are the grade's own.
include = "signoff/sedge_rad_1g1.limits.toml"
design = "design_1g1_eco4.json"
patience = 3

[files]
synth = "build/sedge_rad_1g1_eco4/1_synth.v"
def = "build/sedge_rad_1g1_eco4/6_final.def"
gds = "build/sedge_rad_1g1_eco4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sedge_rad_1g1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sedge_rad_1g1_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The bench again, with checkers bound into the design: the unit clock gates' windows, the array indexes that the
# equivalence reference reads as x, and no transfer while the logic's reset acts. Binds reach inside the design,
# which the bench proper must not, and the netlists are flat, so these checks run here, in every run of the bench,
# by coverage and mutants.
[[extra_bench]]
top = "sedge_rad_tb"
files = ["build/eco4/src/tb/srad_gate_checks.sv", "tb/srad_index_checks.sv", "build/eco4/src/tb/srad_reset_checks.sv", "build/eco4/src/tb/sedge_rad_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure +seed=1", "+test=outcomes", "+test=ready", "+test=windows", "+test=ncs13", "+test=framing", "+test=slow_payload", "+test=core_reset", "+test=fabric_reset", "+test=ahb", "+test=stress +seed=2"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Inputs that the block takes and ignores
[[allow]]
what = "unread_input"
names = ["scan_mode", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]"]
reason = "scan_mode only selects the shift mode's case analysis, since every core register has a synchronous reset that the chains control; AHB-Lite burst and protection signals are accepted and ignored, NONSEQ and SEQ are told apart by htrans[1] alone, and no register has bits 17 to 23 of a write"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.meta_n", "u_rst_core_sync.rst_sync_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches only its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_regs.u_cfg_rx.u_fabric_reset_sync.meta"]
reason = "HRESETn is seen by the core through a two-flop synchronizer; inside the fabric domain it is a synchronous input timed like the AHB inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.u_cfg_rx.acknowledge", "u_regs.u_cfg_rx.cfg_valid", "u_regs.u_cfg_rx.msga_toggle"]
reason = "configuration request and acknowledge toggles, the core's configuration flag and the msgA-done toggle, each a single level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
to = ["u_regs.u_cfg_rx.cfg"]
reason = "the snapshot is held stable from the request toggle until the acknowledge returns, and the core loads it only on the synchronized request"

# Port budgets that the specification leaves to the project
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Metal-only ECO 4 against release 1.5's routed database
[frozen]
start = "build/sedge_rad_1g1_eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "M6", "M7", "M8", "M9"]
except = ["spare_22_8", "spare_15_8"]
reason = "The two spare scan flops that take the core reset synchronizer's output through two more stages (the edit stage's choice, in eco/registers.txt of the build) join the clock tree: their clock pins leave their group's tie net for the synchronizer's leaf clock net, which no clock gate drives. No cell is added, removed, moved or resized."
