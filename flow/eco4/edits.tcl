# Metal-only ECO 4: the handshake outputs fall two edges ahead of the core logic's reset
#
# A spare flop on the synchronizer's leaf clock net, out of the chains like the synchronizer itself, becomes the
# synchronizer's middle stage, and the last stage's asynchronous clear moves to a spare tie-high cell, so the reset
# tree, which that register still drives, reaches every core register and clock gate two edges after the first stage
# falls. The three handshake registers take the AND of the three stages, which is low from the pin's fall until the
# tree's release, from a NOR2 beside the synchronizer and two buffers to each edge. It goes on the pins where the tree
# enters each register's next state, in the place of the tree, or in front of the data input where that gate also
# feeds other registers (rpt_valid's on grade 1G1, which the report count shares).
#
# A net is given as in ECO 1's edits, and r:REGISTER is the copy of the core reset nearest to a register that is
# low in reset.

set eco_prefix eco4_

# Settings of the spare assignment, as for ECO 2. The flop joins no chain, so the scan enable settings only stand
# for completeness of the edit stage.
set eco_spare_slack_floor 150
set eco_spare_branch_span 10
set eco_spare_se_reach 30
set eco_spare_se_floor 100
set eco_spare_max_fanout 32

# A gate's output runs to the register input or gate pin that it takes over on a spare's weak drive, so that wire
# counts four times in the choice of spare
set eco_spare_target_weight 4

# The input of this spare buffer has no access point for the router on grade 1G1's layout (DRT-0073)
set eco_spare_avoid {spare_15_2}

# Middle stage of the synchronizer
set eco_reset_root q:u_rst_core_sync.rst_sync_n
set eco_spare_leaf_registers {u_rst_core_sync.rst_sync_n}
eco_spare_sync_flop seen SDFH {D d:u_rst_core_sync.rst_sync_n QN n:seen_n}
eco_spare_gate seen_out INV {A n:seen_n Y n:seen}
eco_spare_redirect u_rst_core_sync.rst_sync_n D n:seen
eco_spare_gate clear_off TIEHI {H n:clear_off}
eco_spare_redirect u_rst_core_sync.rst_sync_n RESETN n:clear_off
set eco_spare_registers {seen u_rst_core_sync.seen_n}

# Early reset: low while any stage is
eco_spare_gate late_reset NAND2 {A n:seen B r:u_rst_core_sync.rst_sync_n Y n:late_reset}
eco_spare_gate early_reset NOR2 {A q:u_rst_core_sync.meta_n B n:late_reset Y n:early_reset}

# Sample input, west edge
eco_spare_gate early_west BUF {A n:early_reset Y n:early_west}
eco_spare_gate early_west_far BUF {A n:early_west Y n:early_west_far}
eco_reset_and ready_reset u_ingress.sample_ready n:early_west_far

# Symbols and reports, east edge
eco_spare_gate early_east BUF {A n:early_reset Y n:early_east}
eco_spare_gate early_east_far BUF {A n:early_east Y n:early_east_far}
eco_reset_and sym_valid_reset u_comb.u_queue.out_valid n:early_east_far
eco_reset_and rpt_valid_reset u_report.rpt_valid n:early_east_far
