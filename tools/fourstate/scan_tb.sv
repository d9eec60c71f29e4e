// Shift through every scan chain of a netlist, with both clocks at 100 MHz
// The chain list (+chains=FILE) gives each chain's length and inversions, and so when and how each bit
// of a chain's random pattern must reach its scan_out.
`timescale 1ns/1ps

module scan_tb;

  localparam int Chains = 40;
  localparam int CheckedBits = 96;
  localparam int MaxLength = 2048;
  localparam real Period = 10.0;

  logic clk = 1'b0;

  // shift mode, every other input at a known value
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic [127:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_last = 1'b0;
  logic         sym_ready = 1'b1;
  logic         rpt_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [39:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;

  wire          sample_ready;
  wire  [39:0]  sym_data;
  wire          sym_valid;
  wire          sym_last;
  wire  [63:0]  rpt_data;
  wire          rpt_valid;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
  wire  [39:0]  scan_out;

  // the tester drives both clocks from one source in shift mode
  sedge_rad dut (
    .clk_core(clk), .rst_core_n, .sample_data, .sample_valid, .sample_last, .sample_ready,
    .sym_data, .sym_valid, .sym_last, .sym_ready, .rpt_data, .rpt_valid, .rpt_ready,
    .clk_fabric(clk), .rst_fabric_n, .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hburst, .ahb_hprot, .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hrdata, .ahb_hresp, .irq,
    .scan_in, .scan_en, .scan_mode, .scan_out
  );

  int  length [Chains];
  bit  inverting [Chains];
  bit  pattern [Chains][MaxLength + CheckedBits];
  int  checked [Chains];
  int  wrong [Chains];
  int  first_wrong [Chains];

  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int inversions;
    string clock;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain list %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %s", index, flops, inversions, clock) != 4 || index < 0 || index >= Chains ||
          flops < 1 || flops > MaxLength) begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
      length[index] = flops;
      inverting[index] = inversions[0];
    end
    $fclose(file);
  endtask

  int cycles;
  int failed;
  int first_failed;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    read_chains(chain_file);
    cycles = 0;
    foreach (length[i]) begin
      if (length[i] == 0) begin
        $fatal(1, "chain %0d is missing from %s", i, chain_file);
      end
      cycles = length[i] > cycles ? length[i] : cycles;
    end
    cycles += CheckedBits;
    foreach (pattern[i, k]) begin
      pattern[i][k] = $urandom_range(0, 1);
    end

    // scan_in changes half a period after each rising edge; scan_out is sampled just before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < Chains; i++) begin
        scan_in[i] = pattern[i][cycle];
      end
      #(Period / 2) clk = 1'b1;
      #(Period / 2 - 0.1);
      for (int i = 0; i < Chains; i++) begin
        int shifted;
        shifted = cycle - length[i] + 1;
        if (shifted >= 0 && shifted < cycles) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][shifted] ^ inverting[i])) begin
            if (wrong[i] == 0) begin
              first_wrong[i] = shifted;
            end
            wrong[i]++;
          end
        end
      end
      #0.1 clk = 1'b0;
    end

    for (int i = 0; i < Chains; i++) begin
      if (wrong[i] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong at scan_out, first bit %0d", i, wrong[i], checked[i], first_wrong[i]);
      end else begin
        $display("PASS  chain %0d: %0d bits through %0d flops%s", i, checked[i], length[i],
                 inverting[i] ? ", inverted" : "");
      end
    end
    failed = 0;
    foreach (wrong[i]) begin
      if (wrong[i] != 0) begin
        if (failed == 0) begin
          first_failed = i;
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL (%0d chains) chain %0d: bits lost or changed between scan_in and scan_out",
               failed, first_failed);
    end
    $finish;
  end

endmodule
