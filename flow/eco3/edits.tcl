# Metal-only ECO 3: sample_ready, sym_valid and rpt_valid low from the start of a core reset
#
# Each output takes a spare gate between its register and its port buffer that passes the register's value out of
# reset and gives 0 in it. sample_ready's path has the least slack, so there a NOR2 takes the place of the
# register's first inverter on the path to the port: it takes the register's inverted output on its faster input
# and a copy of the reset that is high in reset, and the next cell of the path takes its input from it. A gate added
# in front of the port buffer costs that path more, because a weak spare then drives the path's long wire. On the
# east edge the register's inverted output is a short net beside the next flop's scan input, where a branch anchor
# shorts an old pin, so a spare AO22 with its B inputs on the group's tie-low makes an AND in front of each port
# buffer, with the reset's low-active copy; those paths have the slack for it. The registers and the inverters keep
# their other loads.
#
# A net is given as in ECO 1's edits, and o:PORT is the net into a port's buffer.

set eco_prefix eco3_

# Settings of the spare assignment, as for ECO 2. No flop is used, so the scan and clock leaf settings only
# stand for completeness of the edit stage.
set eco_spare_slack_floor 150
set eco_spare_branch_span 10
set eco_spare_se_reach 30
set eco_spare_se_floor 100
set eco_spare_max_fanout 32
set eco_spare_leaf_registers {}
set eco_spare_registers {}

# The input of this spare buffer has no access point for the router on grade 1G1's layout (DRT-0073)
set eco_spare_avoid {spare_15_2}

# A copy of the synchronized reset of its own
# The reset tree reaches the west edge through five cells, so the gates take the reset from a short chain of
# spares on the synchronizer's inverted output instead, which is high in reset: a buffer beside it, two more
# buffers to the west, and a buffer and an inverter to the east. The east's inverter alone, shared with the west's
# first buffer, stood halfway and left 300 ps slews at the AO22s on grade 1G1.
eco_spare_gate reset_fast BUF {A q:u_rst_core_sync.rst_sync_n Y n:reset_fast}
eco_spare_gate reset_west BUF {A n:reset_fast Y n:reset_west}
eco_spare_gate reset_west_far BUF {A n:reset_west Y n:reset_west_far}
eco_spare_gate reset_east BUF {A n:reset_fast Y n:reset_east}
eco_spare_gate reset_east_n INV {A n:reset_east Y n:reset_east_n}

# Sample input, west edge: a NOR2 in the place of the register's first inverter on the path to the port
eco_spare_gate sample_ready NOR2 {A n:reset_west_far B q:u_ingress.sample_ready Y n:sample_ready}
eco_spare_path_input sample_ready n:sample_ready

# Symbols and reports, east edge: an AND after the inverter, whose output net runs to the port buffer
eco_spare_gate sym_valid AO22 {A1 o:sym_valid A2 n:reset_east_n Y n:sym_valid}
eco_spare_port_input sym_valid n:sym_valid
eco_spare_gate rpt_valid AO22 {A1 o:rpt_valid A2 n:reset_east_n Y n:rpt_valid}
eco_spare_port_input rpt_valid n:rpt_valid
