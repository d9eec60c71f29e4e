// Stand-in block with the real ports for the four-state reset check: every control output is a
// register with a synchronous reset. With UNRESET_IRQ defined, irq has no reset and stays unknown.
module sedge_rad #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [127:0] sample_data,
  input  logic         sample_valid,
  input  logic         sample_last,
  output logic         sample_ready,
  output logic [39:0]  sym_data,
  output logic         sym_valid,
  output logic         sym_last,
  input  logic         sym_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic [39:0]  scan_in,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic [39:0]  scan_out
);

  logic [1:0] core_reset_sync;
  logic       access;

  assign scan_out = '0;
  assign sym_data = '0;
  assign rpt_data = '0;
  assign ahb_hrdata = '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_sync <= '0;
    end else begin
      core_reset_sync <= {core_reset_sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_sync[1]) begin
      sample_ready <= 1'b0;
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      sample_ready <= 1'b1;
      sym_valid <= sym_valid && !sym_ready;
      sym_last <= sym_last && !sym_ready;
      rpt_valid <= rpt_valid && !rpt_ready;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      access <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      access <= ahb_hsel && ahb_htrans[1] && ahb_hready;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

`ifdef UNRESET_IRQ
  always_ff @(posedge clk_fabric) begin
    irq <= irq | access;
  end
`else
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq | access;
    end
  end
`endif

endmodule
