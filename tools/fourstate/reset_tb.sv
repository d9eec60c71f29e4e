// Four-state reset check: no control output of the block is X or Z once its reset has been released
`timescale 1ns/1ps

module reset_tb;

  localparam int ResetCycles = 16;
  localparam int WatchCycles = 400;

  // clocks: core 1.0 GHz, fabric 500 MHz on a phase of its own
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.23;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // every input at a known value
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  logic         sample_ready;
  logic [39:0]  sym_data;
  logic         sym_valid;
  logic         sym_last;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [39:0]  scan_out;

  sedge_rad dut (.*);

  // watched outputs, by clock
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;
  int   core_cycles = 0;
  int   fabric_cycles = 0;
  int   unknown_count [string];

  task automatic watch(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        $error("%s is %b at time %0t, after reset", name, value, $time);
        unknown_count[name] = 0;
      end
      unknown_count[name]++;
    end
  endtask

  // sampled on the falling edge, half a period after the outputs change
  always @(negedge clk_core) begin
    if (core_released) begin
      core_cycles++;
      watch("sample_ready", sample_ready);
      watch("sym_valid", sym_valid);
      watch("sym_last", sym_last);
      watch("rpt_valid", rpt_valid);
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_released) begin
      fabric_cycles++;
      watch("ahb_hreadyout", ahb_hreadyout);
      watch("ahb_hresp", ahb_hresp);
      watch("irq", irq);
    end
  end

  initial begin
    // both resets held, then released: the fabric reset just after a clock edge, the core reset anywhere
    repeat (ResetCycles) @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
    fabric_released = 1'b1;
    #0.37;
    rst_core_n = 1'b1;
    core_released = 1'b1;

    // one bus read, so that the slave leaves its idle state
    repeat (20) @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    repeat (WatchCycles) @(posedge clk_core);
    foreach (unknown_count[name]) begin
      $display("FAIL  %s is X or Z in %0d sampled cycles after reset", name, unknown_count[name]);
    end
    if (unknown_count.size() == 0) begin
      $display("PASS  sample_ready, sym_valid, sym_last, rpt_valid known for %0d core cycles after reset",
               core_cycles);
      $display("PASS  ahb_hreadyout, ahb_hresp, irq known for %0d fabric cycles after reset", fabric_cycles);
      $display("fourstate_reset: PASS");
    end else begin
      string names = "";
      foreach (unknown_count[name]) begin
        names = {names, names == "" ? "" : ", ", name};
      end
      $display("fourstate_reset: FAIL (%0d outputs) %s unknown after reset", unknown_count.size(), names);
    end
    $finish;
  end

endmodule
