// Grid memory: one msgA in six single-port 256x128 banks, with one write and one read path.
// Each cycle the ingress write goes to its bank, and the highest-priority read request is granted unless it
// hits the bank being written. Every bank has its own address and write data register (edge 0) and a
// capture register for the macro output (edge 2); the captured words are merged along the row into one
// read data register (edge 3), so a read granted in cycle t is valid in t+4 whatever its bank.
module srad_grid (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                wr_en,
  input  logic [srad_pkg::GRID_WORD_BITS-1:0] wr_word,
  input  logic [127:0]                        wr_data,

  input  logic                                corr_rd_req,
  input  logic [srad_pkg::GRID_WORD_BITS-1:0] corr_rd_word,
  output logic                                corr_rd_grant,
  output logic                                corr_rd_valid,

  input  logic                                dmrs_rd_req,
  input  logic [srad_pkg::GRID_WORD_BITS-1:0] dmrs_rd_word,
  output logic                                dmrs_rd_grant,
  output logic                                dmrs_rd_valid,

  input  logic                                comb_rd_req,
  input  logic [srad_pkg::GRID_WORD_BITS-1:0] comb_rd_word,
  output logic                                comb_rd_grant,
  output logic                                comb_rd_valid,

  output logic [127:0]                        rd_data
);

  import srad_pkg::*;

  localparam int BANK_BITS = GRID_WORD_BITS - GRID_ADDR_BITS;

  // read arbitration, correlator first
  logic [GRID_WORD_BITS-1:0] rd_word;
  logic                      rd_request;
  logic                      conflict;
  logic                      rd_go;

  assign rd_request = corr_rd_req | dmrs_rd_req | comb_rd_req;
  assign rd_word    = corr_rd_req ? corr_rd_word : (dmrs_rd_req ? dmrs_rd_word : comb_rd_word);
  assign conflict   = wr_en & (wr_word[GRID_WORD_BITS-1:GRID_ADDR_BITS] == rd_word[GRID_WORD_BITS-1:GRID_ADDR_BITS]);
  assign rd_go      = rd_request & ~conflict;

  assign corr_rd_grant = corr_rd_req & ~conflict;
  assign dmrs_rd_grant = dmrs_rd_req & ~corr_rd_req & ~conflict;
  assign comb_rd_grant = comb_rd_req & ~corr_rd_req & ~dmrs_rd_req & ~conflict;

  // bank registers
  logic [GRID_BANKS-1:0]                     bank_en;
  logic [GRID_BANKS-1:0]                     bank_we;
  logic [GRID_BANKS-1:0][GRID_ADDR_BITS-1:0] bank_addr;
  logic [GRID_BANKS-1:0][127:0]              bank_wdata;
  logic [GRID_BANKS-1:0][127:0]              bank_out;
  logic [GRID_BANKS-1:0]                     bank_read;
  logic [GRID_BANKS-1:0]                     bank_read_macro;
  logic [GRID_BANKS-1:0][127:0]              bank_capture;
  logic [GRID_BANKS-1:0]                     bank_select;

  for (genvar b = 0; b < GRID_BANKS; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en & (wr_word[GRID_WORD_BITS-1:GRID_ADDR_BITS] == BANK_BITS'(b));
    assign read_hit  = rd_go & (rd_word[GRID_WORD_BITS-1:GRID_ADDR_BITS] == BANK_BITS'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_en[b]         <= 1'b0;
        bank_we[b]         <= 1'b0;
        bank_read[b]       <= 1'b0;
        bank_read_macro[b] <= 1'b0;
        bank_select[b]     <= 1'b0;
      end else begin
        bank_en[b]         <= write_hit | read_hit;
        bank_we[b]         <= write_hit;
        bank_read[b]       <= read_hit;
        bank_read_macro[b] <= bank_read[b];
        bank_select[b]     <= bank_read_macro[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        bank_addr[b]  <= wr_word[GRID_ADDR_BITS-1:0];
        bank_wdata[b] <= wr_data;
      end else if (read_hit) begin
        bank_addr[b] <= rd_word[GRID_ADDR_BITS-1:0];
      end
    end

    // capture beside the bank
    always_ff @(posedge clk) begin
      if (bank_read_macro[b]) begin
        bank_capture[b] <= bank_out[b];
      end
    end
  end

  srad_sram_sp_256x128 u_bank0 (
    .clk     (clk),
    .en      (bank_en[0]),
    .wr_en   (bank_we[0]),
    .addr    (bank_addr[0]),
    .wr_data (bank_wdata[0]),
    .rd_data (bank_out[0])
  );

  srad_sram_sp_256x128 u_bank1 (
    .clk     (clk),
    .en      (bank_en[1]),
    .wr_en   (bank_we[1]),
    .addr    (bank_addr[1]),
    .wr_data (bank_wdata[1]),
    .rd_data (bank_out[1])
  );

  srad_sram_sp_256x128 u_bank2 (
    .clk     (clk),
    .en      (bank_en[2]),
    .wr_en   (bank_we[2]),
    .addr    (bank_addr[2]),
    .wr_data (bank_wdata[2]),
    .rd_data (bank_out[2])
  );

  srad_sram_sp_256x128 u_bank3 (
    .clk     (clk),
    .en      (bank_en[3]),
    .wr_en   (bank_we[3]),
    .addr    (bank_addr[3]),
    .wr_data (bank_wdata[3]),
    .rd_data (bank_out[3])
  );

  srad_sram_sp_256x128 u_bank4 (
    .clk     (clk),
    .en      (bank_en[4]),
    .wr_en   (bank_we[4]),
    .addr    (bank_addr[4]),
    .wr_data (bank_wdata[4]),
    .rd_data (bank_out[4])
  );

  srad_sram_sp_256x128 u_bank5 (
    .clk     (clk),
    .en      (bank_en[5]),
    .wr_en   (bank_we[5]),
    .addr    (bank_addr[5]),
    .wr_data (bank_wdata[5]),
    .rd_data (bank_out[5])
  );

  // read select merged along the row
  logic [127:0] merged;

  always_comb begin
    merged = '0;
    for (int b = 0; b < GRID_BANKS; b++) begin
      merged = merged | (bank_capture[b] & {128{bank_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_select) begin
      rd_data <= merged;
    end
  end

  // reader of each read in flight, edges 0 to 3
  logic [3:0][2:0] reader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader <= '0;
    end else begin
      reader <= {reader[2:0], {comb_rd_grant, dmrs_rd_grant, corr_rd_grant}};
    end
  end

  assign corr_rd_valid = reader[3][0];
  assign dmrs_rd_valid = reader[3][1];
  assign comb_rd_valid = reader[3][2];

  // only one reader is active at a time, and every word lies inside the grid
  one_reader : assert property (@(posedge clk) disable iff (!rst_n) !((corr_rd_req && dmrs_rd_req) || (corr_rd_req && comb_rd_req) || (dmrs_rd_req && comb_rd_req)));
  write_inside : assert property (@(posedge clk) disable iff (!rst_n) !wr_en || (wr_word < GRID_WORD_BITS'(MSGA_BEATS)));
  read_inside : assert property (@(posedge clk) disable iff (!rst_n) !rd_request || (rd_word < GRID_WORD_BITS'(MSGA_BEATS)));

endmodule
