Metal-only ECO 4, RTL: the handshake outputs fall two edges ahead of the core logic's reset.

Applied by make after ECO 1's and ECO 2's patches (make ECO=eco4 eco-sources), in the place of ECO 3's. The
synchronized core reset fell with the pin, anywhere in the cycle, and every core register sampled it, so the
handshake registers fell at the edge where the logic behind them entered reset, and a peer that sees them through
its port budget could count a transfer at that edge. Now two plain stages follow the two stages that the pin
clears, and the last, rst_logic_n, resets every core register at one edge, two edges after the reset is first
seen, and opens the clock gates of the correlator, detector and estimator. sample_ready, sym_valid and rpt_valid
also take rst_early_n, the AND of the last three stages, which falls with the pin, so they fall at the first edge
that sees the reset and leave it with the logic. sym_valid is on the combiner's gated clock, so the combiner's gate
opens with rst_early_n, and sym_valid clears at the first edge whatever the combiner's request and the two plain
stages power up at. The layout is not built from this RTL: its synthesized netlist is the equivalence reference of
the spare-cell change.
The logic's reset now comes from flops without a clear, so a four-state simulation holds it unknown until the pin's
reset reaches them; the units' assertions are therefore disabled while it is not known to be high.

diff -ruN a/rtl/sedge_rad.sv b/rtl/sedge_rad.sv
--- a/rtl/sedge_rad.sv	2026-12-23 17:03:40.312665841 +0000
+++ b/rtl/sedge_rad.sv	2026-12-23 17:04:06.786182714 +0000
@@ -56,12 +56,17 @@
   assign scan_out = '0;
 
   // core reset synchronizer
+  // The logic takes rst_core_sync_n, which falls two edges after the reset is first seen. The three handshake
+  // registers also take rst_core_early_n, which falls with the pin, so they are low at every edge at which the
+  // logic behind them is in reset, as a peer sees them through its port budget; sym_valid's clock gate opens with it.
   logic rst_core_sync_n;
+  logic rst_core_early_n;
 
   srad_reset_sync u_rst_core_sync (
     .clk         (clk_core),
     .rst_async_n (rst_core_n),
-    .rst_sync_n  (rst_core_sync_n)
+    .rst_logic_n (rst_core_sync_n),
+    .rst_early_n (rst_core_early_n)
   );
 
   // configuration
@@ -160,7 +165,7 @@
   logic clk_dmrs;
   logic clk_comb;
 
-  // each gate is open during reset so that no unit misses it
+  // each gate is open while its unit is in reset so that no unit misses it
   srad_clock_gate u_cg_corr (
     .clk         (clk_core),
     .enable      (corr_clock_request | ~rst_core_sync_n),
@@ -182,16 +187,23 @@
     .gclk        (clk_dmrs)
   );
 
+  // sym_valid is on the combiner's clock and clears with rst_core_early_n, so this gate opens from the first edge
+  // of a core reset, whatever the state of the combiner's request and of the logic's reset at power-up
   srad_clock_gate u_cg_comb (
     .clk         (clk_core),
-    .enable      (comb_clock_request | ~rst_core_sync_n),
+    .enable      (comb_clock_request | ~rst_core_early_n),
     .test_enable (scan_en),
     .gclk        (clk_comb)
   );
 
