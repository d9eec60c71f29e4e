// Single-layer MMSE combiner over four antennas.
// Data resource elements are read in grid order, one every 4 / LANES cycles, against credits for the output
// queue. Each one passes a fixed pipeline: conj(h) y on LANES multipliers, the antenna sum, the product with
// the per-RE scale g = W[(n k) mod 256] mant, built beside it, then the shift by 4 + e with rounding and
// saturation. The grid read to the symbol port takes 15 cycles when the queue is empty and the port is free.
module srad_comb #(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  // the combiner reads only the DMRS mask of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  srad_pkg::cfg_t                      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                clock_request,
  input  logic                                start,
  input  logic [7:0]                          ta,
  output logic                                last_read,
  output logic                                busy,
  output logic                                rd_req,
  output logic [srad_pkg::GRID_WORD_BITS-1:0] rd_word,
  input  logic                                rd_grant,
  input  logic                                rd_valid,
  input  logic [127:0]                        rd_data,
  output logic [2:0]                          prb_index,
  input  logic [127:0]                        prb_h,
  input  logic [15:0]                         prb_mantissa,
  input  logic signed [5:0]                   prb_exponent,
  input  logic [7:0]                          prb_weight,
  output logic [39:0]                         sym_data,
  output logic                                sym_valid,
  output logic                                sym_last,
  input  logic                                sym_ready
);

  import srad_pkg::*;

  if (!(LANES == 2 || LANES == 4)) begin : bad_lanes
    lanes_must_be_2_or_4 illegal();
  end

  localparam int BEATS        = 4 / LANES;
  localparam bit FULL_RATE    = (LANES == 4);
  localparam int QUEUE_DEPTH  = 20;
  localparam int NO_SYMBOL    = 14;

  typedef struct packed {
    logic [2:0] prb;
    logic [7:0] phase;
    logic       last;
  } sideband_t;

  typedef struct packed {
    logic [5:0] exponent;
    logic [7:0] weight;
    logic       last;
  } carry_t;

  // first data symbol at or after a position, NO_SYMBOL if none
  function automatic logic [3:0] data_symbol_from(input logic [13:0] mask, input logic [4:0] from);
    logic [3:0] found;
    found = 4'(NO_SYMBOL);
    for (int l = 13; l >= 0; l--) begin
      if (5'(l) >= from && !mask[l]) begin
        found = 4'(l);
      end
    end
    return found;
  endfunction

  // read order and credits
  logic [3:0]                symbol;
  logic [GRID_WORD_BITS-1:0] word_position;
  logic [2:0]                prb;
  logic [3:0]                prb_offset;
  logic [7:0]                phase;
  logic [7:0]                ta_held;
  logic                      reading;
  logic [4:0]                credits;
  logic                      credit_return;
  logic                      load_request;
  logic                      granted;
  logic                      symbol_end;
  logic [3:0]                next_symbol;
  logic [3:0]                first_symbol;
  sideband_t                 request_sideband;

  assign granted      = rd_req && rd_grant;
  assign load_request = reading && credits != '0 && (!rd_req || (granted && FULL_RATE));
  assign symbol_end   = prb == 3'd7 && prb_offset == 4'd11;
  assign next_symbol  = data_symbol_from(cfg.dmrs_mask, 5'(symbol) + 5'd1);
  assign first_symbol = data_symbol_from(cfg.dmrs_mask, 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      credits <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
      end else if (load_request && symbol_end && next_symbol == 4'(NO_SYMBOL)) begin
        reading <= 1'b0;
      end
      if (start) begin
        credits <= 5'(QUEUE_DEPTH);
      end else begin
        credits <= credits - 5'(load_request) + 5'(credit_return);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol        <= first_symbol;
      prb           <= '0;
      prb_offset    <= '0;
      phase         <= '0;
      ta_held       <= ta;
      word_position <= GRID_WORD_BITS'({first_symbol, 6'b0}) + GRID_WORD_BITS'({first_symbol, 5'b0});
    end else if (load_request) begin
      if (symbol_end) begin
        symbol        <= next_symbol;
        prb           <= '0;
        prb_offset    <= '0;
        phase         <= '0;
        word_position <= GRID_WORD_BITS'({next_symbol, 6'b0}) + GRID_WORD_BITS'({next_symbol, 5'b0});
      end else begin
        prb           <= (prb_offset == 4'd11) ? prb + 3'd1 : prb;
        prb_offset    <= (prb_offset == 4'd11) ? 4'd0 : prb_offset + 4'd1;
        phase         <= phase + ta_held;
        word_position <= word_position + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req    <= 1'b0;
      last_read <= 1'b0;
    end else begin
      if (load_request) begin
        rd_req <= 1'b1;
      end else if (granted) begin
        rd_req <= 1'b0;
      end
      last_read <= granted && request_sideband.last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      rd_word                <= word_position;
      request_sideband.prb   <= prb;
      request_sideband.phase <= phase;
      request_sideband.last  <= symbol_end && next_symbol == 4'(NO_SYMBOL);
    end
  end

  // grid latency: the sideband follows the granted request
  logic      [3:0] sideband_valid;
  sideband_t [3:0] sideband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sideband_valid <= '0;
    end else begin
      sideband_valid <= {sideband_valid[2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    sideband <= {sideband[2:0], request_sideband};
  end

  // operands of the next resource element are selected while it is still in the grid's read select
  assign prb_index = sideband[3].prb;

  // edge 4: input register and current-PRB operands
  logic [127:0] word;
  logic [127:0] channel;
  logic [15:0]  mantissa_4;
  logic [7:0]   phase_4;
  carry_t       carry_4;
  logic         second_beat;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      word             <= rd_data;
      channel          <= prb_h;
      mantissa_4       <= prb_mantissa;
      phase_4          <= sideband[3].phase;
      carry_4.exponent <= prb_exponent;
      carry_4.weight   <= prb_weight;
      carry_4.last     <= sideband[3].last;
    end
  end

  // valid flags of edges 4 to 13, one a resource element
  logic [13:4] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      second_beat <= 1'b0;
    end else begin
      valid       <= {valid[12:4], rd_valid};
      second_beat <= valid[4] && BEATS == 2;
    end
  end

  // edges 5 to 7: conj(h) y
  logic signed [17:0] product_re [LANES];
  logic signed [17:0] product_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [6:0] base;

    assign base = 7'(second_beat ? LANES + lane : lane) * 7'd32;

    srad_cmul #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .SHIFT     (15),
      .OUT_WIDTH (18)
    ) u_channel (
      .clk    (clk),
      .enable (1'b1),
      .conj_b (1'b1),
      .a_re   (word[base + 7'd16 +: 16]),
      .a_im   (word[base +: 16]),
      .b_re   (channel[base + 7'd16 +: 16]),
      .b_im   (channel[base +: 16]),
      .p_re   (product_re[lane]),
      .p_im   (product_im[lane])
    );
  end

  // edges 8 and 9: lane pairs, then the antenna sum u
  logic signed [18:0] pair_re [LANES/2];
  logic signed [18:0] pair_im [LANES/2];
  logic signed [19:0] antenna_re;
  logic signed [19:0] antenna_im;

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : pairs
    always_ff @(posedge clk) begin
      pair_re[pair] <= 19'(product_re[2*pair]) + 19'(product_re[2*pair+1]);
      pair_im[pair] <= 19'(product_im[2*pair]) + 19'(product_im[2*pair+1]);
    end
  end

  if (LANES == 2) begin : beat_sum
    always_ff @(posedge clk) begin
      antenna_re <= 20'(pair_re[0]) + 20'(product_re[0]) + 20'(product_re[1]);
      antenna_im <= 20'(pair_im[0]) + 20'(product_im[0]) + 20'(product_im[1]);
    end
  end else begin : lane_sum
    always_ff @(posedge clk) begin
      antenna_re <= 20'(pair_re[0]) + 20'(pair_re[1]);
      antenna_im <= 20'(pair_im[0]) + 20'(pair_im[1]);
    end
  end

  // edges 5 to 9: g = rne(W mant, 15) beside the antenna sum
  logic [7:0]         phase_5;
  logic [15:0]        mantissa_5;
  logic [31:0]        twiddle;
  logic signed [15:0] twiddle_re_6;
  logic signed [15:0] twiddle_im_6;
  logic signed [16:0] mantissa_6;
  logic signed [17:0] scale_re;
  logic signed [17:0] scale_im;

  srad_twiddle_rom u_twiddle (
    .index (phase_5),
    .value (twiddle)
  );

  always_ff @(posedge clk) begin
    phase_5      <= phase_4;
    mantissa_5   <= mantissa_4;
    twiddle_re_6 <= twiddle[31:16];
    twiddle_im_6 <= twiddle[15:0];
    mantissa_6   <= {1'b0, mantissa_5};
  end

  srad_cmul #(
    .A_WIDTH   (16),
    .B_WIDTH   (17),
    .SHIFT     (15),
    .OUT_WIDTH (18)
  ) u_scale (
    .clk    (clk),
    .enable (1'b1),
    .conj_b (1'b0),
    .a_re   (twiddle_re_6),
    .a_im   (twiddle_im_6),
    .b_re   (mantissa_6),
    .b_im   (17'sd0),
    .p_re   (scale_re),
    .p_im   (scale_im)
  );

  // edges 10 to 12: v = u g
  logic signed [38:0] combined_re;
  logic signed [38:0] combined_im;

  srad_cmul #(
    .A_WIDTH   (20),
    .B_WIDTH   (18),
    .SHIFT     (0),
    .OUT_WIDTH (39)
  ) u_combine (
    .clk    (clk),
    .enable (1'b1),
    .conj_b (1'b0),
    .a_re   (antenna_re),
    .a_im   (antenna_im),
    .b_re   (scale_re),
    .b_im   (scale_im),
    .p_re   (combined_re),
    .p_im   (combined_im)
  );

  // exponent, weight and last travel with the resource element
  carry_t carry [5:12];

  always_ff @(posedge clk) begin
    carry[5] <= carry_4;
    for (int stage = 6; stage <= 12; stage++) begin
      carry[stage] <= carry[stage-1];
    end
  end

  // edge 13: shift by 4 + e; the floor is clamped to 18 bits, which keeps every saturating case saturating
  logic [5:0]         shift_amount;
  logic signed [17:0] floor_re;
  logic signed [17:0] floor_im;
  logic               half_re;
  logic               half_im;
  logic               sticky_re;
  logic               sticky_im;
  logic [7:0]         weight_13;
  logic               last_13;

  assign shift_amount = carry[12].exponent + 6'd15;

  function automatic logic [19:0] shift_round(input logic signed [38:0] value, input logic [5:0] amount);
    logic signed [50:0] extended;
    logic signed [50:0] shifted;
    logic [50:0]        below;
    logic signed [49:0] floor_value;
    logic signed [17:0] clamped;
    extended    = {value, 12'd0};
    shifted     = extended >>> amount;
    below       = extended & ((51'd1 << amount) - 51'd1);
    floor_value = signed'(shifted[50:1]);
    if (floor_value > 50'sd131071) begin
      clamped = 18'sd131071;
    end else if (floor_value < -50'sd131072) begin
      clamped = -18'sd131072;
    end else begin
      clamped = floor_value[17:0];
    end
    return {clamped, shifted[0], below != '0};
  endfunction

  always_ff @(posedge clk) begin
    {floor_re, half_re, sticky_re} <= shift_round(combined_re, shift_amount);
    {floor_im, half_im, sticky_im} <= shift_round(combined_im, shift_amount);
    weight_13                      <= carry[12].weight;
    last_13                        <= carry[12].last;
  end

  // edge 14: round half to even, saturate, enter the queue
  function automatic logic [15:0] round_saturate(input logic signed [17:0] floor_value, input logic half,
                                                 input logic sticky);
    logic signed [18:0] rounded;
    rounded = 19'(floor_value) + 19'(half && (sticky || floor_value[0]));
    return sat16(64'(rounded));
  endfunction

  logic        push;
  logic [40:0] push_data;
  logic        queue_empty;
  logic [40:0] out_data;

  assign push      = valid[13];
  assign push_data = {last_13, weight_13, round_saturate(floor_re, half_re, sticky_re),
                      round_saturate(floor_im, half_im, sticky_im)};

  srad_comb_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (41)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_data     (push_data),
    .out_data      (out_data),
    .out_valid     (sym_valid),
    .out_ready     (sym_ready),
    .credit_return (credit_return),
    .empty         (queue_empty)
  );

  assign sym_last = out_data[40];
  assign sym_data = out_data[39:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (sym_valid && sym_ready && sym_last) begin
      busy <= 1'b0;
    end
  end

  assign clock_request = start || busy;

  // grant history for the latency assertions, cleared by reset so that it is known in four-state simulation
  logic [15:0] grant_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_history <= '0;
    end else begin
      grant_history <= {grant_history[14:0], granted};
    end
  end

  // fixed pipeline: every granted read enters the queue 14 cycles later
  assert property (@(posedge clk) disable iff (!rst_n) push == grant_history[13]);

  // into an empty queue with the port free, a read reaches the port register on edge 15
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(grant_history[15] && $past(queue_empty, 2) && $past(!sym_valid || sym_ready)) ||
                   (sym_valid && {sym_last, sym_data} == $past(push_data, 2)));

  assert property (@(posedge clk) disable iff (!rst_n) rd_valid == sideband_valid[3]);

endmodule
