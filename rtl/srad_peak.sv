// Peak detector. Each root arrives as two ascending streams, bins n and n + 128, for which the power
// over the four antennas is summed into the root total and tracked window by window. Each stream
// pushes the strongest bin of every window segment on its own stack; popping the high stack and then
// the low stack gives the windows in increasing order, with a split window's segments next to each
// other for merging. After the stream the threshold product is formed, every window is judged, and
// each detection gets its phase from the CORDIC and a report, before the next root is taken.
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

  // bins from the correlator
  input  logic         in_valid,
  input  logic [1:0]   in_root,
  input  logic [6:0]   in_bin,
  input  logic [127:0] in_low,
  input  logic [127:0] in_high,
  output logic         in_ready,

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

  // Deepest stacks over every Ncs from 2 to 139, counting window segments with a preamble number
  // below 64 (both at Ncs = 2): 29 low segments besides window 0, 36 high segments.
  localparam int LOW_DEPTH  = 29;
  localparam int HIGH_DEPTH = 36;

  // bin 0 is the third bin of window 0, at X = 278 and offset k' = 2
  localparam logic signed [16:0] LOW_START  = 17'sd278;
  localparam logic [7:0]         LOW_OFFSET = 8'd1;

  typedef enum logic [3:0] {
    SETUP_DIVIDE,
    SETUP_SIMULATE,
    IDLE,
    RECEIVE,
    MULTIPLY,
    FETCH,
    EVALUATE,
    PHASE,
    REPORT
  } state_t;

  typedef struct packed {
    logic [5:0]  window;
    logic [33:0] power;
    logic [7:0]  offset;
    logic [31:0] sample;
    logic        reject;
  } record_t;

  state_t state;

  // window constants, derived once for each Ncs
  logic        setup_valid;
  logic [7:0]  setup_ncs;
  logic        need_setup;
  logic [2:0]  divide_count;
  logic [13:0] divisor;
  logic [7:0]  remainder;
  logic [6:0]  quotient;
  logic [7:0]  simulate_count;

  logic [15:0]        last_start;
  logic signed [16:0] step_next;
  logic signed [16:0] step_wrap;
  logic [6:0]         window_top;
  logic [6:0]         high_window;
  logic signed [16:0] high_position;
  logic [7:0]         high_offset;

  assign need_setup = !setup_valid || cfg.ncs != setup_ncs;

  // per-msgA numbering
  logic [8:0] base;
  logic [6:0] limit;
  logic [1:0] root;

  assign limit = base < 9'd64 ? 7'(9'd64 - base) : 7'd0;

  // power pipeline
  logic         power_valid [3];
  logic [6:0]   power_bin [3];
  logic [31:0]  low_sample [3];
  logic [31:0]  high_sample [3];
  logic [33:0]  low_power;
  logic [33:0]  high_power;
  logic         stream_valid;
  logic [6:0]   stream_bin;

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
      power_valid[0] <= 1'b0;
      power_valid[1] <= 1'b0;
      power_valid[2] <= 1'b0;
    end else begin
      power_valid[0] <= in_valid;
      power_valid[1] <= power_valid[0];
      power_valid[2] <= power_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    power_bin[0]   <= in_bin;
    power_bin[1]   <= power_bin[0];
    power_bin[2]   <= power_bin[1];
    low_sample[0]  <= in_low[31:0];
    low_sample[1]  <= low_sample[0];
    low_sample[2]  <= low_sample[1];
    high_sample[0] <= in_high[31:0];
    high_sample[1] <= high_sample[0];
    high_sample[2] <= high_sample[1];
  end

  assign stream_valid = power_valid[2];
  assign stream_bin   = power_bin[2];

  // root total
  logic [41:0] total;

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      if (stream_bin == 7'd0)
        total <= 42'(low_power) + 42'(high_power);
      else
        total <= total + 42'(low_power) + 42'(high_power);
    end
  end

  // window tracking; the low tracker also runs the setup, 128 bins without data, to find the
  // state in which the high stream starts
  logic        simulate;
  logic        low_valid;
  logic [6:0]  low_bin;
  logic [6:0]  low_window;
  logic signed [16:0] low_position;
  logic [7:0]  low_offset;

  logic        low_commit;
  logic [5:0]  low_commit_window;
  logic [33:0] low_commit_power;
  logic [7:0]  low_commit_offset;
  logic [31:0] low_commit_sample;
  logic        low_commit_reject;

  logic        high_commit;
  logic [5:0]  high_commit_window;
  logic [33:0] high_commit_power;
  logic [7:0]  high_commit_offset;
  logic [31:0] high_commit_sample;
  logic        high_commit_reject;

  assign simulate  = state == SETUP_SIMULATE && simulate_count[7] == 1'b0;
  assign low_valid = stream_valid || simulate;
  assign low_bin   = simulate ? simulate_count[6:0] : stream_bin;

  srad_window u_window_low (
    .clk            (clk),
    .rst_n          (rst_n),
    .last_start     (last_start),
    .step_next      (step_next),
    .step_wrap      (step_wrap),
    .window_top     (window_top),
    .limit          (limit),
    .start_window   (7'd0),
    .start_position (LOW_START),
    .start_offset   (LOW_OFFSET),
    .record_enable  (state != SETUP_SIMULATE),
    .in_valid       (low_valid),
    .in_bin         (low_bin),
    .in_power       (low_power),
    .in_sample      (low_sample[2]),
    .window         (low_window),
    .position       (low_position),
    .offset         (low_offset),
    .commit_valid   (low_commit),
    .commit_window  (low_commit_window),
    .commit_power   (low_commit_power),
    .commit_offset  (low_commit_offset),
    .commit_sample  (low_commit_sample),
    .commit_reject  (low_commit_reject)
  );

  // verilator lint_off PINCONNECTEMPTY
  srad_window u_window_high (
    .clk            (clk),
    .rst_n          (rst_n),
    .last_start     (last_start),
    .step_next      (step_next),
    .step_wrap      (step_wrap),
    .window_top     (window_top),
    .limit          (limit),
    .start_window   (high_window),
    .start_position (high_position),
    .start_offset   (high_offset),
    .record_enable  (1'b1),
    .in_valid       (stream_valid),
    .in_bin         (stream_bin),
    .in_power       (high_power),
    .in_sample      (high_sample[2]),
    .window         (),
    .position       (),
    .offset         (),
    .commit_valid   (high_commit),
    .commit_window  (high_commit_window),
    .commit_power   (high_commit_power),
    .commit_offset  (high_commit_offset),
    .commit_sample  (high_commit_sample),
    .commit_reject  (high_commit_reject)
  );
  // verilator lint_on PINCONNECTEMPTY

  // segment stores: window 0's low segment in a register, the rest on two stacks
  record_t low_record;
  record_t high_record;
  record_t zero_record;
  logic    zero_valid;
  logic    low_empty;
  logic    high_empty;
  logic    low_pop;
  logic    high_pop;
  record_t low_top;
  record_t high_top;

  assign low_record  = '{window: low_commit_window, power: low_commit_power, offset: low_commit_offset,
                         sample: low_commit_sample, reject: low_commit_reject};
  assign high_record = '{window: high_commit_window, power: high_commit_power, offset: high_commit_offset,
                         sample: high_commit_sample, reject: high_commit_reject};

  srad_lifo #(.DEPTH(LOW_DEPTH), .WIDTH($bits(record_t))) u_stack_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (low_commit && low_commit_window != 6'd0),
    .push_data (low_record),
    .pop       (low_pop),
    .empty     (low_empty),
    .top       (low_top)
  );

  srad_lifo #(.DEPTH(HIGH_DEPTH), .WIDTH($bits(record_t))) u_stack_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (high_commit),
    .push_data (high_record),
    .pop       (high_pop),
    .empty     (high_empty),
    .top       (high_top)
  );

  // judging: pop segments, merge those of one window, test each window
  record_t     current;
  logic        current_valid;
  logic        fetch_any;
  record_t     fetched;
  logic        fetch_merge;
  logic        fetch_better;
  logic [57:0] threshold_product;
  logic [3:0]  multiply_count;
  logic        above;
  logic        detected;
  logic [5:0]  preamble;
  logic [7:0]  timing_advance;

  assign fetch_any    = zero_valid || !high_empty || !low_empty;
  assign fetched      = zero_valid ? zero_record : !high_empty ? high_top : low_top;
  assign fetch_merge  = current_valid && fetched.window == current.window;
  assign fetch_better = fetched.power > current.power
                        || (fetched.power == current.power && fetched.offset < current.offset);
  assign high_pop     = state == FETCH && !zero_valid && !high_empty && (!current_valid || fetch_merge);
  assign low_pop      = state == FETCH && !zero_valid && high_empty && !low_empty
                        && (!current_valid || fetch_merge);

  assign above          = {8'd0, current.power, 16'd0} > threshold_product;
  assign detected       = above && !current.reject;
  assign preamble       = base[5:0] + current.window;
  assign timing_advance = current.offset > 8'd2 ? current.offset - 8'd2 : 8'd0;

  // phase of antenna 0 at the peak
  logic       phase_busy;
  logic [9:0] phase;

  srad_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (state == EVALUATE && detected),
    .x_in  (current.sample[31:16]),
    .y_in  (current.sample[15:0]),
    .busy  (phase_busy),
    .phase (phase)
  );

  // candidates for the association unit
  logic [33:0] candidate0_power;
  logic [33:0] candidate1_power;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      setup_valid    <= 1'b0;
      setup_ncs      <= '0;
      divide_count   <= '0;
      simulate_count <= '0;
      multiply_count <= '0;
      base           <= '0;
      root           <= '0;
      zero_valid     <= 1'b0;
      current_valid  <= 1'b0;
      rpt_valid      <= 1'b0;
      occasion_done  <= 1'b0;
    end else begin
      unique case (state)
        SETUP_DIVIDE: begin
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd6) begin
            simulate_count <= '0;
            state          <= SETUP_SIMULATE;
          end
        end
        SETUP_SIMULATE: begin
          simulate_count <= simulate_count + 8'd1;
          if (simulate_count == 8'd129) begin
            setup_valid <= 1'b1;
            state       <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid) begin
            root  <= in_root;
            state <= RECEIVE;
          end else if (need_setup) begin
            setup_ncs    <= cfg.ncs;
            divide_count <= '0;
            state        <= SETUP_DIVIDE;
          end
        end
        RECEIVE: begin
          multiply_count <= '0;
          if (stream_valid && stream_bin == 7'd127)
            state <= MULTIPLY;
        end
        MULTIPLY: begin
          multiply_count <= multiply_count + 4'd1;
          if (multiply_count == 4'd15)
            state <= FETCH;
        end
        FETCH: begin
          if (fetch_any && (!current_valid || fetch_merge)) begin
            current_valid <= 1'b1;
            zero_valid    <= 1'b0;
          end else if (current_valid) begin
            state <= EVALUATE;
          end else begin
            base  <= base + 9'(window_top) + 9'd1;
            state <= IDLE;
            if (root == 2'd3)
              occasion_done <= 1'b1;
          end
        end
        EVALUATE: begin
          if (detected) begin
            state <= PHASE;
          end else begin
            current_valid <= 1'b0;
            state         <= FETCH;
          end
        end
        PHASE: begin
          if (!phase_busy) begin
            rpt_valid <= 1'b1;
            state     <= REPORT;
          end
        end
        REPORT: begin
          if (rpt_ready) begin
            rpt_valid     <= 1'b0;
            current_valid <= 1'b0;
            state         <= FETCH;
          end
        end
      endcase
      if (low_commit && low_commit_window == 6'd0)
        zero_valid <= 1'b1;
      // the occasion is over by now, so only its numbering and result are cleared
      if (msga_done) begin
        base          <= '0;
        occasion_done <= 1'b0;
      end
    end
  end

  // window constants: 139 / Ncs by restoring division, then the steps of the tracker
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      divisor   <= {cfg.ncs, 6'd0};
      remainder <= 8'd139;
    end else if (state == SETUP_DIVIDE) begin
      divisor <= divisor >> 1;
      if (14'(remainder) >= divisor) begin
        remainder <= remainder - divisor[7:0];
        quotient  <= {quotient[5:0], 1'b1};
      end else begin
        quotient  <= {quotient[5:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_SIMULATE && simulate_count == 8'd0) begin
      last_start <= {setup_ncs, 8'd0} - 16'd139;
      step_next  <= 17'sd139 - signed'({1'b0, setup_ncs, 8'd0});
      step_wrap  <= 17'sd139 - signed'({1'b0, 8'(setup_ncs + remainder), 8'd0});
      window_top <= quotient - 7'd1;
    end
    if (state == SETUP_SIMULATE && simulate_count == 8'd129) begin
      high_window   <= low_window;
      high_position <= low_position;
      high_offset   <= low_offset;
    end
  end

  // store the low stream's window 0 segment
  always_ff @(posedge clk) begin
    if (low_commit && low_commit_window == 6'd0)
      zero_record <= low_record;
  end

  // merge segments of one window
  always_ff @(posedge clk) begin
    if (state == FETCH && fetch_any && (!current_valid || (fetch_merge && fetch_better)))
      current <= fetched;
  end

  // threshold product THRESHOLD * total, most significant bit first
  always_ff @(posedge clk) begin
    if (state == RECEIVE)
      threshold_product <= '0;
    else if (state == MULTIPLY)
      threshold_product <= (threshold_product << 1)
                           + (cfg.threshold[4'd15 - multiply_count] ? 58'(total) : 58'd0);
  end

  // report and candidates
  always_ff @(posedge clk) begin
    if (state == PHASE && !phase_busy)
      rpt_data <= {REPORT_DETECTION, preamble, root, timing_advance, phase, current.power};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || msga_done) begin
      candidate_count <= '0;
    end else if (state == EVALUATE && detected) begin
      if (candidate_count != 2'd2)
        candidate_count <= candidate_count + 2'd1;
      if (candidate_count == 2'd0 || current.power > candidate0_power) begin
        candidate1_power    <= candidate0_power;
        candidate1_preamble <= candidate0_preamble;
        candidate1_ta       <= candidate0_ta;
        candidate0_power    <= current.power;
        candidate0_preamble <= preamble;
        candidate0_ta       <= timing_advance;
      end else if (candidate_count == 2'd1 || current.power > candidate1_power) begin
        candidate1_power    <= current.power;
        candidate1_preamble <= preamble;
        candidate1_ta       <= timing_advance;
      end
    end
  end

  assign in_ready      = state == IDLE && !need_setup;
  assign clock_request = in_valid || msga_done || need_setup || state != IDLE;

  // the stream must find the detector idle, and the stacks filled before judging
  stream_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || (state == IDLE && !need_setup) || state == RECEIVE);

  judged_after_pushes : assert property (@(posedge clk) disable iff (!rst_n)
    state != FETCH || !(low_commit || high_commit));

  done_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !msga_done || state == IDLE || state == SETUP_DIVIDE || state == SETUP_SIMULATE);

endmodule