+  // a symbol waits at the port only while the combiner's clock runs
+  combiner_clock_on : assert property (@(posedge clk_core) disable iff (rst_core_sync_n !== 1'b1)
+    sym_valid |-> comb_clock_request);
+
   srad_ingress u_ingress (
     .clk               (clk_core),
     .rst_n             (rst_core_sync_n),
+    .handshake_rst_n   (rst_core_early_n),
     .sample_data       (sample_data),
     .sample_valid      (sample_valid),
     .sample_last       (sample_last),
@@ -347,42 +359,44 @@
   );
 
   srad_comb #(.LANES(LANES)) u_comb (
-    .clk           (clk_comb),
-    .rst_n         (rst_core_sync_n),
-    .cfg           (cfg),
-    .clock_request (comb_clock_request),
-    .start         (comb_start),
-    .ta            (comb_ta),
-    .last_read     (comb_last_read),
-    .busy          (comb_busy),
-    .rd_req        (comb_rd_req),
-    .rd_word       (comb_rd_word),
-    .rd_grant      (comb_rd_grant),
-    .rd_valid      (comb_rd_valid),
-    .rd_data       (grid_rd_data),
-    .prb_index     (prb_index),
-    .prb_h         (prb_h),
-    .prb_mantissa  (prb_mantissa),
-    .prb_exponent  (prb_exponent),
-    .prb_weight    (prb_weight),
-    .sym_data      (sym_data),
-    .sym_valid     (sym_valid),
-    .sym_last      (sym_last),
-    .sym_ready     (sym_ready)
+    .clk             (clk_comb),
+    .rst_n           (rst_core_sync_n),
+    .handshake_rst_n (rst_core_early_n),
+    .cfg             (cfg),
+    .clock_request   (comb_clock_request),
+    .start           (comb_start),
+    .ta              (comb_ta),
+    .last_read       (comb_last_read),
+    .busy            (comb_busy),
+    .rd_req          (comb_rd_req),
+    .rd_word         (comb_rd_word),
+    .rd_grant        (comb_rd_grant),
+    .rd_valid        (comb_rd_valid),
+    .rd_data         (grid_rd_data),
+    .prb_index       (prb_index),
+    .prb_h           (prb_h),
+    .prb_mantissa    (prb_mantissa),
+    .prb_exponent    (prb_exponent),
+    .prb_weight      (prb_weight),
+    .sym_data        (sym_data),
+    .sym_valid       (sym_valid),
+    .sym_last        (sym_last),
+    .sym_ready       (sym_ready)
   );
 
   srad_report u_report (
-    .clk         (clk_core),
-    .rst_n       (rst_core_sync_n),
-    .det_valid   (det_rpt_valid),
-    .det_data    (det_rpt_data),
-    .det_ready   (det_rpt_ready),
-    .assoc_valid (assoc_rpt_valid),
-    .assoc_data  (assoc_rpt_data),
-    .assoc_ready (assoc_rpt_ready),
-    .rpt_data    (rpt_data),
-    .rpt_valid   (rpt_valid),
-    .rpt_ready   (rpt_ready)
+    .clk             (clk_core),
+    .rst_n           (rst_core_sync_n),
+    .handshake_rst_n (rst_core_early_n),
+    .det_valid       (det_rpt_valid),
+    .det_data        (det_rpt_data),
+    .det_ready       (det_rpt_ready),
+    .assoc_valid     (assoc_rpt_valid),
+    .assoc_data      (assoc_rpt_data),
+    .assoc_ready     (assoc_rpt_ready),
+    .rpt_data        (rpt_data),
+    .rpt_valid       (rpt_valid),
+    .rpt_ready       (rpt_ready)
   );
 
   srad_regs u_regs (
diff -ruN a/rtl/srad_cfg_rx.sv b/rtl/srad_cfg_rx.sv
--- a/rtl/srad_cfg_rx.sv	2026-12-23 17:03:40.312846129 +0000
+++ b/rtl/srad_cfg_rx.sv	2026-12-23 17:03:40.382677364 +0000
@@ -115,6 +115,6 @@
   end
 
   // msgAs are over a thousand cycles apart, so one held event is enough
-  single_pending : assert property (@(posedge clk) disable iff (!rst_n) !(msga_pending && msga_done));
+  single_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(msga_pending && msga_done));
 
 endmodule
diff -ruN a/rtl/srad_comb.sv b/rtl/srad_comb.sv
--- a/rtl/srad_comb.sv	2026-12-23 17:03:40.313065590 +0000
+++ b/rtl/srad_comb.sv	2026-12-23 17:03:40.382922373 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                handshake_rst_n,
   // the combiner reads only the DMRS mask of the configuration
   /* verilator lint_off UNUSEDSIGNAL */
   input  srad_pkg::cfg_t                      cfg,
