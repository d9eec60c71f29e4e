// AHB-Lite registers on clk_fabric and the configuration transfer to the core.
// Writes land in shadow registers; a commit copies them into a snapshot, which is held stable while a request
// toggle crosses to the core and its acknowledge comes back. The core's own copy is kept in srad_cfg_rx on
// clk_core. Read data is registered at the end of the address phase from the next state of every register,
// so a read sees a write made in the data phase beside it.
module srad_regs (
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,

  // burst, protection, SEQ against NONSEQ and unused write data bits are accepted and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,

  input  logic                  clk_core,
  input  logic                  rst_core_n,
  output srad_pkg::cfg_t        cfg,
  output logic                  cfg_valid,
  output logic                  cfg_pending,
  input  logic                  ingress_quiet,
  input  logic                  msga_done
);

  import srad_pkg::*;

  // register map, word index
  localparam logic [4:0] INDEX_ID         = 5'd0;
  localparam logic [4:0] INDEX_CTRL       = 5'd1;
  localparam logic [4:0] INDEX_STATUS     = 5'd2;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd3;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] INDEX_MSGA_COUNT = 5'd5;
  localparam logic [4:0] INDEX_NCS        = 5'd8;
  localparam logic [4:0] INDEX_THRESHOLD  = 5'd9;
  localparam logic [4:0] INDEX_ROOT0      = 5'd10;
  localparam logic [4:0] INDEX_ASSOC      = 5'd14;
  localparam logic [4:0] INDEX_DMRS_MASK  = 5'd15;
  localparam logic [4:0] INDEX_GOLD       = 5'd16;
  localparam logic [4:0] INDEX_AVG_SCALE  = 5'd17;
  localparam logic [4:0] INDEX_QUALITY    = 5'd18;

  localparam logic [31:0] BLOCK_ID = 32'h5352_4144;

  localparam cfg_t SHADOW_RESET = '{
    ncs:           8'd8,
    threshold:     16'h0A00,
    root_u:        '0,
    root_v:        '0,
    nppr_log2:     '0,
    ndmrs_log2:    '0,
    grid_occasion: '0,
    dmrs_mask:     14'h0004,
    n_id:          '0,
    n_scid:        1'b0,
    slot:          '0,
    avg_scale:     16'd5461,
    quality:       16'h0010
  };

  // address phase
  logic [9:0] index;
  logic       transfer;
  logic       mapped;
  logic       legal;
  logic       take;
  logic       refuse;

  assign index    = ahb_haddr[11:2];
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped   = (index <= 10'(INDEX_MSGA_COUNT)) | ((index >= 10'(INDEX_NCS)) & (index <= 10'(INDEX_QUALITY)));
  assign legal    = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & mapped;
  assign take     = transfer & legal;
  assign refuse   = transfer & ~legal;

  // data phase
  logic       data_write;
  logic [4:0] data_index;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_write <= 1'b0;
    end else begin
      data_write <= take & ahb_hwrite;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take) begin
      data_index <= index[4:0];
    end
  end

  // An illegal transfer gets ERROR with HREADYOUT low, then ERROR with HREADYOUT high.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= ~refuse;
      ahb_hresp     <= refuse | ~ahb_hreadyout;
    end
  end

  // shadow registers
  cfg_t shadow;
  cfg_t shadow_next;

  always_comb begin
    shadow_next = shadow;
    if (data_write) begin
      case (data_index)
        INDEX_NCS: begin
          shadow_next.ncs = ahb_hwdata[7:0];
        end
        INDEX_THRESHOLD: begin
          shadow_next.threshold = ahb_hwdata[15:0];
        end
        INDEX_ASSOC: begin
          shadow_next.nppr_log2     = ahb_hwdata[2:0];
          shadow_next.ndmrs_log2    = ahb_hwdata[5:4];
          shadow_next.grid_occasion = ahb_hwdata[11:8];
        end
        INDEX_DMRS_MASK: begin
          shadow_next.dmrs_mask = ahb_hwdata[13:0];
        end
        INDEX_GOLD: begin
          shadow_next.n_id   = ahb_hwdata[15:0];
          shadow_next.n_scid = ahb_hwdata[16];
          shadow_next.slot   = ahb_hwdata[31:24];
        end
        INDEX_AVG_SCALE: begin
          shadow_next.avg_scale = ahb_hwdata[15:0];
        end
        INDEX_QUALITY: begin
          shadow_next.quality = ahb_hwdata[15:0];
        end
        default: begin
          for (int r = 0; r < ROOTS; r++) begin
            if (data_index == INDEX_ROOT0 + 5'(r)) begin
              shadow_next.root_u[r] = ahb_hwdata[7:0];
              shadow_next.root_v[r] = ahb_hwdata[15:8];
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      shadow <= SHADOW_RESET;
    end else begin
      shadow <= shadow_next;
    end
  end

  // crossings from the core
  logic acknowledge;
  logic core_cfg_valid;
  logic msga_toggle;
  logic acknowledge_sync;
  logic core_cfg_valid_sync;
  logic msga_toggle_sync;

  srad_sync_2ff #(.WIDTH(3)) u_core_sync (
    .clk (clk_fabric),
    .d   ({acknowledge, core_cfg_valid, msga_toggle}),
    .q   ({acknowledge_sync, core_cfg_valid_sync, msga_toggle_sync})
  );

  // commit and transfer
  logic   request;
  cfg_t   snapshot;
  logic   in_flight;
  logic   in_flight_last;
  logic   needed;
  logic   committed;
  logic   commit_waiting;
  logic   commit_in_flight;
  logic   commit_write;
  logic   start;
  logic   done;
  logic   committed_next;
  logic   commit_waiting_next;
  logic   commit_in_flight_next;

  assign in_flight    = request ^ acknowledge_sync;
  assign needed       = ~core_cfg_valid_sync;
  assign commit_write = data_write & (data_index == INDEX_CTRL) & ahb_hwdata[0];
  assign done         = in_flight_last & ~in_flight;

  // Nothing starts in the cycle after a transfer ends, because the core's valid flag crosses in its own
  // synchronizer and may arrive one cycle after the acknowledge.
  assign start = ~in_flight & ~in_flight_last & (commit_waiting | (needed & committed));

  assign committed_next        = committed | commit_write;
  assign commit_waiting_next   = (commit_waiting & ~start) | commit_write;
  assign commit_in_flight_next = start ? commit_waiting : (commit_in_flight & ~done);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      request          <= 1'b0;
      in_flight_last   <= 1'b0;
      committed        <= 1'b0;
      commit_waiting   <= 1'b0;
      commit_in_flight <= 1'b0;
    end else begin
      request          <= request ^ start;
      in_flight_last   <= in_flight;
      committed        <= committed_next;
      commit_waiting   <= commit_waiting_next;
      commit_in_flight <= commit_in_flight_next;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (start && commit_waiting) begin
      snapshot <= shadow;
    end
  end

  // msgA counter
  logic        msga_seen;
  logic        msga_event;
  logic [15:0] msga_count;
  logic [15:0] msga_count_next;
  logic [2:0]  msga_settle;
  logic        msga_settled;

  // A core reset near the end of our reset can clear the core's toggle, and the change may arrive up to six
  // cycles after we leave reset. Toggle changes are therefore taken as seen without counting for seven cycles;
  // the core holds real msgA done events back for longer than that.
  assign msga_settled = &msga_settle;

  // settle count after reset
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      msga_settle <= '0;
    end else if (!msga_settled) begin
      msga_settle <= msga_settle + 3'd1;
    end
  end

  assign msga_event      = msga_settled & (msga_toggle_sync ^ msga_seen);
  assign msga_count_next = msga_count + 16'(msga_event);

  always_ff @(posedge clk_fabric) begin
    msga_seen <= msga_toggle_sync;
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      msga_count <= '0;
    end else begin
      msga_count <= msga_count_next;
    end
  end

  // interrupts
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set   = {needed & ~committed, msga_event, done & commit_in_flight};
  assign irq_clear = (data_write && data_index == INDEX_IRQ_STATUS) ? ahb_hwdata[2:0] : 3'b000;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (data_write && data_index == INDEX_IRQ_ENABLE) ? ahb_hwdata[2:0] : irq_enable;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, from the next state of the addressed register
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (index[4:0])
      INDEX_ID: begin
        read_value = BLOCK_ID;
      end
      INDEX_STATUS: begin
        read_value[0] = commit_waiting_next | commit_in_flight_next;
        read_value[1] = needed;
        read_value[2] = committed_next;
      end
      INDEX_IRQ_STATUS: begin
        read_value[2:0] = irq_status_next;
      end
      INDEX_IRQ_ENABLE: begin
        read_value[2:0] = irq_enable_next;
      end
      INDEX_MSGA_COUNT: begin
        read_value[15:0] = msga_count_next;
      end
      INDEX_NCS: begin
        read_value[7:0] = shadow_next.ncs;
      end
      INDEX_THRESHOLD: begin
        read_value[15:0] = shadow_next.threshold;
      end
      INDEX_ASSOC: begin
        read_value[2:0]  = shadow_next.nppr_log2;
        read_value[5:4]  = shadow_next.ndmrs_log2;
        read_value[11:8] = shadow_next.grid_occasion;
      end
      INDEX_DMRS_MASK: begin
        read_value[13:0] = shadow_next.dmrs_mask;
      end
      INDEX_GOLD: begin
        read_value[15:0]  = shadow_next.n_id;
        read_value[16]    = shadow_next.n_scid;
        read_value[31:24] = shadow_next.slot;
      end
      INDEX_AVG_SCALE: begin
        read_value[15:0] = shadow_next.avg_scale;
      end
      INDEX_QUALITY: begin
        read_value[15:0] = shadow_next.quality;
      end
      default: begin
        for (int r = 0; r < ROOTS; r++) begin
          if (index[4:0] == INDEX_ROOT0 + 5'(r)) begin
            read_value[7:0]  = shadow_next.root_u[r];
            read_value[15:8] = shadow_next.root_v[r];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (take && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // core side
  srad_cfg_rx u_cfg_rx (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .request      (request),
    .snapshot     (snapshot),
    .acknowledge  (acknowledge),
    .quiet        (ingress_quiet),
    .cfg          (cfg),
    .cfg_valid    (core_cfg_valid),
    .cfg_pending  (cfg_pending),
    .msga_done    (msga_done),
    .msga_toggle  (msga_toggle)
  );

  assign cfg_valid = core_cfg_valid;

endmodule
