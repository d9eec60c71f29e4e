// Index and case selector checks, bound into the RTL modules that the equivalence reference reports as x sources
`timescale 1ns/1ps

// The index must lie in [0, SIZE - 1] at every edge where its value is used. Checks start once the unit has been
// reset, since the state before the first reset is arbitrary.
module srad_index_check #(
  parameter string UNIT   = "",
  parameter string INDEX  = "",
  parameter string TARGET = "",
  parameter int    SIZE   = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       used,
  input logic [7:0] index
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  in_range : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) used |-> index < 8'(SIZE))
    else $error("%s: %s = %0d, outside %s (0 to %0d)", UNIT, INDEX, index, TARGET, SIZE - 1);

endmodule

// CORDIC angle table, read while the iterations run
bind srad_cordic srad_index_check #(
  .UNIT   ("srad_cordic"),
  .INDEX  ("iteration"),
  .TARGET ("the entries of ANGLE"),
  .SIZE   (14)
) angle_index_check (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (busy),
  .index (8'(iteration))
);

// DMRS mask, read in the walk over the symbols
bind srad_gold srad_index_check #(
  .UNIT   ("srad_gold"),
  .INDEX  ("counter"),
  .TARGET ("the bits of dmrs_mask"),
  .SIZE   (14)
) mask_index_check (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (phase != IDLE && phase != MULTIPLY),
  .index (8'(counter))
);

// Symbol queue head
bind srad_comb_queue srad_index_check #(
  .UNIT   ("srad_comb_queue"),
  .INDEX  ("read_pointer"),
  .TARGET ("the entries of entry"),
  .SIZE   (DEPTH)
) head_index_check (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (1'b1),
  .index (8'(read_pointer))
);

// Selectors of the unique case statements: the state codes run from 0 to the last item
bind srad_corr srad_index_check #(
  .UNIT   ("srad_corr"),
  .INDEX  ("state"),
  .TARGET ("the unique case items, IDLE to FINISHED"),
  .SIZE   (5)
) state_case_check (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (1'b1),
  .index (8'(state))
);

bind srad_peak srad_index_check #(
  .UNIT   ("srad_peak"),
  .INDEX  ("state"),
  .TARGET ("the unique case items, SETUP to FINAL"),
  .SIZE   (6)
) state_case_check (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (1'b1),
  .index (8'(state))
);
