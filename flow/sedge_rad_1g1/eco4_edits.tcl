# Grade 1G1's part of metal-only ECO 4
# The branch route to this spare flop's data input shorted its group's tie-low net on M2 beside the pin on this
# layout, so the new stages take other spares
lappend eco_spare_avoid spare_16_8
# The B input of this spare NAND2 has no access point for the router on this layout (DRT-0073)
lappend eco_spare_avoid spare_23_3

# The reset tree's worst paths at 900 ps start at the stage that drives it, a spare flop of a slower kind than the
# synchronizer's register and 15 um from the tree's first cell. That stage takes its clock from the net one buffer
# above the synchronizer's leaf, about 35 ps earlier and still within the spread of the register clocks, and ECO 1's
# inverter on the synchronizer's output (eco1__088017_, which resets cfg[168]) takes the tree's first net (the output
# of _082531_) through a spare inverter of its own, so that the stage drives the tree's first cell alone. The stage
# before it takes the ungated leaf of u_grid.reader[2], beside a free spare flop, since a long branch on either net
# above would delay the synchronizer's leaf and cut the hold of its sinks.
set eco_spare_sync_clock(logic_reset) u:u_rst_core_sync.rst_sync_n
set eco_spare_sync_clock(seen) {c:u_grid.reader[2]}
eco_spare_gate eco1_reset_copy INV {A t:_082531_ Y n:eco1_reset_copy}
eco_spare_pin_input [[[ord::get_db_block] findInst eco1__088017_] findITerm A] n:eco1_reset_copy
