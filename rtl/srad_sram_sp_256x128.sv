// Single-port 256x128 grid memory on the fakeram_256x128 macro
module srad_sram_sp_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  // ce_in and we_in are active high; a write cycle reads out the old word
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
