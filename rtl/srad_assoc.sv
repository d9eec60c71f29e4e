// Association of the strongest detection with its PUSCH occasion and DMRS port.
// Once the occasion is judged and the payload is settled, the unit picks the outcome, runs the estimator
// (once more with the second detection when the quality fails), starts the combiner and queues one
// association report. The msgA done pulse follows the report and, when the combiner ran, its last grid read.
module srad_assoc (
  input  logic           clk,
  input  logic           rst_n,
  // the unit reads only the association fields of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  srad_pkg::cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           preamble_complete,
  input  logic           payload_complete,
  input  logic           framing_error,
  input  logic           occasion_done,
  input  logic [1:0]     candidate_count,
  input  logic [5:0]     candidate0_preamble,
  input  logic [7:0]     candidate0_ta,
  input  logic [5:0]     candidate1_preamble,
  input  logic [7:0]     candidate1_ta,
  output logic           est_start,
  output logic [1:0]     est_port,
  output logic [7:0]     est_ta,
  input  logic           est_done,
  input  logic           est_pass,
  input  logic [44:0]    est_noise_total,
  output logic           comb_start,
  output logic [7:0]     comb_ta,
  input  logic           comb_last_read,
  input  logic           comb_busy,
  output logic           rpt_valid,
  output logic [63:0]    rpt_data,
  input  logic           rpt_ready,
  output logic           msga_done
);

  import srad_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    ESTIMATE,
    COMBINE,
    REPORT,
    RELEASE
  } state_t;

  typedef struct packed {
    logic [1:0] port;
    logic [5:0] occasion;
    logic       in_grid;
  } mapping_t;

  // resource R = P >> NPPR_LOG2, port R mod Ndmrs, occasion R >> NDMRS_LOG2
  function automatic mapping_t map_preamble(input logic [5:0] preamble, input logic [2:0] nppr_log2,
                                            input logic [1:0] ndmrs_log2, input logic [3:0] grid_occasion);
    logic [5:0] resource;
    logic [5:0] port_mask;
    mapping_t   mapping;
    resource         = preamble >> nppr_log2;
    port_mask        = ~(6'h3f << ndmrs_log2);
    mapping.port     = 2'(resource & port_mask);
    mapping.occasion = resource >> ndmrs_log2;
    mapping.in_grid  = mapping.occasion == {2'b00, grid_occasion};
    return mapping;
  endfunction

  state_t     state;
  logic [2:0] outcome;
  logic [5:0] preamble;
  logic [1:0] port;
  logic [3:0] occasion;
  logic [7:0] ta;
  logic       quality;
  logic [1:0] estimates;
  logic [41:0] noise;
  logic       retried;
  logic       combiner_ran;
  logic       last_read_seen;

  mapping_t first_mapping;
  mapping_t second_mapping;
  mapping_t taken_mapping;
  logic     begin_msga;
  logic     retry_possible;

  assign first_mapping  = map_preamble(candidate0_preamble, cfg.nppr_log2, cfg.ndmrs_log2, cfg.grid_occasion);
  assign second_mapping = map_preamble(candidate1_preamble, cfg.nppr_log2, cfg.ndmrs_log2, cfg.grid_occasion);
  assign taken_mapping  = retried ? second_mapping : first_mapping;
  assign retry_possible = !retried && candidate_count >= 2'd2 && second_mapping.in_grid;

  // a framing error before the preamble is complete starts at once, the correlator never runs
  assign begin_msga = !msga_done &&
                      ((occasion_done && (payload_complete || framing_error)) ||
                       (framing_error && !preamble_complete));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      est_start  <= 1'b0;
      comb_start <= 1'b0;
      rpt_valid  <= 1'b0;
      msga_done  <= 1'b0;
    end else begin
      est_start  <= 1'b0;
      comb_start <= 1'b0;
      msga_done  <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_msga) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (framing_error || candidate_count == 2'd0 || !taken_mapping.in_grid) begin
            state     <= REPORT;
            rpt_valid <= 1'b1;
          end else begin
            state     <= ESTIMATE;
            est_start <= 1'b1;
          end
        end
        ESTIMATE: begin
          if (est_done) begin
            if (est_pass) begin
              state <= COMBINE;
            end else if (retry_possible) begin
              state <= DECIDE;
            end else begin
              state     <= REPORT;
              rpt_valid <= 1'b1;
            end
          end
        end
        COMBINE: begin
          if (!comb_busy) begin
            state      <= REPORT;
            comb_start <= 1'b1;
            rpt_valid  <= 1'b1;
          end
        end
        REPORT: begin
          if (rpt_ready) begin
            state     <= RELEASE;
            rpt_valid <= 1'b0;
          end
        end
        default: begin
          if (!combiner_ran || last_read_seen) begin
            state     <= IDLE;
            msga_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // report fields
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      outcome        <= OUTCOME_FRAMING_ERROR;
      preamble       <= '0;
      port           <= '0;
      occasion       <= '0;
      ta             <= '0;
      quality        <= 1'b0;
      estimates      <= '0;
      noise          <= '0;
      retried        <= 1'b0;
      combiner_ran   <= 1'b0;
      last_read_seen <= 1'b0;
    end else begin
      if (state == DECIDE && !framing_error) begin
        if (candidate_count == 2'd0) begin
          outcome <= OUTCOME_NO_DETECTION;
        end else begin
          outcome  <= taken_mapping.in_grid ? OUTCOME_FALLBACK : OUTCOME_NOT_IN_GRID;
          preamble <= retried ? candidate1_preamble : candidate0_preamble;
          ta       <= retried ? candidate1_ta : candidate0_ta;
          port     <= taken_mapping.port;
          occasion <= taken_mapping.occasion[3:0];
        end
      end
      if (state == ESTIMATE && est_done) begin
        estimates <= estimates + 2'd1;
        quality   <= est_pass;
        noise     <= (est_noise_total[44:42] != '0) ? '1 : est_noise_total[41:0];
        retried   <= !est_pass;
        if (est_pass) begin
          outcome <= retried ? OUTCOME_EQUALIZED_RETRY : OUTCOME_EQUALIZED;
        end
      end
      if (comb_start) begin
        combiner_ran <= 1'b1;
      end
      if (comb_last_read) begin
        last_read_seen <= 1'b1;
      end
    end
  end

  assign est_port = port;
  assign est_ta   = ta;
  assign comb_ta  = ta;
  assign rpt_data = {REPORT_ASSOCIATION, outcome, preamble, port, occasion, quality, estimates, noise};

endmodule
