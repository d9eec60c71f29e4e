// The block with a new read past an array's end and a written x beside it, a bad input for the x account
module x_new_sources (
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
  output logic [39:0]  scan_out,
  input  logic [2:0]   step_index,
  output logic [3:0]   step,
  input  logic         flag_select,
  output logic         flag
);

  localparam logic [3:0] STEPS [5] = '{4'd1, 4'd2, 4'd3, 4'd5, 4'd8};

  sedge_rad u_block (.*);

  // five entries and a 3-bit index: entries 5 to 7 are read as x
  always_ff @(posedge clk_core) begin
    step <= STEPS[step_index];
  end

  assign flag = flag_select ? 1'b1 : 1'bx;

endmodule
