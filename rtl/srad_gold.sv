// Gold sequence of the DMRS symbols, two bits for each DMRS resource element.
// At start it computes c_init of every DMRS symbol of the mask (at most four) and jumps the x2 register
// over the first 1,600 outputs with a constant GF(2) matrix; the x1 register starts from its constant state
// after 1,600 steps. The estimator visits the symbols PRB by PRB, so each symbol keeps its own x2 state and
// the x1 state is rewound to the PRB start at every visit.
module srad_gold (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     n_id,
  input  logic            n_scid,
  input  logic [7:0]      slot_number,
  input  logic [13:0]     dmrs_mask,
  input  logic            start,
  output logic            init_done,
  output logic [1:0]      last_slot,
  output logic [3:0][3:0] slot_symbol,
  input  logic [1:0]      slot,
  input  logic            step,
  input  logic            visit_end,
  output logic [1:0]      bits
);

  localparam int GOLD_OFFSET = 1600;

  function automatic logic [30:0] x1_step(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  // constant functions, run at elaboration only
  function automatic logic [30:0] x1_start_state();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      state = x1_step(state);
    end
    return state;
  endfunction

  // row b: the c_init bits whose sum is bit b of the x2 state after the offset
  function automatic logic [30:0][30:0] x2_jump_rows();
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int b = 0; b < 31; b++) begin
      rows[b] = 31'd1 << b;
    end
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      feedback = rows[3] ^ rows[2] ^ rows[1] ^ rows[0];
      for (int b = 0; b < 30; b++) begin
        rows[b] = rows[b+1];
      end
      rows[30] = feedback;
    end
    return rows;
  endfunction


  localparam logic [30:0]       X1_START = x1_start_state();
  localparam logic [30:0][30:0] X2_JUMP  = x2_jump_rows();

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    WALK
  } phase_t;

  phase_t      phase;
  logic [3:0]  counter;
  logic [7:0]  multiplier;
  logic [13:0] multiplicand;
  logic [13:0] symbol_factor;
  logic [2:0]  slots_filled;

  logic [3:0][30:0] x2_state;
  logic [30:0]      x1_prb;
  logic [30:0]      x1_work;

  // (2 N_ID + 1) mod 2^14, the step of the c_init factor from one symbol to the next
  logic [13:0] id_factor;
  assign id_factor = {n_id[12:0], 1'b1};

  logic [30:0] c_init;
  logic [30:0] x2_jumped;
  assign c_init = {symbol_factor, n_id, n_scid};

  always_comb begin
    for (int b = 0; b < 31; b++) begin
      x2_jumped[b] = ^(X2_JUMP[b] & c_init);
    end
  end

  // c_init factor (14 n_s + l + 1)(2 N_ID + 1) mod 2^14: shift and add over the slot number, then one
  // addition a symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= IDLE;
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (counter == 4'd7) begin
            phase <= WALK;
          end
        end
        default: begin
          if (counter == 4'd13) begin
            phase     <= IDLE;
            init_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          counter       <= '0;
          multiplier    <= slot_number;
          multiplicand  <= (id_factor << 4) - (id_factor << 1);
          symbol_factor <= id_factor;
          slots_filled  <= '0;
        end
      end
      MULTIPLY: begin
        counter      <= (counter == 4'd7) ? 4'd0 : counter + 4'd1;
        multiplier   <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
        if (multiplier[0]) begin
          symbol_factor <= symbol_factor + multiplicand;
        end
      end
      default: begin
        counter       <= counter + 4'd1;
        symbol_factor <= symbol_factor + id_factor;
        if (dmrs_mask[counter] && !slots_filled[2]) begin
          slot_symbol[slots_filled[1:0]] <= counter;
          slots_filled                   <= slots_filled + 3'd1;
        end
      end
    endcase
  end

  assign last_slot = slots_filled[1:0] - 2'd1;

  // two outputs a resource element; x1 rewinds to the PRB start at the end of every visit but the last
  logic [30:0] x1_next;
  assign x1_next = x1_step(x1_step(x1_work));

  always_ff @(posedge clk) begin
    if (phase == WALK) begin
      x1_prb  <= X1_START;
      x1_work <= X1_START;
      if (dmrs_mask[counter] && !slots_filled[2]) begin
        x2_state[slots_filled[1:0]] <= x2_jumped;
      end
    end else if (step) begin
      x2_state[slot] <= x2_step(x2_step(x2_state[slot]));
      if (visit_end && slot != last_slot) begin
        x1_work <= x1_prb;
      end else begin
        x1_work <= x1_next;
      end
      if (visit_end && slot == last_slot) begin
        x1_prb <= x1_next;
      end
    end
  end

  assign bits = x1_work[1:0] ^ x2_state[slot][1:0];

endmodule
