// Simulation model of the fakeram_256x128 macro, with the pins of its LEF and Liberty
// On a rising clk with ce_in high the addressed word is read to rd_out, and with we_in also high wd_in is
// written after the read, so a write cycle shows the old word. rd_out holds its value while ce_in is low.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
