# Targets of functional ECO 1 on speed grade 1G1: the grade's, with the spare cells off the chains
source scripts/targets_1g1.tcl

# The spare scan flops join no chain until a metal-only change uses them; their inputs and clock are tied low
lappend scan_exempt_registers spare_*

# Cells of the patch, which the count by class and the power by group show apart from the start cells
set eco_function_names {eco1_* u_regs.u_revision.* u_regs.shadow*168* u_regs.snapshot*168* u_regs.u_cfg_rx.cfg*168*}
set eco_spare_names {spare_*}