@@ -392,15 +393,16 @@
     .DEPTH (QUEUE_DEPTH),
     .WIDTH (41)
   ) u_queue (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .push          (push),
-    .push_data     (push_data),
-    .out_data      (out_data),
-    .out_valid     (sym_valid),
-    .out_ready     (sym_ready),
-    .credit_return (credit_return),
-    .empty         (queue_empty)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .handshake_rst_n (handshake_rst_n),
+    .push            (push),
+    .push_data       (push_data),
+    .out_data        (out_data),
+    .out_valid       (sym_valid),
+    .out_ready       (sym_ready),
+    .credit_return   (credit_return),
+    .empty           (queue_empty)
   );
 
   assign sym_last = out_data[40];
@@ -430,13 +432,13 @@
   end
 
   // fixed pipeline: every granted read enters the queue 14 cycles later
-  assert property (@(posedge clk) disable iff (!rst_n) push == grant_history[13]);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push == grant_history[13]);
 
   // into an empty queue with the port free, a read reaches the port register on edge 15
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !handshake_rst_n)
                    !(grant_history[15] && $past(queue_empty, 2) && $past(!sym_valid || sym_ready)) ||
                    (sym_valid && {sym_last, sym_data} == $past(push_data, 2)));
 
-  assert property (@(posedge clk) disable iff (!rst_n) rd_valid == sideband_valid[3]);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rd_valid == sideband_valid[3]);
 
 endmodule
diff -ruN a/rtl/srad_comb_queue.sv b/rtl/srad_comb_queue.sv
--- a/rtl/srad_comb_queue.sv	2026-12-23 17:03:40.313162783 +0000
+++ b/rtl/srad_comb_queue.sv	2026-12-23 17:03:40.383218018 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             handshake_rst_n,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   output logic [WIDTH-1:0] out_data,
@@ -44,7 +45,6 @@
       write_pointer <= '0;
       read_pointer  <= '0;
       count         <= '0;
-      out_valid     <= 1'b0;
       credit_return <= 1'b0;
     end else begin
       if (push) begin
@@ -55,11 +55,17 @@
       end
       count         <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
       credit_return <= pop;
-      if (pop) begin
-        out_valid <= 1'b1;
-      end else if (out_ready) begin
-        out_valid <= 1'b0;
-      end
+    end
+  end
+
+  // valid falls ahead of the queue's reset
+  always_ff @(posedge clk) begin
+    if (!rst_n || !handshake_rst_n) begin
+      out_valid <= 1'b0;
+    end else if (pop) begin
+      out_valid <= 1'b1;
+    end else if (out_ready) begin
+      out_valid <= 1'b0;
     end
   end
 
@@ -73,6 +79,6 @@
   end
 
   // credits keep the queue from overflowing
-  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == COUNT_BITS'(DEPTH)));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == COUNT_BITS'(DEPTH)));
 
 endmodule
diff -ruN a/rtl/srad_corr.sv b/rtl/srad_corr.sv
--- a/rtl/srad_corr.sv	2026-12-23 17:03:40.313274111 +0000
+++ b/rtl/srad_corr.sv	2026-12-23 17:03:40.383426930 +0000
@@ -613,17 +613,17 @@
                          || (state == IDLE && preamble_complete);
 
   // despread data arrive at most once a lane group's worth of cycles
-  despread_spacing : assert property (@(posedge clk) disable iff (!rst_n)
+  despread_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(rd_valid && half_pending));
 
-  operand_sources : assert property (@(posedge clk) disable iff (!rst_n)
+  operand_sources : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(transform_load && despread_load));
 
   // the detector reads the final bins only after the transform, and releases them before the next root
-  replay_when_judging : assert property (@(posedge clk) disable iff (!rst_n)
+  replay_when_judging : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(replay_valid || replay_done) || (state == JUDGE && !readback));
 
-  replay_before_writes : assert property (@(posedge clk) disable iff (!rst_n)
+  replay_before_writes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(replay_valid || |replay_delay) || !(|write_enable || readback || issue));
 
 endmodule
diff -ruN a/rtl/srad_dmrs.sv b/rtl/srad_dmrs.sv
--- a/rtl/srad_dmrs.sv	2026-12-23 17:03:40.313350635 +0000
+++ b/rtl/srad_dmrs.sv	2026-12-23 17:03:40.383703979 +0000
@@ -667,6 +667,6 @@
   assign clock_request = start || state != IDLE || done;
 
   // the grid answers every granted read four cycles later
