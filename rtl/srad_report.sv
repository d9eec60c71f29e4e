// Report output: a 16-entry FIFO in front of the rpt_* port register.
// The detector is taken first and the association unit only in a cycle without a detection report, so both
// simply wait while the FIFO is full. rpt_ready drives the port register load and the FIFO pop directly,
// because a registered ready would show a taken report twice.
module srad_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_valid,
  input  logic [63:0] det_data,
  output logic        det_ready,

  input  logic        assoc_valid,
  input  logic [63:0] assoc_data,
  output logic        assoc_ready,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  localparam int DEPTH      = 16;
  localparam int POINT_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][63:0]  entry;
  logic [POINT_BITS-1:0]   write_point;
  logic [POINT_BITS-1:0]   read_point;
  logic [POINT_BITS:0]     count;

  logic full;
  logic empty;
  logic push;
  logic port_load;
  logic pop;

  assign full  = count[POINT_BITS];
  assign empty = (count == '0);

  // detector first
  assign det_ready   = ~full;
  assign assoc_ready = ~full & ~det_valid;
  assign push        = (det_valid | assoc_valid) & ~full;

  assign port_load = rpt_ready | ~rpt_valid;
  assign pop       = port_load & ~empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_point] <= det_valid ? det_data : assoc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_point <= '0;
      read_point  <= '0;
      count       <= '0;
      rpt_valid   <= 1'b0;
    end else begin
      write_point <= write_point + POINT_BITS'(push);
      read_point  <= read_point + POINT_BITS'(pop);
      count       <= count + (POINT_BITS + 1)'(push) - (POINT_BITS + 1)'(pop);
      if (port_load) begin
        rpt_valid <= ~empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rpt_data <= entry[read_point];
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) count <= (POINT_BITS + 1)'(DEPTH));

endmodule
