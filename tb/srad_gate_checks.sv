// Unit clock gate checks, bound into sedge_rad and into the kit's clock gate cells
`timescale 1ns/1ps

package srad_gate_check_pkg;

  localparam int Units = 4;

  // Edges after a unit goes idle at the ports by which its gate must be closed. The detector recomputes its
  // window constants after each configuration load, which can follow the end of a msgA or a commit.
  localparam int CloseBound = 16;
  localparam int DetectorCloseBound = 128;

  localparam logic [11:0] RegCtrl = 12'h004;

  // Written by the observer on each rising edge of clk_core, read by the monitors on the falling edge after it
  longint cycle = 0;
  bit     checking = 1'b0;
  bit     reset_holds = 1'b0;
  int     idle_edges [Units] = '{default: -1};

  // Bound instances
  int observers = 0;
  int monitors [Units] = '{default: 0};

  function automatic string unit_gate(int unit);
    case (unit)
      0: return "u_cg_corr";
      1: return "u_cg_peak";
      2: return "u_cg_dmrs";
      default: return "u_cg_comb";
    endcase
  endfunction

  function automatic int close_bound(int unit);
    return unit == 1 ? DetectorCloseBound : CloseBound;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The unit that a gate cell serves, or -1 for a gate that synthesis added. Netlists keep the RTL's instance
  // path in the escaped cell name, so the same text is found in both.
  function automatic int unit_of(string path);
    for (int unit = 0; unit < Units; unit++) begin
      if (contains(path, {unit_gate(unit), ".u_icg"})) return unit;
    end
    return -1;
  endfunction

endpackage

// Port-level view of the units' work, bound into the top
module srad_gate_observer (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        sample_valid,
  input logic        sample_last,
  input logic        sample_ready,
  input logic        sym_valid,
  input logic        sym_last,
  input logic        sym_ready,
  input logic [63:0] rpt_data,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic        clk_fabric,
  input logic        rst_fabric_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic        scan_en
);

  import srad_gate_check_pkg::*;

  localparam int Corr = 0;
  localparam int Peak = 1;
  localparam int Dmrs = 2;
  localparam int Comb = 3;

  initial observers++;

  // Commits, counted at their address phase
  int commits = 0;
  int commits_seen = 0;

  always @(posedge clk_fabric) begin
    if (rst_fabric_n && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_haddr == RegCtrl) commits++;
  end

  // A core reset pulse can fall and rise between two edges
  bit reset_fell = 1'b0;
  int after_rise = 0;

  always @(negedge rst_core_n) reset_fell = 1'b1;

  // msgAs at the ports, counted from the last core reset
  bit receiving = 1'b0;
  int started = 0;
  int lasts = 0;
  int associated = 0;
  int equalized = 0;
  int symbol_ends = 0;

  bit idle [Units];

  always @(posedge clk_core) begin
    cycle++;
    checking = cycle > 4;

    // one monitor for each unit gate
    if (cycle == 2) begin
      if (observers != 1) $error("gate checks: %0d observers bound to sedge_rad, expected 1", observers);
      for (int unit = 0; unit < Units; unit++) begin
        if (monitors[unit] != 1)
          $error("gate checks: %0d clock gate cells found for %s, expected 1", monitors[unit], unit_gate(unit));
      end
    end

    // reset edges
    if (!rst_core_n) begin
      reset_holds = 1'b1;
      after_rise = 2;
    end else if (reset_fell) begin
      reset_holds = 1'b1;
      after_rise = 1;
    end else if (after_rise > 0) begin
      reset_holds = 1'b1;
      after_rise--;
    end else begin
      reset_holds = 1'b0;
    end
    reset_fell = 1'b0;

    // transfers
    if (reset_holds) begin
      receiving = 1'b0;
      started = 0;
      lasts = 0;
      associated = 0;
      equalized = 0;
      symbol_ends = 0;
    end else begin
      if (sample_valid && sample_ready) begin
        if (!receiving) started++;
        receiving = !sample_last;
        if (sample_last) lasts++;
      end
      if (rpt_valid && rpt_ready && rpt_data[63:60] == 4'd2) begin
        associated++;
        if (rpt_data[59:57] <= 3'd1) equalized++;
      end
      if (sym_valid && sym_ready && sym_last) symbol_ends++;
    end

    // idle windows
    idle[Corr] = started == associated && equalized == symbol_ends;
    idle[Peak] = idle[Corr] && commits == commits_seen;
    idle[Dmrs] = lasts == associated;
    idle[Comb] = idle[Dmrs] && equalized == symbol_ends;
    commits_seen = commits;

    for (int unit = 0; unit < Units; unit++) begin
      if (reset_holds || scan_en || !idle[unit]) idle_edges[unit] = -1;
      else idle_edges[unit]++;
    end
  end

endmodule

// One kit clock gate cell; checks only the unit gates
module srad_gate_monitor (
  input logic clk,
  input logic gclk
);

  import srad_gate_check_pkg::*;

  int unit = -1;
  bit pulsed = 1'b0;

  // closing delays, printed with +gate_report
  int     windows = 0;
  int     longest = -1;
  longint longest_cycle = 0;

  initial begin
    if (unit_of($sformatf("%m")) >= 0) begin
      forever begin
        @(posedge gclk);
        pulsed = 1'b1;
      end
    end
  end

  initial begin
    unit = unit_of($sformatf("%m"));
    if (unit >= 0) begin
      monitors[unit]++;
      forever begin
        @(negedge clk);
        if (observers == 0) $error("gate checks: %s has no observer on sedge_rad", unit_gate(unit));

        if (checking && reset_holds && !pulsed)
          $error("gate checks: %s closed at cycle %0d while the core reset holds the units (reset rule)",
                 unit_gate(unit), cycle);
        if (checking && idle_edges[unit] > close_bound(unit) && pulsed)
          $error("gate checks: %s open at cycle %0d, %0d cycles after its unit went idle (idle rule, bound %0d)",
                 unit_gate(unit), cycle, idle_edges[unit], close_bound(unit));

        if (idle_edges[unit] == 0) windows++;
        if (pulsed && idle_edges[unit] > longest) begin
          longest = idle_edges[unit];
          longest_cycle = cycle;
        end
        pulsed = 1'b0;
      end
    end
  end

  final begin
    if (unit >= 0 && $test$plusargs("gate_report"))
      $display("GATE %s windows %0d longest %0d at cycle %0d", unit_gate(unit), windows, longest, longest_cycle);
  end

endmodule

// Every size and threshold voltage of the kit's clock gate, since netlists resize the unit gates
bind sedge_rad srad_gate_observer u_srad_gate_observer (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .sample_valid (sample_valid),
  .sample_last  (sample_last),
  .sample_ready (sample_ready),
  .sym_valid    (sym_valid),
  .sym_last     (sym_last),
  .sym_ready    (sym_ready),
  .rpt_data     (rpt_data),
  .rpt_valid    (rpt_valid),
  .rpt_ready    (rpt_ready),
  .clk_fabric   (clk_fabric),
  .rst_fabric_n (rst_fabric_n),
  .ahb_hsel     (ahb_hsel),
  .ahb_haddr    (ahb_haddr),
  .ahb_htrans   (ahb_htrans),
  .ahb_hwrite   (ahb_hwrite),
  .ahb_hready   (ahb_hready),
  .scan_en      (scan_en)
);

bind ICGx1_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx1_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx1_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx1_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2p67DC_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2p67DC_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2p67DC_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx2p67DC_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx3_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx3_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx3_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx3_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4DC_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4DC_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4DC_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx4DC_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5p33DC_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5p33DC_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5p33DC_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx5p33DC_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx6p67DC_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx6p67DC_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx6p67DC_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx6p67DC_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx8DC_ASAP7_75t_R srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx8DC_ASAP7_75t_L srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx8DC_ASAP7_75t_SL srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
bind ICGx8DC_ASAP7_75t_SRAM srad_gate_monitor u_srad_gate_monitor (CLK, GCLK);
