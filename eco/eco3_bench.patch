Metal-only ECO 3: the testbench, against tb/sedge_rad_tb.sv as eco/eco1_bench.patch and eco/eco2_bench.patch leave it.

Changed line groups, in file order:
 1. After core_reset_then_send(), new monitor, helpers and trials of the core_reset run:
    - an edge monitor that counts a sample transfer at every rising edge of clk_core where sample_valid and
      sample_ready are both high, whatever rst_core_n is (the monitors above count only where it is high). It fails
      a run when sample_ready, sym_valid or rpt_valid is high 1 ps after rst_core_n falls, at an edge or on any
      change while the pin is low, or (sample_ready) at one of the first four edges after the pin rises, and when
      any port transfers at the first rising edge after the fall, where the reset first acts. A failure names the
      trial (what was offered, the offset of the fall ahead of the edge and the width) and the port;
    - offer_beats(), a sender that moves to the next beat only on a transfer that the edge monitor counts, and
      reset_pulse(), which lowers rst_core_n a given time ahead of the next rising edge for a given width;
    - the trial offsets, in ps ahead of the edge: 300, the period less 10 (990 at 1.0 GHz, 890 at 900 ps), 900
      where it is shorter than that, 600, half the period (the falling clock edge), 100 and 10; and the widths
      300 ps, one cycle and three cycles;
    - reset_at_first_beat(): with the block idle after a msgA done, beat 1 of a msgA is raised after an edge and
      rst_core_n falls 300 ps ahead of the next edge for 300 ps. Each later trial, for every other offset and width,
      lowers rst_core_n ahead of the edge after the one at which sample_ready rises again after the resend, with
      the beat still offered. The msgA is then taken whole and all its outputs are checked. A beat seen taken at a
      reset moves the sender on and leaves a short msgA, which ends as a framing error;
    - reset_with_outputs_waiting(): a msgA sent with sym_ready and rpt_ready low until a symbol and a report wait
      together, then rst_core_n falls for one cycle, at the falling clock edge with both readies low, or 300 ps
      ahead of the edge with both raised earlier in that cycle. Both valids must be low 1 ps before the edge. The
      msgA is lost;
    - reset_in_msga(): resets as beat 742, 2 or 140 (in turn) of a msgA would be taken, at every offset and width,
      each cut msgA given up and the next one sent from its first beat; then resets as the skid beat would be taken,
      once at each offset with the widths in turn, each after a whole msgA, the skid beat staying offered as the
      first beat of the next msgA. The msgA after the last skid trial is taken whole and all its outputs checked.
 2. run_core_reset(), start: the edge monitor is on for the whole run, so it also judges the five resets before
    the new trials.
 3. run_core_reset(), end: the new trials on workload: reset_at_first_beat() on msgA 2, reset_with_outputs_waiting()
    on msgAs 3 and 0, then reset_in_msga() from msgA 1.
No run is added, and nothing else changes. The core_reset run grows from 104,614 to 170,380 core cycles at 1.0 GHz.
The 300 ps pulse that falls 300 ps ahead of the edge rises exactly at it. The order of the two events in that time
step decides whether the synchronizer releases one edge earlier or later, and either is within the specification.
At 900 ps the 900 ps offset would meet the edge before, so only 890 ps (10 ps after that edge) is run. The five
existing resets fall at a drive time, 800 ps ahead of the edge (720 ps at 900 ps).

diff -ruN a/tb/sedge_rad_tb.sv b/tb/sedge_rad_tb.sv
--- a/tb/sedge_rad_tb.sv	2026-12-23 03:51:14.071928342 +0000
+++ b/tb/sedge_rad_tb.sv	2026-12-23 04:38:27.092063103 +0000
@@ -1347,7 +1347,322 @@
     send_msgas(m, 1);
   endtask
 
