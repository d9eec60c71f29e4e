// Pipelined complex multiplier, a * b or a * conj(b), rounded half to even by 2^SHIFT.
// The first register holds the products of a with the low and high halves of b, the second the
// real and imaginary sums, the third the rounded result. Nothing saturates; OUT_WIDTH must hold it.
module srad_cmul #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int SHIFT     = 15,
  parameter int OUT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        conj_b,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  localparam int LOW_BITS     = B_WIDTH / 2;
  localparam int HIGH_BITS    = B_WIDTH - LOW_BITS;
  localparam int LOW_PRODUCT  = A_WIDTH + LOW_BITS + 1;
  localparam int HIGH_PRODUCT = A_WIDTH + HIGH_BITS;
  localparam int SUM_WIDTH    = A_WIDTH + B_WIDTH + 1;
  localparam int ROUND_WIDTH  = SUM_WIDTH - SHIFT;

  if (SHIFT < 0 || SHIFT >= SUM_WIDTH - 1) begin : bad_shift
    shift_out_of_range illegal();
  end

  if (OUT_WIDTH > ROUND_WIDTH) begin : bad_width
    output_wider_than_result illegal();
  end

  // b split into a signed high half and an unsigned low half
  logic signed [HIGH_BITS-1:0] br_high;
  logic signed [HIGH_BITS-1:0] bi_high;
  logic signed [LOW_BITS:0]    br_low;
  logic signed [LOW_BITS:0]    bi_low;

  assign br_high = b_re[B_WIDTH-1:LOW_BITS];
  assign bi_high = b_im[B_WIDTH-1:LOW_BITS];
  assign br_low  = {1'b0, b_re[LOW_BITS-1:0]};
  assign bi_low  = {1'b0, b_im[LOW_BITS-1:0]};

  // stage 1: half products
  logic signed [HIGH_PRODUCT-1:0] rr_high;
  logic signed [HIGH_PRODUCT-1:0] ii_high;
  logic signed [HIGH_PRODUCT-1:0] ri_high;
  logic signed [HIGH_PRODUCT-1:0] ir_high;
  logic signed [LOW_PRODUCT-1:0]  rr_low;
  logic signed [LOW_PRODUCT-1:0]  ii_low;
  logic signed [LOW_PRODUCT-1:0]  ri_low;
  logic signed [LOW_PRODUCT-1:0]  ir_low;
  logic                           conj_s1;

  always_ff @(posedge clk) begin
    if (enable) begin
      rr_high <= a_re * br_high;
      ii_high <= a_im * bi_high;
      ri_high <= a_re * bi_high;
      ir_high <= a_im * br_high;
      rr_low  <= a_re * br_low;
      ii_low  <= a_im * bi_low;
      ri_low  <= a_re * bi_low;
      ir_low  <= a_im * br_low;
      conj_s1 <= conj_b;
    end
  end

  // stage 2: exact real and imaginary parts
  logic signed [SUM_WIDTH-1:0] rr_full;
  logic signed [SUM_WIDTH-1:0] ii_full;
  logic signed [SUM_WIDTH-1:0] ri_full;
  logic signed [SUM_WIDTH-1:0] ir_full;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign rr_full = (SUM_WIDTH'(rr_high) <<< LOW_BITS) + SUM_WIDTH'(rr_low);
  assign ii_full = (SUM_WIDTH'(ii_high) <<< LOW_BITS) + SUM_WIDTH'(ii_low);
  assign ri_full = (SUM_WIDTH'(ri_high) <<< LOW_BITS) + SUM_WIDTH'(ri_low);
  assign ir_full = (SUM_WIDTH'(ir_high) <<< LOW_BITS) + SUM_WIDTH'(ir_low);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (conj_s1) begin
        sum_re <= rr_full + ii_full;
        sum_im <= ir_full - ri_full;
      end else begin
        sum_re <= rr_full - ii_full;
        sum_im <= ri_full + ir_full;
      end
    end
  end

  // stage 3: round half to even, (x + 2^(n-1) - 1 + x[n]) >> n
  logic signed [ROUND_WIDTH-1:0] round_re;
  logic signed [ROUND_WIDTH-1:0] round_im;

  if (SHIFT == 0) begin : exact
    assign round_re = sum_re;
    assign round_im = sum_im;
  end else begin : rounded
    localparam logic signed [SUM_WIDTH-1:0] HALF_LESS_ONE = SUM_WIDTH'((64'd1 << (SHIFT - 1)) - 64'd1);

    logic signed [SUM_WIDTH-1:0] biased_re;
    logic signed [SUM_WIDTH-1:0] biased_im;

    assign biased_re = sum_re + HALF_LESS_ONE + SUM_WIDTH'(sum_re[SHIFT]);
    assign biased_im = sum_im + HALF_LESS_ONE + SUM_WIDTH'(sum_im[SHIFT]);
    assign round_re  = ROUND_WIDTH'(biased_re >>> SHIFT);
    assign round_im  = ROUND_WIDTH'(biased_im >>> SHIFT);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      p_re <= round_re[OUT_WIDTH-1:0];
      p_im <= round_im[OUT_WIDTH-1:0];
    end
  end

endmodule
