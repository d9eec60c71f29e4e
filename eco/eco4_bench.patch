Metal-only ECO 4: the testbench, against tb/sedge_rad_tb.sv as eco/eco1_bench.patch and eco/eco2_bench.patch leave it,
and against tb/srad_gate_checks.sv. It adds tb/srad_reset_checks.sv and tb/srad_power_up_tb.sv.

Changed line groups, in file order:
tb/sedge_rad_tb.sv
 1. After core_reset_then_send(), new monitors, helpers and trials of the core_reset run:
    - the changes of sample_ready, sym_valid and rpt_valid with their times, from which the value that the sender
      sees (650 ps before the edge) and that the sinks see (450 ps before it) is taken. Each port is counted at every
      rising edge of clk_core, whatever rst_core_n is, once as the block's pins show it at the edge and once as the
      sender or the sink sees it, with its own valid or ready as the pins show it. The run fails at an edge where one
      count has a transfer and the other has none. A failure names the trial (what was offered, the offset of the
      fall ahead of the edge and the width), the port and the edge after the fall;
    - the core reset timing of the interface description (Resets): the first edge after the fall keeps its
      handshakes, and from the second edge on sample_ready, sym_valid and rpt_valid must be low in both views, with
      no transfer, while the pin is low and up to the fourth edge after it rises. Trials with a beat in the middle
      of a msgA also fail when sample_ready is low at the first edge, and trials with a symbol and a report waiting
      when sym_valid or rpt_valid is;
    - offer_beats(), a sender that moves to the next beat only on a transfer that it counts itself and gives its msgA
      up at the third edge after a fall, where the logic enters reset; the sender then starts the next msgA of the
      case from beat 1, and the outputs of the lost msgAs are no longer expected. reset_pulse() lowers rst_core_n a
      given time ahead of the next rising edge for a given width;
    - the trial offsets, in ps ahead of the edge: 10, 100, 233, 300, half the period (the falling clock edge), 600 and
      the period less 10; the widths: 300 ps, one cycle and three cycles;
    - reset_at_first_beat(): beat 1 of a msgA offered to an idle block, at every offset and width. The first trial
      starts from a msgA done, each later one at the first edge at which sample_ready is high again after the resend;
    - reset_in_msga(): beat 742, 2 or 140 (in turn) of a msgA, at every offset and width;
    - reset_at_skid(): the skid beat, the first beat of the next msgA at the edge after the one that takes
      sample_last of a whole msgA, at every offset and width. Both msgAs are lost;
    - reset_with_outputs_waiting(): a msgA sent with sym_ready and rpt_ready low until a symbol and a report wait
      together, then a core reset with both readies raised for the first edge (both taken there) or for the second,
      third or fourth (both valids high at the first edge and low from the second). Seven trials: each offset once,
      with a width and a ready edge each;
    - finish_after_trials(): the msgA after the trials, taken whole with both sinks ready and checked in full.
 2. run_core_reset(), start: the monitors are on for the whole run, so they also judge the five resets before the new
    trials.
 3. run_core_reset(), end: the new trials on workload, from msgA 2.
tb/srad_gate_checks.sv
 4. srad_gate_observer, reset edges and idle windows: the units are held (reset rule) from the third edge after
    rst_core_n falls to the fourth edge after it rises, as the plan gives for the ECO 4 levels (Unit clock gate
    windows), in place of the first edge after the fall to the second after the rise. A core reset ends every unit's
    idle window from the first edge after the fall to the same fourth edge after the rise, because the combiner's
    gate opens with the early reset at that first edge, two edges before the units are held.
tb/srad_reset_checks.sv (new)
 5. srad_reset_check, bound into sedge_rad: at every rising edge of clk_core with a transfer at the sample, symbol or
    report port, as the pins show it, the core logic's reset (rst_logic_n of srad_reset_sync, taken by a probe bound
    into that module, so that a design read flat, as the mutant runs read it, has neither probe nor check) must be
    high. At the ports alone a
    zero-delay simulation of ECO 2 looks like one of ECO 4, since both register the three outputs low at the first
    edge after the fall and both transfer there; on ECO 2 the logic behind the ports is already in reset at that
    edge. The core_reset run fails the check when no transfer came at the first edge after a fall. Like the other
    checkers it binds into the design, so it belongs to the extra bench of the sign-off configuration, on the RTL.
