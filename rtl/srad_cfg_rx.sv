// Core side of the configuration transfer, on clk_core.
// A toggle of the fabric's request marks a new snapshot, which the fabric holds stable until the toggle is
// acknowledged. The snapshot is copied in a cycle with the ingress quiet, so a msgA is always processed with
// one configuration. A fabric reset seen here drops the configuration at the next quiet cycle.
module srad_cfg_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_fabric_n,

  input  logic             request,
  input  srad_pkg::cfg_t   snapshot,
  output logic             acknowledge,

  input  logic             quiet,
  output srad_pkg::cfg_t   cfg,
  output logic             cfg_valid,
  output logic             cfg_pending,

  input  logic             msga_done,
  output logic             msga_toggle
);

  // fabric signals
  logic request_sync;
  logic fabric_reset_sync_n;

  srad_sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  srad_sync_2ff #(.WIDTH(1)) u_fabric_reset_sync (
    .clk (clk),
    .d   (rst_fabric_n),
    .q   (fabric_reset_sync_n)
  );

  // The fabric's request returns to zero at the last edge of its reset, which can reach us a cycle or two
  // after the reset itself, so the reset is held here for two more cycles before a request counts again.
  logic [1:0] fabric_reset_hold_n;
  logic       fabric_reset;

  always_ff @(posedge clk) begin
    fabric_reset_hold_n <= {fabric_reset_hold_n[0], fabric_reset_sync_n};
  end

  assign fabric_reset = ~fabric_reset_sync_n | ~fabric_reset_hold_n[0] | ~fabric_reset_hold_n[1];

  logic load_pending;
  logic drop_pending;
  logic load;

  assign load_pending = request_sync ^ acknowledge;
  assign cfg_pending  = load_pending | drop_pending;
  assign load         = quiet & load_pending;

  // Either reset takes the current request as already seen, so a reset never starts a load and the
  // fabric sees any transfer in flight as finished; a core that lost its configuration asks again instead.
  always_ff @(posedge clk) begin
    if (!rst_n || fabric_reset || quiet) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      cfg_valid    <= 1'b0;
    end else begin
      drop_pending <= fabric_reset | (drop_pending & ~quiet);
      if (quiet) begin
        cfg_valid <= load_pending | (cfg_valid & ~drop_pending);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (load) begin
      cfg <= snapshot;
    end
  end

  // msgA done events for the fabric's counter. Neither reset alone may flip the toggle, or the counter would
  // see an event; it starts from zero when both are asserted together at power-up.
  // A core reset at the end of a fabric reset can still clear the toggle after the fabric has left its reset,
  // so the fabric ignores toggle changes for its first seven cycles. We hold a msgA done back for 16 cycles
  // after the fabric reset ends here, so that it is counted late rather than ignored.
  logic [3:0] msga_hold;
  logic       msga_release;
  logic       msga_pending;

  assign msga_release = &msga_hold;

  // hold after a fabric reset
  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      msga_hold <= '0;
    end else if (!msga_release) begin
      msga_hold <= msga_hold + 4'd1;
    end
  end

  // done toggle
  always_ff @(posedge clk) begin
    if (!rst_n && fabric_reset) begin
      msga_pending <= 1'b0;
      msga_toggle  <= 1'b0;
    end else begin
      msga_pending <= (msga_pending | msga_done) & ~msga_release;
      msga_toggle  <= msga_toggle ^ (msga_release & (msga_pending | msga_done));
    end
  end

  // msgAs are over a thousand cycles apart, so one held event is enough
  single_pending : assert property (@(posedge clk) disable iff (!rst_n) !(msga_pending && msga_done));

endmodule
