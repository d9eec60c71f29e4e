// Self-checking top-level testbench of sedge_rad, driven by the model's case files
`timescale 1ns/1ps

module sedge_rad_tb;

  // Case array sizes
  localparam int MaxConfig  = 64;
  localparam int MaxBeats   = 16384;
  localparam int MaxSymbols = 16384;
  localparam int MaxReports = 1024;
  localparam int MaxMsgas   = 16;

  // msgA framing and combiner latency
  localparam int MsgaBeats          = 1483;
  localparam int PreambleBeats      = 139;
  localparam int PayloadSymbolBeats = 96;
  localparam int CombLatency        = 15;

  // Register map
  localparam logic [11:0] RegId        = 12'h000;
  localparam logic [11:0] RegCtrl      = 12'h004;
  localparam logic [11:0] RegStatus    = 12'h008;
  localparam logic [11:0] RegIrqStatus = 12'h00C;
  localparam logic [11:0] RegIrqEnable = 12'h010;
  localparam logic [11:0] RegMsgaCount = 12'h014;
  localparam logic [11:0] RegNcs       = 12'h020;
  localparam logic [11:0] RegThreshold = 12'h024;
  localparam logic [11:0] RegRoot0     = 12'h028;
  localparam logic [11:0] RegAssoc     = 12'h038;
  localparam logic [11:0] RegDmrsMask  = 12'h03C;
  localparam logic [11:0] RegGold      = 12'h040;
  localparam logic [11:0] RegAvgScale  = 12'h044;
  localparam logic [11:0] RegQuality   = 12'h048;
  localparam logic [31:0] IdValue      = 32'h5352_4144;

  // AHB transfer types and sizes
  localparam logic [1:0] TransIdle   = 2'b00;
  localparam logic [1:0] TransBusy   = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [1:0] TransSeq    = 2'b11;
  localparam logic [2:0] SizeWord    = 3'd2;

  // Ready modes of the output sinks
  localparam int ReadyHigh   = 0;
  localparam int ReadyLow    = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyLag    = 3;

  // Gap modes of the sample sender
  localparam int GapNone   = 0;
  localparam int GapRandom = 1;
  localparam int GapSlow   = 2;
  localparam int GapDrip   = 3;

  // Expected outputs, queued when their msgA starts
  typedef struct packed {
    logic [40:0] value;
    int          index;
    int          msga;
    int          send_order;
  } symbol_item_t;

  typedef struct packed {
    logic [63:0] value;
    int          index;
    int          msga;
    int          send_order;
  } report_item_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [127:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_last = 1'b0;
  logic         sample_ready;
  logic [39:0]  sym_data;
  logic         sym_valid;
  logic         sym_last;
  logic         sym_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TransIdle;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = SizeWord;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [39:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [39:0]  scan_out;

  // One slave on the bus, so its own ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  sedge_rad dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_last      (sym_last),
    .sym_ready     (sym_ready),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_out      (scan_out)
  );

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 1.0;
  real         fabric_period = 2.0;
  real         core_drive;
  real         fabric_drive;

  // Core clock. Inputs change 0.2 of a period after the rising edge, so no gated clock inside the block can race
  // them in a zero-delay simulation.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_drive = 0.2 * core_period;
    #(0.5 * core_period);
    forever begin
      clk_core = 1'b1;
      #(0.5 * core_period);
      clk_core = 1'b0;
      #(0.5 * core_period);
    end
  end

  // Fabric clock starts 0.37 ns late so no fabric edge meets a core edge
  initial begin
    fabric_drive = 0.25 * fabric_period;
    #0.37;
    forever begin
      clk_fabric = 1'b1;
      #(0.5 * fabric_period);
      clk_fabric = 1'b0;
      #(0.5 * fabric_period);
    end
  end

  // ------------------------------------------------------------------------------------------------------------------
  // Failure handling

  int     error_count = 0;
  longint core_cycle = 0;

  bit run_ended = 1'b0;

  function automatic void end_run(string reason);
    if (run_ended) return;
    run_ended = 1'b1;
    if (reason == "" && error_count == 0) begin
      $display("BENCH PASS");
    end else if (reason == "") begin
      $display("BENCH FAIL: %0d check(s) failed", error_count);
    end else begin
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    if (!run_ended) $display("%s", message);
  endfunction

  function automatic void fail(string message);
    if (run_ended) return;
    error_count++;
    $display("ERROR core cycle %0d, %0.3f ns: %s", core_cycle, $realtime, message);
    if (error_count >= 20) end_run("too many failed checks");
  endfunction

  // Random numbers, one generator per process so each stream repeats with its seed
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned random_samples = 32'h1234_5678;
  int unsigned random_symbols = 32'h2345_6781;
  int unsigned random_reports = 32'h3456_7812;
  int unsigned random_misc    = 32'h4567_8123;

  // ------------------------------------------------------------------------------------------------------------------
  // Case files

  string        case_name;
  logic [43:0]  config_memory [MaxConfig];
  logic [131:0] beat_memory [MaxBeats];
  logic [43:0]  symbol_memory [MaxSymbols];
  logic [63:0]  report_memory [MaxReports];
  logic [95:0]  msga_memory [MaxMsgas];
  logic [31:0]  count_memory [5];
  int           config_count;
  int           beat_count;
  int           symbol_count;
  int           report_count;
  int           msga_count;
  int           msga_first_beat [MaxMsgas];
  int           msga_beats [MaxMsgas];
  int           msga_first_symbol [MaxMsgas];
  int           msga_symbols [MaxMsgas];
  int           msga_first_report [MaxMsgas];
  int           msga_reports [MaxMsgas];

  // A second configuration, for commits that change the snapshot
  logic [43:0]  other_config_memory [MaxConfig];
  int           other_config_count;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_path(string name, string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  function automatic void require_files(string name);
    string files [6] = '{"config.hex", "samples.hex", "symbols.hex", "reports.hex", "msga.hex", "counts.hex"};
    foreach (files[i]) begin
      if (!file_exists(case_path(name, files[i]))) begin
        end_run($sformatf("case file %s is missing", case_path(name, files[i])));
        return;
      end
    end
  endfunction

  function automatic void load_config_only(string name);
    logic [31:0] counts [5];
    require_files(name);
    if (run_ended) return;
    $readmemh(case_path(name, "counts.hex"), counts);
    other_config_count = int'(counts[0]);
    if (other_config_count < 1 || other_config_count > MaxConfig) begin
      end_run($sformatf("case %s: bad config count", name));
      return;
    end
    $readmemh(case_path(name, "config.hex"), other_config_memory);
  endfunction

  // Reads a case and checks that its files agree with each other
  function automatic string read_case(string name);
    int beat_sum;
    int symbol_sum;
    int report_sum;
    case_name = name;

    // Sentinels show a short file, also in a two-state simulator
    for (int i = 0; i < 5; i++) count_memory[i] = '1;
    $readmemh(case_path(name, "counts.hex"), count_memory);
    if (count_memory[4] === '1) return "counts.hex has fewer than five lines";
    config_count = int'(count_memory[0]);
    beat_count = int'(count_memory[1]);
    symbol_count = int'(count_memory[2]);
    report_count = int'(count_memory[3]);
    msga_count = int'(count_memory[4]);
    if (config_count < 1 || config_count > MaxConfig || beat_count < 1 || beat_count > MaxBeats ||
        symbol_count > MaxSymbols || report_count > MaxReports || msga_count < 1 || msga_count > MaxMsgas)
      return $sformatf("counts %0d %0d %0d %0d %0d do not fit the bench's arrays", config_count, beat_count,
                       symbol_count, report_count, msga_count);

    for (int i = 0; i < MaxBeats; i++) beat_memory[i] = '1;
    for (int i = 0; i < MaxSymbols; i++) symbol_memory[i] = '1;
    for (int i = 0; i < MaxReports; i++) report_memory[i] = '1;
    for (int i = 0; i < MaxMsgas; i++) msga_memory[i] = '1;
    $readmemh(case_path(name, "config.hex"), config_memory);
    $readmemh(case_path(name, "samples.hex"), beat_memory);
    $readmemh(case_path(name, "symbols.hex"), symbol_memory);
    $readmemh(case_path(name, "reports.hex"), report_memory);
    $readmemh(case_path(name, "msga.hex"), msga_memory);

    // Files against counts
    if (beat_memory[beat_count - 1][131:129] !== 3'b000) return "samples.hex is short";
    if (symbol_count > 0 && symbol_memory[symbol_count - 1][43:41] !== 3'b000) return "symbols.hex is short";
    if (report_count > 0 && report_memory[report_count - 1] === '1) return "reports.hex is short";
    if (msga_memory[msga_count - 1] === '1) return "msga.hex is short";

    // msgA table against the streams
    beat_sum = 0;
    symbol_sum = 0;
    report_sum = 0;
    for (int m = 0; m < msga_count; m++) begin
      msga_first_beat[m] = int'(msga_memory[m][95:80]);
      msga_beats[m] = int'(msga_memory[m][79:64]);
      msga_first_symbol[m] = int'(msga_memory[m][63:48]);
      msga_symbols[m] = int'(msga_memory[m][47:32]);
      msga_first_report[m] = int'(msga_memory[m][31:16]);
      msga_reports[m] = int'(msga_memory[m][15:0]);
      if (msga_first_beat[m] != beat_sum || msga_first_symbol[m] != symbol_sum || msga_first_report[m] != report_sum)
        return $sformatf("msgA %0d does not follow the one before it", m);
      if (msga_beats[m] < 1 || msga_reports[m] < 1) return $sformatf("msgA %0d has no beats or no association report", m);
      for (int i = 0; i < msga_beats[m]; i++) begin
        if (beat_memory[beat_sum + i][128] !== (i == msga_beats[m] - 1))
          return $sformatf("msgA %0d, sample_last misplaced at beat %0d", m, i);
      end
      for (int i = 0; i < msga_symbols[m]; i++) begin
        if (symbol_memory[symbol_sum + i][40] !== (i == msga_symbols[m] - 1))
          return $sformatf("msgA %0d, sym_last misplaced at symbol %0d", m, i);
      end
      for (int i = 0; i < msga_reports[m]; i++) begin
        if (report_memory[report_sum + i][63:60] !== ((i == msga_reports[m] - 1) ? 4'd2 : 4'd1))
          return $sformatf("msgA %0d, report %0d has the wrong type", m, i);
      end
      beat_sum += msga_beats[m];
      symbol_sum += msga_symbols[m];
      report_sum += msga_reports[m];
    end
    if (beat_sum != beat_count || symbol_sum != symbol_count || report_sum != report_count)
      return "msga.hex does not add up to counts.hex";
    return "";
  endfunction

  function automatic void load_case(string name);
    string problem;
    require_files(name);
    if (run_ended) return;
    problem = read_case(name);
    if (problem != "") begin
      end_run($sformatf("case %s: %s", name, problem));
      return;
    end
    note($sformatf("case %s: %0d config writes, %0d beats, %0d symbols, %0d reports, %0d msgAs", name, config_count,
                   beat_count, symbol_count, report_count, msga_count));
  endfunction

  // ------------------------------------------------------------------------------------------------------------------
  // Scoreboard

  symbol_item_t symbol_expect [$];
  report_item_t report_expect [$];
  int           symbols_checked = 0;
  int           reports_checked = 0;
  int           beats_taken = 0;

  // Edges of interest for the workload figures
  longint beat_taken_edge [MaxBeats];
  longint report_taken_edge [MaxReports];
  longint symbol_taken_edge [MaxSymbols];
  longint symbol_first_valid_edge [MaxMsgas];

  // Outputs still to come for each msgA sent, by the order it was sent in
  int outputs_left [int];
  int next_send_order = 0;

  function automatic void expect_msga(int m);
    symbol_item_t symbol_item;
    report_item_t report_item;
    for (int s = 0; s < msga_symbols[m]; s++) begin
      symbol_item.value = symbol_memory[msga_first_symbol[m] + s][40:0];
      symbol_item.index = msga_first_symbol[m] + s;
      symbol_item.msga = m;
      symbol_item.send_order = next_send_order;
      symbol_expect.push_back(symbol_item);
    end
    for (int r = 0; r < msga_reports[m]; r++) begin
      report_item.value = report_memory[msga_first_report[m] + r];
      report_item.index = msga_first_report[m] + r;
      report_item.msga = m;
      report_item.send_order = next_send_order;
      report_expect.push_back(report_item);
    end
    outputs_left[next_send_order] = msga_symbols[m] + msga_reports[m];
    next_send_order++;
    symbol_first_valid_edge[m] = -1;
  endfunction

  function automatic void forget_expected();
    symbol_expect.delete();
    report_expect.delete();
  endfunction

  // ------------------------------------------------------------------------------------------------------------------
  // MSGA_COUNT timing

  // A msgA must be in MSGA_COUNT by the third fabric edge after the later of two core edges: the one that takes its
  // last output, and the 20th after rst_fabric_n rises. Each msgA is timed from then, and every read of the register
  // must include every msgA that is due at the edge ending its address phase. A fabric reset starts the count again;
  // no run holds back the outputs of a msgA done before a fabric reset until after it.
  localparam int CountFabricEdges = 3;
  localparam int CountCoreEdges   = 20;

  longint fabric_edge = 0;
  int     fabric_edges_up = 0;
  int     core_edges_up = 0;
  longint fabric_rise_core_cycle = -1;
  int     fabric_reset_number = 0;

  int     count_events = 0;
  int     count_untimed = 0;
  int     count_timers [$];
  int     count_due = 0;
  int     count_read_max = 0;
  longint count_due_edge = -1;
  int     count_due_at_edge = 0;
  int     count_reads = 0;
  int     count_timed = 0;
  int     count_timed_exactly = 0;

  function automatic void output_taken(int send_order);
    if (!outputs_left.exists(send_order)) return;
    outputs_left[send_order]--;
    if (outputs_left[send_order] > 0) return;
    outputs_left.delete(send_order);
    count_events++;
    if (rst_fabric_n && core_edges_up >= CountCoreEdges - 1) count_timers.push_back(0);
    else count_untimed++;
  endfunction

  // core edges since rst_fabric_n rose; msgAs taken before the 20th are timed from it
  always @(posedge clk_core) begin
    if (rst_fabric_n && core_edges_up >= CountCoreEdges - 1) begin
      while (count_untimed > 0) begin
        count_timers.push_back(0);
        count_untimed--;
      end
    end
    if (rst_fabric_n && core_edges_up == 0) fabric_rise_core_cycle <= core_cycle;
    core_edges_up <= !rst_fabric_n ? 0 : (core_edges_up < CountCoreEdges ? core_edges_up + 1 : core_edges_up);
  end

  always @(posedge clk_fabric) begin
    int due_now;
    fabric_edge++;
    due_now = 0;
    foreach (count_timers[i]) count_timers[i]++;
    while (count_timers.size() > 0 && count_timers[0] >= CountFabricEdges) begin
      void'(count_timers.pop_front());
      due_now++;
    end
    count_due += due_now;
    count_timed += due_now;
    if (due_now > 0) begin
      count_due_edge = fabric_edge;
      count_due_at_edge = due_now;
    end
    fabric_edges_up <= rst_fabric_n ? fabric_edges_up + 1 : 0;
  end

  always @(negedge rst_fabric_n) begin
    fabric_reset_number++;
    count_events = 0;
    count_untimed = 0;
    count_timers.delete();
    count_due = 0;
    count_read_max = 0;
  end

  // One read of MSGA_COUNT, its address phase ended at the given fabric edge with the given msgAs due. A read that
  // meets a fabric reset is not judged.
  function automatic void check_count_read(logic [31:0] value, longint sample_edge, int due, int reset_number,
                                           bit fabric_up);
    if (!fabric_up || reset_number != fabric_reset_number || !rst_fabric_n) return;
    count_reads++;
    if (sample_edge == count_due_edge) count_timed_exactly += count_due_at_edge;
    if (value[31:16] != '0 || int'(value[15:0]) < due)
      fail($sformatf("MSGA_COUNT read %0d at fabric edge %0d, but %0d msgA(s) were due in it by then", value,
                     sample_edge, due));
    if (int'(value[15:0]) > count_read_max) count_read_max = int'(value[15:0]);
  endfunction

  // ------------------------------------------------------------------------------------------------------------------
  // Core-side monitors, sampling like flops at the rising edge

  logic [7:0] core_reset_history = '0;
  bit         core_checks_on = 1'b0;
  longint     quiet_until_cycle = 0;
  bit         symbol_hold = 1'b0;
  logic [40:0] symbol_held;
  bit         report_hold = 1'b0;
  logic [63:0] report_held;
  bit         sample_ready_must_be_low = 1'b0;
  longint     last_taken_edge = -10;
  bit         symbol_valid_seen = 1'b0;
  bit         symbol_fired = 1'b0;
  bit         report_valid_seen = 1'b0;
  bit         report_fired = 1'b0;
  int         driven_beat = -1;

  // A reset reaches the port flops through the two-flop synchronizer, so outputs of a lost msgA may still move
  // in the three edges after the pin falls; those transfers are dropped, not checked
  longint reset_fall_edge = -100;
  longint reset_rise_edge = -100;
  bit     reset_grace;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_history <= {core_reset_history[6:0], rst_core_n};
    if (!rst_core_n && core_reset_history[0]) reset_fall_edge <= core_cycle;
    if (rst_core_n && !core_reset_history[0]) reset_rise_edge <= core_cycle;
  end

  assign reset_grace = (core_cycle - reset_fall_edge) <= 3 || !rst_core_n;

  // Reset behaviour seen at the ports
  always @(posedge clk_core) begin
    // checks start once a reset has been held for four edges
    if (core_reset_history[2:0] == 3'b000 && !rst_core_n) core_checks_on <= 1'b1;

    if (core_checks_on) begin
      if ($isunknown({sample_ready, sym_valid, rpt_valid}) && core_reset_history[2:0] != 3'b000)
        fail("sample_ready, sym_valid or rpt_valid unknown");

      // four edges of reset reach every port flop through the two-flop synchronizer
      if (core_reset_history[2:0] == 3'b000 && !rst_core_n && (sample_ready || sym_valid || rpt_valid))
        fail($sformatf("core reset held: sample_ready %b sym_valid %b rpt_valid %b, all must be low",
                       sample_ready, sym_valid, rpt_valid));

      // no beat in the first cycles after the reset ends: the configuration must first be resent through two
      // synchronizers, which takes longer than four core cycles
      if (rst_core_n && (core_cycle - reset_rise_edge <= 3 || !core_reset_history[0]) && sample_ready)
        fail($sformatf("sample_ready high %0d cycle(s) after the core reset ended, before the configuration can have been resent",
                       core_reset_history[0] ? core_cycle - reset_rise_edge + 1 : 1));

      // nothing of an interrupted msgA after a reset
      if (core_cycle < quiet_until_cycle && !reset_grace && (sym_valid || rpt_valid))
        fail($sformatf("output valid %0d cycles after the core reset ended: a lost msgA's output",
                       core_cycle - reset_rise_edge));

      // no configuration, no beat
      if (sample_ready_must_be_low && sample_ready && rst_core_n)
        fail("sample_ready high while the core has no configuration");
    end
  end

  // Port activity, printed at the end of a run to show what the run reached
  longint symbol_waits = 0;
  longint report_waits = 0;
  longint sample_waits = 0;
  longint report_longest_wait = 0;
  longint report_wait_run = 0;

  // Reports taken on consecutive edges; a run as long as the FIFO depth and the port register shows a full FIFO
  int report_burst = 0;
  int report_longest_burst = 0;

  always @(posedge clk_core) begin
    report_burst <= (rst_core_n && rpt_valid && rpt_ready) ? report_burst + 1 : 0;
    if (report_burst > report_longest_burst) report_longest_burst <= report_burst;
  end

  always @(posedge clk_core) begin
    if (core_checks_on && rst_core_n) begin
      if (sym_valid && !sym_ready) symbol_waits <= symbol_waits + 1;
      if (rpt_valid && !rpt_ready) report_waits <= report_waits + 1;
      if (sample_valid && !sample_ready) sample_waits <= sample_waits + 1;
      report_wait_run <= (rpt_valid && !rpt_ready) ? report_wait_run + 1 : 0;
      if (report_wait_run > report_longest_wait) report_longest_wait <= report_wait_run;
    end
  end

  // Sample port
  always @(posedge clk_core) begin
    if (core_checks_on && rst_core_n && sample_valid && sample_ready) begin
      beats_taken <= beats_taken + 1;
      if (driven_beat >= 0 && driven_beat < MaxBeats) beat_taken_edge[driven_beat] <= core_cycle;
      if (sample_last) last_taken_edge <= core_cycle;
    end
    if (core_checks_on && rst_core_n && core_cycle == last_taken_edge + 2 && sample_ready &&
        core_reset_history[1:0] == 2'b11)
      fail("sample_ready still high two cycles after a beat with sample_last was taken");
  end

  // Symbol port
  always @(posedge clk_core) begin
    symbol_item_t item;
    symbol_valid_seen <= sym_valid;
    symbol_fired <= sym_valid && sym_ready;
    if (core_checks_on && reset_grace && sym_valid && sym_ready) begin
      note($sformatf("symbol %h dropped: taken as the core reset arrived", {sym_last, sym_data}));
    end else if (core_checks_on && !reset_grace) begin
      // a reset may drop valid, so the holding rule starts again after it
      if (core_reset_history[5:0] == 6'h3f) begin
        if (symbol_hold && !sym_valid) fail("sym_valid dropped before its transfer");
        if (symbol_hold && sym_valid && {sym_last, sym_data} !== symbol_held)
          fail($sformatf("symbol changed while valid and not ready: held %h, now %h", symbol_held,
                         {sym_last, sym_data}));
      end
      if (sym_valid && $isunknown({sym_last, sym_data})) fail("sym_data unknown while sym_valid");
      if (sym_valid && symbol_expect.size() > 0 && symbol_first_valid_edge[symbol_expect[0].msga] < 0 &&
          symbol_expect[0].index == msga_first_symbol[symbol_expect[0].msga])
        symbol_first_valid_edge[symbol_expect[0].msga] = core_cycle;
      if (sym_valid && sym_ready) begin
        if (symbol_expect.size() == 0) begin
          fail($sformatf("symbol %h arrived with none expected", {sym_last, sym_data}));
        end else begin
          item = symbol_expect.pop_front();
          if ({sym_last, sym_data} !== item.value)
            fail($sformatf("case %s msgA %0d symbol %0d (file line %0d): expected last %b data %h, got last %b data %h",
                           case_name, item.msga, item.index - msga_first_symbol[item.msga], item.index + 1,
                           item.value[40], item.value[39:0], sym_last, sym_data));
          symbol_taken_edge[item.index] = core_cycle;
          symbols_checked++;
          output_taken(item.send_order);
        end
      end
    end
    symbol_hold <= sym_valid && !sym_ready;
    symbol_held <= {sym_last, sym_data};
  end

  // Report port
  always @(posedge clk_core) begin
    report_item_t item;
    report_valid_seen <= rpt_valid;
    report_fired <= rpt_valid && rpt_ready;
    if (core_checks_on && reset_grace && rpt_valid && rpt_ready) begin
      note($sformatf("report %h dropped: taken as the core reset arrived", rpt_data));
    end else if (core_checks_on && !reset_grace) begin
      if (core_reset_history[5:0] == 6'h3f) begin
        if (report_hold && !rpt_valid) fail("rpt_valid dropped before its transfer");
        if (report_hold && rpt_valid && rpt_data !== report_held)
          fail($sformatf("report changed while valid and not ready: held %h, now %h", report_held, rpt_data));
      end
      if (rpt_valid && $isunknown(rpt_data)) fail("rpt_data unknown while rpt_valid");
      if (rpt_valid && rpt_ready) begin
        if (report_expect.size() == 0) begin
          fail($sformatf("report %h arrived with none expected", rpt_data));
        end else begin
          item = report_expect.pop_front();
          if (rpt_data !== item.value)
            fail($sformatf("case %s msgA %0d report %0d (file line %0d): expected %h, got %h", case_name, item.msga,
                           item.index - msga_first_report[item.msga], item.index + 1, item.value, rpt_data));
          report_taken_edge[item.index] = core_cycle;
          reports_checked++;
          output_taken(item.send_order);
        end
      end
    end
    report_hold <= rpt_valid && !rpt_ready;
    report_held <= rpt_data;
  end

  // ------------------------------------------------------------------------------------------------------------------
  // Output sinks

  int symbol_ready_mode = ReadyHigh;
  int report_ready_mode = ReadyHigh;
  int random_ready_percent = 50;

  function automatic logic sink_ready(int mode, ref int unsigned state, input bit valid_seen, input bit fired);
    case (mode)
      ReadyHigh:   return 1'b1;
      ReadyLow:    return 1'b0;
      ReadyLag:    return valid_seen && !fired;
      default:     return (next_random(state) % 100) < random_ready_percent;
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #(core_drive);
      sym_ready = sink_ready(symbol_ready_mode, random_symbols, symbol_valid_seen, symbol_fired);
      rpt_ready = sink_ready(report_ready_mode, random_reports, report_valid_seen, report_fired);
    end
  end

  // ------------------------------------------------------------------------------------------------------------------
  // Sample sender

  int gap_mode = GapNone;

  task automatic core_step();
    @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  function automatic void present_beat(int beat);
    sample_valid = 1'b1;
    sample_last = beat_memory[beat][128];
    sample_data = beat_memory[beat][127:0];
    driven_beat = beat;
  endfunction

  function automatic void present_nothing();
    sample_valid = 1'b0;
    sample_last = next_random(random_samples) % 2;
    sample_data = {next_random(random_samples), next_random(random_samples), next_random(random_samples),
                   next_random(random_samples)};
    driven_beat = -1;
  endfunction

  function automatic int gap_before(int b, int beats);
    int draw;
    case (gap_mode)
      GapRandom: begin
        draw = next_random(random_samples) % 1000;
        if (draw < 100) return 1 + next_random(random_samples) % 4;
        if (draw < 110) return 5 + next_random(random_samples) % 60;
        if (draw < 111) return 200 + next_random(random_samples) % 400;
        return 0;
      end
      GapSlow:
        return (b >= PreambleBeats && (b - PreambleBeats) % PayloadSymbolBeats == 0) ? 800 : 0;
      GapDrip:
        return (b >= beats - 64) ? 37 : 0;
      default:
        return 0;
    endcase
  endfunction

  // Waits until the beat on the port is taken
  task automatic wait_taken(string what);
    int taken_before;
    int waited;
    taken_before = beats_taken;
    waited = 0;
    do begin
      core_step();
      waited++;
      if (waited == 200000) begin
        fail($sformatf("%s: beat %0d not taken in 200000 cycles", what, driven_beat));
        end_run("watchdog: sample input stuck");
      end
    end while (beats_taken == taken_before);
  endtask

  // Sends msgAs of the loaded case back to back; stop_beat >= 0 stops before that beat of the last msgA and leaves
  // it on the port
  task automatic send_msgas(int first, int count, int stop_beat = -1);
    for (int m = first; m < first + count; m++) begin
      expect_msga(m);
      for (int b = 0; b < msga_beats[m]; b++) begin
        int gap;
        gap = gap_before(b, msga_beats[m]);
        if (gap > 0) begin
          present_nothing();
          core_steps(gap);
        end
        present_beat(msga_first_beat[m] + b);
        if (m == first + count - 1 && b == stop_beat) return;
        wait_taken($sformatf("msgA %0d", m));
      end
    end
    present_nothing();
  endtask

  bit sending_done = 1'b1;

  task automatic send_in_background(int first, int count);
    sending_done = 1'b0;
    fork
      begin
        send_msgas(first, count);
        sending_done = 1'b1;
      end
    join_none
  endtask

  // ------------------------------------------------------------------------------------------------------------------
  // AHB-Lite master and bus checks

  logic        seen_hreadyout;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;
  logic        seen_irq;
  logic        previous_hreadyout = 1'b1;
  bit          fabric_checks_on = 1'b0;

  always @(posedge clk_fabric) begin
    seen_hreadyout <= ahb_hreadyout;
    seen_hresp <= ahb_hresp;
    seen_hrdata <= ahb_hrdata;
    seen_irq <= irq;
  end

  // Zero wait states, and ERROR takes exactly two cycles
  always @(posedge clk_fabric) begin
    if (fabric_checks_on && rst_fabric_n) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) fail("HREADYOUT, HRESP or irq unknown");
      if (!ahb_hreadyout && !ahb_hresp) fail("HREADYOUT low with OKAY: the registers have no wait states");
      if (!ahb_hreadyout && !previous_hreadyout) fail("HREADYOUT low for two cycles");
      if (!previous_hreadyout && !(ahb_hreadyout && ahb_hresp)) fail("ERROR response without its second cycle");
      if (ahb_hreadyout && ahb_hresp && previous_hreadyout) fail("ERROR response without its first cycle");
    end
    previous_hreadyout <= rst_fabric_n ? ahb_hreadyout : 1'b1;
  end

  task automatic fabric_step();
    @(posedge clk_fabric);
    #(fabric_drive);
  endtask

  task automatic fabric_steps(int count);
    repeat (count) fabric_step();
  endtask

  function automatic void bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TransIdle;
    ahb_haddr = 12'(next_random(random_misc));
    ahb_hwrite = 1'b0;
    ahb_hsize = SizeWord;
  endfunction

  function automatic void bus_address(logic write, logic [11:0] address, logic [2:0] size, logic [1:0] trans);
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(next_random(random_misc));
    ahb_hprot = 4'(next_random(random_misc));
  endfunction

  // Waits out one data phase and returns its response
  task automatic bus_data_phase(output logic [31:0] read_data, output bit error);
    error = 1'b0;
    fabric_step();
    if (!seen_hreadyout) begin
      error = 1'b1;
      bus_idle();
      fabric_step();
      if (!seen_hreadyout) begin
        fail("data phase not finished after two cycles");
        fabric_steps(8);
      end
    end
    if (seen_hresp) error = 1'b1;
    read_data = seen_hrdata;
  endtask

  // The background reader of MSGA_COUNT shares the bus, so every transfer holds it
  bit bus_taken = 1'b0;

  task automatic bus_acquire();
    while (bus_taken) fabric_step();
    bus_taken = 1'b1;
  endtask

  function automatic void bus_release();
    bus_taken = 1'b0;
  endfunction

  // One transfer with the bus idle before and after
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error,
                              input logic [2:0] size = SizeWord, input logic [1:0] trans = TransNonseq);
    longint sample_edge;
    int     due;
    int     reset_number;
    bit     fabric_up;
    bus_acquire();
    bus_address(write, address, size, trans);
    fabric_step();
    sample_edge = fabric_edge;
    due = count_due;
    reset_number = fabric_reset_number;
    fabric_up = fabric_edges_up > 0;
    bus_idle();
    ahb_hwdata = write ? write_data : next_random(random_misc);
    bus_data_phase(read_data, error);
    bus_release();
    if (!write && address == RegMsgaCount && size == SizeWord && trans[1] && !error)
      check_count_read(read_data, sample_edge, due, reset_number, fabric_up);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h: ERROR response", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h: ERROR response", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic ahb_expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                                  input string what);
    logic [31:0] unused;
    bit error;
    ahb_transfer(write, address, 32'hFFFF_FFFF, unused, error, size);
    if (!error) fail($sformatf("%s: %s of %h with size %0d got OKAY, expected ERROR", what, write ? "write" : "read",
                               address, size));
  endtask

  // Write then read in back-to-back address phases
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [31:0] read_data);
    bit error;
    logic [31:0] unused;
    bus_acquire();
    bus_address(1'b1, write_address, SizeWord, TransNonseq);
    fabric_step();
    ahb_hwdata = write_data;
    bus_address(1'b0, read_address, SizeWord, TransNonseq);
    fabric_step();
    if (!seen_hreadyout || seen_hresp) fail("back-to-back write: not OKAY in its first data cycle");
    bus_idle();
    ahb_hwdata = next_random(random_misc);
    bus_data_phase(read_data, error);
    bus_release();
    if (error) fail("back-to-back read: ERROR response");
  endtask

  // Configuration
  task automatic program_config(bit other);
    int count;
    count = other ? other_config_count : config_count;
    for (int i = 0; i < count; i++) begin
      logic [43:0] line;
      line = other ? other_config_memory[i] : config_memory[i];
      ahb_write(line[43:32], line[31:0]);
    end
  endtask

  task automatic commit();
    ahb_write(RegCtrl, 32'h1);
  endtask

  task automatic wait_commit_done(int limit = 400000);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      ahb_read(RegStatus, status);
      waited++;
      if (waited * 3 > limit) begin
        fail("commit still busy");
        end_run("watchdog: commit never completed");
      end
    end while (status[0]);
  endtask

  task automatic program_and_commit();
    program_config(1'b0);
    commit();
    wait_commit_done();
  endtask

  // MSGA_COUNT read in back-to-back address phases, one for each of the given number of fabric edges
  task automatic read_count_every_edge(input int reads, output logic [31:0] values [$]);
    longint sample_edges [$];
    int     dues [$];
    int     reset_numbers [$];
    bit     ups [$];
    values.delete();
    bus_acquire();
    for (int i = 0; i <= reads; i++) begin
      if (i < reads) begin
        bus_address(1'b0, RegMsgaCount, SizeWord, TransNonseq);
      end else begin
        bus_idle();
      end
      ahb_hwdata = next_random(random_misc);
      fabric_step();
      if (i > 0) begin
        if (!seen_hreadyout || seen_hresp) fail("MSGA_COUNT read back to back: not OKAY");
        values.push_back(seen_hrdata);
        check_count_read(seen_hrdata, sample_edges[i - 1], dues[i - 1], reset_numbers[i - 1], ups[i - 1]);
      end
      sample_edges.push_back(fabric_edge);
      dues.push_back(count_due);
      reset_numbers.push_back(fabric_reset_number);
      ups.push_back(fabric_edges_up > 0);
    end
    bus_release();
  endtask

  // Background reader: a read at the last edge by which each msgA must be counted, and another whenever a msgA
  // that is due has not been seen counted. It leaves the bus alone in the first cycles after a fabric reset, which
  // runs use for their own accesses.
  bit count_reader_on = 1'b0;

  initial begin
    logic [31:0] unused;
    forever begin
      fabric_step();
      if (count_reader_on && !run_ended && !bus_taken && rst_fabric_n && fabric_edges_up >= 8 &&
          ((count_timers.size() > 0 && count_timers[0] == CountFabricEdges - 1) || count_read_max < count_due))
        ahb_read(RegMsgaCount, unused);
    end
  end

  // Every msgA taken must have been seen counted by the end of a run
  task automatic finish_count_reads();
    int waited;
    waited = 0;
    while ((count_untimed > 0 || count_timers.size() > 0 || count_read_max < count_due) && waited < 100) begin
      fabric_step();
      waited++;
    end
    if (count_read_max < count_events)
      fail($sformatf("MSGA_COUNT last read %0d, but %0d msgA(s) have had their last output taken since the reset",
                     count_read_max, count_events));
    note($sformatf("MSGA_COUNT: %0d msgA(s) timed, %0d of them read at the last edge allowed, %0d reads", count_timed,
                   count_timed_exactly, count_reads));
  endtask

  // ------------------------------------------------------------------------------------------------------------------
  // Run helpers

  // Waits until every expected symbol and report has been taken, then watches for strays
  task automatic wait_drained(int limit, int quiet = 1000);
    int waited;
    waited = 0;
    while (symbol_expect.size() > 0 || report_expect.size() > 0) begin
      core_step();
      waited++;
      if (waited >= limit) begin
        fail($sformatf("%0d symbols and %0d reports still missing after %0d cycles (next symbol %0d, next report %0d)",
                       symbol_expect.size(), report_expect.size(), limit,
                       symbol_expect.size() > 0 ? symbol_expect[0].index : -1,
                       report_expect.size() > 0 ? report_expect[0].index : -1));
        end_run("expected output missing");
      end
    end
    core_steps(quiet);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    present_nothing();
    bus_idle();
    fabric_steps(12);
    rst_fabric_n = 1'b1;
    fabric_checks_on = 1'b1;
    core_steps(3);
    rst_core_n = 1'b1;
    core_steps(20);
  endtask

  task automatic expect_msga_count(int value);
    ahb_expect(RegMsgaCount, 32'hFFFF_FFFF, 32'(value), "MSGA_COUNT");
  endtask

  longint occasion_cycles [MaxMsgas];

  function automatic void print_figures(int last_msga);
    longint payload;
    longint occasion;
    longint worst;
    int     last_detection;
    // payload: the first symbol's port register was loaded one edge before it was seen valid, and its grid read
    // 15 edges before that
    if (msga_symbols[last_msga] == 0 || symbol_first_valid_edge[last_msga] < 0) begin
      fail("the last msgA has no symbols to time the payload by");
      return;
    end
    payload = symbol_taken_edge[msga_first_symbol[last_msga] + msga_symbols[last_msga] - 1] -
              (symbol_first_valid_edge[last_msga] - 1 - CombLatency);
    note($sformatf("FIGURE payload_cycles %0d", payload));
    worst = -1;
    for (int m = 0; m <= last_msga; m++) begin
      if (msga_reports[m] < 2) continue;
      last_detection = msga_first_report[m] + msga_reports[m] - 2;
      occasion = report_taken_edge[last_detection] - beat_taken_edge[msga_first_beat[m] + PreambleBeats - 1];
      occasion_cycles[m] = occasion;
      note($sformatf("msgA %0d: occasion %0d cycles", m, occasion));
      if (occasion > worst) worst = occasion;
    end
    if (worst < 0) fail("no detection report to time the occasion by");
    note($sformatf("FIGURE occasion_cycles %0d", worst));
  endfunction

  // ------------------------------------------------------------------------------------------------------------------
  // Runs

  // Sustained stream, every port ready. The specification gives the correlator's schedule only roughly, so the
  // occasion latencies of this case are held at the design's present values: a schedule that moves by a single
  // cycle, faster or slower, fails here until the values are updated on purpose.
  localparam int WorkloadOccasionCycles [4] = '{2440, 9878, 9934, 9924};

  task automatic run_workload();
    load_case("workload");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(200000);
    print_figures(msga_count - 1);
    expect_msga_count(msga_count);
    if (msga_count != 4) fail("the workload case no longer has the four msgAs whose latencies are held");
    for (int m = 0; m < 4 && m < msga_count; m++) begin
      if (occasion_cycles[m] != WorkloadOccasionCycles[m])
        fail($sformatf("msgA %0d: occasion took %0d cycles, the held value is %0d", m, occasion_cycles[m],
                       WorkloadOccasionCycles[m]));
    end
  endtask

  // Random sinks and a gapped sender
  task automatic run_backpressure();
    symbol_ready_mode = ReadyRandom;
    report_ready_mode = ReadyRandom;
    random_ready_percent = 40;
    gap_mode = GapRandom;
    load_case("basic");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(200000);
    random_ready_percent = 70;
    load_case("windows");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(300000);
    random_ready_percent = 20;
    load_case("framing");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(300000);
  endtask

  // Every association outcome, each msgA followed at once by the next
  task automatic run_outcomes();
    load_case("outcomes");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(200000);
    expect_msga_count(msga_count);
  endtask

  // Sinks held low, then ready a cycle after valid, then random. The 17 reports of the case outnumber the report
  // FIFO, so the last association report waits for space and a fourth msgA waits for the grid
  task automatic run_ready();
    symbol_ready_mode = ReadyLow;
    report_ready_mode = ReadyLow;
    random_ready_percent = 50;
    load_case("windows");
    program_and_commit();
    fork
      begin
        wait (sym_valid === 1'b1 && core_checks_on);
        core_steps(5000);
        symbol_ready_mode = ReadyLag;
        wait (symbols_checked >= 400);
        symbol_ready_mode = ReadyRandom;
      end
      begin
        wait (rpt_valid === 1'b1 && core_checks_on);
        core_steps(40000);
        report_ready_mode = ReadyLag;
        wait (reports_checked >= 20);
        report_ready_mode = ReadyRandom;
      end
    join_none
    send_msgas(0, msga_count);
    send_msgas(0, 1);
    wait_drained(300000);
  endtask

  // Window edges, then the full-scale case with the report sink held low until the report FIFO and the port
  // register are full, so the detector waits; the 17 waiting reports must then leave on consecutive edges
  task automatic run_windows();
    run_case("windows", GapNone);
    load_case("extremes");
    program_and_commit();
    report_ready_mode = ReadyLow;
    send_in_background(0, msga_count);
    wait (rpt_valid === 1'b1 && core_checks_on);
    core_steps(50000);
    report_longest_burst = 0;
    report_ready_mode = ReadyHigh;
    wait (sending_done);
    wait_drained(300000);
    note($sformatf("longest run of reports on consecutive edges: %0d", report_longest_burst));
    if (report_longest_burst < 17)
      fail($sformatf("%0d reports on consecutive edges after the sink was held low, expected 17 or more",
                     report_longest_burst));
    expect_msga_count(3 + msga_count);
  endtask

  // Ncs = 13 with a gapped sender, then Ncs = 2: one root with 64 judged windows of under four bins and
  // detections close enough to keep the detector's queue busy while the next window closes
  task automatic run_ncs13();
    run_case("ncs13", GapRandom);
    gap_mode = GapNone;
    load_case("ncs2");
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(200000);
    expect_msga_count(3);
  endtask

  task automatic run_case(string name, int gaps);
    gap_mode = gaps;
    load_case(name);
    program_and_commit();
    send_msgas(0, msga_count);
    wait_drained(200000);
    expect_msga_count(msga_count);
  endtask

  // Payload long after the correlator, then a payload end that meets its bank 5 reads
  task automatic run_slow_payload();
    load_case("basic");
    program_and_commit();
    gap_mode = GapSlow;
    send_msgas(0, 1);
    wait_drained(100000);
    gap_mode = GapDrip;
    send_msgas(0, 1);
    wait_drained(100000);
    expect_msga_count(2);
  endtask

  // Holds the core in reset from the next drive time for the given number of edges, then starts msgA m with its
  // first beat in the first cycle after the reset
  task automatic core_reset_then_send(int edges, int m);
    rst_core_n = 1'b0;
    core_step();
    present_nothing();
    core_steps(edges - 1);
    forget_expected();
    rst_core_n = 1'b1;
    quiet_until_cycle = core_cycle + 1000;
    send_msgas(m, 1);
  endtask

  task automatic run_core_reset();
    load_case("workload");
    program_and_commit();

    // five cycles of reset while samples stream in
    send_msgas(0, 1, 700);
    core_reset_then_send(5, 1);
    wait_drained(100000);

    // one cycle of reset while symbols stream out
    send_msgas(2, 1);
    wait (symbols_checked > 0 && symbol_expect.size() > 0 && symbol_expect[0].msga == 2 &&
          symbol_expect[0].index - msga_first_symbol[2] >= 300);
    #(core_drive);
    core_reset_then_send(1, 3);
    wait_drained(100000);

    // one cycle of reset while samples stream in
    send_msgas(0, 1, 400);
    core_reset_then_send(1, 1);
    wait_drained(100000);

    // two cycles of reset while the estimator runs: every detection report is out, but no symbol and no
    // association report yet
    send_msgas(2, 1);
    wait (report_expect.size() == 1 && report_expect[0].msga == 2);
    core_steps(20);
    if (report_expect.size() != 1 || symbol_expect.size() != msga_symbols[2])
      fail("the estimator had finished before the reset");
    core_reset_then_send(2, 3);
    wait_drained(100000);

    // A reset of a single edge, with scan_mode high as a tester would hold it, while symbols leave and the
    // detector idles holding the occasion's result: the synchronizer stretches it and every unit must clear.
    send_msgas(0, 1);
    wait (symbol_expect.size() > 0 && symbol_expect[0].msga == 0 &&
          symbol_expect[0].index - msga_first_symbol[0] >= 200);
    #(core_drive);
    scan_mode = 1'b1;
    fork
      begin
        core_steps(6);
        scan_mode = 1'b0;
      end
    join_none
    core_reset_then_send(1, 1);
    wait_drained(100000);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    int taken;
    load_case("workload");
    program_and_commit();
    send_in_background(0, 1);
    wait (beats_taken >= 700);
    fabric_step();
    rst_fabric_n = 1'b0;
    fabric_steps(4);

    // write and read in the first cycle after the reset ends
    rst_fabric_n = 1'b1;
    ahb_write_read(RegNcs, 32'h0000_000D, RegNcs, data);
    if (data !== 32'h0000_000D) fail($sformatf("NCS written in the first cycle after the fabric reset reads %h", data));

    // msgA in flight finishes with the old configuration
    wait_drained(100000);
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after the fabric reset");
    ahb_expect(RegIrqStatus, 32'h4, 32'h4, "IRQ_STATUS.2 after the fabric reset");
    expect_msga_count(1);

    // then no beat until a commit
    taken = beats_taken;
    send_in_background(1, 1);
    sample_ready_must_be_low = 1'b1;
    core_steps(3000);
    sample_ready_must_be_low = 1'b0;
    if (beats_taken != taken) fail("a beat was taken while the core had no configuration");
    program_and_commit();
    ahb_expect(RegStatus, 32'h5, 32'h4, "STATUS after the commit");
    wait (sending_done);
    wait_drained(100000);
    expect_msga_count(2);

    // both resets together after an odd number of msgAs: the count starts again from zero
    send_msgas(2, 1);
    wait_drained(100000);
    expect_msga_count(3);
    reset_all();
    expect_msga_count(0);
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after both resets");
    program_and_commit();
    expect_msga_count(0);
    send_msgas(3, 1);
    wait_drained(100000);
    expect_msga_count(1);
  endtask

  // msgA done close to the end of a fabric reset. The port register and the 20-entry symbol queue hold 21
  // symbols between them, so with 23 still to come when sym_ready falls, the combiner stops at least two REs
  // short of its last grid read. That read waits for a credit, which only a symbol taken with sym_ready high
  // returns, and the msgA done follows it. A raise of sym_ready at offset 0 or later therefore puts the done
  // after rst_fabric_n rises. The raise at -4 puts it no earlier than four core cycles before the rise, long after
  // the reset has reached the core. Either way the msgA must be counted.
  localparam int StallSymbols = 23;
  localparam int DoneOffsets [7] = '{-4, 0, 5, 9, 10, 16, 40};

  // One msgA of basic with its last reads held back by sym_ready, which rises at the given offset in core cycles
  // from the first one after rst_fabric_n rises. MSGA_COUNT is read from the first AHB cycle after the reset
  // until 100 fabric cycles after the last symbol.
  task automatic done_after_fabric_reset(input int wanted);
    longint      rise_cycle;
    longint      raise_cycle;
    longint      last_symbol_cycle;
    int          offset;
    int          target;
    int          reads;
    int          bad_read;
    bit          polling;
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] bad_value;
    logic [31:0] bad_previous;
    logic [31:0] status;
    string       trial;

    program_and_commit();
    target = symbols_checked + msga_symbols[0] - StallSymbols;
    send_in_background(0, 1);
    wait (symbols_checked >= target);
    #(core_drive);
    symbol_ready_mode = ReadyLow;
    sym_ready = 1'b0;
    core_steps(100);

    // The fabric reset spans eight core cycles at the bench's clocks, so its rise is seen at the ninth core
    // edge after the fall. The offset itself is measured.
    fabric_step();
    polling = 1'b1;
    reads = 0;
    bad_read = -1;
    previous = '0;
    fork
      begin
        rst_fabric_n = 1'b0;
        fabric_steps(4);
        rst_fabric_n = 1'b1;
        fork
          begin
            core_step();
            rise_cycle = core_cycle;
          end
          while (polling) begin
            ahb_read(RegMsgaCount, count);
            if (bad_read < 0 && ((count !== 32'd0 && count !== 32'd1) || count < previous)) begin
              bad_read = reads;
              bad_value = count;
              bad_previous = previous;
            end
            previous = count;
            reads++;
          end
        join
      end
      begin
        core_steps(wanted + 9);
        symbol_ready_mode = ReadyHigh;
        sym_ready = 1'b1;
        raise_cycle = core_cycle;
        wait_drained(100000, 0);
        last_symbol_cycle = symbol_taken_edge[msga_first_symbol[0] + msga_symbols[0] - 1];
        fabric_steps(100);
        polling = 1'b0;
      end
    join

    offset = int'(raise_cycle - rise_cycle);
    trial = $sformatf("sym_ready raised at offset %0d from the fabric reset's end", offset);

    // The last read needs a credit from a symbol taken at the first edge after the raise or later, and reaches
    // the port register at least 15 edges after that, so an earlier last symbol means the trial missed its aim.
    if (last_symbol_cycle - raise_cycle + 1 <= CombLatency)
      fail($sformatf("last symbol taken at edge %0d after the raise, too soon for a read made after it, %s",
                     last_symbol_cycle - raise_cycle + 1, trial));
    if (bad_read >= 0)
      fail($sformatf("MSGA_COUNT read %0d after %0d at read %0d of %0d, expected 0 or 1 and never falling, %s",
                     bad_value, bad_previous, bad_read + 1, reads, trial));
    ahb_read(RegMsgaCount, count);
    ahb_read(RegIrqStatus, status);
    if (count !== 32'd1)
      fail($sformatf("MSGA_COUNT %0d, expected 1 for a msgA done after the fabric reset reached the core, %s", count,
                     trial));
    if (status[1] !== (count == 32'd1))
      fail($sformatf("IRQ_STATUS.1 %b with MSGA_COUNT %0d, %s", status[1], count, trial));
    note($sformatf("offset %0d: last symbol at edge %0d after the raise, MSGA_COUNT %0d, %0d reads", offset,
                   last_symbol_cycle - raise_cycle + 1, count, reads));
  endtask

  task automatic run_done_after_reset();
    load_case("basic");
    foreach (DoneOffsets[i]) done_after_fabric_reset(DoneOffsets[i]);
  endtask

  // A msgA done while rst_fabric_n is low. As above, sym_ready holds back the end of a msgA of basic; here it rises
  // 30 core cycles into a fabric reset of 40 fabric cycles, so the msgA is done and its last symbol taken inside the
  // reset, long after the reset has reached the core. MSGA_COUNT is read at every fabric edge from the first after
  // the reset, and must count the msgA by the 13th.
  localparam int LongFabricReset = 40;
  localparam int RaiseInReset    = 30;
  localparam int CountAfterRise  = 13;

  task automatic run_done_in_reset();
    longint      fall_cycle;
    longint      raise_cycle;
    longint      last_symbol_cycle;
    int          target;
    int          first_counted;
    logic [31:0] counts [$];
    logic [31:0] previous;

    load_case("basic");
    program_and_commit();
    ahb_write(RegIrqEnable, 32'h7);
    target = symbols_checked + msga_symbols[0] - StallSymbols;
    send_in_background(0, 1);
    wait (symbols_checked >= target);
    #(core_drive);
    symbol_ready_mode = ReadyLow;
    sym_ready = 1'b0;
    core_steps(100);

    fabric_step();
    fork
      begin
        rst_fabric_n = 1'b0;
        fabric_steps(LongFabricReset);
        rst_fabric_n = 1'b1;
        read_count_every_edge(40, counts);
      end
      begin
        core_step();
        fall_cycle = core_cycle;
        core_steps(RaiseInReset - 1);
        symbol_ready_mode = ReadyHigh;
        sym_ready = 1'b1;
        raise_cycle = core_cycle;
        wait_drained(100000, 0);
        last_symbol_cycle = symbol_taken_edge[msga_first_symbol[0] + msga_symbols[0] - 1];
      end
    join

    // the aim: done and last symbol between the fall and the rise
    if (last_symbol_cycle >= fabric_rise_core_cycle)
      fail($sformatf("last symbol taken at core cycle %0d, not before the fabric reset ended at %0d",
                     last_symbol_cycle, fabric_rise_core_cycle));
    note($sformatf("msgA done in the fabric reset: sym_ready raised %0d core cycles after the fall, last symbol %0d %s",
                   raise_cycle - fall_cycle + 1, fabric_rise_core_cycle - last_symbol_cycle,
                   "core cycles before the rise"));

    // counted once, by the 13th fabric edge after the reset
    first_counted = -1;
    previous = '0;
    foreach (counts[i]) begin
      if ((counts[i] !== 32'd0 && counts[i] !== 32'd1) || counts[i] < previous)
        fail($sformatf("MSGA_COUNT read %0d after %0d at fabric edge %0d after the reset, expected 0 then 1",
                       counts[i], previous, i + 1));
      if (first_counted < 0 && counts[i] === 32'd1) first_counted = i + 1;
      previous = counts[i];
    end
    if (first_counted < 0 || first_counted > CountAfterRise)
      fail($sformatf("a msgA done in the fabric reset first counted at fabric edge %0d after it, expected by %0d",
                     first_counted, CountAfterRise));
    note($sformatf("msgA done in the fabric reset: MSGA_COUNT first reads 1 at fabric edge %0d after the reset",
                   first_counted));

    // registers after the reset
    expect_msga_count(1);
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after a msgA done in the fabric reset");
    ahb_expect(RegIrqStatus, 32'h7, 32'h6, "IRQ_STATUS after a msgA done in the fabric reset");
    ahb_expect(RegIrqEnable, 32'h7, 32'h0, "IRQ_ENABLE after a msgA done in the fabric reset");
    if (seen_irq !== 1'b0) fail("irq high after a msgA done in the fabric reset, with IRQ_ENABLE clear");
    ahb_write(RegIrqEnable, 32'h2);
    fabric_steps(2);
    if (seen_irq !== 1'b1) fail("irq low once msgA done is enabled after a msgA done in the fabric reset");
    ahb_write(RegIrqStatus, 32'h2);
    fabric_steps(2);
    if (seen_irq !== 1'b0) fail("irq high after msgA done cleared");
    ahb_write(RegIrqEnable, 32'h0);
  endtask

  // A four-cycle fabric reset and a core reset pulse of the given width, asserted at the given core drive time
  // after rst_fabric_n falls. The offset returned counts core cycles from the first one after rst_fabric_n rises,
  // negative while the fabric reset still holds.
  task automatic fabric_then_core_reset(input int start, input int width, output int offset);
    longint fabric_rise_cycle;
    longint core_fall_cycle;
    fabric_step();
    fork
      begin
        rst_fabric_n = 1'b0;
        fabric_steps(4);
        rst_fabric_n = 1'b1;
        core_step();
        fabric_rise_cycle = core_cycle;
      end
      begin
        core_steps(start);
        rst_core_n = 1'b0;
        core_fall_cycle = core_cycle;
        core_steps(width);
        rst_core_n = 1'b1;
      end
    join
    offset = int'(core_fall_cycle - fabric_rise_cycle);
  endtask

  // Fabric and core resets close together, swept over the core reset's start and width. With no msgA done since
  // the fabric reset, MSGA_COUNT must read 0 and IRQ_STATUS.1 must stay clear whatever the core reset does.
  task automatic run_reset_overlap();
    int    offset;
    int    trials;
    string trial;

    load_case("basic");
    program_and_commit();
    send_msgas(0, 1);
    wait_drained(100000);
    expect_msga_count(1);

    // The msgA done event reaches the fabric as a toggle, and a reset that clears it late reads as a false event
    // only while it is set, that is after an odd number of msgAs. Both resets held together clear it, so every
    // trial after the first starts from both resets and exactly one short msgA (a framing error at beat 100).
    load_case("framing");
    offset = -100;
    trials = 0;
    for (int start = 1; offset < 12; start++) begin
      for (int width = 1; width <= 3; width++) begin
        if (trials > 0) begin
          reset_all();
          program_and_commit();
          send_msgas(0, 1);
          wait_drained(10000, 50);
          expect_msga_count(1);
        end

        fabric_then_core_reset(start, width, offset);
        trial = $sformatf("core reset of %0d cycle(s) at offset %0d from the fabric reset's end", width, offset);
        sample_ready_must_be_low = 1'b1;
        core_steps(50);
        sample_ready_must_be_low = 1'b0;
        ahb_expect(RegMsgaCount, 32'hFFFF_FFFF, 32'h0, $sformatf("MSGA_COUNT after a %s", trial));
        ahb_expect(RegIrqStatus, 32'h2, 32'h0, $sformatf("IRQ_STATUS.1 after a %s", trial));
        ahb_expect(RegStatus, 32'h7, 32'h2, $sformatf("STATUS after a %s", trial));
        trials++;
      end
    end
    note($sformatf("%0d trials, core reset offsets up to %0d", trials, offset));

    // the count moves again from zero
    load_case("basic");
    program_and_commit();
    send_msgas(0, 1);
    wait_drained(100000);
    expect_msga_count(1);
  endtask

  // Register map, responses, interrupts and commits in flight
  task automatic run_ahb();
    logic [11:0] addresses [12] = '{RegIrqEnable, RegNcs, RegThreshold, RegRoot0, 12'h02C, 12'h030, 12'h034, RegAssoc,
                                    RegDmrsMask, RegGold, RegAvgScale, RegQuality};
    logic [31:0] masks [12] = '{32'h7, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hF37, 32'h3FFF,
                                32'hFF01_FFFF, 32'hFFFF, 32'hFFFF};
    logic [31:0] resets [12] = '{32'h0, 32'h8, 32'h0A00, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0004, 32'h0, 32'd5461,
                                 32'h0010};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h04C, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] data;
    logic [31:0] unused;
    bit error;

    // reset values
    ahb_expect(RegId, 32'hFFFF_FFFF, IdValue, "ID");
    for (int i = 0; i < 12; i++) ahb_expect(addresses[i], 32'hFFFF_FFFF, resets[i], "reset value");
    ahb_expect(RegMsgaCount, 32'hFFFF_FFFF, 32'h0, "MSGA_COUNT reset value");
    ahb_expect(RegIrqStatus, 32'hFFFF_FFFB, 32'h0, "IRQ_STATUS reset value");

    // the core asks for a configuration and nothing has been committed
    fabric_steps(100);
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS before any commit");
    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS before any commit");
    if (seen_irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
    ahb_write(RegIrqEnable, 32'h4);
    fabric_steps(2);
    if (seen_irq !== 1'b1) fail("irq low with IRQ_STATUS.2 and its enable set");
    ahb_write(RegIrqEnable, 32'h0);
    fabric_steps(2);
    if (seen_irq !== 1'b0) fail("irq high after IRQ_ENABLE cleared");

    // read and write of every RW register
    for (int i = 0; i < 12; i++) begin
      foreach (patterns[p]) begin
        ahb_write(addresses[i], patterns[p]);
        ahb_expect(addresses[i], 32'hFFFF_FFFF, patterns[p] & masks[i], "RW register");
      end
    end
    ahb_write(RegIrqEnable, 32'h0);
    ahb_write_read(RegNcs, 32'h21, RegNcs, data);
    if (data !== 32'h21) fail($sformatf("read right after a write of NCS returned %h", data));

    // read-only registers ignore writes; CTRL reads OKAY
    ahb_write(RegId, 32'h0);
    ahb_write(RegStatus, 32'hFFFF_FFFF);
    ahb_write(RegMsgaCount, 32'hFFFF);
    ahb_expect(RegId, 32'hFFFF_FFFF, IdValue, "ID after a write");
    ahb_expect(RegMsgaCount, 32'hFFFF_FFFF, 32'h0, "MSGA_COUNT after a write");
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after a write");
    ahb_read(RegCtrl, data);
    ahb_write(RegCtrl, 32'hFFFF_FFFE);
    fabric_steps(20);
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after CTRL written without COMMIT");

    // ERROR responses change nothing
    ahb_write(RegNcs, 32'h21);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect_error(1'b1, RegNcs, 3'(size), "bad size");
      ahb_expect_error(1'b0, RegNcs, 3'(size), "bad size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, RegNcs + 12'(offset), SizeWord, "unaligned");
      ahb_expect_error(1'b0, RegNcs + 12'(offset), SizeWord, "unaligned");
    end
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b1, unmapped[i], SizeWord, "unmapped");
      ahb_expect_error(1'b0, unmapped[i], SizeWord, "unmapped");
    end
    ahb_expect_error(1'b1, RegCtrl, 3'd0, "bad size on CTRL");
    ahb_expect_error(1'b1, RegIrqEnable, 3'd1, "bad size on IRQ_ENABLE");
    ahb_expect(RegNcs, 32'hFFFF_FFFF, 32'h21, "NCS after ERROR transfers");
    ahb_expect(RegIrqEnable, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after ERROR transfers");
    ahb_expect(RegStatus, 32'h7, 32'h2, "STATUS after an ERROR transfer to CTRL");

    // IDLE and BUSY do nothing, SEQ is an ordinary transfer, HSEL low is not ours
    ahb_transfer(1'b1, RegNcs, 32'h33, unused, error, SizeWord, TransIdle);
    if (error) fail("IDLE transfer got ERROR");
    ahb_transfer(1'b1, RegNcs, 32'h44, unused, error, SizeWord, TransBusy);
    if (error) fail("BUSY transfer got ERROR");
    ahb_transfer(1'b1, 12'h018, 32'h44, unused, error, 3'd0, TransIdle);
    if (error) fail("IDLE transfer to an unmapped address got ERROR");
    ahb_expect(RegNcs, 32'hFFFF_FFFF, 32'h21, "NCS after IDLE and BUSY writes");
    ahb_transfer(1'b1, RegNcs, 32'h55, unused, error, SizeWord, TransSeq);
    if (error) fail("SEQ transfer got ERROR");
    ahb_expect(RegNcs, 32'hFFFF_FFFF, 32'h55, "NCS after a SEQ write");
    bus_acquire();
    ahb_hsel = 1'b0;
    ahb_htrans = TransNonseq;
    ahb_hwrite = 1'b1;
    ahb_haddr = RegNcs;
    fabric_step();
    bus_idle();
    ahb_hwdata = 32'h66;
    fabric_step();
    bus_release();
    ahb_expect(RegNcs, 32'hFFFF_FFFF, 32'h55, "NCS after a write with HSEL low");

    // first commit, commit done interrupt and W1C
    load_case("basic");
    load_config_only("ncs13");
    program_config(1'b0);
    commit();
    wait_commit_done();
    ahb_expect(RegStatus, 32'h5, 32'h4, "STATUS after the first commit");
    fabric_steps(20);
    ahb_expect(RegStatus, 32'h7, 32'h4, "STATUS once the configuration is loaded");
    ahb_expect(RegIrqStatus, 32'h3, 32'h1, "IRQ_STATUS after the first commit");
    ahb_write(RegIrqStatus, 32'h4);
    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after clearing bit 2 with a configuration loaded");
    ahb_write(RegIrqEnable, 32'h1);
    fabric_steps(2);
    if (seen_irq !== 1'b1) fail("irq low with commit done enabled");
    ahb_write(RegIrqStatus, 32'h0);
    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after writing zero");
    ahb_write(RegIrqStatus, 32'h1);
    ahb_expect(RegIrqStatus, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after W1C");
    fabric_steps(2);
    if (seen_irq !== 1'b0) fail("irq high after IRQ_STATUS cleared");
    ahb_write(RegIrqEnable, 32'h2);

    // commit while a msgA is in flight, then a shadow write while that commit is in flight
    send_in_background(0, 1);
    wait (beats_taken >= 300);
    commit();
    ahb_expect(RegStatus, 32'h1, 32'h1, "STATUS.0 with a commit waiting for the msgA");
    program_config(1'b1);
    for (int i = 0; i < other_config_count; i++) begin
      logic [11:0] address;
      address = other_config_memory[i][43:32];
      if (address >= RegNcs && address <= RegQuality && address[1:0] == 2'b00)
        ahb_expect(address, 32'hFFFF_FFFF, other_config_memory[i][31:0] & masks[(address - RegNcs) / 4 + 1],
                   "shadow written during a commit");
    end
    ahb_expect(RegStatus, 32'h1, 32'h1, "STATUS.0 after the shadow writes");
    wait (sending_done);
    wait_drained(100000);
    wait_commit_done();
    if (seen_irq !== 1'b1) fail("irq low with msgA done enabled");
    ahb_expect(RegIrqStatus, 32'h3, 32'h3, "IRQ_STATUS after a msgA and a commit");
    expect_msga_count(1);
    ahb_write(RegIrqStatus, 32'h2);
    ahb_expect(RegIrqStatus, 32'h3, 32'h1, "IRQ_STATUS after clearing msgA done");
    fabric_steps(2);
    if (seen_irq !== 1'b0) fail("irq high after msgA done cleared");
    ahb_write(RegIrqStatus, 32'h1);

    // the snapshot sent was the one committed, not the shadows written later
    send_in_background(0, 1);

    // two commits in flight: the second copies the shadows again
    wait (beats_taken >= 1483 + 300);
    program_config(1'b0);
    commit();
    program_config(1'b1);
    commit();
    ahb_expect(RegStatus, 32'h1, 32'h1, "STATUS.0 with two commits waiting");
    wait (sending_done);
    wait_drained(100000);
    wait_commit_done();
    expect_msga_count(2);

    load_case("ncs13");
    send_msgas(0, 1);
    wait_drained(100000);
    expect_msga_count(3);
    ahb_expect(RegIrqStatus, 32'h7, 32'h3, "IRQ_STATUS at the end");
  endtask

  // Random sinks, gaps and register traffic with commits of the same configuration during msgAs
  task automatic run_stress();
    string names [2] = '{"outcomes", "ncs13"};
    int    done_before;
    bit    done;
    symbol_ready_mode = ReadyRandom;
    report_ready_mode = ReadyRandom;
    gap_mode = GapRandom;
    done_before = 0;
    foreach (names[n]) begin
      random_ready_percent = 30 + next_random(random_misc) % 60;
      load_case(names[n]);
      program_and_commit();
      done = 1'b0;
      fork
        begin
          send_msgas(0, msga_count);
          done = 1'b1;
        end
        begin
          logic [31:0] data;
          logic [31:0] count;
          count = done_before;
          while (!done) begin
            fabric_steps(200 + next_random(random_misc) % 2000);
            case (next_random(random_misc) % 3)
              0: ahb_expect(RegId, 32'hFFFF_FFFF, IdValue, "ID under traffic");
              1: begin
                ahb_read(RegMsgaCount, data);
                if (data < count || data > done_before + msga_count)
                  fail($sformatf("MSGA_COUNT %0d under traffic", data));
                count = data;
              end
              default: begin
                program_config(1'b0);
                commit();
              end
            endcase
          end
        end
      join
      wait_drained(300000);
      wait_commit_done();
      done_before += msga_count;
      expect_msga_count(done_before);
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------------
  // Main

  longint watchdog_cycles = 400000;

  initial begin
    int seed_value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    random_samples ^= seed * 32'h9E37_79B9;
    random_symbols ^= seed * 32'h85EB_CA6B;
    random_reports ^= seed * 32'hC2B2_AE35;
    random_misc ^= seed * 32'h27D4_EB2F;
    if (random_samples == 0) random_samples = 1;
    if (random_symbols == 0) random_symbols = 1;
    if (random_reports == 0) random_reports = 1;
    if (random_misc == 0) random_misc = 1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    bus_idle();
    reset_all();
    count_reader_on = 1'b1;
    case (test_name)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "outcomes":      run_outcomes();
      "ready":         run_ready();
      "windows":       run_windows();
      "ncs13":         run_ncs13();
      "framing":       run_case("framing", GapNone);
      "slow_payload":  run_slow_payload();
      "core_reset":    run_core_reset();
      "fabric_reset":  begin
        run_fabric_reset();
        run_done_after_reset();
        run_done_in_reset();
        reset_all();
        run_reset_overlap();
      end
      "ahb":           run_ahb();
      "stress":        run_stress();
      default:         end_run($sformatf("unknown test %s", test_name));
    endcase
    if (symbol_expect.size() != 0 || report_expect.size() != 0) fail("expected output left over at the end");
    finish_count_reads();
    note($sformatf("%0d symbols and %0d reports checked, %0d beats sent, %0d core cycles", symbols_checked,
                   reports_checked, beats_taken, core_cycle));
    note($sformatf("cycles waiting: symbols %0d, reports %0d (longest %0d), samples %0d", symbol_waits, report_waits,
                   report_longest_wait, sample_waits));
    end_run("");
  end

  // Watchdog
  initial begin
    #(1.0);
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("run still going after %0d core cycles", watchdog_cycles));
    end_run("watchdog");
  end

endmodule
