// Shared formats, sizes and arithmetic helpers of Sedge-RAD
package srad_pkg;

  // msgA framing
  localparam int PREAMBLE_BEATS = 139;
  localparam int PAYLOAD_BEATS  = 1344;
  localparam int MSGA_BEATS     = PREAMBLE_BEATS + PAYLOAD_BEATS;
  localparam int PREAMBLE_WORD  = PAYLOAD_BEATS;
  localparam int SYMBOLS        = 14;
  localparam int SUBCARRIERS    = 96;
  localparam int PRBS           = 8;
  localparam int ROOTS          = 4;
  localparam int ANTENNAS       = 4;
  localparam int MAX_PREAMBLES  = 64;

  // memory sizes
  localparam int GRID_BANKS      = 6;
  localparam int GRID_ADDR_BITS  = 8;
  localparam int GRID_WORD_BITS  = 11;
  localparam int PROF_BANKS      = 4;
  localparam int PROF_ADDR_BITS  = 7;

  // report codes
  localparam logic [3:0] REPORT_DETECTION   = 4'd1;
  localparam logic [3:0] REPORT_ASSOCIATION = 4'd2;

  localparam logic [2:0] OUTCOME_EQUALIZED       = 3'd0;
  localparam logic [2:0] OUTCOME_EQUALIZED_RETRY = 3'd1;
  localparam logic [2:0] OUTCOME_FALLBACK        = 3'd2;
  localparam logic [2:0] OUTCOME_NO_DETECTION    = 3'd3;
  localparam logic [2:0] OUTCOME_NOT_IN_GRID     = 3'd4;
  localparam logic [2:0] OUTCOME_FRAMING_ERROR   = 3'd5;

  // configuration snapshot, as committed over AHB
  typedef struct packed {
    logic [7:0]       ncs;
    logic [15:0]      threshold;
    logic [3:0][7:0]  root_u;
    logic [3:0][7:0]  root_v;
    logic [2:0]       nppr_log2;
    logic [1:0]       ndmrs_log2;
    logic [3:0]       grid_occasion;
    logic [13:0]      dmrs_mask;
    logic [15:0]      n_id;
    logic             n_scid;
    logic [7:0]       slot;
    logic [15:0]      avg_scale;
    logic [15:0]      quality;
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // round half to even of x / 2^n, for 0 < n < width of x
  function automatic logic signed [63:0] rne(input logic signed [63:0] x, input int n);
    logic signed [63:0] floor_part;
    logic [63:0]        fraction;
    logic [63:0]        half;
    floor_part = x >>> n;
    fraction   = x & ((64'd1 << n) - 64'd1);
    half       = 64'd1 << (n - 1);
    if (fraction > half || (fraction == half && floor_part[0]))
      rne = floor_part + 64'sd1;
    else
      rne = floor_part;
  endfunction

  // clamp to a signed 16-bit value
  function automatic logic signed [15:0] sat16(input logic signed [63:0] x);
    if (x > 64'sd32767)
      sat16 = 16'sd32767;
    else if (x < -64'sd32768)
      sat16 = -16'sd32768;
    else
      sat16 = x[15:0];
  endfunction

endpackage
