// DMRS channel estimator for one port and timing advance.
// It reads the port's DMRS resource elements PRB by PRB (every DMRS symbol of a PRB, then the next PRB), so
// only one PRB is accumulated at a time: the Gold sequence is removed, the timing advance is undone with the
// twiddle table on LANES multipliers, and per antenna the sum A and the energy E are kept. After each PRB a
// shared multiplier gives h, the signal power and the noise; after the last PRB it gives the quality test
// and, with the reciprocal unit, each PRB's mantissa, exponent and weight.
module srad_dmrs #(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  // the estimator reads only the DMRS fields of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  srad_pkg::cfg_t                      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                clock_request,
  input  logic                                start,
  input  logic [1:0]                          port,
  input  logic [7:0]                          ta,
  output logic                                done,
  output logic                                pass,
  output logic [44:0]                         noise_total,
  output logic                                rd_req,
  output logic [srad_pkg::GRID_WORD_BITS-1:0] rd_word,
  input  logic                                rd_grant,
  input  logic                                rd_valid,
  input  logic [127:0]                        rd_data,
  input  logic [2:0]                          prb_index,
  output logic [127:0]                        prb_h,
  output logic [15:0]                         prb_mantissa,
  output logic signed [5:0]                   prb_exponent,
  output logic [7:0]                          prb_weight
);

  import srad_pkg::*;

  if (!(LANES == 2 || LANES == 4)) begin : bad_lanes
    lanes_must_be_2_or_4 illegal();
  end

  localparam int  BEATS      = 4 / LANES;
  localparam bit  FULL_RATE  = (LANES == 4);
  localparam int  RE_PER_PRB = 6;

  // shared multiplier schedule after a PRB: step 0-11 issue, noise at 16, totals at 17
  localparam logic [4:0] POST_ISSUE_END = 5'd11;
  localparam logic [4:0] POST_NOISE     = 5'd16;
  localparam logic [4:0] POST_LAST      = 5'd17;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    READ,
    POST,
    RECIP,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    KIND_H,
    KIND_E,
    KIND_SIG,
    KIND_QUALITY,
    KIND_WEIGHT
  } kind_t;

  typedef struct packed {
    logic [1:0] gold;
    logic       occ;
    logic [7:0] twiddle;
    logic       last;
  } sideband_t;

  typedef struct packed {
    logic valid;
    logic beat;
    logic occ;
    logic last;
  } lane_tag_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [1:0] antenna;
  } op_tag_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] port_held;
  logic [6:0] ta_held;
  logic [2:0] prb;
  logic [1:0] slot;
  logic [2:0] re_index;
  logic       issued_all;
  logic [7:0] twiddle_prb;
  logic [7:0] twiddle_re;

  // Gold sequence
  logic            gold_init_done;
  logic [1:0]      last_slot;
  logic [3:0][3:0] slot_symbol;
  logic            gold_step;
  logic            visit_end;
  logic [1:0]      gold_bits;

  assign visit_end = re_index == 3'(RE_PER_PRB - 1);

  srad_gold u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .n_id        (cfg.n_id),
    .n_scid      (cfg.n_scid),
    .slot_number (cfg.slot),
    .dmrs_mask   (cfg.dmrs_mask),
    .start       (start),
    .init_done   (gold_init_done),
    .last_slot   (last_slot),
    .slot_symbol (slot_symbol),
    .slot        (slot),
    .step        (gold_step),
    .visit_end   (visit_end),
    .bits        (gold_bits)
  );

  // read requests
  sideband_t request_sideband;
  logic      load_request;
  logic      granted;
  logic [6:0] subcarrier;
  logic [3:0] symbol;

  assign granted      = rd_req && rd_grant;
  assign load_request = state == READ && !issued_all && (!rd_req || (granted && FULL_RATE));
  assign gold_step    = load_request;
  assign symbol       = slot_symbol[slot];
  assign subcarrier   = 7'({prb, 3'b000}) + 7'({prb, 2'b00}) + 7'({re_index, 1'b0}) + 7'(port_held[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (load_request) begin
      rd_req <= 1'b1;
    end else if (granted) begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      rd_word               <= GRID_WORD_BITS'({symbol, 6'b0}) + GRID_WORD_BITS'({symbol, 5'b0}) +
                               GRID_WORD_BITS'(subcarrier);
      request_sideband.gold    <= gold_bits;
      request_sideband.occ     <= port_held[0] & re_index[0];
      request_sideband.twiddle <= twiddle_re;
      request_sideband.last    <= visit_end && slot == last_slot;
    end
  end

  // read order: six REs of one symbol, the next symbol, then the next PRB
  logic [7:0] twiddle_prb_next;
  assign twiddle_prb_next = twiddle_prb + {ta_held[4:0], 3'b000} + {ta_held[5:0], 2'b00};

  logic post_last;
  logic recip_next;
  assign post_last = state == POST && step == POST_LAST;

  always_ff @(posedge clk) begin
    if (start) begin
      port_held   <= port;
      ta_held     <= ta[6:0];
      prb         <= '0;
      slot        <= '0;
      re_index    <= '0;
      issued_all  <= 1'b0;
      twiddle_prb <= port[1] ? ta : 8'd0;
      twiddle_re  <= port[1] ? ta : 8'd0;
    end else if (load_request) begin
      if (visit_end) begin
        re_index   <= '0;
        twiddle_re <= twiddle_prb;
        if (slot == last_slot) begin
          slot       <= '0;
          issued_all <= 1'b1;
        end else begin
          slot <= slot + 2'd1;
        end
      end else begin
        re_index   <= re_index + 3'd1;
        twiddle_re <= twiddle_re + {ta_held[6:0], 1'b0};
      end
    end else if (post_last) begin
      prb         <= prb + 3'd1;
      issued_all  <= 1'b0;
      twiddle_prb <= twiddle_prb_next;
      twiddle_re  <= twiddle_prb_next;
    end else if (recip_next) begin
      prb <= prb + 3'd1;
    end
  end

  // grid latency of four cycles, the sideband follows the request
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

  // received word
  logic [127:0] word;
  sideband_t    word_sideband;
  logic         first_beat;
  logic         second_beat;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      word          <= rd_data;
      word_sideband <= sideband[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat  <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      first_beat  <= rd_valid;
      second_beat <= first_beat && BEATS == 2;
    end
  end

  // Gold removal: z = y conj(q), q = (1 - 2 c0) + j (1 - 2 c1)
  lane_tag_t          z_tag;
  logic signed [17:0] z_re [LANES];
  logic signed [17:0] z_im [LANES];
  logic [31:0]        twiddle;

  srad_twiddle_rom u_twiddle (
    .index (word_sideband.twiddle),
    .value (twiddle)
  );

  logic signed [15:0] twiddle_re_part;
  logic signed [15:0] twiddle_im_part;
  logic signed [15:0] twiddle_re_held;
  logic signed [15:0] twiddle_im_held;

  assign twiddle_re_part = twiddle[31:16];
  assign twiddle_im_part = twiddle[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_tag.valid <= 1'b0;
    end else begin
      z_tag.valid <= first_beat || second_beat;
    end
  end

  always_ff @(posedge clk) begin
    z_tag.beat      <= second_beat;
    z_tag.occ       <= word_sideband.occ;
    z_tag.last      <= word_sideband.last && (second_beat || BEATS == 1);
    twiddle_re_held <= twiddle_re_part;
    twiddle_im_held <= twiddle_im_part;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gold_removal
    logic [6:0]         base;
    logic signed [17:0] y_re;
    logic signed [17:0] y_im;

    assign base = 7'(second_beat ? LANES + lane : lane) * 7'd32;
    assign y_re = 18'(signed'(word[base + 7'd16 +: 16]));
    assign y_im = 18'(signed'(word[base +: 16]));

    always_ff @(posedge clk) begin
      z_re[lane] <= (word_sideband.gold[0] ? -y_re : y_re) + (word_sideband.gold[1] ? -y_im : y_im);
      z_im[lane] <= (word_sideband.gold[0] ? -y_im : y_im) + (word_sideband.gold[1] ? y_re : -y_re);
    end
  end

  // de-rotation, then A and E per antenna
  lane_tag_t [2:0]    derotate_tag;
  lane_tag_t [2:0]    power_tag;
  logic signed [17:0] zr_re [LANES];
  logic signed [17:0] zr_im [LANES];
  logic signed [36:0] power [LANES];
  logic signed [36:0] power_unused_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    srad_cmul #(
      .A_WIDTH   (18),
      .B_WIDTH   (16),
      .SHIFT     (15),
      .OUT_WIDTH (18)
    ) u_derotate (
      .clk    (clk),
      .enable (1'b1),
      .conj_b (1'b0),
      .a_re   (z_re[lane]),
      .a_im   (z_im[lane]),
      .b_re   (twiddle_re_held),
      .b_im   (twiddle_im_held),
      .p_re   (zr_re[lane]),
      .p_im   (zr_im[lane])
    );

    // |zr|^2 as zr conj(zr); the imaginary part is zero
    srad_cmul #(
      .A_WIDTH   (18),
      .B_WIDTH   (18),
      .SHIFT     (0),
      .OUT_WIDTH (37)
    ) u_power (
      .clk    (clk),
      .enable (1'b1),
      .conj_b (1'b1),
      .a_re   (zr_re[lane]),
      .a_im   (zr_im[lane]),
      .b_re   (zr_re[lane]),
      .b_im   (zr_im[lane]),
      .p_re   (power[lane]),
      .p_im   (power_unused_im[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derotate_tag <= '0;
      power_tag    <= '0;
    end else begin
      derotate_tag <= {derotate_tag[1:0], z_tag};
      power_tag    <= {power_tag[1:0], derotate_tag[2]};
    end
  end

  logic signed [21:0] sum_re [4];
  logic signed [21:0] sum_im [4];
  logic [39:0]        energy [4];
  logic               clear_sums;

  assign clear_sums = start || post_last;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : sums
    localparam int LANE = antenna % LANES;
    localparam bit BEAT = (antenna / LANES) == 1;

    logic signed [21:0] zo_re;
    logic signed [21:0] zo_im;

    assign zo_re = derotate_tag[2].occ ? -22'(zr_re[LANE]) : 22'(zr_re[LANE]);
    assign zo_im = derotate_tag[2].occ ? -22'(zr_im[LANE]) : 22'(zr_im[LANE]);

    always_ff @(posedge clk) begin
      if (clear_sums) begin
        sum_re[antenna] <= '0;
        sum_im[antenna] <= '0;
      end else if (derotate_tag[2].valid && derotate_tag[2].beat == BEAT) begin
        sum_re[antenna] <= sum_re[antenna] + zo_re;
        sum_im[antenna] <= sum_im[antenna] + zo_im;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_sums) begin
        energy[antenna] <= '0;
      end else if (power_tag[2].valid && power_tag[2].beat == BEAT) begin
        energy[antenna] <= energy[antenna] + 40'(power[LANE][35:0]);
      end
    end
  end

  logic prb_accumulated;
  assign prb_accumulated = power_tag[2].valid && power_tag[2].last;

  // per-PRB table
  logic [7:0][3:0][31:0]    h_table;
  logic [7:0][15:0]         mantissa_table;
  logic [7:0][5:0]          exponent_table;
  logic [7:0][7:0]          weight_table;
  logic [7:0][33:0]         signal_table;

  assign prb_h        = h_table[prb_index];
  assign prb_mantissa = mantissa_table[prb_index];
  assign prb_exponent = $signed(exponent_table[prb_index]);
  assign prb_weight   = weight_table[prb_index];

  // shared multiplier
  op_tag_t              issue_tag;
  op_tag_t [3:0]        op_tag;
  logic signed [22:0]   op_a_re;
  logic signed [22:0]   op_a_im;
  logic signed [16:0]   op_b_re;
  logic signed [16:0]   op_b_im;
  logic                 op_conj;
  logic signed [39:0]   product_re;
  logic signed [39:0]   product_im;

  logic [43:0]          noise_sum;
  logic [36:0]          signal_sum;
  logic [40:0]          sigma2;
  logic [40:0]          energy_sum;
  logic [33:0]          signal_prb;
  logic [40:0]          noise_prb;

  logic                 recip_start;
  logic                 recip_done;
  logic [15:0]          recip_mantissa;
  logic signed [5:0]    recip_exponent;
  logic [41:0]          recip_signal;
  logic                 quality_go;

  logic [31:0] h_entry;
  assign h_entry = h_table[prb][step[1:0]];

  always_comb begin
    issue_tag.valid   = 1'b0;
    issue_tag.kind    = kind_t'({1'b0, step[3:2]});
    issue_tag.antenna = step[1:0];
    if (state == POST && step <= POST_ISSUE_END) begin
      issue_tag.valid = 1'b1;
    end else if (quality_go) begin
      issue_tag.valid = 1'b1;
      issue_tag.kind  = KIND_QUALITY;
    end else if (recip_done) begin
      issue_tag.valid = 1'b1;
      issue_tag.kind  = KIND_WEIGHT;
    end
  end

  always_ff @(posedge clk) begin
    op_b_im <= '0;
    op_conj <= 1'b0;
    op_b_re <= {1'b0, cfg.avg_scale};
    case (issue_tag.kind)
      KIND_H: begin
        op_a_re <= 23'(sum_re[issue_tag.antenna]);
        op_a_im <= 23'(sum_im[issue_tag.antenna]);
      end
      KIND_E: begin
        op_a_re <= 23'(energy[issue_tag.antenna][39:20]);
        op_a_im <= 23'(energy[issue_tag.antenna][19:0]);
      end
      KIND_SIG: begin
        op_a_re <= 23'(signed'(h_entry[31:16]));
        op_a_im <= 23'(signed'(h_entry[15:0]));
        op_b_re <= 17'(signed'(h_entry[31:16]));
        op_b_im <= 17'(signed'(h_entry[15:0]));
        op_conj <= 1'b1;
      end
      KIND_QUALITY: begin
        op_a_re <= 23'(noise_sum[43:22]);
        op_a_im <= 23'(noise_sum[21:0]);
        op_b_re <= {1'b0, cfg.quality};
      end
      default: begin
        op_a_re <= 23'(recip_signal[41:21]);
        op_a_im <= 23'(recip_signal[20:0]);
        op_b_re <= {1'b0, recip_mantissa};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_tag <= '0;
    end else begin
      op_tag <= {op_tag[2:0], issue_tag};
    end
  end

  srad_cmul #(
    .A_WIDTH   (23),
    .B_WIDTH   (17),
    .SHIFT     (0),
    .OUT_WIDTH (40)
  ) u_post (
    .clk    (clk),
    .enable (1'b1),
    .conj_b (op_conj),
    .a_re   (op_a_re),
    .a_im   (op_a_im),
    .b_re   (op_b_re),
    .b_im   (op_b_im),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // results of the shared multiplier
  op_tag_t     result_tag;
  logic        energy_valid;
  logic [39:0] energy_floor;
  logic        energy_round_up;
  logic        quality_valid;
  logic [38:0] quality_upper;
  logic [21:0] quality_lower;
  logic [8:0]  weight_upper;

  assign result_tag = op_tag[3];
  assign weight_upper = 9'((38'(product_re) + 38'(product_im[39:21])) >> 28);
  assign recip_next = result_tag.valid && result_tag.kind == KIND_WEIGHT && prb != 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid  <= 1'b0;
      quality_valid <= 1'b0;
    end else begin
      energy_valid  <= result_tag.valid && result_tag.kind == KIND_E;
      quality_valid <= result_tag.valid && result_tag.kind == KIND_QUALITY;
    end
  end

  // rne(E S, 17) with E S = p_re 2^20 + p_im: floor and round-up bit, the round-up enters as a carry
  always_ff @(posedge clk) begin
    energy_floor    <= {product_re[36:0], 3'b000} + 40'(product_im[39:17]);
    energy_round_up <= product_im[16] && (product_im[15:0] != '0 || product_im[17]);
    quality_upper   <= 39'(product_re) + 39'(product_im[39:22]);
    quality_lower   <= product_im[21:0];
  end

  always_ff @(posedge clk) begin
    if (clear_sums) begin
      energy_sum <= '0;
    end else if (energy_valid) begin
      energy_sum <= energy_sum + 41'(energy_floor) + 41'(energy_round_up);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_sums) begin
      signal_prb <= '0;
    end else if (result_tag.valid && result_tag.kind == KIND_SIG) begin
      signal_prb <= signal_prb + product_re[33:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_tag.valid && result_tag.kind == KIND_H) begin
      h_table[prb][result_tag.antenna] <= {sat16(rne(64'(product_re), 16)), sat16(rne(64'(product_im), 16))};
    end
    if (result_tag.valid && result_tag.kind == KIND_WEIGHT) begin
      weight_table[prb] <= weight_upper[8] ? 8'hff : weight_upper[7:0];
    end
    if (recip_done) begin
      mantissa_table[prb] <= recip_mantissa;
      exponent_table[prb] <= recip_exponent;
    end
    if (post_last) begin
      signal_table[prb] <= signal_prb;
    end
  end

  // noise and signal totals
  always_ff @(posedge clk) begin
    if (state == POST && step == POST_NOISE) begin
      noise_prb <= (energy_sum > 41'(signal_prb)) ? energy_sum - 41'(signal_prb) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      noise_sum  <= '0;
      signal_sum <= '0;
    end else if (post_last) begin
      noise_sum  <= noise_sum + 44'(noise_prb);
      signal_sum <= signal_sum + 37'(signal_prb);
    end
  end

  assign sigma2      = noise_sum[43:3];
  assign noise_total = 45'(noise_sum);

  // quality: 16 Stot > QUALITY Ntot, the product split at bit 22
  logic [40:0] signal_scaled;
  assign signal_scaled = {signal_sum, 4'b0000};

  always_ff @(posedge clk) begin
    if (quality_valid) begin
      pass <= (39'(signal_scaled[40:22]) > quality_upper) ||
              (39'(signal_scaled[40:22]) == quality_upper && signal_scaled[21:0] > quality_lower);
    end
  end

  // reciprocal of max(1, sig + sigma2)
  logic [41:0] denominator_sum;
  logic [41:0] denominator;

  assign denominator_sum = 42'(signal_table[prb]) + 42'(sigma2);
  assign denominator     = (denominator_sum == '0) ? 42'd1 : denominator_sum;

  srad_recip u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (recip_start),
    .denominator (denominator),
    .signal      (signal_table[prb]),
    .done        (recip_done),
    .mantissa    (recip_mantissa),
    .exponent    (recip_exponent),
    .signal_norm (recip_signal)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      step        <= '0;
      done        <= 1'b0;
      recip_start <= 1'b0;
      quality_go  <= 1'b0;
    end else begin
      done        <= 1'b0;
      recip_start <= 1'b0;
      quality_go  <= 1'b0;
      step        <= step + 5'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end
        INIT: begin
          if (gold_init_done) begin
            state <= READ;
          end
        end
        READ: begin
          if (prb_accumulated) begin
            state <= POST;
            step  <= '0;
          end
        end
        POST: begin
          if (step == POST_LAST) begin
            if (prb == 3'd7) begin
              state       <= RECIP;
              recip_start <= 1'b1;
              quality_go  <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end
        RECIP: begin
          if (recip_next) begin
            recip_start <= 1'b1;
          end else if (result_tag.valid && result_tag.kind == KIND_WEIGHT) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign clock_request = start || state != IDLE || done;

  // the grid answers every granted read four cycles later
  assert property (@(posedge clk) disable iff (!rst_n) rd_valid == sideband_valid[3]);

endmodule
