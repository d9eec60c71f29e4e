// Profile memory of the correlator: four 128x64 1R1W register files, bank index 2 q + parity for
// antenna pair q. Each macro has one read and one write port, so two reads or two writes on one
// macro cannot happen; the assertions check that no address is read and written in one cycle.
module srad_prof
  import srad_pkg::*;
(
  input  logic                                     clk,
  input  logic [PROF_BANKS-1:0]                     rd_en,
  input  logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] rd_addr,
  output logic [PROF_BANKS-1:0][63:0]               rd_data,
  input  logic [PROF_BANKS-1:0]                     wr_en,
  input  logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] wr_addr,
  input  logic [PROF_BANKS-1:0][63:0]               wr_data
);

  srad_rf_1r1w_128x64 u_pair0_even (
    .clk     (clk),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0]),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0])
  );

  srad_rf_1r1w_128x64 u_pair0_odd (
    .clk     (clk),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1]),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1])
  );

  srad_rf_1r1w_128x64 u_pair1_even (
    .clk     (clk),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2]),
    .rd_data (rd_data[2]),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr[2]),
    .wr_data (wr_data[2])
  );

  srad_rf_1r1w_128x64 u_pair1_odd (
    .clk     (clk),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3]),
    .rd_data (rd_data[3]),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr[3]),
    .wr_data (wr_data[3])
  );

  // no read and write of one address on one macro in a cycle
  for (genvar bank = 0; bank < PROF_BANKS; bank++) begin : check
    read_write_collision : assert property (@(posedge clk)
      !(rd_en[bank] === 1'b1 && wr_en[bank] === 1'b1 && rd_addr[bank] == wr_addr[bank]));
  end

endmodule
