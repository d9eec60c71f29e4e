// Sedge-RAD two-step random-access detector, one sector.
// The core units run on clk_core behind unit clock gates; the registers run on clk_fabric and hand the
// configuration to the core as one snapshot. Grid reads from the correlator, the estimator and the
// combiner share one read path, and only one of them is active at a time.
module sedge_rad #(
  parameter int LANES = 2
) (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // samples in
  input  logic [127:0] sample_data,
  input  logic         sample_valid,
  input  logic         sample_last,
  output logic         sample_ready,

  // symbols out
  output logic [39:0]  sym_data,
  output logic         sym_valid,
  output logic         sym_last,
  input  logic         sym_ready,

  // reports out
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,

  // AHB-Lite
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // scan, stitched in layout
  input  logic [39:0]  scan_in,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic [39:0]  scan_out
);

  import srad_pkg::*;

  // scan outputs are driven by the stitched chains
  assign scan_out = '0;

  // core reset synchronizer
  logic rst_core_sync_n;

  srad_reset_sync u_rst_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  // configuration
  cfg_t cfg;
  logic cfg_valid;
  logic cfg_pending;
  logic ingress_quiet;
  logic msga_done;

  // ingress to grid
  logic                      grid_wr_en;
  logic [GRID_WORD_BITS-1:0] grid_wr_word;
  logic [127:0]              grid_wr_data;

  // msgA flags, held until msga_done
  logic preamble_complete;
  logic payload_complete;
  logic framing_error;

  // grid read ports
  logic                      corr_rd_req;
  logic [GRID_WORD_BITS-1:0] corr_rd_word;
  logic                      corr_rd_grant;
  logic                      corr_rd_valid;
  logic                      dmrs_rd_req;
  logic [GRID_WORD_BITS-1:0] dmrs_rd_word;
  logic                      dmrs_rd_grant;
  logic                      dmrs_rd_valid;
  logic                      comb_rd_req;
  logic [GRID_WORD_BITS-1:0] comb_rd_word;
  logic                      comb_rd_grant;
  logic                      comb_rd_valid;
  logic [127:0]              grid_rd_data;

  // profile memory
  logic [PROF_BANKS-1:0]                     prof_rd_en;
  logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] prof_rd_addr;
  logic [PROF_BANKS-1:0][63:0]               prof_rd_data;
  logic [PROF_BANKS-1:0]                     prof_wr_en;
  logic [PROF_BANKS-1:0][PROF_ADDR_BITS-1:0] prof_wr_addr;
  logic [PROF_BANKS-1:0][63:0]               prof_wr_data;

  // correlator to peak detector
  logic         peak_in_valid;
  logic [1:0]   peak_in_root;
  logic [6:0]   peak_in_bin;
  logic [127:0] peak_in_low;
  logic [127:0] peak_in_high;
  logic         peak_in_ready;
  logic         peak_replay_valid;
  logic [6:0]   peak_replay_pair;
  logic         peak_replay_done;

  // peak detector to association
  logic       occasion_done;
  logic [1:0] candidate_count;
  logic [5:0] candidate0_preamble;
  logic [7:0] candidate0_ta;
  logic [5:0] candidate1_preamble;
  logic [7:0] candidate1_ta;

  // association to estimator and combiner
  logic        est_start;
  logic [1:0]  est_port;
  logic [7:0]  est_ta;
  logic        est_done;
  logic        est_pass;
  logic [44:0] est_noise_total;
  logic        comb_start;
  logic [7:0]  comb_ta;
  logic        comb_last_read;
  logic        comb_busy;

  // per-PRB estimates
  logic [2:0]          prb_index;
  logic [127:0]        prb_h;
  logic [15:0]         prb_mantissa;
  logic signed [5:0]   prb_exponent;
  logic [7:0]          prb_weight;

  // reports
  logic        det_rpt_valid;
  logic [63:0] det_rpt_data;
  logic        det_rpt_ready;
  logic        assoc_rpt_valid;
  logic [63:0] assoc_rpt_data;
  logic        assoc_rpt_ready;

  // unit clocks
  logic corr_clock_request;
  logic peak_clock_request;
  logic dmrs_clock_request;
  logic comb_clock_request;
  logic clk_corr;
  logic clk_peak;
  logic clk_dmrs;
  logic clk_comb;

  // each gate is open during reset so that no unit misses it
  srad_clock_gate u_cg_corr (
    .clk         (clk_core),
    .enable      (corr_clock_request | ~rst_core_sync_n),
    .test_enable (scan_en),
    .gclk        (clk_corr)
  );

  srad_clock_gate u_cg_peak (
    .clk         (clk_core),
    .enable      (peak_clock_request | ~rst_core_sync_n),
    .test_enable (scan_en),
    .gclk        (clk_peak)
  );

  srad_clock_gate u_cg_dmrs (
    .clk         (clk_core),
    .enable      (dmrs_clock_request | ~rst_core_sync_n),
    .test_enable (scan_en),
    .gclk        (clk_dmrs)
  );

  srad_clock_gate u_cg_comb (
    .clk         (clk_core),
    .enable      (comb_clock_request | ~rst_core_sync_n),
    .test_enable (scan_en),
    .gclk        (clk_comb)
  );

  srad_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .sample_data       (sample_data),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .sample_ready      (sample_ready),
    .cfg_valid         (cfg_valid),
    .cfg_pending       (cfg_pending),
    .quiet             (ingress_quiet),
    .msga_done         (msga_done),
    .wr_en             (grid_wr_en),
    .wr_word           (grid_wr_word),
    .wr_data           (grid_wr_data),
    .preamble_complete (preamble_complete),
    .payload_complete  (payload_complete),
    .framing_error     (framing_error)
  );

  srad_grid u_grid (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .wr_en         (grid_wr_en),
    .wr_word       (grid_wr_word),
    .wr_data       (grid_wr_data),
    .corr_rd_req   (corr_rd_req),
    .corr_rd_word  (corr_rd_word),
    .corr_rd_grant (corr_rd_grant),
    .corr_rd_valid (corr_rd_valid),
    .dmrs_rd_req   (dmrs_rd_req),
    .dmrs_rd_word  (dmrs_rd_word),
    .dmrs_rd_grant (dmrs_rd_grant),
    .dmrs_rd_valid (dmrs_rd_valid),
    .comb_rd_req   (comb_rd_req),
    .comb_rd_word  (comb_rd_word),
    .comb_rd_grant (comb_rd_grant),
    .comb_rd_valid (comb_rd_valid),
    .rd_data       (grid_rd_data)
  );

  srad_corr #(.LANES(LANES)) u_corr (
    .clk               (clk_corr),
    .rst_n             (rst_core_sync_n),
    .cfg               (cfg),
    .preamble_complete (preamble_complete),
    .msga_done         (msga_done),
    .clock_request     (corr_clock_request),
    .rd_req            (corr_rd_req),
    .rd_word           (corr_rd_word),
    .rd_grant          (corr_rd_grant),
    .rd_valid          (corr_rd_valid),
    .rd_data           (grid_rd_data),
    .prof_rd_en        (prof_rd_en),
    .prof_rd_addr      (prof_rd_addr),
    .prof_rd_data      (prof_rd_data),
    .prof_wr_en        (prof_wr_en),
    .prof_wr_addr      (prof_wr_addr),
    .prof_wr_data      (prof_wr_data),
    .peak_valid        (peak_in_valid),
    .peak_root         (peak_in_root),
    .peak_bin          (peak_in_bin),
    .peak_low          (peak_in_low),
    .peak_high         (peak_in_high),
    .peak_ready        (peak_in_ready),
    .replay_valid      (peak_replay_valid),
    .replay_pair       (peak_replay_pair),
    .replay_done       (peak_replay_done)
  );

  srad_prof u_prof (
    .clk     (clk_corr),
    .rd_en   (prof_rd_en),
    .rd_addr (prof_rd_addr),
    .rd_data (prof_rd_data),
    .wr_en   (prof_wr_en),
    .wr_addr (prof_wr_addr),
    .wr_data (prof_wr_data)
  );

  srad_peak u_peak (
    .clk                 (clk_peak),
    .rst_n               (rst_core_sync_n),
    .cfg                 (cfg),
    .msga_done           (msga_done),
    .clock_request       (peak_clock_request),
    .in_valid            (peak_in_valid),
    .in_root             (peak_in_root),
    .in_bin              (peak_in_bin),
    .in_low              (peak_in_low),
    .in_high             (peak_in_high),
    .in_ready            (peak_in_ready),
    .replay_valid        (peak_replay_valid),
    .replay_pair         (peak_replay_pair),
    .replay_done         (peak_replay_done),
    .rpt_valid           (det_rpt_valid),
    .rpt_data            (det_rpt_data),
    .rpt_ready           (det_rpt_ready),
    .occasion_done       (occasion_done),
    .candidate_count     (candidate_count),
    .candidate0_preamble (candidate0_preamble),
    .candidate0_ta       (candidate0_ta),
    .candidate1_preamble (candidate1_preamble),
    .candidate1_ta       (candidate1_ta)
  );

  srad_assoc u_assoc (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .cfg                 (cfg),
    .preamble_complete   (preamble_complete),
    .payload_complete    (payload_complete),
    .framing_error       (framing_error),
    .occasion_done       (occasion_done),
    .candidate_count     (candidate_count),
    .candidate0_preamble (candidate0_preamble),
    .candidate0_ta       (candidate0_ta),
    .candidate1_preamble (candidate1_preamble),
    .candidate1_ta       (candidate1_ta),
    .est_start           (est_start),
    .est_port            (est_port),
    .est_ta              (est_ta),
    .est_done            (est_done),
    .est_pass            (est_pass),
    .est_noise_total     (est_noise_total),
    .comb_start          (comb_start),
    .comb_ta             (comb_ta),
    .comb_last_read      (comb_last_read),
    .comb_busy           (comb_busy),
    .rpt_valid           (assoc_rpt_valid),
    .rpt_data            (assoc_rpt_data),
    .rpt_ready           (assoc_rpt_ready),
    .msga_done           (msga_done)
  );

  srad_dmrs #(.LANES(LANES)) u_dmrs (
    .clk           (clk_dmrs),
    .rst_n         (rst_core_sync_n),
    .cfg           (cfg),
    .clock_request (dmrs_clock_request),
    .start         (est_start),
    .port          (est_port),
    .ta            (est_ta),
    .done          (est_done),
    .pass          (est_pass),
    .noise_total   (est_noise_total),
    .rd_req        (dmrs_rd_req),
    .rd_word       (dmrs_rd_word),
    .rd_grant      (dmrs_rd_grant),
    .rd_valid      (dmrs_rd_valid),
    .rd_data       (grid_rd_data),
    .prb_index     (prb_index),
    .prb_h         (prb_h),
    .prb_mantissa  (prb_mantissa),
    .prb_exponent  (prb_exponent),
    .prb_weight    (prb_weight)
  );

  srad_comb #(.LANES(LANES)) u_comb (
    .clk           (clk_comb),
    .rst_n         (rst_core_sync_n),
    .cfg           (cfg),
    .clock_request (comb_clock_request),
    .start         (comb_start),
    .ta            (comb_ta),
    .last_read     (comb_last_read),
    .busy          (comb_busy),
    .rd_req        (comb_rd_req),
    .rd_word       (comb_rd_word),
    .rd_grant      (comb_rd_grant),
    .rd_valid      (comb_rd_valid),
    .rd_data       (grid_rd_data),
    .prb_index     (prb_index),
    .prb_h         (prb_h),
    .prb_mantissa  (prb_mantissa),
    .prb_exponent  (prb_exponent),
    .prb_weight    (prb_weight),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_last      (sym_last),
    .sym_ready     (sym_ready)
  );

  srad_report u_report (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .det_valid   (det_rpt_valid),
    .det_data    (det_rpt_data),
    .det_ready   (det_rpt_ready),
    .assoc_valid (assoc_rpt_valid),
    .assoc_data  (assoc_rpt_data),
    .assoc_ready (assoc_rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready)
  );

  srad_regs u_regs (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .cfg_pending    (cfg_pending),
    .ingress_quiet  (ingress_quiet),
    .msga_done      (msga_done)
  );

endmodule
