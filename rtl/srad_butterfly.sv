// Radix-2 butterfly output of one complex lane: sat(rne(x +/- t, 1), 16) for I and Q.
module srad_butterfly (
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [17:0] t_re,
  input  logic signed [17:0] t_im,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,
  output logic signed [15:0] difference_im
);

  // Halving with ties to even adds bit 1 of the sum before the shift. That bit is known from the
  // operands' two low bits, so it enters the single adder as a carry.
  function automatic logic signed [15:0] half_sat(input logic signed [18:0] left,
                                                  input logic signed [18:0] right);
    logic               bit_one;
    logic signed [18:0] biased;
    logic signed [17:0] half;
    bit_one = left[1] ^ right[1] ^ (left[0] & right[0]);
    biased  = left + right + 19'(bit_one);
    half    = 18'(biased >>> 1);
    return half > 18'sd32767 ? 16'sh7fff : half < -18'sd32768 ? 16'sh8000 : half[15:0];
  endfunction

  assign sum_re        = half_sat(19'(x_re), 19'(t_re));
  assign sum_im        = half_sat(19'(x_im), 19'(t_im));
  assign difference_re = half_sat(19'(x_re), -19'(t_re));
  assign difference_im = half_sat(19'(x_im), -19'(t_im));

endmodule
