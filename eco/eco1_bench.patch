Functional ECO 1: the testbench, against the frozen tb/sedge_rad_tb.sv of releases 1.2 and 1.3.

Changed line groups, in file order:
 1. Register map: RegRevision (0x018) and RevisionValue (0x00000001).
 2. Case files: samples_case and samples_path(), so that a case can read its samples.hex from another case's
    folder; require_files() looks for the samples there.
 3. read_case(): samples.hex is read through samples_path().
 4. load_case_with_samples() after load_case().
 5. run_outcomes(), after the five msgAs of outcomes:
    - the configuration of single_estimate (ASSOC.SINGLE_ESTIMATE at 1) is committed between msgAs, and msgAs 4, 1
      and 2 are checked against that case: 4 is equalized, 1 and 2 fall back after one estimate;
    - the configuration of outcomes (the bit at 0) is committed during msgA 2, so STATUS.0 must read 1 and msgA 2
      keeps the bit it started with; msgA 1 of outcomes must then give its retry again;
    - the configuration of strict_quality (QUALITY at 0xFFFF, the bit at 0) is committed and msgA 4, whose only
      detection fails its quality test, must fall back after one estimate;
    - MSGA_COUNT ends at 10. Both cases take their samples from outcomes.
 6. run_ahb(), locked checks changed: the read-write mask of ASSOC is 0x1F37 (was 0xF37), and the list of unmapped
    words has 0x050 in place of 0x018, which REVISION now maps.
 7. run_ahb(), reset values: REVISION reads 0x00000001.
 8. run_ahb(), read-only registers: with the eleven shadows written, writes of all ones and of zero to REVISION get
    OKAY, REVISION still reads 0x00000001, and the shadows, IRQ_ENABLE and STATUS read as before.
No run is added, and nothing else changes. The IDLE transfer of size 0 to 0x018 in run_ahb() stays, because an IDLE
transfer gets OKAY at any address.

diff -ruN a/tb/sedge_rad_tb.sv b/tb/sedge_rad_tb.sv
--- a/tb/sedge_rad_tb.sv	2026-12-22 02:19:04.432881105 +0000
+++ b/tb/sedge_rad_tb.sv	2026-12-22 04:00:26.946876767 +0000
@@ -23,6 +23,7 @@
   localparam logic [11:0] RegIrqStatus = 12'h00C;
   localparam logic [11:0] RegIrqEnable = 12'h010;
   localparam logic [11:0] RegMsgaCount = 12'h014;
+  localparam logic [11:0] RegRevision  = 12'h018;
   localparam logic [11:0] RegNcs       = 12'h020;
   localparam logic [11:0] RegThreshold = 12'h024;
   localparam logic [11:0] RegRoot0     = 12'h028;
@@ -32,6 +33,7 @@
   localparam logic [11:0] RegAvgScale  = 12'h044;
   localparam logic [11:0] RegQuality   = 12'h048;
   localparam logic [31:0] IdValue      = 32'h5352_4144;
+  localparam logic [31:0] RevisionValue = 32'h0000_0001;
 
   // AHB transfer types and sizes
   localparam logic [1:0] TransIdle   = 2'b00;
@@ -256,11 +258,20 @@
     return $sformatf("tests/cases/%s/%s", name, file);
   endfunction
 
+  // A case may take its samples from another case's folder
+  string samples_case = "";
+
+  function automatic string samples_path(string name);
+    return case_path(samples_case != "" ? samples_case : name, "samples.hex");
+  endfunction
+
   function automatic void require_files(string name);
     string files [6] = '{"config.hex", "samples.hex", "symbols.hex", "reports.hex", "msga.hex", "counts.hex"};
     foreach (files[i]) begin
-      if (!file_exists(case_path(name, files[i]))) begin
-        end_run($sformatf("case file %s is missing", case_path(name, files[i])));
+      string path;
+      path = files[i] == "samples.hex" ? samples_path(name) : case_path(name, files[i]);
+      if (!file_exists(path)) begin
+        end_run($sformatf("case file %s is missing", path));
         return;
       end
     end
@@ -305,7 +316,7 @@
     for (int i = 0; i < MaxReports; i++) report_memory[i] = '1;
     for (int i = 0; i < MaxMsgas; i++) msga_memory[i] = '1;
     $readmemh(case_path(name, "config.hex"), config_memory);
-    $readmemh(case_path(name, "samples.hex"), beat_memory);
+    $readmemh(samples_path(name), beat_memory);
     $readmemh(case_path(name, "symbols.hex"), symbol_memory);
     $readmemh(case_path(name, "reports.hex"), report_memory);
     $readmemh(case_path(name, "msga.hex"), msga_memory);
