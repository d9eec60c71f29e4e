Metal-only ECO 3, RTL: the handshake outputs are low from the start of a core reset.

Applied by make after ECO 1's and ECO 2's patches (make ECO=eco3 eco-sources). sample_ready, sym_valid and
rpt_valid are registered with a synchronous reset, so they stayed high from the fall of rst_core_n until the edge
at which the reset acts, and a transfer could be seen at that edge while the reset cleared the logic behind the
port. The top now gates each of them with the synchronized core reset, which falls as soon as the pin does; the
registers and their names are unchanged. The layout is not built from this RTL: its synthesised netlist is the
equivalence reference of the spare-cell change.
diff -ruN a/rtl/sedge_rad.sv b/rtl/sedge_rad.sv
--- a/rtl/sedge_rad.sv
+++ b/rtl/sedge_rad.sv
@@ -189,13 +189,30 @@
     .gclk        (clk_comb)
   );
 
+  // Handshake outputs in a core reset
+  // The three handshake outputs are registered, so a synchronous reset would clear them only at the edge
+  // where the reset first acts, and a transfer would still be seen at that edge. The synchronized reset,
+  // which falls as soon as the pin does, therefore also gates them.
+  logic ingress_ready;
+  logic comb_sym_valid;
+  logic report_valid;
+
+  assign sample_ready = ingress_ready & rst_core_sync_n;
+  assign sym_valid = comb_sym_valid & rst_core_sync_n;
+  assign rpt_valid = report_valid & rst_core_sync_n;
+
+  // The reset's release reaches no port: the three registers are still low at that edge, which the false path
+  // from the synchronizer's register to these ports rests on.
+  release_quiet : assert property (@(posedge clk_core)
+    $rose(rst_core_sync_n) |-> !ingress_ready && !comb_sym_valid && !report_valid);
+
   srad_ingress u_ingress (
     .clk               (clk_core),
     .rst_n             (rst_core_sync_n),
     .sample_data       (sample_data),
     .sample_valid      (sample_valid),
     .sample_last       (sample_last),
-    .sample_ready      (sample_ready),
+    .sample_ready      (ingress_ready),
     .cfg_valid         (cfg_valid),
     .cfg_pending       (cfg_pending),
     .quiet             (ingress_quiet),
@@ -366,7 +383,7 @@
     .prb_exponent  (prb_exponent),
     .prb_weight    (prb_weight),
     .sym_data      (sym_data),
-    .sym_valid     (sym_valid),
+    .sym_valid     (comb_sym_valid),
     .sym_last      (sym_last),
     .sym_ready     (sym_ready)
   );
@@ -381,7 +398,7 @@
     .assoc_data  (assoc_rpt_data),
     .assoc_ready (assoc_rpt_ready),
     .rpt_data    (rpt_data),
-    .rpt_valid   (rpt_valid),
+    .rpt_valid   (report_valid),
     .rpt_ready   (rpt_ready)
   );
 
