# Grade 1G1's part of metal-only ECO 4
# The branch route to this spare flop's data input shorted its group's tie-low net on M2 beside the pin on this
# layout, so the synchronizer's new stage takes another spare
lappend eco_spare_avoid spare_16_8
