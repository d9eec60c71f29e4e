// Preamble correlator. For each of the four roots it despreads the 139 preamble subcarriers read
// from the grid, writing d(m) at position bitrev8(m) of the profile memory, and then runs the
// 256-point inverse transform in place, one butterfly of one antenna pair a cycle on LANES complex
// multipliers. With two lanes the pairs alternate stage by stage, so a stage never waits for the
// previous one; with four lanes both pairs run together and each stage waits for the pipeline to
// drain. Stage 8 streams bins n and n + 128 of all four antennas to the peak detector, which then
// reads the final bins back through the replay port before the next root overwrites them.
module srad_corr
  import srad_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t                                     cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                     preamble_complete,
  input  logic                                     msga_done,
  output logic                                     clock_request,

  // grid read port
  output logic                                     rd_req,
  output logic [GRID_WORD_BITS-1:0]                rd_word,
  input  logic                                     rd_grant,
  input  logic                                     rd_valid,
  input  logic [127:0]                             rd_data,

  // profile memory
  output logic [PROF_BANKS-1:0]                     prof_rd_en,
  output logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] prof_rd_addr,
  input  logic [PROF_BANKS-1:0][63:0]               prof_rd_data,
  output logic [PROF_BANKS-1:0]                     prof_wr_en,
  output logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] prof_wr_addr,
  output logic [PROF_BANKS-1:0][63:0]               prof_wr_data,

  // bins to the peak detector
  output logic                                     peak_valid,
  output logic [1:0]                               peak_root,
  output logic [6:0]                               peak_bin,
  output logic [127:0]                             peak_low,
  output logic [127:0]                             peak_high,
  input  logic                                     peak_ready,

  // replay of the final bins: pair j (bins 2j and 2j+1) on peak_low and peak_high four cycles later
  input  logic                                     replay_valid,
  input  logic [PROF_ADDR_BITS-1:0]                replay_pair,
  input  logic                                     replay_done
);

  if (!(LANES == 2 || LANES == 4)) begin : bad_lanes
    lanes_must_be_2_or_4 illegal();
  end

  localparam int GROUPS      = LANES / 2;
  localparam int PASSES      = 16 / GROUPS;
  localparam int LAST_WORD   = PREAMBLE_WORD + PREAMBLE_BEATS;

  typedef enum logic [2:0] {
    IDLE,
    DESPREAD,
    TRANSFORM,
    JUDGE,
    FINISHED
  } state_t;

  // one operation in flight: a despread word of one pair or a butterfly of one pair
  typedef struct packed {
    logic       valid;
    logic       despread;
    logic       pair;
    logic       stream;
    logic [2:0] stage;
    logic [7:0] index;
  } tag_t;

  // position helpers
  // address p[7:1] of the lower operand, p being the butterfly with a zero inserted at bit position
  function automatic logic [6:0] low_address(input logic [6:0] value, input logic [2:0] position);
    logic [6:0] below;
    logic [6:0] above;
    below = 7'(((8'd1 << position) - 8'd1) >> 1);
    above = ~7'((8'd1 << position) - 8'd1);
    return ({1'b0, value[6:1]} & below) | (value & above);
  endfunction

  function automatic logic [6:0] twiddle_index(input logic [6:0] value, input logic [2:0] position);
    logic [6:0] low_mask;
    low_mask = 7'((8'd1 << position) - 8'd1);
    return (value & low_mask) << (3'd7 - position);
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    logic [6:0] reversed;
    for (int j = 0; j < 7; j++)
      reversed[j] = value[6 - j];
    return reversed;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    return value > 18'sd32767 ? 16'h7fff : value < -18'sd32768 ? 16'h8000 : value[15:0];
  endfunction

  // sequencer state
  state_t     state;
  logic [1:0] root;
  logic [3:0] pass;
  logic [6:0] butterfly;
  logic [7:0] receive_count;
  logic       half_pending;
  logic       drained;

  logic       last_pass;
  logic       needs_drain;
  logic       pass_start_ok;
  logic       issue;
  logic       root_end;
  logic       root_start;
  logic [1:0] start_root;
  logic       despread_end;

  logic [2:0] issue_stage;
  logic       issue_pair;
  logic [6:0] issue_low;
  logic [6:0] issue_high;
  logic       issue_parity;

  assign issue_stage   = GROUPS == 1 ? pass[3:1] : pass[2:0];
  assign issue_pair    = GROUPS == 1 ? pass[0] : 1'b0;
  assign last_pass     = pass == 4'(PASSES - 1);
  assign needs_drain   = GROUPS == 2 || pass == 4'd0;
  assign pass_start_ok = butterfly != 7'd0 || ((!needs_drain || drained) && (!last_pass || peak_ready));
  assign issue         = state == TRANSFORM && pass_start_ok;
  assign root_end      = issue && butterfly == 7'd127 && last_pass;
  assign despread_end  = state == DESPREAD && receive_count == 8'(PREAMBLE_BEATS) && !half_pending;
  assign root_start    = (state == IDLE && preamble_complete) || (state == JUDGE && replay_done && root != 2'd3);
  assign start_root    = state == IDLE ? 2'd0 : root + 2'd1;

  assign issue_low    = low_address(butterfly, issue_stage);
  assign issue_high   = issue_low | 7'((8'd1 << issue_stage) >> 1);
  assign issue_parity = ^butterfly;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      root      <= '0;
      pass      <= '0;
      butterfly <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (preamble_complete)
            state <= DESPREAD;
        end
        DESPREAD: begin
          if (despread_end)
            state <= TRANSFORM;
        end
        TRANSFORM: begin
          if (issue) begin
            butterfly <= butterfly + 7'd1;
            if (butterfly == 7'd127)
              pass <= last_pass ? 4'd0 : pass + 4'd1;
          end
          if (root_end)
            state <= JUDGE;
        end
        JUDGE: begin
          if (replay_done) begin
            root  <= root + 2'd1;
            state <= root == 2'd3 ? FINISHED : DESPREAD;
          end
        end
        FINISHED: begin
          if (msga_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // grid reads, spaced so that each word feeds every lane group once
  logic       request_more;
  logic       grant;

  assign grant        = rd_req && rd_grant;
  assign request_more = rd_word != GRID_WORD_BITS'(LAST_WORD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req        <= 1'b0;
      rd_word       <= GRID_WORD_BITS'(PREAMBLE_WORD);
      receive_count <= '0;
    end else begin
      if (root_start) begin
        rd_word       <= GRID_WORD_BITS'(PREAMBLE_WORD);
        receive_count <= '0;
      end else begin
        if (grant)
          rd_word <= rd_word + 1'b1;
        if (rd_valid)
          receive_count <= receive_count + 8'd1;
      end
      if (grant)
        rd_req <= GROUPS == 2 && request_more;
      else if (state == DESPREAD && !rd_req && rd_word != GRID_WORD_BITS'(LAST_WORD))
        rd_req <= 1'b1;
    end
  end

  // root reference, aligned with the grid data four cycles after the grant
  logic [7:0]  zc_index;
  logic [7:0]  zc_index_delay [3];
  logic [31:0] zc_lookup;
  logic [31:0] zc_value;

  srad_zc_gen u_zc_gen (
    .clk     (clk),
    .start   (root_start),
    .advance (grant),
    .root_u  (cfg.root_u[start_root]),
    .root_v  (cfg.root_v[start_root]),
    .index   (zc_index)
  );

  srad_zc_rom u_zc_rom (
    .index (zc_index_delay[2]),
    .value (zc_lookup)
  );

  always_ff @(posedge clk) begin
    zc_index_delay[0] <= zc_index;
    zc_index_delay[1] <= zc_index_delay[0];
    zc_index_delay[2] <= zc_index_delay[1];
    zc_value          <= zc_lookup;
  end

  // butterfly issue: profile reads and the operation tag
  tag_t tag_issue;
  tag_t tag_read;
  tag_t tag_capture;
  tag_t tag_operand;
  tag_t tag_product [3];

  logic [6:0] twiddle_issue;
  logic [6:0] twiddle_read;
  logic [6:0] twiddle_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_issue <= '0;
    end else begin
      tag_issue.valid    <= issue;
      tag_issue.despread <= 1'b0;
      tag_issue.pair     <= issue_pair;
      tag_issue.stream   <= last_pass;
      tag_issue.stage    <= issue_stage;
      tag_issue.index    <= {1'b0, butterfly};
    end
  end

  always_ff @(posedge clk) begin
    twiddle_issue   <= twiddle_index(butterfly, issue_stage);
    twiddle_read    <= twiddle_issue;
    twiddle_capture <= twiddle_read;
  end

  // Pair 0's final bins are read back in step with pair 1's stage 8 (two lanes only), so that
  // they reach the capture registers together with pair 1's butterfly results.
  logic       readback;
  logic [6:0] readback_bin;

  assign readback     = GROUPS == 1 && tag_operand.valid && !tag_operand.despread && tag_operand.stream;
  assign readback_bin = tag_operand.index[6:0];

  logic [PROF_BANKS-1:0]                     read_enable;
  logic [PROF_BANKS-1:0]                     read_done;
  logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] read_address;
  logic [PROF_BANKS-1:0][63:0]               capture;

  for (genvar bank = 0; bank < PROF_BANKS; bank++) begin : read_port
    localparam int  PAIR   = bank / 2;
    localparam bit  PARITY = bank[0];

    logic issue_hit;
    logic readback_hit;

    assign issue_hit    = issue && (GROUPS == 2 || issue_pair == PAIR[0]);
    assign readback_hit = PAIR == 0 && readback;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[bank] <= 1'b0;
        read_done[bank]   <= 1'b0;
      end else begin
        read_enable[bank] <= issue_hit || readback_hit || replay_valid;
        read_done[bank]   <= read_enable[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_hit)
        read_address[bank] <= PARITY == issue_parity ? issue_low : issue_high;
      else if (readback_hit)
        read_address[bank] <= {PARITY != ^readback_bin, readback_bin[6:1]};
      else if (replay_valid)
        read_address[bank] <= replay_pair;
      if (read_done[bank])
        capture[bank] <= prof_rd_data[bank];
    end
  end

  assign prof_rd_en   = read_enable;
  assign prof_rd_addr = read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read    <= '0;
      tag_capture <= '0;
    end else begin
      tag_read    <= tag_issue;
      tag_capture <= tag_read;
    end
  end

  // operand registers: the grid word when despreading, the captured profile words otherwise
  logic         transform_load;
  logic         despread_load;
  logic         operand_load;
  logic         capture_parity;
  logic         zero_operand;
  logic [32*LANES-1:0] despread_word;
  logic [31:0]  twiddle_lookup;

  logic signed [15:0] operand_re [LANES];
  logic signed [15:0] operand_im [LANES];
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic               factor_conj;
  logic [31:0]        lower_input [LANES];

  assign transform_load = tag_capture.valid;
  assign despread_load  = rd_valid || half_pending;
  assign operand_load   = transform_load || despread_load;
  assign capture_parity = ^tag_capture.index[6:0];
  assign zero_operand   = tag_capture.stage == 3'd0 && reverse7(tag_capture.index[6:0]) >= 7'd11;

  srad_twiddle_rom u_twiddle_rom (
    .index ({1'b0, twiddle_capture}),
    .value (twiddle_lookup)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_pending <= 1'b0;
      tag_operand  <= '0;
    end else begin
      half_pending <= GROUPS == 1 && rd_valid;
      if (transform_load)
        tag_operand <= tag_capture;
      else if (rd_valid)
        tag_operand <= '{valid: 1'b1, despread: 1'b1, pair: 1'b0, stream: 1'b0, stage: 3'd0, index: receive_count};
      else if (half_pending)
        tag_operand.pair <= 1'b1;
      else
        tag_operand.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transform_load) begin
      factor_re   <= twiddle_lookup[31:16];
      factor_im   <= twiddle_lookup[15:0];
      factor_conj <= 1'b0;
    end else if (rd_valid) begin
      factor_re   <= zc_value[31:16];
      factor_im   <= zc_value[15:0];
      factor_conj <= 1'b1;
    end
  end

  // with two lanes the upper half of a grid word waits a cycle for pair 1
  if (GROUPS == 1) begin : despread_halves
    logic [63:0] despread_hold;

    always_ff @(posedge clk) begin
      if (rd_valid)
        despread_hold <= rd_data[127:64];
    end

    assign despread_word = half_pending ? despread_hold : rd_data[63:0];
  end else begin : despread_whole
    assign despread_word = rd_data;
  end

  // lane l takes antenna 2 q + (l mod 2) of pair q
  logic signed [17:0] product_re [LANES];
  logic signed [17:0] product_im [LANES];
  logic [31:0]        lower_delay [LANES][3];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_datapath
    localparam int GROUP = lane / 2;
    localparam int SLOT  = lane % 2;

    logic        pair;
    logic [31:0] upper_slot;
    logic [31:0] lower_slot;

    assign pair       = GROUPS == 1 ? tag_capture.pair : GROUP[0];
    assign upper_slot = capture[{pair, ~capture_parity}][32*SLOT +: 32];
    assign lower_slot = capture[{pair, capture_parity}][32*SLOT +: 32];

    always_ff @(posedge clk) begin
      if (operand_load) begin
        if (transform_load) begin
          operand_re[lane]  <= zero_operand ? 16'sd0 : upper_slot[31:16];
          operand_im[lane]  <= zero_operand ? 16'sd0 : upper_slot[15:0];
          lower_input[lane] <= lower_slot;
        end else begin
          operand_re[lane]  <= despread_word[32*lane+16 +: 16];
          operand_im[lane]  <= despread_word[32*lane +: 16];
        end
      end
    end

    srad_cmul #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .SHIFT     (15),
      .OUT_WIDTH (18)
    ) u_cmul (
      .clk    (clk),
      .enable (1'b1),
      .conj_b (factor_conj),
      .a_re   (operand_re[lane]),
      .a_im   (operand_im[lane]),
      .b_re   (factor_re),
      .b_im   (factor_im),
      .p_re   (product_re[lane]),
      .p_im   (product_im[lane])
    );

    always_ff @(posedge clk) begin
      lower_delay[lane][0] <= lower_input[lane];
      lower_delay[lane][1] <= lower_delay[lane][0];
      lower_delay[lane][2] <= lower_delay[lane][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_product[0] <= '0;
      tag_product[1] <= '0;
      tag_product[2] <= '0;
    end else begin
      tag_product[0] <= tag_operand;
      tag_product[1] <= tag_product[0];
      tag_product[2] <= tag_product[1];
    end
  end

  // results: butterfly outputs or despread values, grouped into 64-bit pair words
  tag_t       result_tag;
  logic [6:0] result_index;
  logic       result_parity;
  logic [6:0] result_low;
  logic [6:0] result_high;
  logic [6:0] despread_address;
  logic       despread_parity;

  logic [GROUPS-1:0][63:0] word_low;
  logic [GROUPS-1:0][63:0] word_high;
  logic [GROUPS-1:0][63:0] word_despread;

  assign result_tag       = tag_product[2];
  assign result_index     = result_tag.index[6:0];
  assign result_parity    = ^result_index;
  assign result_low       = low_address(result_index, result_tag.stage);
  assign result_high      = result_low | 7'((8'd1 << result_tag.stage) >> 1);
  assign despread_address = reverse7(result_tag.index[6:0]);
  assign despread_parity  = ^result_tag.index;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_result
    localparam int GROUP = lane / 2;
    localparam int SLOT  = lane % 2;

    logic signed [15:0] sum_re;
    logic signed [15:0] sum_im;
    logic signed [15:0] difference_re;
    logic signed [15:0] difference_im;

    srad_butterfly u_butterfly (
      .x_re          (lower_delay[lane][2][31:16]),
      .x_im          (lower_delay[lane][2][15:0]),
      .t_re          (product_re[lane]),
      .t_im          (product_im[lane]),
      .sum_re        (sum_re),
      .sum_im        (sum_im),
      .difference_re (difference_re),
      .difference_im (difference_im)
    );

    assign word_low[GROUP][32*SLOT +: 32]      = {sum_re, sum_im};
    assign word_high[GROUP][32*SLOT +: 32]     = {difference_re, difference_im};
    assign word_despread[GROUP][32*SLOT +: 32] = {saturate(product_re[lane]), saturate(product_im[lane])};
  end

  // profile writes; with two lanes both pairs share the data and address registers
  logic [PROF_BANKS-1:0]                  write_enable;
  logic [GROUPS-1:0][1:0][PROF_ADDR_BITS-1:0] write_address;
  logic [GROUPS-1:0][1:0][63:0]               write_data;

  for (genvar group = 0; group < GROUPS; group++) begin : write_group
    for (genvar parity = 0; parity < 2; parity++) begin : write_bank
      localparam bit PARITY = parity[0];

      always_ff @(posedge clk) begin
        if (result_tag.despread) begin
          write_address[group][parity] <= despread_address;
          write_data[group][parity]    <= word_despread[group];
        end else if (PARITY == result_parity) begin
          write_address[group][parity] <= result_low;
          write_data[group][parity]    <= word_low[group];
        end else begin
          write_address[group][parity] <= result_high;
          write_data[group][parity]    <= word_high[group];
        end
      end
    end
  end

  for (genvar bank = 0; bank < PROF_BANKS; bank++) begin : write_port
    localparam int GROUP  = GROUPS == 1 ? 0 : bank / 2;
    localparam int PAIR   = bank / 2;
    localparam bit PARITY = bank[0];

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_enable[bank] <= 1'b0;
      else
        write_enable[bank] <= result_tag.valid && (GROUPS == 2 || result_tag.pair == PAIR[0])
                              && (!result_tag.despread || despread_parity == PARITY);
    end

    assign prof_wr_en[bank]   = write_enable[bank];
    assign prof_wr_addr[bank] = write_address[GROUP][PARITY];
    assign prof_wr_data[bank] = write_data[GROUP][PARITY];
  end

  // replayed pairs: bin 2j lies in the banks of j's parity
  logic [2:0]   replay_delay;
  logic [2:0]   replay_parity;
  logic [127:0] replay_even;
  logic [127:0] replay_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_delay <= '0;
    else
      replay_delay <= {replay_delay[1:0], replay_valid};
  end

  always_ff @(posedge clk) begin
    replay_parity <= {replay_parity[1:0], ^replay_pair};
  end

  assign replay_even = replay_parity[2] ? {capture[3], capture[1]} : {capture[2], capture[0]};
  assign replay_odd  = replay_parity[2] ? {capture[2], capture[0]} : {capture[3], capture[1]};

  // stream to the peak detector
  logic         stream_result;
  logic [127:0] stream_low;
  logic [127:0] stream_high;

  assign stream_result = result_tag.valid && !result_tag.despread && result_tag.stream;

  if (GROUPS == 1) begin : stream_two_lanes
    assign stream_low  = {word_low[0], capture[{1'b0, result_parity}]};
    assign stream_high = {word_high[0], capture[{1'b0, ~result_parity}]};
  end else begin : stream_four_lanes
    assign stream_low  = {word_low[1], word_low[0]};
    assign stream_high = {word_high[1], word_high[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_root  <= '0;
    end else begin
      peak_valid <= stream_result;
      if (issue && butterfly == 7'd0 && last_pass)
        peak_root <= root;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_result) begin
      peak_bin  <= result_index;
      peak_low  <= stream_low;
      peak_high <= stream_high;
    end else if (replay_delay[2]) begin
      peak_low  <= replay_even;
      peak_high <= replay_odd;
    end
  end

  assign drained = !(tag_issue.valid || tag_read.valid || tag_capture.valid || tag_operand.valid
                     || tag_product[0].valid || tag_product[1].valid || tag_product[2].valid
                     || |write_enable);

  assign clock_request = state == DESPREAD || state == TRANSFORM || state == JUDGE || !drained || peak_valid
                         || |read_enable || |read_done || |replay_delay || msga_done
                         || (state == IDLE && preamble_complete);

  // despread data arrive at most once a lane group's worth of cycles
  despread_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_valid && half_pending));

  operand_sources : assert property (@(posedge clk) disable iff (!rst_n)
    !(transform_load && despread_load));

  // the detector reads the final bins only after the transform, and releases them before the next root
  replay_when_judging : assert property (@(posedge clk) disable iff (!rst_n)
    !(replay_valid || replay_done) || (state == JUDGE && !readback));

  replay_before_writes : assert property (@(posedge clk) disable iff (!rst_n)
    !(replay_valid || |replay_delay) || !(|write_enable || readback || issue));

endmodule
