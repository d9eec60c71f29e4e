# Functional ECO 1: SINGLE_ESTIMATE in ASSOC[12] and the REVISION register
#
# The three new registers and their cones, and the REVISION tie cells, come from the patched netlist (the
# generated cone file, sourced before this one). The registers whose next state changed keep their cones, and
# the gates below turn each old next state into the new one. Equivalence proves the result against the
# patched RTL.

set eco_prefix eco1_
source $eco_cone_file

# Transfer to REVISION: HSEL, HREADY and HTRANS[1] with a word access to address 0x018
eco_cell eco1_rev_high OR5x1_ASAP7_75t_R {A p:ahb_haddr[11] B p:ahb_haddr[10] C p:ahb_haddr[9] D p:ahb_haddr[8] E p:ahb_haddr[7] Y n:rev_high}
eco_cell eco1_rev_low OR5x1_ASAP7_75t_R {A p:ahb_haddr[6] B p:ahb_haddr[5] C p:ahb_haddr[2] D p:ahb_haddr[1] E p:ahb_haddr[0] Y n:rev_low}
eco_cell eco1_rev_size OR2x2_ASAP7_75t_R {A p:ahb_hsize[2] B p:ahb_hsize[0] Y n:rev_size}
eco_cell eco1_rev_zeros NOR3x1_ASAP7_75t_R {A n:rev_high B n:rev_low C n:rev_size Y n:rev_zeros}
eco_cell eco1_rev_ones AND5x1_ASAP7_75t_R {A p:ahb_haddr[4] B p:ahb_haddr[3] C p:ahb_hsize[1] D p:ahb_hsel E p:ahb_hready Y n:rev_ones}
eco_cell eco1_rev_take AND3x1_ASAP7_75t_R {A n:rev_ones B p:ahb_htrans[1] C n:rev_zeros Y n:rev_take}
eco_cell eco1_rev_take_n NAND3x1_ASAP7_75t_R {A n:rev_ones B p:ahb_htrans[1] C n:rev_zeros Y n:rev_take_n}

# Data phase: a write to REVISION is taken, and changes nothing
eco_cell eco1_rev_write AND3x1_ASAP7_75t_R {A n:rev_take B p:ahb_hwrite C p:rst_fabric_n Y n:rev_write}
eco_cell eco1_data_write OR2x2_ASAP7_75t_R {A d:u_regs.data_write B n:rev_write Y n:data_write}
eco_redirect u_regs.data_write D n:data_write
eco_cell eco1_index_enable OR2x2_ASAP7_75t_R {A e:u_regs.data_index[0] B n:rev_take Y n:index_enable}
eco_redirect_enable {u_regs.data_index[0] u_regs.data_index[1] u_regs.data_index[2] u_regs.data_index[3] u_regs.data_index[4]} n:index_enable

# OKAY in place of ERROR
eco_cell eco1_readyout OR2x2_ASAP7_75t_R {A d:u_regs.ahb_hreadyout B n:rev_take Y n:readyout}
eco_redirect u_regs.ahb_hreadyout D n:readyout
eco_cell eco1_resp AO32x1_ASAP7_75t_R {A1 n:rev_take A2 p:rst_fabric_n A3 q:u_regs.ahb_hreadyout B1 n:rev_take_n B2 d:u_regs.ahb_hresp Y n:resp}
eco_redirect u_regs.ahb_hresp D n:resp

# Read data: the REVISION bits from their tie cells, and ASSOC[12] from the next state of its shadow bit. The
# read register's enable takes a read of REVISION too.
set read_registers {}
for {set bit 0} {$bit < 32} {incr bit} { lappend read_registers u_regs.ahb_hrdata\[$bit\] }
eco_cell eco1_rev_read NOR2x1_ASAP7_75t_R {A n:rev_take_n B p:ahb_hwrite Y n:rev_read}
eco_cell eco1_read_enable OR2x2_ASAP7_75t_R {A e:u_regs.ahb_hrdata[0] B n:rev_read Y n:read_enable}
eco_redirect_enable $read_registers n:read_enable
set revision 0x01
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [expr {($revision >> $bit) & 1 ? "u_high" : "u_low"}]
  eco_cell eco1_read_$bit AO22x1_ASAP7_75t_R [list A1 n:rev_take A2 t:u_regs.u_revision.bits\[$bit\].$tie \
    B1 n:rev_take_n B2 d:u_regs.ahb_hrdata\[$bit\] Y n:read_$bit]
  eco_redirect u_regs.ahb_hrdata\[$bit\] D n:read_$bit
}