-  assert property (@(posedge clk) disable iff (!rst_n) rd_valid == sideband_valid[3]);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rd_valid == sideband_valid[3]);
 
 endmodule
diff -ruN a/rtl/srad_grid.sv b/rtl/srad_grid.sv
--- a/rtl/srad_grid.sv	2026-12-23 17:03:40.313472634 +0000
+++ b/rtl/srad_grid.sv	2026-12-23 17:03:40.383921006 +0000
@@ -185,8 +185,8 @@
   assign comb_rd_valid = reader[3][2];
 
   // only one reader is active at a time, and every word lies inside the grid
-  one_reader : assert property (@(posedge clk) disable iff (!rst_n) !((corr_rd_req && dmrs_rd_req) || (corr_rd_req && comb_rd_req) || (dmrs_rd_req && comb_rd_req)));
-  write_inside : assert property (@(posedge clk) disable iff (!rst_n) !wr_en || (wr_word < GRID_WORD_BITS'(MSGA_BEATS)));
-  read_inside : assert property (@(posedge clk) disable iff (!rst_n) !rd_request || (rd_word < GRID_WORD_BITS'(MSGA_BEATS)));
+  one_reader : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !((corr_rd_req && dmrs_rd_req) || (corr_rd_req && comb_rd_req) || (dmrs_rd_req && comb_rd_req)));
+  write_inside : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !wr_en || (wr_word < GRID_WORD_BITS'(MSGA_BEATS)));
+  read_inside : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !rd_request || (rd_word < GRID_WORD_BITS'(MSGA_BEATS)));
 
 endmodule
diff -ruN a/rtl/srad_ingress.sv b/rtl/srad_ingress.sv
--- a/rtl/srad_ingress.sv	2026-12-23 17:03:40.313562703 +0000
+++ b/rtl/srad_ingress.sv	2026-12-23 17:03:40.384162299 +0000
@@ -6,6 +6,7 @@
 module srad_ingress (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                handshake_rst_n,
 
   input  logic [127:0]                        sample_data,
   input  logic                                sample_valid,
@@ -93,14 +94,21 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      receiving    <= 1'b0;
-      holding      <= 1'b0;
-      skid_valid   <= 1'b0;
+      receiving  <= 1'b0;
+      holding    <= 1'b0;
+      skid_valid <= 1'b0;
+    end else begin
+      receiving  <= receiving_next;
+      holding    <= holding_next;
+      skid_valid <= skid_valid_next;
+    end
+  end
+
+  // ready falls ahead of the unit's reset
+  always_ff @(posedge clk) begin
+    if (!rst_n || !handshake_rst_n) begin
       sample_ready <= 1'b0;
     end else begin
-      receiving    <= receiving_next;
-      holding      <= holding_next;
-      skid_valid   <= skid_valid_next;
       sample_ready <= cfg_valid & ~holding_next & ~skid_valid_next & (receiving_next | ~cfg_pending);
     end
   end
@@ -174,7 +182,7 @@
   assign quiet = ~receiving & ~holding & ~sample_ready & ~ready_seen;
 
   // the skid buffer is filled only while the grid is held, after sample_ready has dropped
-  skid_single : assert property (@(posedge clk) disable iff (!rst_n) !(skid_load && skid_valid));
-  replay_alone : assert property (@(posedge clk) disable iff (!rst_n) !(replay && beat_in));
+  skid_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(skid_load && skid_valid));
+  replay_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(replay && beat_in));
 
 endmodule
diff -ruN a/rtl/srad_peak.sv b/rtl/srad_peak.sv
--- a/rtl/srad_peak.sv	2026-12-23 17:03:40.313618367 +0000
+++ b/rtl/srad_peak.sv	2026-12-23 17:03:40.384372884 +0000
@@ -598,25 +598,25 @@
   assign clock_request = in_valid || msga_done || need_setup || state != IDLE || stage != EMPTY || replay_done;
 
   // the stream must find the detector idle, with its window constants
-  stream_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
+  stream_when_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !in_valid || (state == IDLE && !need_setup) || state == RECEIVE);
 
   // THRESHOLD times the total is complete before the first bin is judged
-  product_before_judging : assert property (@(posedge clk) disable iff (!rst_n)
+  product_before_judging : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(join_valid && multiplying));
 
   // a window runs on from the previous low bin to the high bin unless the low bin closed it
-  windows_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
+  windows_contiguous : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !accept || !previous_in || previous_first || high_in);
 
-  sample_when_fetching : assert property (@(posedge clk) disable iff (!rst_n)
+  sample_when_fetching : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !sample_arrive || stage == FETCH);
 
   // the reread shares the input with the stream, which comes long after the profile is released
-  sample_apart_from_stream : assert property (@(posedge clk) disable iff (!rst_n)
+  sample_apart_from_stream : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(in_valid && stage == FETCH));
 
-  done_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
+  done_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !msga_done || state == IDLE || state == SETUP);
 
 endmodule
diff -ruN a/rtl/srad_report.sv b/rtl/srad_report.sv
--- a/rtl/srad_report.sv	2026-12-23 17:03:40.314528404 +0000
+++ b/rtl/srad_report.sv	2026-12-23 17:03:40.384592816 +0000
@@ -5,6 +5,7 @@
 module srad_report (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        handshake_rst_n,
 
   input  logic        det_valid,
   input  logic [63:0] det_data,
@@ -55,14 +56,19 @@
       write_point <= '0;
       read_point  <= '0;
       count       <= '0;
-      rpt_valid   <= 1'b0;
     end else begin
       write_point <= write_point + POINT_BITS'(push);
       read_point  <= read_point + POINT_BITS'(pop);
       count       <= count + (POINT_BITS + 1)'(push) - (POINT_BITS + 1)'(pop);
-      if (port_load) begin
-        rpt_valid <= ~empty;
-      end
+    end
+  end
+
+  // valid falls ahead of the unit's reset
+  always_ff @(posedge clk) begin
+    if (!rst_n || !handshake_rst_n) begin
+      rpt_valid <= 1'b0;
+    end else if (port_load) begin
+      rpt_valid <= ~empty;
     end
   end
 
@@ -72,6 +78,6 @@
     end
   end
 
-  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) count <= (POINT_BITS + 1)'(DEPTH));
+  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= (POINT_BITS + 1)'(DEPTH));
 
 endmodule
diff -ruN a/rtl/srad_reset_sync.sv b/rtl/srad_reset_sync.sv
--- a/rtl/srad_reset_sync.sv	2026-12-23 17:03:40.314576263 +0000
+++ b/rtl/srad_reset_sync.sv	2026-12-23 17:03:40.384780739 +0000
@@ -1,13 +1,18 @@
-// Reset synchronizer: asserts at once, releases on the second clock edge
-// The two stages are cleared asynchronously so that a core reset shorter than a clock period still reaches
-// every register at the next edge; they stay out of the scan chains.
+// Reset synchronizer: asserts at once, releases on the second clock edge, and a copy for the logic two edges later
+// The two first stages are cleared asynchronously so that a reset shorter than a clock period is still caught, and
+// they stay out of the scan chains with the two plain stages behind them. rst_logic_n, the last stage, resets the
+// logic at one and the same edge for every register, two edges after rst_sync_n falls. rst_early_n is low from the
+// pin's fall until rst_logic_n is released, for registers that must clear ahead of the logic behind them.
 module srad_reset_sync (
   input  logic clk,
   input  logic rst_async_n,
-  output logic rst_sync_n
+  output logic rst_logic_n,
+  output logic rst_early_n
 );
 
   logic meta_n;
+  logic rst_sync_n;
+  logic seen_n;
 
   always_ff @(posedge clk or negedge rst_async_n) begin
     if (!rst_async_n) begin
@@ -19,4 +24,11 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    seen_n      <= rst_sync_n;
+    rst_logic_n <= seen_n;
+  end
+
+  assign rst_early_n = rst_sync_n & seen_n & rst_logic_n;
+
 endmodule
