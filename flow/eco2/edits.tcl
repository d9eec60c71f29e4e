# Metal-only ECO 2: IRQ_STATUS[3] ACCESS_ERROR, IRQ_ENABLE[3] and REVISION 0x02
#
# The two new registers are spare scan flops, which hold the inverse on QN and have no reset, so each next state
# takes the fabric reset in gates and the flops' QN nets carry the inverted bits. With S and E the new bits, W
# the write select and H the write data bit 3:
#   status_kept    = S & ~(W_status & H)            the bit after a write-1-to-clear, and its read value
#   status_next    = reset_n & (refuse | status_kept) with refuse from HREADYOUT's next state, ~(reset_n & refuse)
#   enable_value   = W_enable ? H : E               the enable bit after a write, and its read value
#   enable_next    = reset_n & enable_value
#   irq            = old irq | status_next & enable_next
#   ahb_hrdata[3]  = old bit 3 | read_status & status_kept | read_enable & enable_value
# The read terms leave out refuse and the reset: the read data register loads only on a taken read, which is
# never refused, and it has no reset. Equivalence proves the result against the doubly patched RTL.
#
# A net is given as in ECO 1's edits, and f:NAME is a net that scripts/eco_nets.py found for a function of
# flow/eco2/nets.txt. Where no net carries a read select whole, two spares build it from two parts.

set eco_prefix eco2_

# A port's signal comes from a copy whose driver has this much setup slack at least (ps) and which gains no
# other pin farther than the span (um). A new flop's scan enable comes from the nearest scan flop within the
# reach (um) whose scan enable driver has the floor's slack (ps).
set eco_spare_slack_floor 150
set eco_spare_branch_span 10
set eco_spare_se_reach 30
set eco_spare_se_floor 100

# A reused copy takes a new load only below the specification's fanout limit
set eco_spare_max_fanout 32

# New registers, each on the leaf clock net of IRQ_STATUS[0] to [2] nearest to it, none of which a clock gate drives
set eco_spare_leaf_registers {u_regs.irq_status[0] u_regs.irq_status[1] u_regs.irq_status[2]}
eco_spare_flop status_flop SDFH {D n:status_next QN n:status_n}
eco_spare_flop enable_flop SDFH {D n:enable_next QN n:enable_n}
set eco_spare_registers {status_flop u_regs.irq_status[3] enable_flop u_regs.irq_enable[3]}

# IRQ_STATUS[3]
eco_spare_gate status_kept AOI21 {A1 f:status_write A2 p:ahb_hwdata[3] B n:status_n Y n:status_kept}
eco_spare_gate status_kept_n NAND2 {A n:status_kept B p:rst_fabric_n Y n:status_kept_n}
eco_spare_gate status_next NAND2 {A n:status_kept_n B d:u_regs.ahb_hreadyout Y n:status_next}

# IRQ_ENABLE[3]
eco_spare_gate enable_load_n NAND2 {A f:enable_write B p:ahb_hwdata[3] Y n:enable_load_n}
eco_spare_gate enable_value OAI21 {A1 f:enable_write A2 n:enable_n B n:enable_load_n Y n:enable_value}
eco_spare_gate enable_next_n NAND2 {A n:enable_value B p:rst_fabric_n Y n:enable_next_n}
eco_spare_gate enable_next INV {A n:enable_next_n Y n:enable_next}

# irq
eco_spare_gate irq_n AOI21 {A1 n:status_next A2 n:enable_next B d:u_regs.irq Y n:irq_n}
eco_spare_gate irq INV {A n:irq_n Y n:irq}
eco_spare_redirect u_regs.irq D n:irq

# Read data bit 3
set status_read [eco_spare_found_or_and status_read status_read_low status_read_high]
set enable_read [eco_spare_found_or_and enable_read enable_read_low enable_read_high]
eco_spare_gate read_3_terms AO22 [list A1 $status_read A2 n:status_kept B1 $enable_read B2 n:enable_value Y n:read_3_terms]
eco_spare_gate read_3_n NOR2 {A d:u_regs.ahb_hrdata[3] B n:read_3_terms Y n:read_3_n}
eco_spare_gate read_3 INV {A n:read_3_n Y n:read_3}
eco_spare_redirect u_regs.ahb_hrdata[3] D n:read_3

# REVISION 0x01 to 0x02: the read gates of bits 0 and 1 take the other tie of their pair
eco_tie_swap eco1_read_0 A2 u_regs.u_revision.bits[0].u_high u_regs.u_revision.bits[0].u_low
eco_tie_swap eco1_read_1 A2 u_regs.u_revision.bits[1].u_low u_regs.u_revision.bits[1].u_high
