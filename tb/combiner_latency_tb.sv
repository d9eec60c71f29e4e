// Combiner latency on the routed netlist, from the grid memories' pins to the symbol port
`timescale 1ns/1ps

module combiner_latency_tb;

  // Edge 0 loads the grid address register and edge 15 the sym_data port register. The address register drives
  // the memory pins, so the memory samples the read at edge 1, and the sink, with sym_ready high, takes the
  // symbol at edge 16.
  localparam int ReadToTransfer = 16 - 1;

  localparam int     MinSymbols   = 1000;
  localparam longint CycleLimit   = 40000;
  localparam int     QuietCycles  = 200;
  localparam int     ReportedLimit = 5;

  localparam real CorePeriod   = 1.0;
  localparam real FabricPeriod = 2.0;
  localparam real FirstEdge    = 0.5;

  localparam int MaxConfig   = 64;
  localparam int MaxBeats    = 16384;
  localparam int MaxSymbols  = 16384;
  localparam int GridWords   = 1344;
  localparam int SymbolWords = 96;
  localparam int BankWords   = 256;

  localparam logic [11:0] RegCtrl     = 12'h004;
  localparam logic [11:0] RegStatus   = 12'h008;
  localparam logic [11:0] RegDmrsMask = 12'h03C;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [127:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_last = 1'b0;
  wire          sample_ready;
  wire  [39:0]  sym_data;
  wire          sym_valid;
  wire          sym_last;
  logic         sym_ready = 1'b1;
  wire  [63:0]  rpt_data;
  wire          rpt_valid;
  logic         rpt_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
  logic [39:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  wire  [39:0]  scan_out;

  sedge_rad dut (
    .clk_core, .rst_core_n, .sample_data, .sample_valid, .sample_last, .sample_ready,
    .sym_data, .sym_valid, .sym_last, .sym_ready, .rpt_data, .rpt_valid, .rpt_ready,
    .clk_fabric, .rst_fabric_n, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hburst, .ahb_hprot, .ahb_hwdata, .ahb_hready(ahb_hreadyout), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .irq, .scan_in, .scan_en, .scan_mode, .scan_out
  );

  // Clocks; inputs change 0.2 of a period after the rising edge
  initial begin
    #(FirstEdge);
    forever begin
      clk_core = 1'b1;
      #(0.5 * CorePeriod);
      clk_core = 1'b0;
      #(0.5 * CorePeriod);
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_fabric = 1'b1;
      #(0.5 * FabricPeriod);
      clk_fabric = 1'b0;
      #(0.5 * FabricPeriod);
    end
  end

  // Edges are numbered from the time, so a memory's clock pin and the bench's clock agree whatever the order of
  // their events within one time step
  function automatic longint edge_number(output bit aligned);
    real position;
    longint nearest;
    position = ($realtime - FirstEdge) / CorePeriod;
    nearest = longint'(position);
    aligned = (position - real'(nearest)) < 0.001 && (real'(nearest) - position) < 0.001;
    return nearest;
  endfunction

  // Failures: the first reason goes into the closing line
  int    symbols_taken = 0;
  int    failure_count = 0;
  string first_failure = "";
  bit    finished = 1'b0;

  function automatic void fail(string reason);
    if (failure_count == 0) first_failure = reason;
    failure_count++;
    if (failure_count <= ReportedLimit) $display("ERROR %s", reason);
  endfunction

  function automatic void finish_run(string closing);
    if (finished) return;
    finished = 1'b1;
    if (closing != "") begin
      $error("%s", closing);
      $display("combiner_latency: FAIL %s", closing);
    end else if (failure_count != 0) begin
      $error("%0d failures", failure_count);
      $display("combiner_latency: FAIL (%0d failures) %s", failure_count, first_failure);
    end else begin
      $display("combiner_latency: PASS %0d symbols, each taken %0d cycles after its grid memory read",
               symbols_taken, ReadToTransfer);
    end
    $finish;
  endfunction

  // Case files
  string        case_name = "basic";
  logic [43:0]  config_memory [MaxConfig];
  logic [131:0] beat_memory [MaxBeats];
  logic [43:0]  symbol_memory [MaxSymbols];
  logic [31:0]  count_memory [5];
  int           config_count;
  int           beat_count;
  int           symbol_count;
  logic [13:0]  dmrs_mask;

  function automatic string case_path(string file);
    return $sformatf("tests/cases/%s/%s", case_name, file);
  endfunction

  function automatic string read_case();
    string files [4] = '{"counts.hex", "config.hex", "samples.hex", "symbols.hex"};
    int    handle;
    foreach (files[i]) begin
      handle = $fopen(case_path(files[i]), "r");
      if (handle == 0) return $sformatf("cannot read %s", case_path(files[i]));
      $fclose(handle);
    end
    for (int i = 0; i < 5; i++) count_memory[i] = '1;
    $readmemh(case_path("counts.hex"), count_memory);
    if (count_memory[4] === '1) return "counts.hex has fewer than five lines";
    config_count = int'(count_memory[0]);
    beat_count = int'(count_memory[1]);
    symbol_count = int'(count_memory[2]);
    if (int'(count_memory[4]) != 1) return "the case must hold exactly one msgA";
    if (config_count < 1 || config_count > MaxConfig || beat_count < 1 || beat_count > MaxBeats ||
        symbol_count > MaxSymbols)
      return "counts do not fit the bench";
    for (int i = 0; i < MaxConfig; i++) config_memory[i] = '1;
    for (int i = 0; i < MaxBeats; i++) beat_memory[i] = '1;
    for (int i = 0; i < MaxSymbols; i++) symbol_memory[i] = '1;
    $readmemh(case_path("config.hex"), config_memory);
    $readmemh(case_path("samples.hex"), beat_memory);
    $readmemh(case_path("symbols.hex"), symbol_memory);
    if (config_memory[config_count - 1] === '1) return "config.hex is short";
    if (beat_memory[beat_count - 1][131:129] !== 3'b000) return "samples.hex is short";
    if (symbol_count > 0 && symbol_memory[symbol_count - 1][43:41] !== 3'b000) return "symbols.hex is short";

    // the reset value of DMRS_MASK unless the case writes it
    dmrs_mask = 14'h0004;
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][43:32] == RegDmrsMask) dmrs_mask = config_memory[i][13:0];
    end
    return "";
  endfunction

  // Data REs in grid order: the n-th symbol belongs to data_word[n]
  int data_word [$];
  bit is_data_word [GridWords];

  function automatic void list_data_words();
    data_word.delete();
    for (int g = 0; g < GridWords; g++) begin
      is_data_word[g] = !dmrs_mask[g / SymbolWords];
      if (is_data_word[g]) data_word.push_back(g);
    end
  endfunction

  function automatic string word_name(int word);
    return $sformatf("word %0d (bank %0d address %0d)", word, word / BankWords, word % BankWords);
  endfunction

  // Reads sampled by the grid memories
  bit     watching = 1'b0;
  longint read_edge [GridWords];
  int     reads_seen = 0;

  function automatic void memory_edge(int bank, logic enable, logic write, logic [7:0] address);
    longint clock_edge;
    bit     aligned;
    int     word;
    if (!watching) return;
    clock_edge = edge_number(aligned);
    if (!aligned) fail($sformatf("bank %0d: memory clock edge at %0.3f ns, off the core clock", bank, $realtime));
    if ($isunknown(enable) || (enable && $isunknown(write)) || (enable && !write && $isunknown(address))) begin
      fail($sformatf("bank %0d: unknown ce_in, we_in or addr_in at edge %0d", bank, clock_edge));
      return;
    end
    if (!enable || write) return;
    word = bank * BankWords + int'(address);
    if (word >= GridWords || !is_data_word[word]) return;
    if (read_edge[word] >= 0) begin
      fail($sformatf("%s read again at edge %0d, first at edge %0d", word_name(word), clock_edge, read_edge[word]));
      return;
    end
    read_edge[word] = clock_edge;
    reads_seen++;
  endfunction

  always @(posedge dut.\u_grid.u_bank0.u_macro .clk)
    memory_edge(0, dut.\u_grid.u_bank0.u_macro .ce_in, dut.\u_grid.u_bank0.u_macro .we_in,
                dut.\u_grid.u_bank0.u_macro .addr_in);
  always @(posedge dut.\u_grid.u_bank1.u_macro .clk)
    memory_edge(1, dut.\u_grid.u_bank1.u_macro .ce_in, dut.\u_grid.u_bank1.u_macro .we_in,
                dut.\u_grid.u_bank1.u_macro .addr_in);
  always @(posedge dut.\u_grid.u_bank2.u_macro .clk)
    memory_edge(2, dut.\u_grid.u_bank2.u_macro .ce_in, dut.\u_grid.u_bank2.u_macro .we_in,
                dut.\u_grid.u_bank2.u_macro .addr_in);
  always @(posedge dut.\u_grid.u_bank3.u_macro .clk)
    memory_edge(3, dut.\u_grid.u_bank3.u_macro .ce_in, dut.\u_grid.u_bank3.u_macro .we_in,
                dut.\u_grid.u_bank3.u_macro .addr_in);
  always @(posedge dut.\u_grid.u_bank4.u_macro .clk)
    memory_edge(4, dut.\u_grid.u_bank4.u_macro .ce_in, dut.\u_grid.u_bank4.u_macro .we_in,
                dut.\u_grid.u_bank4.u_macro .addr_in);
  always @(posedge dut.\u_grid.u_bank5.u_macro .clk)
    memory_edge(5, dut.\u_grid.u_bank5.u_macro .ce_in, dut.\u_grid.u_bank5.u_macro .we_in,
                dut.\u_grid.u_bank5.u_macro .addr_in);

  // Symbols taken at the port; sym_ready is never lowered
  longint symbol_edge [MaxSymbols];

  always @(posedge clk_core) begin
    longint clock_edge;
    bit     aligned;
    if (watching) begin
      clock_edge = edge_number(aligned);
      if ($isunknown(sym_valid)) begin
        fail($sformatf("sym_valid unknown at edge %0d", clock_edge));
      end else if (sym_valid && sym_ready) begin
        if (symbols_taken >= symbol_count) begin
          fail($sformatf("symbol %0d taken at edge %0d with none expected", symbols_taken, clock_edge));
        end else begin
          symbol_edge[symbols_taken] = clock_edge;
          if ({sym_last, sym_data} !== symbol_memory[symbols_taken][40:0])
            fail($sformatf("symbol %0d at edge %0d: last %b data %h, expected last %b data %h, so its RE is unknown",
                           symbols_taken, clock_edge, sym_last, sym_data, symbol_memory[symbols_taken][40],
                           symbol_memory[symbols_taken][39:0]));
        end
        symbols_taken++;
      end
    end
  end

  // AHB-Lite writes and reads, one transfer at a time
  task automatic fabric_step();
    @(posedge clk_fabric);
    #(0.25 * FabricPeriod);
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    fabric_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    do begin
      @(posedge clk_fabric);
      read_data = ahb_hrdata;
      if (ahb_hreadyout === 1'b1 && ahb_hresp !== 1'b0) fail($sformatf("AHB ERROR response at %h", address));
    end while (ahb_hreadyout !== 1'b1);
    #(0.25 * FabricPeriod);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic program_and_commit();
    logic [31:0] status;
    int polls;
    for (int i = 0; i < config_count; i++) ahb_write(config_memory[i][43:32], config_memory[i][31:0]);
    ahb_write(RegCtrl, 32'h1);
    polls = 0;
    do begin
      ahb_transfer(1'b0, RegStatus, '0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 1000);
    if (status[0] !== 1'b0) finish_run("(time-out) the configuration commit did not complete");
  endtask

  // Sample stream, back to back
  task automatic core_step();
    @(posedge clk_core);
    #(0.2 * CorePeriod);
  endtask

  task automatic send_msga();
    for (int b = 0; b < beat_count; b++) begin
      sample_valid = 1'b1;
      sample_last = beat_memory[b][128];
      sample_data = beat_memory[b][127:0];
      do begin
        @(posedge clk_core);
      end while (sample_ready !== 1'b1);
      #(0.2 * CorePeriod);
    end
    sample_valid = 1'b0;
    sample_last = 1'b0;
  endtask

  // Every symbol against the read of its RE
  function automatic void judge();
    longint distance;
    int     word;
    if (symbols_taken != symbol_count)
      fail($sformatf("%0d symbols taken, %0d expected", symbols_taken, symbol_count));
    for (int n = 0; n < symbols_taken && n < symbol_count; n++) begin
      word = data_word[n];
      if (read_edge[word] < 0) begin
        fail($sformatf("symbol %0d at edge %0d: %s has no read", n, symbol_edge[n], word_name(word)));
      end else begin
        distance = symbol_edge[n] - read_edge[word];
        if (distance != ReadToTransfer)
          fail($sformatf("symbol %0d, %s: read at edge %0d, taken at edge %0d, %0d cycles apart, expected %0d", n,
                         word_name(word), read_edge[word], symbol_edge[n], distance, ReadToTransfer));
      end
    end
    for (int n = symbols_taken; n < data_word.size(); n++) begin
      word = data_word[n];
      if (read_edge[word] >= 0)
        fail($sformatf("%s read at edge %0d has no symbol", word_name(word), read_edge[word]));
    end
    if (symbols_taken < MinSymbols)
      fail($sformatf("only %0d symbols, at least %0d needed", symbols_taken, MinSymbols));
  endfunction

  task automatic run_case();
    string problem;
    longint waited;
    void'($value$plusargs("case=%s", case_name));
    problem = read_case();
    if (problem != "") begin
      finish_run($sformatf("(cannot run) case %s: %s", case_name, problem));
      return;
    end
    list_data_words();
    if (data_word.size() != symbol_count) begin
      finish_run($sformatf("(cannot run) case %s: %0d data REs for %0d symbols", case_name, data_word.size(),
                           symbol_count));
      return;
    end
    foreach (read_edge[g]) read_edge[g] = -1;

    // both resets, fabric first
    repeat (12) @(posedge clk_fabric);
    #(0.25 * FabricPeriod);
    rst_fabric_n = 1'b1;
    core_step();
    core_step();
    core_step();
    rst_core_n = 1'b1;
    repeat (20) core_step();
    watching = 1'b1;

    program_and_commit();
    send_msga();

    waited = 0;
    while (symbols_taken < symbol_count && waited < CycleLimit) begin
      core_step();
      waited++;
    end
    if (symbols_taken < symbol_count)
      fail($sformatf("time-out, %0d of %0d symbols after %0d cycles", symbols_taken, symbol_count, CycleLimit));
    repeat (QuietCycles) core_step();
    $display("case %s: %0d data RE reads at the grid memories from edge %0d, %0d symbols taken by edge %0d",
             case_name, reads_seen, read_edge[data_word[0]], symbols_taken,
             symbols_taken > 0 && symbols_taken <= symbol_count ? symbol_edge[symbols_taken - 1] : -1);
    judge();
    finish_run("");
  endtask

  initial run_case();

  // A stuck sample port or handshake ends the run
  initial begin
    #(CorePeriod * (3 * CycleLimit));
    finish_run($sformatf("(time-out) run still going after %0d core cycles", 3 * CycleLimit));
  end

endmodule
