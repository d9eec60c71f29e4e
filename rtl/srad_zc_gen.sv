// Root table index of the despreading reference, idx(m) = U m (m+1) / 2 + V m mod 139.
// The step U (m+1) + V is kept beside the index, so both advance with one add and one compare.
module srad_zc_gen (
  input  logic       clk,
  input  logic       start,
  input  logic       advance,
  input  logic [7:0] root_u,
  input  logic [7:0] root_v,
  output logic [7:0] index
);

  localparam logic [8:0] LENGTH = 9'd139;

  logic [7:0] step;
  logic [7:0] increment;

  function automatic logic [7:0] add_mod(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum >= LENGTH ? 8'(sum - LENGTH) : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      index     <= '0;
      step      <= add_mod(root_u, root_v);
      increment <= root_u;
    end else if (advance) begin
      index <= add_mod(index, step);
      step  <= add_mod(step, increment);
    end
  end

endmodule
