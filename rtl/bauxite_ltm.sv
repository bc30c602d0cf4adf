module bauxite_ltm #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  input  logic        px_in_valid,
  output logic        px_in_ready,
  input  logic [35:0] px_in_data,
  input  logic        px_in_sof,
  input  logic        px_in_eol,

  output logic        px_out_valid,
  input  logic        px_out_ready,
  output logic [35:0] px_out_data,
  output logic        px_out_sof,
  output logic        px_out_eol,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // an odd lane count gives the unpaired lane a second crossbar port
  localparam int PORTS = LANES + LANES % 2;

  // core reset
  logic core_rst_n;

  ltm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // register bus handshake
  logic        hs_req;
  logic [11:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic [6:0]  status_core;
  logic [5:0]  event_toggle;
  logic [9:0]  bist_fail_bits;

  // active configuration
  logic [10:0]     cfg_width;
  logic [10:0]     cfg_height;
  logic [15:0]     cfg_timeout;
  logic [24*8-1:0] cfg_weight_edge;
  logic [24*6-1:0] cfg_weight_value;
  logic [16*14-1:0] cfg_gamma_edge;
  logic [16*14-1:0] cfg_gamma_offset;
  logic [16*14-1:0] cfg_gamma_slope;
  logic [8*14-1:0]  cfg_detail_edge;
  logic [8*14-1:0]  cfg_detail_offset;
  logic [8*14-1:0]  cfg_detail_slope;

  // frame control
  logic commit_pending;
  logic commit_apply;
  logic size_changed;
  logic grid_valid;
  logic refresh_busy;
  logic frame_active;
  logic clear_busy;
  logic event_early_end;
  logic event_timeout;
  logic event_short_line;
  logic event_long_line;
  logic event_no_sof;
  logic event_refresh_done;
  logic flush_start;
  logic flush_done;
  logic refresh_start;
  logic refresh_done;
  logic clear_start;
  logic clear_done;

  // luma stream to the grid builder
  logic        pix_valid;
  logic [13:0] pix_luma;
  logic [10:0] pix_x;
  logic [10:0] pix_y;
  logic [6:0]  read_row_low;

  // grid accesses
  logic [1:0]          pp_rd_req;
  logic [2*7-1:0]      pp_rd_row;
  logic [2*6-1:0]      pp_rd_col;
  logic [2*64-1:0]     pp_rd_data;
  logic                row_wr_req;
  logic [6:0]          row_wr_row;
  logic [5:0]          row_wr_col;
  logic [63:0]         row_wr_data;
  logic                row_wr_grant;
  logic [PORTS-1:0]    lane_req;
  logic [PORTS-1:0]    lane_we;
  logic [PORTS*7-1:0]  lane_row;
  logic [PORTS*6-1:0]  lane_col;
  logic [PORTS*64-1:0] lane_wdata;
  logic [PORTS*2-1:0]  lane_wmask;
  logic [PORTS*64-1:0] lane_rdata;

  // grid bank ports
  logic [7:0]      bank_req;
  logic [7:0]      bank_we;
  logic [8*9-1:0]  bank_addr;
  logic [8*64-1:0] bank_wdata;
  logic [8*2-1:0]  bank_wmask;
  logic [8*64-1:0] bank_rdata;

  // line sram ports
  logic [1:0]      line_req;
  logic [1:0]      line_we;
  logic [2*8-1:0]  line_addr;
  logic [2*64-1:0] line_wdata;
  logic [2*2-1:0]  line_wmask;
  logic [2*64-1:0] line_rdata;

  // memory bist
  logic [9:0] bist_sel;
  logic       bist_we;
  logic       bist_re;
  logic [8:0] bist_addr;
  logic [1:0] bist_code;
  logic       bist_clear;
  logic [9:0] macro_fail;
  logic [9:0] macro_enable;

  ltm_apb_if u_apb_if (
    .apb_pclk       (apb_pclk),
    .scan_en        (scan_en),
    .apb_presetn    (apb_presetn),
    .rst_n_pin      (rst_n),
    .scan_mode      (scan_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_write       (hs_write),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .status_core    (status_core),
    .event_toggle   (event_toggle),
    .bist_fail_bits (bist_fail_bits)
  );

  ltm_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .hs_req             (hs_req),
    .hs_addr            (hs_addr),
    .hs_write           (hs_write),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .commit_pending     (commit_pending),
    .commit_apply       (commit_apply),
    .size_changed       (size_changed),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_timeout        (cfg_timeout),
    .cfg_weight_edge    (cfg_weight_edge),
    .cfg_weight_value   (cfg_weight_value),
    .cfg_gamma_edge     (cfg_gamma_edge),
    .cfg_gamma_offset   (cfg_gamma_offset),
    .cfg_gamma_slope    (cfg_gamma_slope),
    .cfg_detail_edge    (cfg_detail_edge),
    .cfg_detail_offset  (cfg_detail_offset),
    .cfg_detail_slope   (cfg_detail_slope),
    .grid_valid         (grid_valid),
    .refresh_busy       (refresh_busy),
    .frame_active       (frame_active),
    .clear_busy         (clear_busy),
    .event_early_end    (event_early_end),
    .event_timeout      (event_timeout),
    .event_short_line   (event_short_line),
    .event_long_line    (event_long_line),
    .event_no_sof       (event_no_sof),
    .event_refresh_done (event_refresh_done),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .status_core        (status_core),
    .event_toggle       (event_toggle)
  );

  // pixel stream between the three pixel units
  logic        advance;
  logic        path_enable;
  logic        interp_drained;
  logic        pipeline_drained;
  logic        luma_valid;
  logic        luma_valid_next;
  logic [35:0] luma_rgb;
  logic        luma_first;
  logic        luma_eol;
  logic        luma_drained;
  logic        frame_end;
  logic        frame_prefetch;
  logic        pipe_flush;
  logic        advance_request;
  logic        out_drained;
  logic        scale_valid_next;
  logic [35:0] scale_rgb;
  logic        scale_first;
  logic        scale_eol;
  logic        path_drained;
  logic        pipe_flush_east;

  ltm_pixel_in u_pixel_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_en            (bist_en),
    .px_in_valid        (px_in_valid),
    .px_in_data         (px_in_data),
    .px_in_sof          (px_in_sof),
    .px_in_eol          (px_in_eol),
    .px_in_ready        (px_in_ready),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_timeout        (cfg_timeout),
    .pix_valid          (pix_valid),
    .pix_luma           (pix_luma),
    .pix_x              (pix_x),
    .pix_y              (pix_y),
    .flush_start        (flush_start),
    .flush_done         (flush_done),
    .refresh_start      (refresh_start),
    .refresh_done       (refresh_done),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .commit_pending     (commit_pending),
    .commit_apply       (commit_apply),
    .size_changed       (size_changed),
    .grid_valid         (grid_valid),
    .refresh_busy       (refresh_busy),
    .frame_active       (frame_active),
    .clear_busy         (clear_busy),
    .event_early_end    (event_early_end),
    .event_timeout      (event_timeout),
    .event_short_line   (event_short_line),
    .event_long_line    (event_long_line),
    .event_no_sof       (event_no_sof),
    .event_refresh_done (event_refresh_done),
    .advance            (advance),
    .path_enable        (path_enable),
    .interp_drained     (interp_drained),
    .pipeline_drained   (pipeline_drained),
    .luma_valid         (luma_valid),
    .luma_valid_next    (luma_valid_next),
    .luma_rgb           (luma_rgb),
    .luma_first         (luma_first),
    .luma_eol           (luma_eol),
    .luma_drained       (luma_drained),
    .frame_end          (frame_end),
    .frame_prefetch     (frame_prefetch),
    .pipe_flush         (pipe_flush)
  );

  ltm_pixel_path u_pixel_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_gamma_edge    (cfg_gamma_edge),
    .cfg_gamma_offset  (cfg_gamma_offset),
    .cfg_gamma_slope   (cfg_gamma_slope),
    .cfg_detail_edge   (cfg_detail_edge),
    .cfg_detail_offset (cfg_detail_offset),
    .cfg_detail_slope  (cfg_detail_slope),
    .pp_rd_req         (pp_rd_req),
    .pp_rd_row         (pp_rd_row),
    .pp_rd_col         (pp_rd_col),
    .pp_rd_data        (pp_rd_data),
    .read_row_low      (read_row_low),
    .luma_valid        (luma_valid),
    .luma_valid_next   (luma_valid_next),
    .luma_rgb          (luma_rgb),
    .pix_luma          (pix_luma),
    .pix_x             (pix_x),
    .pix_y             (pix_y),
    .luma_first        (luma_first),
    .luma_eol          (luma_eol),
    .luma_drained      (luma_drained),
    .grid_valid        (grid_valid),
    .frame_end         (frame_end),
    .frame_prefetch    (frame_prefetch),
    .pipe_flush        (pipe_flush),
    .advance           (advance),
    .path_enable       (path_enable),
    .interp_drained    (interp_drained),
    .pipeline_drained  (pipeline_drained),
    .advance_request   (advance_request),
    .out_drained       (out_drained),
    .scale_valid_next  (scale_valid_next),
    .scale_rgb         (scale_rgb),
    .scale_first       (scale_first),
    .scale_eol         (scale_eol),
    .path_drained      (path_drained),
    .pipe_flush_east   (pipe_flush_east)
  );

  ltm_pixel_out u_pixel_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bist_en          (bist_en),
    .px_out_valid     (px_out_valid),
    .px_out_ready     (px_out_ready),
    .px_out_data      (px_out_data),
    .px_out_sof       (px_out_sof),
    .px_out_eol       (px_out_eol),
    .advance          (advance),
    .scale_valid_next (scale_valid_next),
    .scale_rgb        (scale_rgb),
    .scale_first      (scale_first),
    .scale_eol        (scale_eol),
    .pipe_flush_east  (pipe_flush_east),
    .path_drained     (path_drained),
    .advance_request  (advance_request),
    .out_drained      (out_drained)
  );

  ltm_grid_builder u_grid_builder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pix_valid        (pix_valid),
    .pix_luma         (pix_luma),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_weight_edge  (cfg_weight_edge),
    .cfg_weight_value (cfg_weight_value),
    .read_row_low     (read_row_low),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .row_wr_req       (row_wr_req),
    .row_wr_row       (row_wr_row),
    .row_wr_col       (row_wr_col),
    .row_wr_data      (row_wr_data),
    .row_wr_grant     (row_wr_grant),
    .line_req         (line_req),
    .line_we          (line_we),
    .line_addr        (line_addr),
    .line_wdata       (line_wdata),
    .line_wmask       (line_wmask),
    .line_rdata       (line_rdata)
  );

  ltm_filter_engine #(
    .LANES (LANES)
  ) u_filter_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .refresh_start (refresh_start),
    .refresh_done  (refresh_done),
    .lane_req      (lane_req),
    .lane_we       (lane_we),
    .lane_row      (lane_row),
    .lane_col      (lane_col),
    .lane_wdata    (lane_wdata),
    .lane_wmask    (lane_wmask),
    .lane_rdata    (lane_rdata)
  );

  ltm_bank_xbar #(
    .LANES (LANES)
  ) u_bank_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_req     (lane_req),
    .lane_we      (lane_we),
    .lane_row     (lane_row),
    .lane_col     (lane_col),
    .lane_wdata   (lane_wdata),
    .lane_wmask   (lane_wmask),
    .lane_rdata   (lane_rdata),
    .pp_rd_req    (pp_rd_req),
    .pp_rd_row    (pp_rd_row),
    .pp_rd_col    (pp_rd_col),
    .pp_rd_data   (pp_rd_data),
    .row_wr_req   (row_wr_req),
    .row_wr_row   (row_wr_row),
    .row_wr_col   (row_wr_col),
    .row_wr_data  (row_wr_data),
    .row_wr_grant (row_wr_grant),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .bank_req     (bank_req),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_wmask   (bank_wmask),
    .bank_rdata   (bank_rdata)
  );

  ltm_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .macro_fail (macro_fail),
    .bist_sel   (bist_sel),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_code  (bist_code),
    .bist_clear (bist_clear),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .fail_bits  (bist_fail_bits)
  );

  // grid banks
  ltm_sram_512x64 u_grid_bank [7:0] (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .req          (bank_req),
    .we           (bank_we),
    .addr         (bank_addr),
    .wdata        (bank_wdata),
    .wmask        (bank_wmask),
    .rdata        (bank_rdata),
    .bist_mode    (bist_en),
    .bist_sel     (bist_sel[7:0]),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_code    (bist_code),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[7:0]),
    .macro_enable (macro_enable[7:0])
  );

  // line srams
  ltm_sram_256x64 u_line_sram [1:0] (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .req          (line_req),
    .we           (line_we),
    .addr         (line_addr),
    .wdata        (line_wdata),
    .wmask        (line_wmask),
    .rdata        (line_rdata),
    .bist_mode    (bist_en),
    .bist_sel     (bist_sel[9:8]),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr[7:0]),
    .bist_code    (bist_code),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[9:8]),
    .macro_enable (macro_enable[9:8])
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // bist and the grid clear keep to four macros a cycle
  always_ff @(posedge clk) begin
    if (core_rst_n && (bist_en || clear_busy)) begin
      assert ($countones(macro_enable) <= 4)
        else $error("more than four macros enabled in one cycle: %b", macro_enable);
    end
  end

endmodule