# Next state of SINGLE_ESTIMATE's shadow bit, before the reset: a write of ASSOC (word 14) takes HWDATA[12]
eco_cell eco1_assoc_write_a OR4x1_ASAP7_75t_R {A q:u_regs.data_write B q:u_regs.data_index[3] C q:u_regs.data_index[2] D q:u_regs.data_index[1] Y n:assoc_write_a}
eco_cell eco1_assoc_write_b NAND2x1_ASAP7_75t_R {A q:u_regs.data_index[4] B q:u_regs.data_index[0] Y n:assoc_write_b}
eco_cell eco1_assoc_write NOR2x1_ASAP7_75t_R {A n:assoc_write_a B n:assoc_write_b Y n:assoc_write}
eco_cell eco1_assoc_write_n OR2x2_ASAP7_75t_R {A n:assoc_write_a B n:assoc_write_b Y n:assoc_write_n}
eco_cell eco1_single_estimate INVx1_ASAP7_75t_R {A q:u_regs.shadow[168] Y n:single_estimate}
eco_cell eco1_single_estimate_next AO22x1_ASAP7_75t_R {A1 n:assoc_write A2 p:ahb_hwdata[12] B1 n:assoc_write_n B2 n:single_estimate Y n:single_estimate_next}
eco_cell eco1_assoc_read_a NOR2x1_ASAP7_75t_R {A p:ahb_haddr[6] B p:ahb_haddr[2] Y n:assoc_read_a}
eco_cell eco1_assoc_read AND4x1_ASAP7_75t_R {A n:assoc_read_a B p:ahb_haddr[5] C p:ahb_haddr[4] D p:ahb_haddr[3] Y n:assoc_read}
eco_cell eco1_read_12 AO21x1_ASAP7_75t_R {A1 n:assoc_read A2 n:single_estimate_next B d:u_regs.ahb_hrdata[12] Y n:read_12}
eco_redirect u_regs.ahb_hrdata\[12\] D n:read_12

# Association: with SINGLE_ESTIMATE set, a failed first estimate reports (state REPORT, report valid) where
# the old next state was the retry, DECIDE from ESTIMATE. From ESTIMATE the old next state is IDLE, DECIDE,
# COMBINE, REPORT or ESTIMATE, so bit 0 set with bit 1 clear marks DECIDE, and no reset term is needed. The
# condition on the present state and the field comes from register outputs, so that the old next state passes
# one or two gates more.
eco_cell eco1_estimate_a NAND2x1_ASAP7_75t_R {A q:u_assoc.state[2] B q:u_assoc.state[0] Y n:estimate_a}
eco_cell eco1_single_n OR3x1_ASAP7_75t_R {A n:estimate_a B q:u_assoc.state[1] C q:u_regs.u_cfg_rx.cfg[168] Y n:single_n}
eco_cell eco1_state_0 OA21x2_ASAP7_75t_R {A1 n:single_n A2 d:u_assoc.state[1] B d:u_assoc.state[0] Y n:state_0}
eco_redirect u_assoc.state\[0\] D n:state_0
eco_cell eco1_no_retry NOR2x1_ASAP7_75t_R {A d:u_assoc.state[1] B n:single_n Y n:no_retry}
eco_cell eco1_state_2 AO21x1_ASAP7_75t_R {A1 n:no_retry A2 d:u_assoc.state[0] B d:u_assoc.state[2] Y n:state_2}
eco_redirect u_assoc.state\[2\] D n:state_2

# The report valid flop loads in every cycle, while the state's data is of use only when its clock gate opens,
# so its term also takes the gate's enable.
eco_cell eco1_single_gated_n OR4x1_ASAP7_75t_R {A n:estimate_a B q:u_assoc.state[1] C q:u_regs.u_cfg_rx.cfg[168] D n:state_enable_n Y n:single_gated_n}
eco_cell eco1_state_enable_n INVx1_ASAP7_75t_R {A e:u_assoc.state[0] Y n:state_enable_n}
eco_cell eco1_no_retry_gated NOR2x1_ASAP7_75t_R {A d:u_assoc.state[1] B n:single_gated_n Y n:no_retry_gated}
eco_cell eco1_report_valid AO21x1_ASAP7_75t_R {A1 n:no_retry_gated A2 d:u_assoc.state[0] B d:u_assoc.rpt_valid Y n:report_valid}
eco_redirect u_assoc.rpt_valid D n:report_valid

# Gates that nothing reads any more go; both ties of every REVISION bit stay
set eco_keep {u_regs.u_revision.*}

# Spare cells for later metal-only changes: 40 groups of ten over the rows, about 0.5% of the block's cells.
# The kit has no 2:1 multiplexer cell, so AO22 with an inverter on the select serves as one.
set eco_spare_prefix spare_
set eco_spare_masters {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set eco_spare_tie TIELOx1_ASAP7_75t_R
set eco_spare_grid {10 8}
set eco_spare_groups 40