tb/srad_power_up_tb.sv (new)
 6. srad_power_up_tb, a bench of its own for the handshake outputs at power-up, with LANES as its parameter and
    +period_ns and +seed as in sedge_rad_tb. Both resets are low, with rst_core_n falling 1 ps after the start so
    that the synchronizer's clear sees an edge. Both clocks run, and sample_valid, sym_ready and rpt_ready are high
    throughout. rst_fabric_n rises after eight fabric edges and rst_core_n between core edges 24 and 25. As a peer
    samples them at each rising edge of clk_core, sample_ready, sym_valid and rpt_valid must be known and low from
    the second edge after the fall to the fifth after the rise, where the logic runs normally again. The bench is
    meant for start states drawn at random for every flop of the block, one seed a run (make check-power-up), and
    its closing line names the first failing output, its edge and the seed.
No run is added to sedge_rad_tb, and nothing else changes. The core_reset run grows from 104,624 to 231,722 core cycles at 1.0 GHz
(104,636 to 231,782 at 900 ps). A 300 ps pulse with a symbol waiting is used only where it covers the edge, because
the hold checks of the symbol and report monitors sample rst_core_n at edges and would take a reset that they do not
see for a symbol dropped before its transfer. The 300 ps pulse that falls 300 ps ahead of the edge rises exactly at
it. The order of the two events in that time step decides whether the synchronizer releases one edge earlier or
later, and either is within the specification.

diff -ruN a/tb/sedge_rad_tb.sv b/tb/sedge_rad_tb.sv
--- a/tb/sedge_rad_tb.sv	2026-12-23 08:58:42.862169778 +0000
+++ b/tb/sedge_rad_tb.sv	2026-12-23 09:20:31.809325178 +0000
@@ -1347,7 +1347,415 @@
     send_msgas(m, 1);
   endtask
 