@@ -364,6 +375,12 @@
                    beat_count, symbol_count, report_count, msga_count));
   endfunction
 
+  function automatic void load_case_with_samples(string name, string samples_from);
+    samples_case = samples_from;
+    load_case(name);
+    samples_case = "";
+  endfunction
+
   // ------------------------------------------------------------------------------------------------------------------
   // Scoreboard
 
@@ -1157,11 +1174,42 @@
 
   // Every association outcome, each msgA followed at once by the next
   task automatic run_outcomes();
+    int beats_before;
     load_case("outcomes");
     program_and_commit();
     send_msgas(0, msga_count);
     wait_drained(200000);
     expect_msga_count(msga_count);
+
+    // SINGLE_ESTIMATE committed between msgAs: msgA 4 still equalizes, msgA 1 falls back without its retry and
+    // msgA 2 after one estimate
+    load_case_with_samples("single_estimate", "outcomes");
+    load_config_only("outcomes");
+    program_and_commit();
+    send_msgas(4, 1);
+    beats_before = beats_taken;
+    send_in_background(1, 2);
+
+    // cleared by a commit during msgA 2, which keeps the snapshot it started with
+    wait (beats_taken >= beats_before + MsgaBeats + 300);
+    program_config(1'b1);
+    commit();
+    ahb_expect(RegStatus, 32'h1, 32'h1, "STATUS.0 with SINGLE_ESTIMATE cleared during a msgA");
+    wait (sending_done);
+    wait_drained(200000);
+    wait_commit_done();
+
+    // the retry is back
+    load_case("outcomes");
+    send_msgas(1, 1);
+    wait_drained(200000);
+
+    // with SINGLE_ESTIMATE at 0, a lone detection whose estimate fails still falls back after one estimate
+    load_case_with_samples("strict_quality", "outcomes");
+    program_and_commit();
+    send_msgas(4, 1);
+    wait_drained(200000);
+    expect_msga_count(10);
   endtask
 
   // Sinks held low, then ready a cycle after valid, then random. The 17 reports of the case outnumber the report
@@ -1631,18 +1679,19 @@
   task automatic run_ahb();
     logic [11:0] addresses [12] = '{RegIrqEnable, RegNcs, RegThreshold, RegRoot0, 12'h02C, 12'h030, 12'h034, RegAssoc,
                                     RegDmrsMask, RegGold, RegAvgScale, RegQuality};
-    logic [31:0] masks [12] = '{32'h7, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hF37, 32'h3FFF,
+    logic [31:0] masks [12] = '{32'h7, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h1F37, 32'h3FFF,
                                 32'hFF01_FFFF, 32'hFFFF, 32'hFFFF};
     logic [31:0] resets [12] = '{32'h0, 32'h8, 32'h0A00, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0004, 32'h0, 32'd5461,
                                  32'h0010};
     logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
-    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h04C, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h050, 12'h01C, 12'h04C, 12'h100, 12'h800, 12'hFFC};
     logic [31:0] data;
     logic [31:0] unused;
     bit error;
 
     // reset values
     ahb_expect(RegId, 32'hFFFF_FFFF, IdValue, "ID");
+    ahb_expect(RegRevision, 32'hFFFF_FFFF, RevisionValue, "REVISION");
     for (int i = 0; i < 12; i++) ahb_expect(addresses[i], 32'hFFFF_FFFF, resets[i], "reset value");
     ahb_expect(RegMsgaCount, 32'hFFFF_FFFF, 32'h0, "MSGA_COUNT reset value");
     ahb_expect(RegIrqStatus, 32'hFFFF_FFFB, 32'h0, "IRQ_STATUS reset value");
@@ -1682,6 +1731,17 @@
     fabric_steps(20);
     ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after CTRL written without COMMIT");
 
+    // REVISION takes a write with OKAY and keeps its value; no other register moves
+    for (int i = 1; i < 12; i++) ahb_write(addresses[i], 32'hA5C3_5A3C);
+    ahb_write(RegRevision, 32'hFFFF_FFFF);
+    ahb_expect(RegRevision, 32'hFFFF_FFFF, RevisionValue, "REVISION after a write");
+    ahb_write(RegRevision, 32'h0000_0000);
+    ahb_expect(RegRevision, 32'hFFFF_FFFF, RevisionValue, "REVISION after a write of zero");
+    for (int i = 1; i < 12; i++)
+      ahb_expect(addresses[i], 32'hFFFF_FFFF, 32'hA5C3_5A3C & masks[i], "shadow after a write of REVISION");
+    ahb_expect(RegIrqEnable, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write of REVISION");
+    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after a write of REVISION");
+
     // ERROR responses change nothing
     ahb_write(RegNcs, 32'h21);
     for (int size = 0; size < 8; size++) begin
