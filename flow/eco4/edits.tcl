# Metal-only ECO 4: the handshake outputs fall two edges ahead of the core logic's reset
#
# Two spare flops on the synchronizer's leaf clock net, out of the chains like the synchronizer itself, take its
# output through two more stages, and the reset tree moves from the synchronizer's register to the second of them,
# so every core register and clock gate enters reset two edges after the synchronizer falls. The three handshake
# registers take the AND of the synchronizer and both new stages, which is low from the pin's fall until the tree's
# release, from a NAND2 and a NOR2 beside the synchronizer and two buffers to each edge. It goes on the pins where
# the tree enters each register's next state, in the place of the tree, or in front of the data input where that
# gate also feeds other registers (rpt_valid's on grade 1G1, which the report count shares). sym_valid is on the
# combiner's gated clock, so that gate's enable takes the same AND in the place of the logic's reset, and the gate
# passes the first edge of a reset whatever the combiner's request and the new stages power up at.
#
# A net is given as in ECO 1's edits, and r:REGISTER is the copy of the core reset nearest to a register that is
# low in reset.

set eco_prefix eco4_

# Settings of the spare assignment, as for ECO 2. The flops join no chain, so the scan enable settings only stand
# for completeness of the edit stage.
set eco_spare_slack_floor 150
set eco_spare_branch_span 10
set eco_spare_se_reach 30
set eco_spare_se_floor 100
set eco_spare_max_fanout 32

# A gate's output runs to the pins that it takes over on a spare's weak drive, so that wire counts four times in
# the choice of spare
set eco_spare_target_weight 4

# The input of this spare buffer has no access point for the router on grade 1G1's layout (DRT-0073)
set eco_spare_avoid {spare_15_2}

# Two stages for the logic's reset. The second takes over the tree from the synchronizer's register, which keeps
# its clear, and picks its spare first, beside the tree's first cell, because every path of the tree starts there.
set eco_reset_root q:u_rst_core_sync.rst_sync_n
set eco_spare_leaf_registers {u_rst_core_sync.rst_sync_n}
eco_spare_sync_flop logic_reset SDFH {D n:seen QN n:logic_reset}
eco_spare_sync_flop seen SDFH {D n:reset_now QN n:seen_n}
eco_spare_gate reset_now INV {A q:u_rst_core_sync.rst_sync_n Y n:reset_now}
eco_spare_gate seen_out INV {A n:seen_n Y n:seen}
set eco_spare_registers {seen u_rst_core_sync.seen_n logic_reset u_rst_core_sync.rst_logic_n}
eco_spare_move_loads q:u_rst_core_sync.rst_sync_n n:logic_reset

# Early reset: low while any of the three stages is
eco_spare_gate late_reset NAND2 {A n:seen B r:u_rst_core_sync.rst_sync_n Y n:late_reset}
eco_spare_gate early_reset NOR2 {A q:u_rst_core_sync.rst_sync_n B n:late_reset Y n:early_reset}

# Sample input, west edge
eco_spare_gate early_west BUF {A n:early_reset Y n:early_west}
eco_spare_gate early_west_far BUF {A n:early_west Y n:early_west_far}
eco_reset_and ready_reset u_ingress.sample_ready n:early_west_far

# Symbols and reports, east edge
eco_spare_gate early_east BUF {A n:early_reset Y n:early_east}
eco_spare_gate early_east_far BUF {A n:early_east Y n:early_east_far}
eco_reset_and sym_valid_reset u_comb.u_queue.out_valid n:early_east_far
eco_reset_and rpt_valid_reset u_report.rpt_valid n:early_east_far

# The combiner's clock gate takes a new enable, the combiner's request (start or busy) or the AND low, from a spare
# AO22 with its B inputs on the group's tie-low and a NAND2. The old enable also held the logic's reset, whose tree
# is too slow for a gate's enable at 900 ps, and it is left without a load. The gate sits between the two edges, so a
# buffer of its own brings it the AND.
eco_spare_gate comb_early BUF {A n:early_reset Y n:comb_early}
eco_spare_gate comb_idle AO22 {A1 q:u_assoc.comb_start A2 q:u_comb.busy Y n:comb_idle}
eco_spare_gate comb_enable NAND2 {A n:comb_idle B n:comb_early Y n:comb_enable}
eco_spare_pin_input [[eco_clock_gate u_comb.u_queue.out_valid] findITerm ENA] n:comb_enable
