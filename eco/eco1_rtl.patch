Functional ECO 1, RTL: ASSOC[12] SINGLE_ESTIMATE and the REVISION register.

The configuration gains single_estimate at the top of cfg_t, so every present configuration bit keeps its
index and register name. ASSOC[12] writes and reads it; with it set the association unit does not retry with
the second detection. REVISION (word 6, address 0x018) reads the change level from srad_revision, whose bits
come from kept tie cells. Applied by make to a copy of rtl/ (make ECO=eco1 eco-sources).

diff -ruN a/rtl/srad_assoc.sv b/rtl/srad_assoc.sv
--- a/rtl/srad_assoc.sv	2026-12-22 01:42:54.757573238 +0000
+++ b/rtl/srad_assoc.sv	2026-12-22 01:43:00.024273371 +0000
@@ -1,7 +1,8 @@
 // Association of the strongest detection with its PUSCH occasion and DMRS port.
 // Once the occasion is judged and the payload is settled, the unit picks the outcome, runs the estimator
-// (once more with the second detection when the quality fails), starts the combiner and queues one
-// association report. The msgA done pulse follows the report and, when the combiner ran, its last grid read.
+// (once more with the second detection when the quality fails, unless SINGLE_ESTIMATE is set), starts the
+// combiner and queues one association report. The msgA done pulse follows the report and, when the combiner
+// ran, its last grid read.
 module srad_assoc (
   input  logic           clk,
   input  logic           rst_n,
@@ -87,7 +88,7 @@
   assign first_mapping  = map_preamble(candidate0_preamble, cfg.nppr_log2, cfg.ndmrs_log2, cfg.grid_occasion);
   assign second_mapping = map_preamble(candidate1_preamble, cfg.nppr_log2, cfg.ndmrs_log2, cfg.grid_occasion);
   assign taken_mapping  = retried ? second_mapping : first_mapping;
-  assign retry_possible = !retried && candidate_count >= 2'd2 && second_mapping.in_grid;
+  assign retry_possible = !retried && !cfg.single_estimate && candidate_count >= 2'd2 && second_mapping.in_grid;
 
   // a framing error before the preamble is complete starts at once, the correlator never runs
   assign begin_msga = !msga_done &&
diff -ruN a/rtl/srad_pkg.sv b/rtl/srad_pkg.sv
--- a/rtl/srad_pkg.sv	2026-12-22 01:42:54.758349522 +0000
+++ b/rtl/srad_pkg.sv	2026-12-22 01:42:55.023435609 +0000
@@ -31,8 +31,9 @@
   localparam logic [2:0] OUTCOME_NOT_IN_GRID     = 3'd4;
   localparam logic [2:0] OUTCOME_FRAMING_ERROR   = 3'd5;
 
-  // configuration snapshot, as committed over AHB
+  // configuration snapshot, as committed over AHB; fields added later go on top, so the others keep their bits
   typedef struct packed {
+    logic             single_estimate;
     logic [7:0]       ncs;
     logic [15:0]      threshold;
     logic [3:0][7:0]  root_u;
diff -ruN a/rtl/srad_regs.sv b/rtl/srad_regs.sv
--- a/rtl/srad_regs.sv	2026-12-22 01:42:54.758545112 +0000
+++ b/rtl/srad_regs.sv	2026-12-22 01:42:55.023952037 +0000
@@ -42,6 +42,7 @@
   localparam logic [4:0] INDEX_IRQ_STATUS = 5'd3;
   localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd4;
   localparam logic [4:0] INDEX_MSGA_COUNT = 5'd5;
+  localparam logic [4:0] INDEX_REVISION   = 5'd6;
   localparam logic [4:0] INDEX_NCS        = 5'd8;
   localparam logic [4:0] INDEX_THRESHOLD  = 5'd9;
   localparam logic [4:0] INDEX_ROOT0      = 5'd10;
@@ -54,6 +55,7 @@
   localparam logic [31:0] BLOCK_ID = 32'h5352_4144;
 
   localparam cfg_t SHADOW_RESET = '{
+    single_estimate: 1'b0,
     ncs:           8'd8,
     threshold:     16'h0A00,
     root_u:        '0,
@@ -79,7 +81,7 @@
 
   assign index    = ahb_haddr[11:2];
   assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
-  assign mapped   = (index <= 10'(INDEX_MSGA_COUNT)) | ((index >= 10'(INDEX_NCS)) & (index <= 10'(INDEX_QUALITY)));
+  assign mapped   = (index <= 10'(INDEX_REVISION)) | ((index >= 10'(INDEX_NCS)) & (index <= 10'(INDEX_QUALITY)));
   assign legal    = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & mapped;
   assign take     = transfer & legal;
   assign refuse   = transfer & ~legal;
@@ -131,6 +133,7 @@
           shadow_next.nppr_log2     = ahb_hwdata[2:0];
           shadow_next.ndmrs_log2    = ahb_hwdata[5:4];
           shadow_next.grid_occasion = ahb_hwdata[11:8];
+          shadow_next.single_estimate = ahb_hwdata[12];
         end
         INDEX_DMRS_MASK: begin
           shadow_next.dmrs_mask = ahb_hwdata[13:0];
@@ -294,6 +297,13 @@
     end
   end
 
+  // change level, from tie cells that a metal-only change can swap
+  logic [7:0] revision;
+
+  srad_revision u_revision (
+    .value (revision)
+  );
+
   // read data, from the next state of the addressed register
   logic [31:0] read_value;
 
@@ -317,6 +327,9 @@
       INDEX_MSGA_COUNT: begin
         read_value[15:0] = msga_count_next;
       end
+      INDEX_REVISION: begin
+        read_value[7:0] = revision;
+      end
       INDEX_NCS: begin
         read_value[7:0] = shadow_next.ncs;
       end
@@ -327,6 +340,7 @@
         read_value[2:0]  = shadow_next.nppr_log2;
         read_value[5:4]  = shadow_next.ndmrs_log2;
         read_value[11:8] = shadow_next.grid_occasion;
+        read_value[12]   = shadow_next.single_estimate;
       end
       INDEX_DMRS_MASK: begin
         read_value[13:0] = shadow_next.dmrs_mask;
diff -ruN a/rtl/srad_revision.sv b/rtl/srad_revision.sv
--- a/rtl/srad_revision.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/srad_revision.sv	2026-12-22 01:42:55.024824812 +0000
@@ -0,0 +1,25 @@
+// Change level for the REVISION register.
+// Each bit has a high and a low tie cell side by side, and both are kept, so that a metal-only change can move a
+// bit to the other tie. Ties must not be shared with other tied pins.
+module srad_revision #(
+  parameter logic [7:0] LEVEL = 8'h01
+) (
+  output logic [7:0] value
+);
+
+  for (genvar b = 0; b < 8; b++) begin : bits
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
+      .H (high)
+    );
+
+    (* keep *) TIELOx1_ASAP7_75t_R u_low (
+      .L (low)
+    );
+
+    assign value[b] = LEVEL[b] ? high : low;
+  end
+
+endmodule
