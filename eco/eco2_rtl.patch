Metal-only ECO 2, RTL: IRQ_STATUS[3] ACCESS_ERROR, IRQ_ENABLE[3] and REVISION 0x02.

Applied by make after ECO 1's patch (make ECO=eco2 eco-sources). The interrupt vectors widen to four bits, so
bits 0 to 2 keep their register names and the new registers are irq_status[3] and irq_enable[3]. ACCESS_ERROR is
set by refuse, the address-phase term that answers ERROR, and is cleared by a write of 1 like bits 0 to 2. The
change level of srad_revision becomes 0x02. The layout is not built from this RTL: its synthesised netlist is
the equivalence reference of the spare-cell change.

diff -ruN a/rtl/srad_regs.sv b/rtl/srad_regs.sv
--- a/rtl/srad_regs.sv
+++ b/rtl/srad_regs.sv
@@ -271,19 +271,19 @@
     end
   end
 
-  // interrupts
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
-  logic [2:0] irq_status_next;
-  logic [2:0] irq_enable_next;
-  logic [2:0] irq_set;
-  logic [2:0] irq_clear;
+  // interrupts; ACCESS_ERROR is set by the refuse that answers ERROR
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
+  logic [3:0] irq_status_next;
+  logic [3:0] irq_enable_next;
+  logic [3:0] irq_set;
+  logic [3:0] irq_clear;
 
-  assign irq_set   = {needed & ~committed, msga_event, done & commit_in_flight};
-  assign irq_clear = (data_write && data_index == INDEX_IRQ_STATUS) ? ahb_hwdata[2:0] : 3'b000;
+  assign irq_set   = {refuse, needed & ~committed, msga_event, done & commit_in_flight};
+  assign irq_clear = (data_write && data_index == INDEX_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'b0000;
 
   assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
-  assign irq_enable_next = (data_write && data_index == INDEX_IRQ_ENABLE) ? ahb_hwdata[2:0] : irq_enable;
+  assign irq_enable_next = (data_write && data_index == INDEX_IRQ_ENABLE) ? ahb_hwdata[3:0] : irq_enable;
 
   always_ff @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
@@ -319,10 +319,10 @@
         read_value[2] = committed_next;
       end
       INDEX_IRQ_STATUS: begin
-        read_value[2:0] = irq_status_next;
+        read_value[3:0] = irq_status_next;
       end
       INDEX_IRQ_ENABLE: begin
-        read_value[2:0] = irq_enable_next;
+        read_value[3:0] = irq_enable_next;
       end
       INDEX_MSGA_COUNT: begin
         read_value[15:0] = msga_count_next;
diff -ruN a/rtl/srad_revision.sv b/rtl/srad_revision.sv
--- a/rtl/srad_revision.sv
+++ b/rtl/srad_revision.sv
@@ -2,7 +2,7 @@
 // Each bit has a high and a low tie cell side by side, and both are kept, so that a metal-only change can move a
 // bit to the other tie. Ties must not be shared with other tied pins.
 module srad_revision #(
-  parameter logic [7:0] LEVEL = 8'h01
+  parameter logic [7:0] LEVEL = 8'h02
 ) (
   output logic [7:0] value
 );
