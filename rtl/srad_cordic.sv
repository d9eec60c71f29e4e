// Vectoring CORDIC for the peak phase: 14 iterations, one a cycle, on 20-bit x and y with the
// angle in 2^-16 turn. The result is rounded to 1,024 steps a turn.
module srad_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  output logic        busy,
  output logic [9:0]  phase
);

  localparam logic [13:0] ANGLE [14] = '{
    14'd8192, 14'd4836, 14'd2555, 14'd1297, 14'd651, 14'd326, 14'd163,
    14'd81, 14'd41, 14'd20, 14'd10, 14'd5, 14'd3, 14'd1
  };

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] z;
  logic [3:0]         iteration;

  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [17:0] angle;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign angle     = 18'(ANGLE[iteration]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      iteration <= '0;
    end else if (busy) begin
      busy      <= iteration != 4'd13;
      iteration <= iteration + 4'd1;
    end
  end

  // a left half-plane vector is turned by half a turn first
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in[15]) begin
        x <= -20'(signed'(x_in));
        y <= -20'(signed'(y_in));
        z <= 18'sd32768;
      end else begin
        x <= 20'(signed'(x_in));
        y <= 20'(signed'(y_in));
        z <= '0;
      end
    end else if (busy) begin
      if (!y[19]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  assign phase = 10'((z + 18'sd32) >>> 6);

endmodule
