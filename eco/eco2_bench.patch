Metal-only ECO 2: the testbench, against tb/sedge_rad_tb.sv as eco/eco1_bench.patch leaves it.

Changed line groups, in file order:
 1. Register map: RevisionValue is 0x00000002 (was 0x00000001).
 2. AHB-Lite master: two new tasks before ahb_write_read(). ahb_refused() makes a transfer that must get ERROR,
    alone or in the data phase of a write to IRQ_STATUS, and returns irq in its address phase and after the edge
    that ends it. ahb_ignored() drives an IDLE, BUSY or HSEL-low address phase and expects no ERROR.
 3. run_ahb(), locked check changed: the read-write mask of IRQ_ENABLE is 0xF (was 0x7).
 4. run_ahb(), new tests right after the ERROR transfers and their checks:
    - IRQ_STATUS reads 0xC (ACCESS_ERROR set by those transfers, bit 2 with nothing committed); irq stays low
      with IRQ_ENABLE at 0x3 and rises with 0x8;
    - writes of 0 and of 0x7 to IRQ_STATUS leave the bit, a write of 0x8 clears it and irq falls;
    - a refused NONSEQ write of size 0, a refused SEQ write at an unaligned address, a refused NONSEQ read of
      0x01C and a refused SEQ read of 0x04C each set it, with irq low in the address phase and high at the edge
      that ends it, and a write of 0x8 clears it after each;
    - a refused transfer in the data phase of a write of 0x8 to IRQ_STATUS sets it, from clear and from set (a
      write of 0xF), and a later write of 0x8 clears it;
    - IDLE to 0x01C, BUSY unaligned, and NONSEQ and SEQ with HSEL low, each at a word or size that would be
      refused, get OKAY and set nothing;
    - a read and a write of REVISION set nothing and irq stays low;
    - a fabric reset after a refused write clears the bit and IRQ_ENABLE, a refused read held on the bus during
      the reset is not taken and sets nothing, irq is low after it, and NCS is written with 0x21 again.
    They end with the bit clear and IRQ_ENABLE at 0, so the locked checks after them stand unchanged. The bench
    drives ahb_hready from the block's own HREADYOUT, so a transfer with ahb_hready low cannot be made here; that
    case is left to equivalence, which proves the set term's decode.
No run is added, and nothing else changes.

diff -ruN a/tb/sedge_rad_tb.sv b/tb/sedge_rad_tb.sv
--- a/tb/sedge_rad_tb.sv	2026-12-22 17:05:13.033561892 +0000
+++ b/tb/sedge_rad_tb.sv	2026-12-22 18:01:56.753567137 +0000
@@ -33,7 +33,7 @@
   localparam logic [11:0] RegAvgScale  = 12'h044;
   localparam logic [11:0] RegQuality   = 12'h048;
   localparam logic [31:0] IdValue      = 32'h5352_4144;
-  localparam logic [31:0] RevisionValue = 32'h0000_0001;
+  localparam logic [31:0] RevisionValue = 32'h0000_0002;
 
   // AHB transfer types and sizes
   localparam logic [1:0] TransIdle   = 2'b00;
@@ -947,6 +947,44 @@
                                address, size));
   endtask
 
