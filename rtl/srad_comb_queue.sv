// Combiner output queue and symbol port register.
// The head is read combinationally, so an entry written into an empty queue reaches the port register on the
// next edge. The sink's ready loads the port register and pops the queue directly; only the credit return
// uses a registered copy of the pop.
module srad_comb_queue #(
  parameter int DEPTH = 20,
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             credit_return,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  assign empty = count == '0;
  assign pop   = !empty && (!out_valid || out_ready);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count         <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      credit_return <= pop;
      if (pop) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // the port register is reset so that sym_last is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop) begin
      out_data <= entry[read_pointer];
    end
  end

  // credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == COUNT_BITS'(DEPTH)));

endmodule
