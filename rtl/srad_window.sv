// Cyclic-shift window tracking for one ascending stream of bins. The position X of the current bin in
// its window v, in 1/139 bin, grows by 139 a bin; leaving window v (X + 139 >= 256 Ncs) moves to
// window v - 1, or from window 0 across the gap to the highest window. A bin is judged one cycle
// after it arrives, once the power of the next bin is known for the flank test. The strongest bin of
// each window segment is committed when the stream leaves the window or ends.
//
// X = 139 (b + 2) mod 256 for every window and Ncs, so the first bin of a stream (0 or 128) is never
// the first bin of a window and the last (127 or 255) never the last bin of a window. The flank test
// therefore never needs a neighbour from the other stream.
module srad_window (
  input  logic               clk,
  input  logic               rst_n,

  // window constants of the configured Ncs
  input  logic [15:0]        last_start,
  input  logic signed [16:0] step_next,
  input  logic signed [16:0] step_wrap,
  input  logic [6:0]         window_top,
  input  logic [6:0]         limit,

  // state at the first bin of the stream
  input  logic [6:0]         start_window,
  input  logic signed [16:0] start_position,
  input  logic [7:0]         start_offset,
  input  logic               record_enable,

  // bins
  input  logic               in_valid,
  input  logic [6:0]         in_bin,
  input  logic [33:0]        in_power,
  input  logic [31:0]        in_sample,

  // state after the last bin judged
  output logic [6:0]         window,
  output logic signed [16:0] position,
  output logic [7:0]         offset,

  // strongest bin of a window segment
  output logic               commit_valid,
  output logic [5:0]         commit_window,
  output logic [33:0]        commit_power,
  output logic [7:0]         commit_offset,
  output logic [31:0]        commit_sample,
  output logic               commit_reject
);

  localparam logic signed [16:0] BIN_STEP = 17'sd139;

  // bin being judged and its lower neighbour
  logic        current_valid;
  logic [6:0]  current_bin;
  logic [33:0] current_power;
  logic [31:0] current_sample;
  logic [33:0] previous_power;

  // strongest bin so far in the current window
  logic        record_valid;
  logic [33:0] record_power;
  logic [7:0]  record_offset;
  logic [31:0] record_sample;
  logic        record_reject;

  logic        stream_start;
  logic        stream_end;
  logic        in_window;
  logic        first;
  logic        leave;
  logic [7:0]  bin_offset;
  logic        bin_reject;
  logic        take;
  logic        hold_valid;
  logic        commit;

  assign stream_start = in_valid && in_bin == 7'd0;
  assign stream_end   = current_bin == 7'd127;

  assign in_window     = !position[16];
  assign first      = in_window && position < 17'sd139;
  assign leave      = in_window && position >= signed'({1'b0, last_start});
  assign bin_offset = first ? {7'd0, position >= 17'sd70} : offset + 8'd1;
  assign bin_reject = (first && previous_power > current_power) || (leave && in_power > current_power);
  assign take       = in_window && (!record_valid || current_power > record_power);
  assign hold_valid = record_valid || in_window;
  assign commit     = current_valid && (leave || stream_end) && hold_valid && record_enable
                      && window < limit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else
      current_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_bin    <= in_bin;
      current_power  <= in_power;
      current_sample <= in_sample;
    end
    if (current_valid)
      previous_power <= current_power;
  end

  // window state
  always_ff @(posedge clk) begin
    if (stream_start) begin
      window   <= start_window;
      position <= start_position;
      offset   <= start_offset;
    end else if (current_valid) begin
      offset <= bin_offset;
      if (!leave) begin
        position <= position + BIN_STEP;
      end else if (window == 7'd0) begin
        window   <= window_top;
        position <= position + step_wrap;
      end else begin
        window   <= window - 7'd1;
        position <= position + step_next;
      end
    end
  end

  // strongest bin of the segment
  always_ff @(posedge clk) begin
    if (!rst_n || stream_start)
      record_valid <= 1'b0;
    else if (current_valid)
      record_valid <= hold_valid && !(leave || stream_end);
  end

  always_ff @(posedge clk) begin
    if (current_valid && take) begin
      record_power   <= current_power;
      record_offset  <= bin_offset;
      record_sample  <= current_sample;
      record_reject  <= bin_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= commit;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_window <= window[5:0];
      if (take) begin
        commit_power   <= current_power;
        commit_offset  <= bin_offset;
        commit_sample  <= current_sample;
        commit_reject  <= bin_reject;
      end else begin
        commit_power   <= record_power;
        commit_offset  <= record_offset;
        commit_sample  <= record_sample;
        commit_reject  <= record_reject;
      end
    end
  end

  stream_apart : assert property (@(posedge clk) disable iff (!rst_n) !(stream_start && current_valid));

  stream_contiguous : assert property (@(posedge clk) disable iff (!rst_n)
    !current_valid || stream_end || in_valid);

  no_window_edge_at_stream_edge : assert property (@(posedge clk) disable iff (!rst_n)
    !current_valid || !(current_bin == 7'd0 && first) && !(stream_end && leave));

endmodule