+  // Handshakes around a core reset, as the block and its peers see them. The sender sees sample_ready as it stood
+  // 650 ps before an edge and the east sinks see sym_valid and rpt_valid as they stood 450 ps before it, so every
+  // port is counted from both sides at every rising edge, whatever rst_core_n is, and the two counts must agree.
+  // The first edge after a fall keeps its normal handshakes, and the three outputs are registered low there. The
+  // logic behind them enters reset at the third edge, which loses the msgA in progress. The logic and the outputs
+  // run normally again from the fifth edge after the rise, and the configuration is resent after that. The outputs
+  // are held low here through the fourth edge after the rise, one short of the release, which is not tested exactly.
+  localparam real SenderBudget   = 0.65;
+  localparam real SinkBudget     = 0.45;
+  localparam int  NormalEdges    = 1;
+  localparam int  LogicResetEdge = 3;
+  localparam int  HeldAfterRise  = 4;
+  localparam int  EdgeCountLimit = 1000000;
+
+  // Changes of the three outputs, oldest first
+  typedef struct {
+    realtime at;
+    logic    value;
+  } change_t;
+
+  change_t ready_changes [$];
+  change_t symbol_changes [$];
+  change_t report_changes [$];
+
+  // The time is set on its own, because an assignment pattern can give it to the simulator as a whole number of ns
+  function automatic void note_change(ref change_t changes [$], input logic value);
+    change_t change;
+    change.at = $realtime;
+    change.value = value;
+    changes.push_back(change);
+  endfunction
+
+  always @(sample_ready) note_change(ready_changes, sample_ready);
+  always @(sym_valid) note_change(symbol_changes, sym_valid);
+  always @(rpt_valid) note_change(report_changes, rpt_valid);
+
+  // The value that a peer with the given budget sees at this edge. A change made exactly one budget before the edge
+  // is not seen yet. Older changes are dropped.
+  function automatic logic seen_through(ref change_t changes [$], input real budget);
+    realtime seen_time;
+    seen_time = $realtime - budget;
+    while (changes.size() > 1 && changes[1].at < seen_time) void'(changes.pop_front());
+    if (changes.size() == 0 || changes[0].at >= seen_time) return 1'bx;
+    return changes[0].value;
+  endfunction
+
+  logic sender_ready;
+  logic sink_symbol_valid;
+  logic sink_report_valid;
+
+  bit      edge_watch = 1'b0;
+  string   edge_trial = "";
+  string   reset_trial = "";
+  int      sender_transfers = 0;
+  int      resets_acted = 0;
+  realtime core_edge_time = 0.0;
+  realtime core_fall_time = 0.0;
+  realtime core_rise_time = 0.0;
+  int      edges_after_fall = 0;
+  int      edges_after_rise = EdgeCountLimit;
+
+  // What a trial holds high at the first edge: sample_ready, or sym_valid and rpt_valid where their readies are
+  // still low or rise there
+  bit keep_ready = 1'b0;
+  bit keep_valid = 1'b0;
+  bit reset_keeps_ready = 1'b0;
+  bit reset_keeps_valid = 1'b0;
+
+  always @(negedge rst_core_n) begin
+    core_fall_time = $realtime;
+    reset_trial = edge_trial;
+    reset_keeps_ready = keep_ready;
+    reset_keeps_valid = keep_valid;
+    edges_after_fall = 0;
+  end
+
+  always @(posedge rst_core_n) begin
+    core_rise_time = $realtime;
+    edges_after_rise = 0;
+  end
+
+  function automatic string trial_name();
+    if (reset_trial != "") return reset_trial;
+    return $sformatf("core reset falling at %0.3f ns", core_fall_time);
+  endfunction
+
+  function automatic string edge_text();
+    if (edges_after_fall == EdgeCountLimit) return "an edge far from any core reset";
+    return $sformatf("edge %0d after rst_core_n fell", edges_after_fall);
+  endfunction
+
+  function automatic void compare_views(string port, bit block, bit peer, string peer_name);
+    string what;
+    what = block ? $sformatf("the block makes a transfer that the %s does not count", peer_name)
+                 : $sformatf("the %s counts a transfer that the block does not make", peer_name);
+    if (block != peer) fail($sformatf("%s: %s port at %s, %s", trial_name(), port, edge_text(), what));
+  endfunction
+
+  always @(posedge clk_core) begin
+    bit sample_block;
+    bit sample_sender;
+    bit symbol_block;
+    bit symbol_sink;
+    bit report_block;
+    bit report_sink;
+    bit held_low;
+    core_edge_time = $realtime;
+    sender_ready = seen_through(ready_changes, SenderBudget);
+    sink_symbol_valid = seen_through(symbol_changes, SinkBudget);
+    sink_report_valid = seen_through(report_changes, SinkBudget);
+    sample_block = (sample_valid && sample_ready) === 1'b1;
+    sample_sender = (sample_valid && sender_ready) === 1'b1;
+    symbol_block = (sym_valid && sym_ready) === 1'b1;
+    symbol_sink = (sink_symbol_valid && sym_ready) === 1'b1;
+    report_block = (rpt_valid && rpt_ready) === 1'b1;
+    report_sink = (sink_report_valid && rpt_ready) === 1'b1;
+    if (sample_sender) sender_transfers++;
+    if (edges_after_fall < EdgeCountLimit) edges_after_fall++;
+    if (rst_core_n === 1'b1 && core_rise_time < $realtime && edges_after_rise < EdgeCountLimit) edges_after_rise++;
+    if (edges_after_fall == LogicResetEdge) resets_acted++;
+    held_low = edges_after_fall > NormalEdges && (rst_core_n !== 1'b1 || edges_after_rise <= HeldAfterRise);
+
+    if (edge_watch) begin
+      compare_views("sample", sample_block, sample_sender, "sender");
+      compare_views("symbol", symbol_block, symbol_sink, "sink");
+      compare_views("report", report_block, report_sink, "sink");
+
+      if (held_low && {sample_ready, sym_valid, rpt_valid, sender_ready, sink_symbol_valid, sink_report_valid} !== '0)
+        fail($sformatf("%s: at edge %0d after rst_core_n fell (%s), sample_ready %b, sym_valid %b, rpt_valid %b %s, %s",
+                       trial_name(), edges_after_fall,
+                       rst_core_n === 1'b1 ? $sformatf("edge %0d after it rose", edges_after_rise) : "still low",
+                       sample_ready, sym_valid, rpt_valid, "at the edge",
+                       $sformatf("sender sees %b, sinks see %b %b; all must be low", sender_ready,
+                                 sink_symbol_valid, sink_report_valid)));
+      if (held_low && (sample_block || sample_sender || symbol_block || symbol_sink || report_block || report_sink))
+        fail($sformatf("%s: transfer at edge %0d after rst_core_n fell, in the core reset", trial_name(),
+                       edges_after_fall));
+
+      if (edges_after_fall >= 1 && edges_after_fall <= NormalEdges) begin
+        if (reset_keeps_ready && (sample_ready !== 1'b1 || sender_ready !== 1'b1))
+          fail($sformatf("%s: sample_ready %b at edge %0d after rst_core_n fell (sender sees %b), %s", trial_name(),
+                         sample_ready, edges_after_fall, sender_ready, "it must still be high"));
+        if (reset_keeps_valid && {sym_valid, rpt_valid, sink_symbol_valid, sink_report_valid} !== 4'b1111)
+          fail($sformatf("%s: sym_valid %b, rpt_valid %b at edge %0d after rst_core_n fell (sinks see %b %b), %s",
+                         trial_name(), sym_valid, rpt_valid, edges_after_fall, sink_symbol_valid, sink_report_valid,
+                         "the waiting symbol and report must still be there"));
+      end
+    end
+  end
+
+  // Offers beats first to stop - 1 of msgA m, each until the sender counts its transfer. Returns at the drive time
+  // after the edge that took the last, or with cut set at the drive time after the edge at which the logic enters
+  // a core reset: the msgA is lost, with the beats that the sender counted.
+  task automatic offer_beats(input int m, input int first, input int stop, output bit cut);
+    int acted;
+    acted = resets_acted;
+    cut = 1'b0;
+    for (int b = first; b < stop; b++) begin
+      int taken;
+      int waited;
+      present_beat(msga_first_beat[m] + b);
+      taken = sender_transfers;
+      waited = 0;
+      do begin
+        core_step();
+        if (resets_acted != acted) begin
+          cut = 1'b1;
+          return;
+        end
+        waited++;
+        if (waited == 200000) begin
+          fail($sformatf("%s: beat %0d of msgA %0d not taken in 200000 cycles", edge_trial, b + 1, m));
+          end_run("watchdog: sample input stuck");
+        end
+      end while (sender_transfers == taken);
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
+  // Offsets in ps ahead of the edge, the falling clock edge among them, and widths: 300 ps, one and three cycles
+  int  trial_offsets [$];
+  real trial_widths [3];
+
+  // Forked processes wait on these, so they are kept in the module rather than in the tasks: the simulator
+  // cannot wait on a task's automatic variables from a process that it forks.
+  real pulse_ahead;
+  real pulse_width;
+  int  pulse_after = 0;
+
+  // Symbol and report trials: offset, width and the edge after the fall from which both readies are high. A 300 ps
+  // pulse is used only where it covers the edge, because the hold checks above sample rst_core_n at edges and would
+  // take an unseen reset for a symbol dropped before its transfer.
+  typedef struct {
+    int offset;
+    int width_index;
+    int ready_edge;
+  } waiting_trial_t;
+
+  waiting_trial_t waiting_trials [$];
+
+  function automatic void make_trials();
+    int period_ps;
+    period_ps = int'(core_period * 1000.0);
+    trial_offsets = '{10, 100, 233, 300, period_ps / 2, 600, period_ps - 10};
+    trial_widths = '{0.3, core_period, 3.0 * core_period};
+    waiting_trials = '{'{10, 0, 1}, '{100, 2, 2}, '{233, 1, 1}, '{300, 1, 3}, '{period_ps / 2, 2, 1},
+                       '{600, 1, 4}, '{period_ps - 10, 2, 2}};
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
+  // After a cut the outputs of every msgA in the block are lost, and the sender starts the next msgA from beat 1
+  task automatic start_after_cut(inout int m);
+    forget_expected();
+    quiet_until_cycle = core_cycle + 1000;
+    m = (m + 1) % msga_count;
+    expect_msga(m);
+    present_beat(msga_first_beat[m]);
+  endtask
+
+  task automatic expect_cut(bit cut);
+    if (!cut) fail($sformatf("%s: the sender saw no core reset act", edge_trial));
+  endtask
+
+  // Beat 1 of a msgA offered to an idle block, at every offset and width. The first trial starts from a msgA done;
+  // each later one meets the first edge at which sample_ready is high after the resend, with the beat on the port
+  // since the sender started again.
+  task automatic reset_at_first_beat(inout int m);
+    bit cut;
+    bit first;
+    first = 1'b1;
+    expect_msga(m);
+    foreach (trial_widths[w]) begin
+      foreach (trial_offsets[o]) begin
+        edge_trial = trial_text($sformatf("first beat of msgA %0d to an idle block", m), trial_offsets[o], w);
+        set_pulse(trial_offsets[o], w);
+        wait_ready_edge();
+        fork
+          reset_pulse(pulse_ahead, pulse_width);
+        join_none
+        if (first) #(core_drive - 0.001);
+        first = 1'b0;
+        offer_beats(m, 0, msga_beats[m], cut);
+        expect_cut(cut);
+        start_after_cut(m);
+      end
+    end
+  endtask
+
+  // A core reset as a beat in the middle of a msgA would be taken, at every offset and width. sample_ready must
+  // still be high at the first edge after the fall, except after beat 1, where a snapshot arriving with that beat
+  // may hold it low for a cycle.
+  localparam int MiddleBeats [3] = '{741, 1, 139};
+
+  task automatic reset_in_msga(inout int m);
+    int trials;
+    int position;
+    bit cut;
+    trials = 0;
+    foreach (trial_widths[w]) begin
+      foreach (trial_offsets[o]) begin
+        position = MiddleBeats[trials % 3];
+        edge_trial = trial_text($sformatf("beat %0d of msgA %0d", position + 1, m), trial_offsets[o], w);
+        set_pulse(trial_offsets[o], w);
+        keep_ready = position > 1;
+        pulse_after = sender_transfers + position;
+        fork
+          begin
+            wait (sender_transfers == pulse_after);
+            reset_pulse(pulse_ahead, pulse_width);
+          end
+        join_none
+        offer_beats(m, 0, msga_beats[m], cut);
+        keep_ready = 1'b0;
+        expect_cut(cut);
+        start_after_cut(m);
+        trials++;
+      end
+    end
+  endtask
+
+  // A core reset as the skid beat would be taken: the edge after the one that takes sample_last, with beat 1 of
+  // the next msgA on the port. The whole msgA before it is lost as well.
+  task automatic reset_at_skid(inout int m);
+    bit cut;
+    foreach (trial_widths[w]) begin
+      foreach (trial_offsets[o]) begin
+        edge_trial = trial_text($sformatf("skid beat after msgA %0d", m), trial_offsets[o], w);
+        set_pulse(trial_offsets[o], w);
+        pulse_after = sender_transfers + msga_beats[m];
+        fork
+          begin
+            wait (sender_transfers == pulse_after);
+            reset_pulse(pulse_ahead, pulse_width);
+          end
+        join_none
+        offer_beats(m, 0, msga_beats[m], cut);
+        if (cut) fail($sformatf("%s: a core reset acted before sample_last", edge_trial));
+        m = (m + 1) % msga_count;
+        offer_beats(m, 0, msga_beats[m], cut);
+        expect_cut(cut);
+        start_after_cut(m);
+      end
+    end
+  endtask
+
+  // A symbol and a report waiting at their ports with sym_ready and rpt_ready low as rst_core_n falls. Both
+  // readies rise for the given edge after the fall, so the sink takes both at the first edge, or else sees both
+  // valids high there and low from the second edge on. The msgA is lost.
+  task automatic reset_with_outputs_waiting(inout int m, input int offset, input int width_index,
+                                            input int ready_edge);
+    int waited;
+    bit cut;
+    int acted;
+    symbol_ready_mode = ReadyLow;
+    report_ready_mode = ReadyLow;
+    sym_ready = 1'b0;
+    rpt_ready = 1'b0;
+    edge_trial = $sformatf("msgA %0d sent with sym_ready and rpt_ready low", m);
+    offer_beats(m, 0, msga_beats[m], cut);
+    if (cut) fail($sformatf("%s: cut by a core reset", edge_trial));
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
+    edge_trial = trial_text($sformatf("symbol and report of msgA %0d waiting, %s %0d", m,
+                                      "sym_ready and rpt_ready high from edge", ready_edge), offset, width_index);
+    set_pulse(offset, width_index);
+    keep_valid = 1'b1;
+    acted = resets_acted;
+    @(posedge clk_core);
+    #0.001;
+    fork
+      reset_pulse(pulse_ahead, pulse_width);
+    join_none
+    #(core_drive - 0.001);
+    for (int edge_number = 1; edge_number <= LogicResetEdge + 1; edge_number++) begin
+      if (edge_number == ready_edge) begin
+        symbol_ready_mode = ReadyHigh;
+        report_ready_mode = ReadyHigh;
+        sym_ready = 1'b1;
+        rpt_ready = 1'b1;
+      end
+      core_step();
+    end
+    keep_valid = 1'b0;
+    expect_cut(resets_acted != acted);
+    start_after_cut(m);
+  endtask
+
+  // The msgA after the trials, taken whole and checked
+  task automatic finish_after_trials(int m);
+    bit cut;
+    symbol_ready_mode = ReadyHigh;
+    report_ready_mode = ReadyHigh;
+    edge_trial = $sformatf("msgA %0d after the trials", m);
+    offer_beats(m, 0, msga_beats[m], cut);
+    if (cut) fail($sformatf("%s: cut by a core reset", edge_trial));
+    present_nothing();
+    wait_drained(100000);
+  endtask
+
   task automatic run_core_reset();
+    int msga;
+    edge_watch = 1'b1;
     load_case("workload");
     program_and_commit();
 
@@ -1394,6 +1802,18 @@
     join_none
     core_reset_then_send(1, 1);
     wait_drained(100000);
+
+    // Resets that meet a transfer: a first beat to an idle block, a beat in the middle of a msgA, the skid beat,
+    // and a symbol and a report waiting
+    make_trials();
+    msga = 2;
+    reset_at_first_beat(msga);
+    reset_in_msga(msga);
+    reset_at_skid(msga);
+    foreach (waiting_trials[t])
+      reset_with_outputs_waiting(msga, waiting_trials[t].offset, waiting_trials[t].width_index,
+                                 waiting_trials[t].ready_edge);
+    finish_after_trials(msga);
   endtask
 
   task automatic run_fabric_reset();
diff -ruN a/tb/srad_gate_checks.sv b/tb/srad_gate_checks.sv
--- a/tb/srad_gate_checks.sv	2026-12-23 19:27:04.982106095 +0000
+++ b/tb/srad_gate_checks.sv	2026-12-23 19:27:11.983669687 +0000
@@ -93,8 +93,15 @@
     if (rst_fabric_n && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_haddr == RegCtrl) commits++;
   end
 
-  // A core reset pulse can fall and rise between two edges
+  // A core reset pulse can fall and rise between two edges, and an edge that finds the pin low is not one after the
+  // rise. The units are held from the third edge after the fall to the fourth edge after the rise. Idle windows end
+  // at the first edge after the fall, because the combiner's gate opens there with the early reset.
+  localparam int HoldFromFall  = 3;
+  localparam int HoldAfterRise = 4;
+
   bit reset_fell = 1'b0;
+  bit reset_acts = 1'b0;
+  int after_fall = 0;
   int after_rise = 0;
 
   always @(negedge rst_core_n) reset_fell = 1'b1;
@@ -122,19 +129,14 @@
       end
     end
 
-    // reset edges
-    if (!rst_core_n) begin
-      reset_holds = 1'b1;
-      after_rise = 2;
-    end else if (reset_fell) begin
-      reset_holds = 1'b1;
-      after_rise = 1;
-    end else if (after_rise > 0) begin
-      reset_holds = 1'b1;
-      after_rise--;
-    end else begin
-      reset_holds = 1'b0;
-    end
+    // reset edges; the pin low from the start counts as a fall
+    if (reset_fell || (!rst_core_n && after_fall == 0)) after_fall = 1;
+    else if (after_fall > 0 && after_fall < HoldFromFall) after_fall++;
+    if (!rst_core_n) after_rise = 0;
+    else if (reset_fell) after_rise = 1;
+    else if (after_rise <= HoldAfterRise) after_rise++;
+    reset_holds = after_fall >= HoldFromFall && after_rise <= HoldAfterRise;
+    reset_acts = after_fall > 0 && after_rise <= HoldAfterRise;
     reset_fell = 1'b0;
 
     // transfers
@@ -166,7 +168,7 @@
     commits_seen = commits;
 
     for (int unit = 0; unit < Units; unit++) begin
-      if (reset_holds || scan_en || !idle[unit]) idle_edges[unit] = -1;
+      if (reset_acts || scan_en || !idle[unit]) idle_edges[unit] = -1;
       else idle_edges[unit]++;
     end
   end
diff -ruN a/tb/srad_reset_checks.sv b/tb/srad_reset_checks.sv
--- a/tb/srad_reset_checks.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/srad_reset_checks.sv	2026-12-23 12:00:00.000000000 +0000
@@ -0,0 +1,87 @@
+// Core reset check: no handshake transfer at an edge where the core logic is in reset
+`timescale 1ns/1ps
+
+// The logic's reset as the synchronizer gives it, from a probe bound into srad_reset_sync. A design read flat, as
+// the mutant runs read it, has no such module, so the probe and the check are absent there, as the index checks are.
+package srad_reset_check_pkg;
+  int probes = 0;
+  logic logic_reset_n = 1'bx;
+endpackage
+
+module srad_reset_probe (
+  input logic rst_logic_n
+);
+
+  import srad_reset_check_pkg::*;
+
+  initial probes++;
+
+  always @(rst_logic_n) logic_reset_n = rst_logic_n;
+
+endmodule
+
+bind srad_reset_sync srad_reset_probe u_reset_probe (
+  .rst_logic_n (rst_logic_n)
+);
+
+module srad_reset_check (
+  input logic clk_core,
+  input logic rst_core_n,
+  input logic sample_valid,
+  input logic sample_ready,
+  input logic sym_valid,
+  input logic sym_ready,
+  input logic rpt_valid,
+  input logic rpt_ready
+);
+
+  import srad_reset_check_pkg::*;
+
+  longint cycle = 0;
+
+  // transfers at the first edge after a fall of rst_core_n, the edge that the check is for
+  bit reset_fell = 1'b0;
+  int transfers_after_fall = 0;
+
+  always @(negedge rst_core_n) reset_fell = 1'b1;
+
+  initial begin
+    #1;
+    if (probes > 1) $error("reset checks: %0d reset synchronizers probed, expected 1", probes);
+    if (probes == 0) $display("reset checks: no reset synchronizer in this design (read flat), so nothing is checked");
+  end
+
+  always @(posedge clk_core) begin
+    string ports;
+    cycle++;
+    ports = "";
+    if ((sample_valid && sample_ready) === 1'b1) ports = {ports, " sample"};
+    if ((sym_valid && sym_ready) === 1'b1) ports = {ports, " symbol"};
+    if ((rpt_valid && rpt_ready) === 1'b1) ports = {ports, " report"};
+    if (probes == 1 && ports != "" && logic_reset_n !== 1'b1)
+      $error("reset checks: transfer on port(s)%s at cycle %0d, where the core logic is in reset", ports, cycle);
+    if (ports != "" && reset_fell) transfers_after_fall++;
+    reset_fell = 1'b0;
+  end
+
+  // The core reset run must reach that edge, or the check has judged nothing
+  final begin
+    string test;
+    if (probes == 1 && $value$plusargs("test=%s", test) && test == "core_reset") begin
+      $display("reset checks: %0d transfers at the first edge after a fall of rst_core_n", transfers_after_fall);
+      if (transfers_after_fall == 0) $error("reset checks: no transfer at the first edge after a core reset");
+    end
+  end
+
+endmodule
+
+bind sedge_rad srad_reset_check u_reset_check (
+  .clk_core     (clk_core),
+  .rst_core_n   (rst_core_n),
+  .sample_valid (sample_valid),
+  .sample_ready (sample_ready),
+  .sym_valid    (sym_valid),
+  .sym_ready    (sym_ready),
+  .rpt_valid    (rpt_valid),
+  .rpt_ready    (rpt_ready)
+);
diff -ruN a/tb/srad_power_up_tb.sv b/tb/srad_power_up_tb.sv
--- a/tb/srad_power_up_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/srad_power_up_tb.sv	2026-12-23 17:59:36.551326374 +0000
@@ -0,0 +1,164 @@
+// Handshake outputs at power-up, whatever state the block's flops start in
+`timescale 1ns/1ps
+
+module srad_power_up_tb #(
+  parameter int LANES = 2
+);
+
+  // Core edges are counted from the first rising edge after rst_core_n falls (edge 1). The outputs are registered
+  // low there, so they are judged from edge 2 to the fifth edge after the rise, the first at which the logic runs
+  // normally, where a peer still sees the value registered in reset.
+  localparam int FirstJudgedEdge  = 2;
+  localparam int RiseAfterEdge    = 24;
+  localparam int EdgesToNormal    = 5;
+  localparam int FabricResetEdges = 8;
+
+  // Run settings. The start state is drawn outside the bench, and +seed names it in the closing line.
+  int unsigned seed = 1;
+  real         core_period = 1.0;
+
+  // Ports
+  logic         clk_core = 1'b0;
+  logic         clk_fabric = 1'b0;
+  logic         rst_core_n = 1'b1;
+  logic         rst_fabric_n = 1'b0;
+  logic [127:0] sample_data = '0;
+  logic         sample_valid = 1'b1;
+  logic         sample_last = 1'b0;
+  logic         sample_ready;
+  logic [39:0]  sym_data;
+  logic         sym_valid;
+  logic         sym_last;
+  logic         sym_ready = 1'b1;
+  logic [63:0]  rpt_data;
+  logic         rpt_valid;
+  logic         rpt_ready = 1'b1;
+  logic         ahb_hsel = 1'b0;
+  logic [11:0]  ahb_haddr = '0;
+  logic [1:0]   ahb_htrans = 2'b00;
+  logic         ahb_hwrite = 1'b0;
+  logic [2:0]   ahb_hsize = 3'b010;
+  logic [2:0]   ahb_hburst = '0;
+  logic [3:0]   ahb_hprot = 4'b0011;
+  logic [31:0]  ahb_hwdata = '0;
+  logic         ahb_hready = 1'b1;
+  logic         ahb_hreadyout;
+  logic [31:0]  ahb_hrdata;
+  logic         ahb_hresp;
+  logic         irq;
+  logic [39:0]  scan_in = '0;
+  logic         scan_en = 1'b0;
+  logic         scan_mode = 1'b0;
+  logic [39:0]  scan_out;
+
+  sedge_rad #(.LANES(LANES)) dut (.*);
+
+  // core clock, first rising edge half a period in
+  initial begin
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
+    #(0.5 * core_period);
+    forever begin
+      clk_core = 1'b1;
+      #(0.5 * core_period);
+      clk_core = 1'b0;
+      #(0.5 * core_period);
+    end
+  end
+
+  // fabric clock, 0.37 ns late so that no fabric edge meets a core edge
+  initial begin
+    #0.37;
+    forever begin
+      clk_fabric = 1'b1;
+      #1.0;
+      clk_fabric = 1'b0;
+      #1.0;
+    end
+  end
+
+  // The core reset falls 1 ps after the start rather than starting low, so that the synchronizer's asynchronous
+  // clear sees a falling edge, as in silicon it sees the pin's level. A reset low from time 0 gives no event, and
+  // the simulation would take it only at edge 1.
+  initial begin
+    #0.001;
+    rst_core_n = 1'b0;
+  end
+
+  // fabric reset, released just after a fabric edge
+  initial begin
+    repeat (FabricResetEdges) @(posedge clk_fabric);
+    #0.1;
+    rst_fabric_n = 1'b1;
+  end
+
+  // the ports as a peer samples them at the edge
+  clocking peer @(posedge clk_core);
+    input sample_valid, sample_ready, sym_valid, sym_ready, rpt_valid, rpt_ready;
+  endclocking
+
+  int    edge_count = 0;
+  int    rise_edge = 0;
+  int    failure_count = 0;
+  string first_failure = "";
+
+  function automatic string edge_name(input int count);
+    if (rise_edge > 0 && count > rise_edge) begin
+      return $sformatf("edge %0d (%0d after the rise)", count, count - rise_edge);
+    end
+    return $sformatf("edge %0d", count);
+  endfunction
+
+  task automatic judge(input string name, input logic valid, input logic ready);
+    string failure;
+    if ($isunknown(valid)) begin
+      failure = $sformatf("%s unknown (%b) at %s", name, valid, edge_name(edge_count));
+    end else if (valid && ready) begin
+      failure = $sformatf("%s high at %s, a transfer", name, edge_name(edge_count));
+    end else if (valid) begin
+      failure = $sformatf("%s high at %s", name, edge_name(edge_count));
+    end else begin
+      return;
+    end
+    $error("%s", failure);
+    if (failure_count == 0) begin
+      first_failure = failure;
+    end
+    failure_count++;
+  endtask
+
+  always @(peer) begin
+    if (!rst_core_n || edge_count > 0) begin
+      edge_count++;
+    end
+    if (edge_count >= FirstJudgedEdge) begin
+      judge("sample_ready", peer.sample_ready, peer.sample_valid);
+      judge("sym_valid", peer.sym_valid, peer.sym_ready);
+      judge("rpt_valid", peer.rpt_valid, peer.rpt_ready);
+    end
+    if (rise_edge > 0 && edge_count == rise_edge + EdgesToNormal) begin
+      finish_run();
+    end
+  end
+
+  // core reset released between two edges
+  initial begin
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    wait (edge_count == RiseAfterEdge);
+    #(0.4 * core_period);
+    rst_core_n = 1'b1;
+    rise_edge = edge_count;
+  end
+
+  function automatic void finish_run();
+    string setting;
+    setting = $sformatf("seed %0d, LANES %0d, %.1f ns", seed, LANES, core_period);
+    if (failure_count == 0) begin
+      $display("power_up: PASS %s: sample_ready, sym_valid and rpt_valid low at edges %0d to %0d", setting,
+               FirstJudgedEdge, edge_count);
+    end else begin
+      $display("power_up: FAIL (%0d failures) first %s, %s", failure_count, first_failure, setting);
+    end
+    $finish;
+  endfunction
+
+endmodule
