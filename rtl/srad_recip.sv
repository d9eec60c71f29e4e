// Per-PRB reciprocal of the MMSE denominator as a 16-bit mantissa and a shift.
// The denominator is first normalized to 42 bits in six steps (32, 16, 8, 4, 2 and 1 places), and the signal
// power is shifted with it for the weight. The normalized denominator is cut to its top 16 bits (Dn of the plan),
// and a restoring division gives floor(2^57 / (Dn 2^26)) = floor(2^31 / Dn) one bit a cycle.
module srad_recip (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [41:0]       denominator,
  input  logic [33:0]       signal,
  output logic              done,
  output logic [15:0]       mantissa,
  output logic signed [5:0] exponent,
  output logic [41:0]       signal_norm
);

  localparam int QUOTIENT_BITS = 17;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } phase_t;

  phase_t      phase;
  logic [4:0]  counter;
  logic [41:0] divisor;
  logic [42:0] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [5:0]  leading_zeros;

  // normalization step: shift by 32 >> counter where the top bits are zero
  logic [5:0]  shift_amount;
  logic [41:0] top_mask;
  logic        top_zero;

  assign shift_amount = 6'd32 >> counter[2:0];
  assign top_mask     = ~(42'h3ff_ffff_ffff >> shift_amount);
  assign top_zero     = (divisor & top_mask) == '0;

  // division step on the truncated denominator
  logic [41:0] divisor_cut;
  logic [43:0] difference;
  logic        quotient_bit;

  assign divisor_cut  = {divisor[41:26], 26'd0};
  assign difference   = {1'b0, remainder} - {2'b00, divisor_cut};
  assign quotient_bit = !difference[43];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (counter == 5'd5) begin
            phase <= DIVIDE;
          end
        end
        default: begin
          if (counter == 5'(QUOTIENT_BITS - 1)) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          counter       <= '0;
          divisor       <= denominator;
          signal_norm   <= {8'd0, signal};
          leading_zeros <= '0;
          remainder     <= 43'd1 << 41;
        end
      end
      NORMALIZE: begin
        counter <= (counter == 5'd5) ? 5'd0 : counter + 5'd1;
        if (top_zero) begin
          divisor       <= divisor << shift_amount;
          signal_norm   <= signal_norm << shift_amount;
          leading_zeros <= leading_zeros + shift_amount;
        end
      end
      default: begin
        counter   <= counter + 5'd1;
        quotient  <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
        remainder <= (quotient_bit ? difference[42:0] : remainder) << 1;
      end
    endcase
  end

  // the quotient reaches 2^16 only for D a power of two
  assign mantissa = quotient[QUOTIENT_BITS-1] ? 16'hffff : quotient[15:0];
  assign exponent = $signed(6'd26 - leading_zeros);

endmodule
