// Reset synchronizer: asserts at once, releases on the second clock edge
// The two stages are cleared asynchronously so that a core reset shorter than a clock period still reaches
// every register at the next edge; they stay out of the scan chains.
module srad_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_n     <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta_n     <= 1'b1;
      rst_sync_n <= meta_n;
    end
  end

endmodule