+  // Handshakes at a core reset. Transfers are counted at every rising edge where valid and ready are both high,
+  // whatever rst_core_n is, because the monitors above skip the edges where it is low and would hide a transfer
+  // at the edge where a reset first acts. The three handshake outputs must fall with rst_core_n and stay low
+  // through the reset, and sample_ready stays low for four edges after it.
+  bit      edge_watch = 1'b0;
+  string   edge_trial = "";
+  int      sample_transfers = 0;
+  realtime core_edge_time = 0.0;
+  realtime core_fall_time = 0.0;
+  realtime core_rise_time = 0.0;
+  bit      reset_arriving = 1'b0;
+  int      edges_after_rise = 100;
+
+  // the trial that the latest reset belongs to
+  string   reset_trial = "";
+
+  function automatic string trial_name();
+    if (reset_trial != "") return reset_trial;
+    return $sformatf("core reset falling at %0.3f ns", core_fall_time);
+  endfunction
+
+  function automatic string beat_name(int beat);
+    for (int m = 0; m < msga_count; m++) begin
+      if (beat >= msga_first_beat[m] && beat < msga_first_beat[m] + msga_beats[m])
+        return $sformatf("beat %0d of msgA %0d", beat - msga_first_beat[m] + 1, m);
+    end
+    return "no beat";
+  endfunction
+
+  always @(negedge rst_core_n) begin
+    core_fall_time = $realtime;
+    reset_trial = edge_trial;
+    reset_arriving = 1'b1;
+    #0.001;
+    if (edge_watch && {sample_ready, sym_valid, rpt_valid} !== 3'b000)
+      fail($sformatf("%s: sample_ready %b, sym_valid %b, rpt_valid %b 1 ps after rst_core_n fell, all must be low",
+                     trial_name(), sample_ready, sym_valid, rpt_valid));
+  end
+
+  always @(posedge rst_core_n) begin
+    core_rise_time = $realtime;
+    edges_after_rise = 0;
+  end
+
+  always @(sample_ready or sym_valid or rpt_valid) begin
+    if (edge_watch && rst_core_n === 1'b0 && {sample_ready, sym_valid, rpt_valid} !== 3'b000)
+      fail($sformatf("%s: sample_ready %b, sym_valid %b, rpt_valid %b while rst_core_n is low", trial_name(),
+                     sample_ready, sym_valid, rpt_valid));
+  end
+
+  always @(posedge clk_core) begin
+    string ports;
+    bit    leaving_reset;
+    core_edge_time = $realtime;
+    leaving_reset = rst_core_n && $realtime > core_rise_time && edges_after_rise < 4;
+    if ((sample_valid && sample_ready) === 1'b1) sample_transfers <= sample_transfers + 1;
+    if (edge_watch && reset_arriving) begin
+      ports = "";
+      if ((sample_valid & sample_ready) !== 1'b0) ports = $sformatf(" sample (%s)", beat_name(driven_beat));
+      if ((sym_valid & sym_ready) !== 1'b0) ports = {ports, " symbol"};
+      if ((rpt_valid & rpt_ready) !== 1'b0) ports = {ports, " report"};
+      if (ports != "")
+        fail($sformatf("%s: transfer at the edge where the core reset first acts, port(s)%s", trial_name(), ports));
+    end else if (edge_watch && !rst_core_n && {sample_ready, sym_valid, rpt_valid} !== 3'b000) begin
+      fail($sformatf("%s: sample_ready %b, sym_valid %b, rpt_valid %b at an edge in the core reset", trial_name(),
+                     sample_ready, sym_valid, rpt_valid));
+    end else if (edge_watch && leaving_reset && sample_ready !== 1'b0) begin
+      fail($sformatf("%s: sample_ready high at edge %0d after rst_core_n rose", trial_name(), edges_after_rise + 1));
+    end
+    if (rst_core_n && $realtime > core_rise_time && edges_after_rise < 100) edges_after_rise++;
+    reset_arriving = 1'b0;
+  end
+
+  // Offers beats first to stop - 1 of msgA m, each until the edge monitor counts its transfer, and returns at the
+  // drive time after the edge that took the last
+  task automatic offer_beats(int m, int first, int stop);
+    for (int b = first; b < stop; b++) begin
+      int taken;
+      int waited;
+      present_beat(msga_first_beat[m] + b);
+      taken = sample_transfers;
+      waited = 0;
+      do begin
+        core_step();
+        waited++;
+        if (waited == 200000) begin
+          fail($sformatf("%s: beat %0d of msgA %0d not taken in 200000 cycles", edge_trial, b, m));
+          end_run("watchdog: sample input stuck");
+        end
+      end while (sample_transfers == taken);
+    end
+  endtask
+
+  // Lowers rst_core_n the given time ahead of the first rising edge after the latest one, for the given width
+  task automatic reset_pulse(real ahead, real width);
+    realtime wait_time;
+    wait_time = core_edge_time + core_period - ahead - $realtime;
+    if (wait_time < 0.0) fail($sformatf("%s: the bench missed the time of its reset", edge_trial));
+    if (wait_time > 0.0) #(wait_time);
+    rst_core_n = 1'b0;
+    #(width);
+    rst_core_n = 1'b1;
+  endtask
+
+  // Offsets in ps ahead of the edge, the falling clock edge among them, and widths: 300 ps, one and three cycles.
+  // An offset of a whole period would meet the edge before, so the longest is 10 ps after that edge.
+  int  trial_offsets [$];
+  real trial_widths [3];
+
+  // Forked processes wait on these, so they are kept in the module rather than in the tasks: the simulator
+  // cannot wait on a task's automatic variables from a process that it forks.
+  real pulse_ahead;
+  real pulse_width;
+  int  pulse_after = 0;
+  bit  trial_sent = 1'b0;
+
+  function automatic void make_trials();
+    int period_ps;
+    period_ps = int'(core_period * 1000.0);
+    trial_offsets = '{300, period_ps - 10, 600, period_ps / 2, 100, 10};
+    if (900 < period_ps - 10) trial_offsets.insert(2, 900);
+    trial_widths = '{0.3, core_period, 3.0 * core_period};
+  endfunction
+
+  function automatic string trial_text(string what, int offset, int width_index);
+    string edge_name;
+    string width_name;
+    edge_name = offset == int'(core_period * 500.0) ? ", the falling clock edge" : "";
+    width_name = width_index == 0 ? "300 ps" : width_index == 1 ? "1 cycle" : "3 cycles";
+    return $sformatf("%s, rst_core_n falling %0d ps before the edge%s, low for %s", what, offset, edge_name,
+                     width_name);
+  endfunction
+
+  function automatic void set_pulse(int offset, int width_index);
+    pulse_ahead = offset / 1000.0;
+    pulse_width = trial_widths[width_index];
+  endfunction
+
+  // Returns 1 ps after the edge at which sample_ready rises
+  task automatic wait_ready_edge();
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge clk_core);
+      #0.001;
+      waited++;
+      if (waited == 2000) begin
+        fail($sformatf("%s: sample_ready still low 2000 cycles after the reset", edge_trial));
+        return;
+      end
+    end while (sample_ready !== 1'b1);
+  endtask
+
+  // After a cut: the outputs of the msgA on the port are lost, and the first beat of the next one is offered in the
+  // first cycle with rst_core_n high
+  task automatic start_after_cut(inout int m);
+    while (rst_core_n !== 1'b1) core_step();
+    forget_expected();
+    quiet_until_cycle = core_cycle + 1000;
+    m = (m + 1) % msga_count;
+    expect_msga(m);
+    present_beat(msga_first_beat[m]);
+  endtask
+
+  // The first beat of msgA m offered to an idle block as a core reset arrives, at every offset and width. The
+  // first trial starts from a msgA done; each later one meets the edge at which sample_ready rises after the
+  // resend, with the beat still on the port. The sender moves on only after a transfer that the edge monitor
+  // counts, so a beat dropped at a reset leaves a short msgA.
+  task automatic reset_at_first_beat(int m);
+    expect_msga(m);
+    core_step();
+    if (sample_ready !== 1'b1) fail("first beat to an idle block: sample_ready low before the first trial");
+    trial_sent = 1'b0;
+    foreach (trial_widths[w]) begin
+      foreach (trial_offsets[o]) begin
+        edge_trial = trial_text($sformatf("first beat of msgA %0d to an idle block", m), trial_offsets[o], w);
+        set_pulse(trial_offsets[o], w);
+        if (w == 0 && o == 0) begin
+          @(posedge clk_core);
+          #0.001;
+          fork
+            reset_pulse(pulse_ahead, pulse_width);
+          join_none
+          #(core_drive - 0.001);
+          fork
+            begin
+              offer_beats(m, 0, msga_beats[m]);
+              present_nothing();
+              trial_sent = 1'b1;
+            end
+          join_none
+        end else begin
+          wait_ready_edge();
+          fork
+            reset_pulse(pulse_ahead, pulse_width);
+          join_none
+        end
+        wait (rst_core_n === 1'b0);
+        wait (rst_core_n === 1'b1);
+      end
+    end
+    wait (trial_sent);
+    wait_drained(100000, 0);
+  endtask
+
+  // A symbol and a report waiting at their ports as rst_core_n falls mid-cycle, with sym_ready and rpt_ready low,
+  // or raised earlier in the same cycle. Both valids must be low before the edge, and the msgA is lost. m is the
+  // msgA whose first beat is on the port; the next one is left there.
+  task automatic reset_with_outputs_waiting(inout int m, input bit raise_ready, input int offset);
+    int waited;
+    symbol_ready_mode = ReadyLow;
+    report_ready_mode = ReadyLow;
+    sym_ready = 1'b0;
+    rpt_ready = 1'b0;
+    edge_trial = $sformatf("msgA %0d sent with sym_ready and rpt_ready low", m);
+    offer_beats(m, 0, msga_beats[m]);
+    present_nothing();
+    waited = 0;
+    while (sym_valid !== 1'b1 || rpt_valid !== 1'b1) begin
+      core_step();
+      waited++;
+      if (waited == 30000) begin
+        fail($sformatf("%s: no symbol and report waiting together after 30000 cycles", edge_trial));
+        break;
+      end
+    end
+
+    edge_trial = trial_text(raise_ready ? "symbol and report waiting, sym_ready and rpt_ready raised in the cycle"
+                                        : "symbol and report waiting, sym_ready and rpt_ready low", offset, 1);
+    if (raise_ready) begin
+      symbol_ready_mode = ReadyHigh;
+      report_ready_mode = ReadyHigh;
+      sym_ready = 1'b1;
+      rpt_ready = 1'b1;
+    end
+    set_pulse(offset, 1);
+    fork
+      reset_pulse(pulse_ahead, pulse_width);
+    join_none
+    #(core_edge_time + core_period - 0.001 - $realtime);
+    if (rst_core_n !== 1'b0) fail($sformatf("%s: rst_core_n not low 1 ps before the edge", edge_trial));
+    if (sym_valid !== 1'b0) fail($sformatf("%s: sym_valid high 1 ps before the edge", edge_trial));
+    if (rpt_valid !== 1'b0) fail($sformatf("%s: rpt_valid high 1 ps before the edge", edge_trial));
+    core_step();
+    symbol_ready_mode = ReadyHigh;
+    report_ready_mode = ReadyHigh;
+    start_after_cut(m);
+  endtask
+
+  // A core reset as a beat in the middle of a msgA would be taken, at every offset and width, and then as the
+  // skid beat after sample_last would be, at every offset. A msgA cut in the middle is given up and the next one
+  // sent from its first beat; the skid beat was not taken, so it stays on the port and starts the next msgA, which
+  // the last trial leaves to be checked in full. m is the msgA whose first beat is on the port.
+  localparam int MiddleBeats [3] = '{741, 1, 139};
+
+  task automatic reset_in_msga(inout int m);
+    int trials;
+    int next_beat;
+    int position;
+    int taken;
+    trials = 0;
+    foreach (trial_widths[w]) begin
+      foreach (trial_offsets[o]) begin
+        position = MiddleBeats[trials % 3];
+        edge_trial = trial_text($sformatf("beat %0d of msgA %0d", position + 1, m), trial_offsets[o], w);
+        set_pulse(trial_offsets[o], w);
+        pulse_after = sample_transfers + position;
+        fork
+          begin
+            wait (sample_transfers == pulse_after);
+            reset_pulse(pulse_ahead, pulse_width);
+          end
+        join_none
+        offer_beats(m, 0, position);
+        present_beat(msga_first_beat[m] + position);
+        core_step();
+        present_nothing();
+        start_after_cut(m);
+        trials++;
+      end
+    end
+
+    next_beat = 0;
+    foreach (trial_offsets[o]) begin
+      edge_trial = trial_text($sformatf("skid beat after msgA %0d", m), trial_offsets[o], o % 3);
+      set_pulse(trial_offsets[o], o % 3);
+      pulse_after = sample_transfers + msga_beats[m] - next_beat;
+      fork
+        begin
+          wait (sample_transfers == pulse_after);
+          reset_pulse(pulse_ahead, pulse_width);
+        end
+      join_none
+      offer_beats(m, next_beat, msga_beats[m]);
+      m = (m + 1) % msga_count;
+      present_beat(msga_first_beat[m]);
+      taken = sample_transfers;
+      core_step();
+
+      // a sender that saw the skid beat taken goes on with the next
+      next_beat = sample_transfers == taken ? 0 : 1;
+      present_beat(msga_first_beat[m] + next_beat);
+      while (rst_core_n !== 1'b1) core_step();
+      forget_expected();
+      quiet_until_cycle = core_cycle + 1000;
+      expect_msga(m);
+    end
+    edge_trial = $sformatf("msgA %0d after the skid trials", m);
+    offer_beats(m, next_beat, msga_beats[m]);
+    present_nothing();
+    wait_drained(100000);
+  endtask
+
   task automatic run_core_reset();
+    int msga;
+    edge_watch = 1'b1;
     load_case("workload");
     program_and_commit();
 
@@ -1394,6 +1709,15 @@
     join_none
     core_reset_then_send(1, 1);
     wait_drained(100000);
+
+    // Resets that meet a transfer: the first beat of a msgA, a symbol and a report waiting, a beat in the middle
+    // of a msgA and the skid beat
+    make_trials();
+    reset_at_first_beat(2);
+    msga = 3;
+    reset_with_outputs_waiting(msga, 1'b0, int'(core_period * 500.0));
+    reset_with_outputs_waiting(msga, 1'b1, 300);
+    reset_in_msga(msga);
   endtask
 
   task automatic run_fabric_reset();