+  // A transfer that must get ERROR, alone or in the data phase of a write of the given value to IRQ_STATUS. Returns
+  // irq as it was in the address phase and as the edge that ends the address phase left it.
+  task automatic ahb_refused(input logic write, input logic [11:0] address, input logic [2:0] size,
+                             input logic [1:0] trans, input string what, output logic irq_before,
+                             output logic irq_after, input bit beside_clear = 1'b0, input logic [31:0] clear = '0);
+    bus_acquire();
+    if (beside_clear) begin
+      bus_address(1'b1, RegIrqStatus, SizeWord, TransNonseq);
+      fabric_step();
+      ahb_hwdata = clear;
+    end
+    bus_address(write, address, size, trans);
+    irq_before = irq;
+    fabric_step();
+    if (beside_clear && (!seen_hreadyout || seen_hresp)) fail($sformatf("%s: write of IRQ_STATUS not OKAY", what));
+    bus_idle();
+    ahb_hwdata = next_random(random_misc);
+    fabric_step();
+    irq_after = seen_irq;
+    if (seen_hreadyout || !seen_hresp) fail($sformatf("%s: no ERROR response", what));
+    fabric_step();
+    bus_release();
+  endtask
+
+  // An address phase that the block must not take (IDLE, BUSY or HSEL low); it gets no ERROR
+  task automatic ahb_ignored(input logic select, input logic [1:0] trans, input logic [11:0] address,
+                             input logic [2:0] size, input string what);
+    bus_acquire();
+    bus_address(1'b1, address, size, trans);
+    ahb_hsel = select;
+    fabric_step();
+    bus_idle();
+    ahb_hwdata = next_random(random_misc);
+    fabric_step();
+    if (!seen_hreadyout || seen_hresp) fail($sformatf("%s: not OKAY", what));
+    bus_release();
+  endtask
+
   // Write then read in back-to-back address phases
   task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
@@ -1679,7 +1717,7 @@
   task automatic run_ahb();
     logic [11:0] addresses [12] = '{RegIrqEnable, RegNcs, RegThreshold, RegRoot0, 12'h02C, 12'h030, 12'h034, RegAssoc,
                                     RegDmrsMask, RegGold, RegAvgScale, RegQuality};
-    logic [31:0] masks [12] = '{32'h7, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h1F37, 32'h3FFF,
+    logic [31:0] masks [12] = '{32'hF, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h1F37, 32'h3FFF,
                                 32'hFF01_FFFF, 32'hFFFF, 32'hFFFF};
     logic [31:0] resets [12] = '{32'h0, 32'h8, 32'h0A00, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0004, 32'h0, 32'd5461,
                                  32'h0010};
@@ -1763,6 +1801,101 @@
     ahb_expect(RegIrqEnable, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after ERROR transfers");
     ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after an ERROR transfer to CTRL");
 
+    // ACCESS_ERROR, set by the ERROR transfers above, raises irq only with its own enable
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after ERROR transfers");
+    if (seen_irq !== 1'b0) fail("irq high after ERROR transfers with IRQ_ENABLE zero");
+    ahb_write(RegIrqEnable, 32'h3);
+    fabric_steps(2);
+    if (seen_irq !== 1'b0) fail("irq high with ACCESS_ERROR set and IRQ_ENABLE[3] clear");
+    ahb_write(RegIrqEnable, 32'h8);
+    fabric_steps(2);
+    if (seen_irq !== 1'b1) fail("irq low with ACCESS_ERROR and its enable set");
+
+    // write 1 to clear, and only by bit 3
+    ahb_write(RegIrqStatus, 32'h0);
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after writing zero");
+    ahb_write(RegIrqStatus, 32'h7);
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after writing 1 to bits 0 to 2");
+    if (seen_irq !== 1'b1) fail("irq low after writing 1 to IRQ_STATUS bits 0 to 2");
+    ahb_write(RegIrqStatus, 32'h8);
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after clearing ACCESS_ERROR");
+    if (seen_irq !== 1'b0) fail("irq high after ACCESS_ERROR cleared");
+
+    // Each kind of refused transfer, read and write, NONSEQ and SEQ, sets the bit at the edge that ends its address
+    // phase, and irq rises at that edge with HRESP. A flop clocked only on reads would miss the writes.
+    for (int kind = 0; kind < 4; kind++) begin
+      logic [11:0] address;
+      logic [2:0]  size;
+      logic [1:0]  trans;
+      logic        irq_before;
+      logic        irq_after;
+      string       direction;
+      string       what;
+      address = kind == 0 ? RegNcs : kind == 1 ? RegNcs + 12'h2 : kind == 2 ? 12'h01C : 12'h04C;
+      size = kind == 0 ? 3'd0 : SizeWord;
+      trans = kind[0] ? TransSeq : TransNonseq;
+      direction = "write";
+      if (kind[1]) direction = "read";
+      what = $sformatf("refused %s of %h with size %0d", direction, address, size);
+      ahb_refused(!kind[1], address, size, trans, what, irq_before, irq_after);
+      if (irq_before !== 1'b0 || irq_after !== 1'b1)
+        fail($sformatf("%s: irq %b in the address phase and %b after it, expected 0 then 1", what, irq_before,
+                       irq_after));
+      ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, $sformatf("IRQ_STATUS after a %s", what));
+      ahb_write(RegIrqStatus, 32'h8);
+      ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, $sformatf("IRQ_STATUS cleared after a %s", what));
+    end
+
+    // a set at the edge of its write-1-to-clear wins, whether the bit was clear or set
+    begin
+      logic irq_before;
+      logic irq_after;
+      ahb_refused(1'b0, 12'h01C, SizeWord, TransNonseq, "refused read beside a clear of the clear bit", irq_before,
+                  irq_after, 1'b1, 32'h8);
+      if (irq_before !== 1'b0 || irq_after !== 1'b1) fail("irq did not rise at a set beside a clear of ACCESS_ERROR");
+      ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after a set beside a clear of the clear bit");
+      ahb_refused(1'b1, 12'h01C, SizeWord, TransNonseq, "refused write beside a clear of the set bit", irq_before,
+                  irq_after, 1'b1, 32'hF);
+      if (irq_before !== 1'b1 || irq_after !== 1'b1) fail("irq fell at a set beside a clear of ACCESS_ERROR");
+      ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after a set beside a clear of the set bit");
+      ahb_write(RegIrqStatus, 32'h8);
+      ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after the clear that follows");
+    end
+
+    // IDLE, BUSY and HSEL low set nothing, even where a transfer would be refused
+    ahb_ignored(1'b1, TransIdle, 12'h01C, 3'd0, "IDLE to an unmapped word");
+    ahb_ignored(1'b1, TransBusy, RegNcs + 12'h1, 3'd1, "BUSY unaligned");
+    ahb_ignored(1'b0, TransNonseq, 12'h01C, SizeWord, "NONSEQ with HSEL low");
+    ahb_ignored(1'b0, TransSeq, RegNcs, 3'd0, "SEQ with HSEL low");
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after IDLE, BUSY and HSEL low");
+
+    // REVISION is legal to read and write, so neither sets it
+    ahb_expect(RegRevision, 32'hFFFF_FFFF, RevisionValue, "REVISION read among the ACCESS_ERROR checks");
+    ahb_write(RegRevision, 32'hFFFF_FFFF);
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after a read and a write of REVISION");
+    if (seen_irq !== 1'b0) fail("irq high after a read and a write of REVISION");
+
+    // A fabric reset clears the bit and its enable, and a transfer held on the bus during the reset is not taken.
+    // NCS is written again for the checks below.
+    begin
+      logic irq_before;
+      logic irq_after;
+      ahb_refused(1'b1, 12'hFFC, SizeWord, TransNonseq, "refused write before a fabric reset", irq_before, irq_after);
+      if (irq_after !== 1'b1) fail("irq low after a refused write before a fabric reset");
+    end
+    fabric_step();
+    rst_fabric_n = 1'b0;
+    bus_acquire();
+    bus_address(1'b0, 12'h01C, SizeWord, TransNonseq);
+    fabric_steps(4);
+    rst_fabric_n = 1'b1;
+    bus_idle();
+    bus_release();
+    ahb_expect(RegIrqStatus, 32'hFFFF_FFFB, 32'h0, "IRQ_STATUS after a fabric reset");
+    ahb_expect(RegIrqEnable, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a fabric reset");
+    if (seen_irq !== 1'b0) fail("irq high after a fabric reset");
+    ahb_write(RegNcs, 32'h21);
+
     // IDLE and BUSY do nothing, SEQ is an ordinary transfer, HSEL low is not ours
     ahb_transfer(1'b1, RegNcs, 32'h33, unused, error, SizeWord, TransIdle);
     if (error) fail("IDLE transfer got ERROR");
