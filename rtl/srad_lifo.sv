// Last-in first-out store as a shift register, read at the top entry only.
module srad_lifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] top
);

  logic [DEPTH-1:0]  occupied;
  logic [WIDTH-1:0]  entry [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else if (push)
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    else if (pop)
      occupied <= {1'b0, occupied[DEPTH-1:1]};
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[0] <= push_data;
      for (int k = 1; k < DEPTH; k++)
        entry[k] <= entry[k-1];
    end else if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++)
        entry[k] <= entry[k+1];
    end
  end

  assign empty = !occupied[0];
  assign top   = entry[0];

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && occupied[DEPTH-1]));

  no_push_and_pop : assert property (@(posedge clk) disable iff (!rst_n) !(push && pop));

endmodule
