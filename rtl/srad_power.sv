// Power of one bin over four antennas, sum of I^2 + Q^2, in three register stages.
// Each 16-bit square is split into the products of its signed high byte and unsigned low byte,
// x^2 = h^2 2^16 + h l 2^9 + l^2, and the byte products of I and Q are added in the first stage.
module srad_power (
  input  logic         clk,
  input  logic [127:0] sample,
  output logic [33:0]  power
);

  // stage 1: byte products, I and Q added
  logic [15:0]        high_high [4];
  logic signed [16:0] high_low  [4];
  logic [16:0]        low_low   [4];

  for (genvar a = 0; a < 4; a++) begin : antenna
    logic signed [7:0] i_high;
    logic signed [7:0] q_high;
    logic [7:0]        i_low;
    logic [7:0]        q_low;

    assign i_high = sample[32*a+24 +: 8];
    assign i_low  = sample[32*a+16 +: 8];
    assign q_high = sample[32*a+8 +: 8];
    assign q_low  = sample[32*a +: 8];

    always_ff @(posedge clk) begin
      high_high[a] <= 16'(i_high * i_high) + 16'(q_high * q_high);
      high_low[a]  <= 17'(i_high * $signed({1'b0, i_low})) + 17'(q_high * $signed({1'b0, q_low}));
      low_low[a]   <= 17'(i_low * i_low) + 17'(q_low * q_low);
    end
  end

  // stage 2: I^2 + Q^2 of each antenna
  logic [31:0] antenna_power [4];

  for (genvar a = 0; a < 4; a++) begin : antenna_sum
    always_ff @(posedge clk) begin
      antenna_power[a] <= 32'(34'(high_high[a]) * 34'sd65536 + 34'(high_low[a]) * 34'sd512 + 34'(low_low[a]));
    end
  end

  // stage 3: sum over the antennas
  always_ff @(posedge clk) begin
    power <= 34'(antenna_power[0]) + 34'(antenna_power[1]) + 34'(antenna_power[2]) + 34'(antenna_power[3]);
  end

endmodule
