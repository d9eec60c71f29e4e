// Peak detector. While the correlator streams a root's final bins, only the root's total power is
// summed, and then multiplied by THRESHOLD in place. The judging pass reads the bins back from the
// profile memory a pair a cycle, walking downward from just above window 0, so the windows come in
// increasing preamble number and only the current window's strongest bin is kept. A detection moves
// to a one-entry queue, which rereads its peak bin for the CORDIC phase and sends the report while
// the pass goes on. A second detection stops the pass until the queue is free; the reads in flight
// are then dropped and issued again.
module srad_peak
  import srad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_t         cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         msga_done,
  output logic         clock_request,

  // stage-8 stream, and replayed bin pairs four cycles after their request
  input  logic         in_valid,
  input  logic [1:0]   in_root,
  input  logic [6:0]   in_bin,
  input  logic [127:0] in_low,
  input  logic [127:0] in_high,
  output logic         in_ready,

  // profile replay through the correlator
  output logic         replay_valid,
  output logic [6:0]   replay_pair,
  output logic         replay_done,

  // detection reports
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  // to the association unit
  output logic         occasion_done,
  output logic [1:0]   candidate_count,
  output logic [5:0]   candidate0_preamble,
  output logic [7:0]   candidate0_ta,
  output logic [5:0]   candidate1_preamble,
  output logic [7:0]   candidate1_ta
);

  // replay latency: request to in_low/in_high, and on to the power outputs
  localparam int SAMPLE_DELAY = 4;
  localparam int PAIR_DELAY   = SAMPLE_DELAY + 3;

  typedef enum logic [2:0] {
    SETUP,
    IDLE,
    RECEIVE,
    SCAN,
    DRAIN,
    FINAL
  } state_t;

  // queued detection
  typedef enum logic [1:0] {
    EMPTY,
    FETCH,
    PHASE,
    REPORT
  } stage_t;

  state_t state;
  stage_t stage;

  // Window constants for each Ncs: 139 * 256 / Ncs and 256 Ncs / 139 by restoring division. The core's
  // configuration is cleared by reset, so the first snapshot always differs from the reset Ncs of 0.
  logic [7:0]  setup_ncs;
  logic        need_setup;
  logic        setup_begin;
  logic        setup_second;
  logic [3:0]  setup_step;
  logic [15:0] numerator;
  logic [7:0]  remainder;
  logic [7:0]  divisor;
  logic [8:0]  partial;
  logic        fits;
  logic [6:0]  windows;
  logic [8:0]  length_bins;
  logic [7:0]  length_fraction;
  logic [8:0]  top_position;

  assign need_setup      = cfg.ncs != setup_ncs;
  assign setup_begin     = state == IDLE && need_setup;
  assign divisor         = setup_second ? 8'd139 : setup_ncs;
  assign partial         = {remainder, numerator[15]};
  assign fits            = partial >= {1'b0, divisor};
  assign length_bins     = numerator[8:0];
  assign length_fraction = remainder;

  // per-msgA numbering
  logic [8:0] base;
  logic [6:0] limit;
  logic [6:0] window_end;
  logic [1:0] root;

  assign limit = base < 9'd64 ? 7'(9'd64 - base) : 7'd0;

  // windows of this root, and the top of window 0, held for the pass
  always_ff @(posedge clk) begin
    if (state == IDLE && in_valid) begin
      window_end   <= windows < limit ? windows : limit;
      top_position <= length_fraction != 8'd0 ? length_bins : length_bins - 9'd1;
    end
  end

  // power of both bins
  logic [33:0] low_power;
  logic [33:0] high_power;
  logic [2:0]  stream_delay;
  logic [2:0]  last_delay;
  logic        stream_valid;
  logic        stream_last;

  srad_power u_power_low (
    .clk    (clk),
    .sample (in_low),
    .power  (low_power)
  );

  srad_power u_power_high (
    .clk    (clk),
    .sample (in_high),
    .power  (high_power)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_delay <= '0;
      last_delay   <= '0;
    end else begin
      stream_delay <= {stream_delay[1:0], in_valid};
      last_delay   <= {last_delay[1:0], in_valid && in_bin == 7'd127};
    end
  end

  assign stream_valid = stream_delay[2];
  assign stream_last  = last_delay[2];

  // Root total, then THRESHOLD times the total: six multiplier bits a step from the bottom of
  // the register, partial sums entering at the top.
  logic [57:0] product;
  logic        multiplying;
  logic [2:0]  multiply_step;
  logic [21:0] multiply_sum;
  logic [41:0] threshold_level;

  assign multiply_sum    = {6'd0, product[57:42]} + {6'd0, cfg.threshold} * {16'd0, product[5:0]};
  assign threshold_level = product[57:16];

  always_ff @(posedge clk) begin
    if (state == IDLE)
      product <= '0;
    else if (stream_valid)
      product <= product + {24'd0, low_power} + {24'd0, high_power};
    else if (multiplying)
      product <= {multiply_sum, product[41:6]};
  end

  // replay requests: the pass in descending pairs, and the peak bin of a queued detection
  logic                  begin_scan;
  logic                  take;
  logic                  replay_sample;
  logic [6:0]            issue_pair;
  logic [6:0]            consume_pair;
  logic [6:0]            start_pair;
  logic [PAIR_DELAY-1:0] pair_flight;
  logic [SAMPLE_DELAY-1:0] sample_flight;
  logic                  arrive;
  logic                  stall;
  logic                  accept;
  logic                  kill;
  logic                  scan_end;
  logic                  held_valid;
  logic [7:0]            held_bin;

  assign begin_scan = state == RECEIVE && stream_valid && stream_last && window_end != 7'd0;
  assign start_pair = 7'((top_position - 9'd1) >> 1);
  assign take       = held_valid && stage == EMPTY;
  assign arrive     = pair_flight[PAIR_DELAY-1] && state == SCAN;
  assign stall      = held_valid && stage != EMPTY;
  assign accept     = arrive && !stall;
  assign kill       = arrive && stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid  <= 1'b0;
      replay_sample <= 1'b0;
      pair_flight   <= '0;
      sample_flight <= '0;
    end else begin
      replay_valid  <= take || (state == SCAN && !kill);
      replay_sample <= take;
      pair_flight   <= kill ? '0 : {pair_flight[PAIR_DELAY-2:0], replay_valid && !replay_sample};
      sample_flight <= {sample_flight[SAMPLE_DELAY-2:0], replay_valid && replay_sample};
    end
  end

  always_ff @(posedge clk) begin
    replay_pair <= take ? held_bin[7:1] : issue_pair;
    if (begin_scan)
      issue_pair <= start_pair;
    else if (kill)
      issue_pair <= consume_pair;
    else if (state == SCAN && !take)
      issue_pair <= issue_pair - 7'd1;
    if (begin_scan)
      consume_pair <= start_pair;
    else if (accept)
      consume_pair <= consume_pair - 7'd1;
  end

  // window position of the pair at hand
  logic [6:0] high_window;
  logic       high_in;
  logic       high_first;
  logic [7:0] high_ta;
  logic       low_in;
  logic       low_first;
  logic [7:0] low_ta;

  srad_window u_window (
    .clk             (clk),
    .start           (begin_scan),
    .advance         (accept),
    .length_bins     (length_bins),
    .length_fraction (length_fraction),
    .top_position    (top_position),
    .high_window     (high_window),
    .high_in         (high_in),
    .high_first      (high_first),
    .high_ta         (high_ta),
    .low_in          (low_in),
    .low_first       (low_first),
    .low_ta          (low_ta)
  );

  // Bins are judged one behind the pairs, the previous low bin with the current high bin, so that
  // both neighbours of each are known for the flank test.
  logic        previous_in;
  logic        previous_first;
  logic        previous_top;
  logic        previous_flank;
  logic [7:0]  previous_ta;
  logic [33:0] previous_power;

  logic high_over_low;
  logic low_over_high;
  logic previous_over_high;
  logic high_over_previous;
  logic high_top;
  logic low_top;
  logic previous_reject;
  logic high_reject;
  logic take_high;
  logic last_close;

  assign high_over_low      = high_power > low_power;
  assign low_over_high      = low_power > high_power;
  assign previous_over_high = previous_power > high_power;
  assign high_over_previous = high_power > previous_power;

  assign high_top        = !previous_in || previous_first;
  assign low_top         = !high_in || high_first;
  assign previous_reject = (previous_top && previous_flank) || (previous_first && high_over_previous);
  assign high_reject     = (high_top && previous_over_high) || (high_first && low_over_high);
  assign take_high       = !previous_in || !previous_over_high;
  assign last_close      = previous_first ? high_window == window_end
                                          : high_first && 7'(high_window + 7'd1) == window_end;
  assign scan_end        = accept && last_close;

  always_ff @(posedge clk) begin
    if (begin_scan) begin
      previous_in    <= 1'b0;
      previous_first <= 1'b0;
    end else if (accept) begin
      previous_in    <= low_in;
      previous_first <= low_first;
    end
    if (accept) begin
      previous_top   <= low_top;
      previous_flank <= high_over_low;
      previous_ta    <= low_ta;
      previous_power <= low_power;
    end
  end

  // Each judged pair gives the strongest of its bins that join the current window, and, when the
  // previous low bin closes a window, the high bin that opens the next one.
  logic        join_valid;
  logic        join_close;
  logic        join_high;
  logic [33:0] join_power;
  logic [7:0]  join_ta;
  logic        join_reject;
  logic        open_valid;
  logic [33:0] open_power;
  logic [7:0]  open_ta;
  logic        open_reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      open_valid <= 1'b0;
    end else if (accept) begin
      join_valid <= previous_in || high_in;
      open_valid <= previous_first;
    end else if (!stall) begin
      join_valid <= 1'b0;
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      join_close  <= previous_first || high_first;
      join_high   <= !previous_first && take_high;
      open_power  <= high_power;
      open_ta     <= high_ta;
      open_reject <= high_reject;
      if (!previous_first && take_high) begin
        join_power  <= high_power;
        join_ta     <= high_ta;
        join_reject <= high_reject;
      end else begin
        join_power  <= previous_power;
        join_ta     <= previous_ta;
        join_reject <= previous_reject;
      end
    end
  end

  // strongest bin of the current window; among equals the lowest position, which the walk reaches last
  logic        best_valid;
  logic [33:0] best_power;
  logic [7:0]  best_ta;
  logic [7:0]  best_bin;
  logic        best_reject;
  logic        best_above;

  logic [7:0]  join_bin;
  logic [7:0]  open_bin;
  logic        join_above;
  logic        open_above;
  logic        join_wins;
  logic [33:0] merged_power;
  logic [7:0]  merged_ta;
  logic [7:0]  merged_bin;
  logic        merged_reject;
  logic        merged_above;
  logic        judge;
  logic [6:0]  judged;

  assign join_bin      = join_high ? {7'(consume_pair + 7'd1), 1'b1} : {7'(consume_pair + 7'd2), 1'b0};
  assign open_bin      = {7'(consume_pair + 7'd1), 1'b1};
  assign join_above    = {8'd0, join_power} > threshold_level;
  assign open_above    = {8'd0, open_power} > threshold_level;
  assign join_wins     = !best_valid || join_power >= best_power;
  assign merged_power  = join_wins ? join_power : best_power;
  assign merged_ta     = join_wins ? join_ta : best_ta;
  assign merged_bin    = join_wins ? join_bin : best_bin;
  assign merged_reject = join_wins ? join_reject : best_reject;
  assign merged_above  = join_wins ? join_above : best_above;
  assign judge         = join_valid && join_close && !stall;

  always_ff @(posedge clk) begin
    if (begin_scan) begin
      best_valid <= 1'b0;
      judged     <= '0;
    end else if (join_valid && !stall) begin
      best_valid <= !join_close || open_valid;
      if (join_close)
        judged <= judged + 7'd1;
    end
    if (join_valid && !stall) begin
      if (join_close) begin
        best_power  <= open_power;
        best_ta     <= open_ta;
        best_bin    <= open_bin;
        best_reject <= open_reject;
        best_above  <= open_above;
      end else begin
        best_power  <= merged_power;
        best_ta     <= merged_ta;
        best_bin    <= merged_bin;
        best_reject <= merged_reject;
        best_above  <= merged_above;
      end
    end
  end

  // closed window that is a detection, waiting for the queue
  logic [33:0] held_power;
  logic [7:0]  held_ta;
  logic [5:0]  held_preamble;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (!stall)
      held_valid <= judge && merged_above && !merged_reject;
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      held_power    <= merged_power;
      held_ta       <= merged_ta;
      held_bin      <= merged_bin;
      held_preamble <= base[5:0] + judged[5:0];
    end
  end

  // queued detection: reread of the peak bin, phase, report
  logic [33:0] pending_power;
  logic [7:0]  pending_ta;
  logic [5:0]  pending_preamble;
  logic [1:0]  pending_root;
  logic        pending_high;
  logic        sample_arrive;
  logic        phase_busy;
  logic [9:0]  phase;

  assign sample_arrive = sample_flight[SAMPLE_DELAY-1];

  always_ff @(posedge clk) begin
    if (take) begin
      pending_power    <= held_power;
      pending_ta       <= held_ta;
      pending_preamble <= held_preamble;
      pending_root     <= root;
      pending_high     <= held_bin[0];
    end
  end

  srad_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (sample_arrive),
    .x_in  (pending_high ? in_high[31:16] : in_low[31:16]),
    .y_in  (pending_high ? in_high[15:0] : in_low[15:0]),
    .busy  (phase_busy),
    .phase (phase)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= EMPTY;
    end else begin
      unique case (stage)
        EMPTY: begin
          if (take)
            stage <= FETCH;
        end
        FETCH: begin
          if (sample_arrive)
            stage <= PHASE;
        end
        PHASE: begin
          if (!phase_busy)
            stage <= REPORT;
        end
        REPORT: begin
          if (rpt_ready)
            stage <= EMPTY;
        end
      endcase
    end
  end

  assign rpt_valid = stage == REPORT;
  assign rpt_data  = {REPORT_DETECTION, pending_preamble, pending_root, pending_ta, phase, pending_power};

  // candidates for the association unit
  logic [33:0] candidate0_power;
  logic [33:0] candidate1_power;

  always_ff @(posedge clk) begin
    if (!rst_n || msga_done) begin
      candidate_count <= '0;
    end else if (take) begin
      if (candidate_count != 2'd2)
        candidate_count <= candidate_count + 2'd1;
      if (candidate_count == 2'd0 || held_power > candidate0_power) begin
        candidate1_power    <= candidate0_power;
        candidate1_preamble <= candidate0_preamble;
        candidate1_ta       <= candidate0_ta;
        candidate0_power    <= held_power;
        candidate0_preamble <= held_preamble;
        candidate0_ta       <= held_ta;
      end else if (candidate_count == 2'd1 || held_power > candidate1_power) begin
        candidate1_power    <= held_power;
        candidate1_preamble <= held_preamble;
        candidate1_ta       <= held_ta;
      end
    end
  end

  // control
  logic drained;

  // A reread issued as the profile is released returns long before the next root's first profile write.
  assign drained = !join_valid && !held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      setup_ncs     <= '0;
      setup_second  <= 1'b0;
      setup_step    <= '0;
      multiplying   <= 1'b0;
      multiply_step <= '0;
      base          <= '0;
      root          <= '0;
      replay_done   <= 1'b0;
      occasion_done <= 1'b0;
    end else begin
      replay_done <= 1'b0;
      unique case (state)
        SETUP: begin
          setup_step <= setup_step + 4'd1;
          if (setup_step == 4'd15) begin
            setup_second <= !setup_second;
            if (setup_second)
              state <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid) begin
            root  <= in_root;
            state <= RECEIVE;
          end else if (setup_begin) begin
            setup_ncs    <= cfg.ncs;
            setup_second <= 1'b0;
            setup_step   <= '0;
            state        <= SETUP;
          end
        end
        RECEIVE: begin
          if (stream_valid && stream_last) begin
            multiplying   <= 1'b1;
            multiply_step <= '0;
            state         <= window_end != 7'd0 ? SCAN : DRAIN;
          end
        end
        SCAN: begin
          if (scan_end)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drained) begin
            replay_done <= 1'b1;
            base        <= base + {2'd0, windows};
            state       <= root == 2'd3 ? FINAL : IDLE;
          end
        end
        FINAL: begin
          if (stage == EMPTY) begin
            occasion_done <= 1'b1;
            state         <= IDLE;
          end
        end
      endcase
      if (multiplying) begin
        multiply_step <= multiply_step + 3'd1;
        if (multiply_step == 3'd6)
          multiplying <= 1'b0;
      end
      // the occasion is over by now, so only its numbering and result are cleared
      if (msga_done) begin
        base          <= '0;
        occasion_done <= 1'b0;
      end
    end
  end

  // division steps
  always_ff @(posedge clk) begin
    if (setup_begin) begin
      numerator <= {8'd139, 8'd0};
      remainder <= '0;
    end else if (state == SETUP) begin
      if (setup_step == 4'd15 && !setup_second) begin
        windows   <= numerator[13:7];
        numerator <= {setup_ncs, 8'd0};
        remainder <= '0;
      end else begin
        numerator <= {numerator[14:0], fits};
        remainder <= fits ? 8'(partial - {1'b0, divisor}) : partial[7:0];
      end
    end
  end

  assign in_ready      = state == IDLE && !need_setup;
  assign clock_request = in_valid || msga_done || need_setup || state != IDLE || stage != EMPTY || replay_done;

  // the stream must find the detector idle, with its window constants
  stream_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || (state == IDLE && !need_setup) || state == RECEIVE);

  // THRESHOLD times the total is complete before the first bin is judged
  product_before_judging : assert property (@(posedge clk) disable iff (!rst_n)
    !(join_valid && multiplying));

  // a window runs on from the previous low bin to the high bin unless the low bin closed it
  windows_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
    !accept || !previous_in || previous_first || high_in);

  sample_when_fetching : assert property (@(posedge clk) disable iff (!rst_n)
    !sample_arrive || stage == FETCH);

  // the reread shares the input with the stream, which comes long after the profile is released
  sample_apart_from_stream : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && stage == FETCH));

  done_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !msga_done || state == IDLE || state == SETUP);

endmodule
