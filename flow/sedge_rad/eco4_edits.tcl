# The 1.0 GHz grade's part of metal-only ECO 4
# The branch route to this spare tie cell's output broke the end-of-line spacing on M2 against the next spare's
# input on this layout, so the tie of the synchronizer's last stage comes from another group
lappend eco_spare_avoid spare_23_9
