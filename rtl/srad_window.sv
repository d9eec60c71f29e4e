// Window position of the judging walk, which visits the bins downward a pair at a time (bins 2j+1,
// then 2j). A bin's position in its window, X = 139 q + r in 1/139 bin, falls by 139 a bin; below
// a window's first bin (q = 0) the walk enters the next window, whose length is 139 L + F. Window 0
// holds the bins with r = 0 and q up to its top position. The walk starts one or two bins above that
// top bin, so every window's upper neighbour has been read before the window itself.
module srad_window (
  input  logic       clk,
  input  logic       start,
  input  logic       advance,

  // window length 139 L + F of the configured Ncs, and the top of window 0
  input  logic [8:0] length_bins,
  input  logic [7:0] length_fraction,
  input  logic [8:0] top_position,

  // the pair at hand
  output logic [6:0] high_window,
  output logic       high_in,
  output logic       high_first,
  output logic [7:0] high_ta,
  output logic       low_in,
  output logic       low_first,
  output logic [7:0] low_ta
);

  logic [8:0] position;
  logic [7:0] fraction;
  logic [6:0] window;

  // window constants, fixed for a configuration
  logic [8:0] length_less1;
  logic [8:0] length_less2;
  logic [8:0] length_less3;

  assign length_less1 = length_bins - 9'd1;
  assign length_less2 = length_bins - 9'd2;
  assign length_less3 = length_bins - 9'd3;

  // Entry into the next window. Its top bin lies at q = L - 1 + carry, and its ta is taken from the
  // constants above, to keep the adders off this path.
  logic [8:0] wrap_sum;
  logic       wrap_carry;
  logic       wrap_half;
  logic [7:0] wrap_fraction;
  logic [8:0] wrap_position;
  logic [7:0] wrap_ta;
  logic       high_wrap;
  logic       low_wrap;

  assign wrap_sum      = {1'b0, fraction} + {1'b0, length_fraction};
  assign wrap_carry    = wrap_sum >= 9'd139;
  assign wrap_half     = wrap_carry ? wrap_sum >= 9'd209 : wrap_sum >= 9'd70;
  assign wrap_fraction = wrap_carry ? 8'(wrap_sum - 9'd139) : wrap_sum[7:0];
  assign wrap_position = wrap_carry ? length_bins : length_less1;
  assign wrap_ta       = 8'(wrap_carry && wrap_half ? length_less1
                              : wrap_carry || wrap_half ? length_less2 : length_less3);
  assign high_wrap     = position == 9'd0;
  assign low_wrap      = position == 9'd1;

  // ta = max(0, round half up of X / 139 - 2)
  logic [9:0] rounded;

  assign rounded = {1'b0, position} + {9'd0, fraction >= 8'd70};

  // Only the first pair can lie above window 0; every later window's bins have q up to L - 1 + carry,
  // which is at most the top position. The walk ends before it leaves the last window judged.
  assign high_window = window;
  assign high_in     = position <= top_position;
  assign high_first  = high_wrap;
  assign high_ta     = rounded >= 10'd2 ? 8'(rounded - 10'd2) : 8'd0;
  assign low_in      = position <= top_position + 9'd1;
  assign low_first   = low_wrap;
  assign low_ta      = high_wrap ? wrap_ta : rounded >= 10'd3 ? 8'(rounded - 10'd3) : 8'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      position <= top_position + 9'd1 + {8'd0, top_position[0]};
      fraction <= '0;
      window   <= '0;
    end else if (advance) begin
      if (high_wrap) begin
        position <= wrap_carry ? length_less1 : length_less2;
        fraction <= wrap_fraction;
        window   <= window + 7'd1;
      end else if (low_wrap) begin
        position <= wrap_position;
        fraction <= wrap_fraction;
        window   <= window + 7'd1;
      end else begin
        position <= position - 9'd2;
      end
    end
  end

endmodule
