// Sample ingress: takes msgA beats from the front end and writes them into the grid.
// Every beat is first captured in an input register with no enable; the registered sample_ready drops one
// cycle after the beat that ends a msgA, so one more beat can arrive, and it waits in the skid buffer as the
// first beat of the next msgA. Beats are framed by position (preamble first, then payload), and the three
// msgA flags are set as the words are written and held until the msgA is done.
module srad_ingress (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [127:0]                        sample_data,
  input  logic                                sample_valid,
  input  logic                                sample_last,
  output logic                                sample_ready,

  input  logic                                cfg_valid,
  input  logic                                cfg_pending,
  output logic                                quiet,
  input  logic                                msga_done,

  output logic                                wr_en,
  output logic [srad_pkg::GRID_WORD_BITS-1:0] wr_word,
  output logic [127:0]                        wr_data,

  output logic                                preamble_complete,
  output logic                                payload_complete,
  output logic                                framing_error
);

  import srad_pkg::*;

  localparam logic [GRID_WORD_BITS-1:0] FIRST_WORD    = GRID_WORD_BITS'(PREAMBLE_WORD);
  localparam logic [GRID_WORD_BITS-1:0] PREAMBLE_LAST = GRID_WORD_BITS'(PREAMBLE_WORD + PREAMBLE_BEATS - 1);
  localparam logic [GRID_WORD_BITS-1:0] PAYLOAD_LAST  = GRID_WORD_BITS'(PAYLOAD_BEATS - 1);

  // input register, loaded every cycle
  logic [127:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    in_data  <= sample_data;
    in_valid <= sample_valid;
    in_last  <= sample_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= sample_ready;
    end
  end

  // msgA state
  logic                      receiving;
  logic                      holding;
  logic                      skid_valid;
  logic [127:0]              skid_data;
  logic                      skid_last;
  logic [GRID_WORD_BITS-1:0] word;
  logic                      payload_phase;
  logic                      overrun;

  logic beat_in;
  logic replay;
  logic skid_load;
  logic beat_taken;
  logic beat_last;

  assign beat_in    = in_valid & ready_seen;
  assign skid_load  = beat_in & holding;
  assign replay     = skid_valid & ~receiving & ~holding & cfg_valid & ~cfg_pending;
  assign beat_taken = replay | (beat_in & ~holding);
  assign beat_last  = replay ? skid_last : in_last;

  // framing of the current beat
  logic preamble_end;
  logic grid_end;
  logic well_framed;

  assign preamble_end = ~payload_phase & (word == PREAMBLE_LAST);
  assign grid_end     = payload_phase & (word == PAYLOAD_LAST);
  assign well_framed  = grid_end & ~overrun;

  logic receiving_next;
  logic holding_next;
  logic skid_valid_next;

  assign receiving_next  = beat_taken ? ~beat_last : receiving;
  assign holding_next    = (holding & ~msga_done) | (beat_taken & beat_last);
  assign skid_valid_next = skid_load | (skid_valid & ~replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving    <= 1'b0;
      holding      <= 1'b0;
      skid_valid   <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      receiving    <= receiving_next;
      holding      <= holding_next;
      skid_valid   <= skid_valid_next;
      sample_ready <= cfg_valid & ~holding_next & ~skid_valid_next & (receiving_next | ~cfg_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // word position, back to the first preamble word after each last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word          <= FIRST_WORD;
      payload_phase <= 1'b0;
      overrun       <= 1'b0;
    end else if (beat_taken) begin
      if (beat_last) begin
        word          <= FIRST_WORD;
        payload_phase <= 1'b0;
        overrun       <= 1'b0;
      end else if (preamble_end) begin
        word          <= '0;
        payload_phase <= 1'b1;
      end else if (grid_end) begin
        overrun <= 1'b1;
      end else begin
        word <= word + 1'b1;
      end
    end
  end

  // grid write, beats past the grid dropped
  logic wr_preamble_end;
  logic wr_well_framed;
  logic wr_framing_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en            <= 1'b0;
      wr_preamble_end  <= 1'b0;
      wr_well_framed   <= 1'b0;
      wr_framing_error <= 1'b0;
    end else begin
      wr_en            <= beat_taken & ~overrun;
      wr_preamble_end  <= beat_taken & preamble_end;
      wr_well_framed   <= beat_taken & beat_last & well_framed;
      wr_framing_error <= beat_taken & beat_last & ~well_framed;
    end
  end

  always_ff @(posedge clk) begin
    wr_word <= word;
    wr_data <= replay ? skid_data : in_data;
  end

  // msgA flags, set once the write has reached the grid's bank register
  always_ff @(posedge clk) begin
    if (!rst_n || msga_done) begin
      preamble_complete <= 1'b0;
      payload_complete  <= 1'b0;
      framing_error     <= 1'b0;
    end else begin
      preamble_complete <= preamble_complete | wr_preamble_end;
      payload_complete  <= payload_complete | wr_well_framed;
      framing_error     <= framing_error | wr_framing_error;
    end
  end

  assign quiet = ~receiving & ~holding & ~sample_ready & ~ready_seen;

  // the skid buffer is filled only while the grid is held, after sample_ready has dropped
  skid_single : assert property (@(posedge clk) disable iff (!rst_n) !(skid_load && skid_valid));
  replay_alone : assert property (@(posedge clk) disable iff (!rst_n) !(replay && beat_in));

endmodule
