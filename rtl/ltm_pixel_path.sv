module ltm_pixel_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [10:0]      cfg_width,
  input  logic [10:0]      cfg_height,
  input  logic [16*14-1:0] cfg_gamma_edge,
  input  logic [16*14-1:0] cfg_gamma_offset,
  input  logic [16*14-1:0] cfg_gamma_slope,
  input  logic [8*14-1:0]  cfg_detail_edge,
  input  logic [8*14-1:0]  cfg_detail_offset,
  input  logic [8*14-1:0]  cfg_detail_slope,
  output logic [1:0]       pp_rd_req,
  output logic [2*7-1:0]   pp_rd_row,
  output logic [2*6-1:0]   pp_rd_col,
  input  logic [2*64-1:0]  pp_rd_data,
  output logic [6:0]       read_row_low,
  input  logic             luma_valid,
  input  logic             luma_valid_next,
  input  logic [35:0]      luma_rgb,
  input  logic [13:0]      pix_luma,
  input  logic [10:0]      pix_x,
  input  logic [10:0]      pix_y,
  input  logic             luma_first,
  input  logic             luma_eol,
  input  logic             luma_drained,
  input  logic             grid_valid,
  input  logic             frame_end,
  input  logic             frame_prefetch,
  input  logic             pipe_flush,
  output logic             advance,
  output logic             path_enable,
  output logic             interp_drained,
  output logic             pipeline_drained,
  input  logic             advance_request,
  input  logic             out_drained,
  output logic             scale_valid_next,
  output logic [35:0]      scale_rgb,
  output logic             scale_first,
  output logic             scale_eol,
  output logic             path_drained,
  output logic             pipe_flush_east
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // stages after luma: interpolation 0 to 2, divider 3 to 9 (gamma gain in 8 and 9), detail gain 10 and 11,
  // gain product and scaling 12 to 14
  localparam int STAGES = 15;
  localparam int DIVIDER_FIRST = 3;
  localparam int GAMMA_FIRST = 8;
  localparam int DETAIL_FIRST = 10;
  localparam int SCALE_FIRST = 12;

  // advances forced after a frame end, besides the first: six take the last pixel from the input register
  // out of interpolation
  localparam logic [2:0] DRAIN_ADVANCES = 3'd5;

  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_valid_next;
  logic [STAGES-1:0] previous_valid;
  logic [STAGES-1:0] previous_valid_next;
  logic [STAGES-1:0] stage_clk;

  logic        frame_end_mid;
  logic [2:0]  drain_count;
  logic        drain_force;
  logic        divider_drained;

  logic [13:0] illumination;
  logic [13:0] illumination_tap;
  logic [13:0] reflectance;
  logic [13:0] gamma_gain;
  logic [13:0] detail_gain;

  logic [35:0] rgb_chain [STAGES];
  logic        first_chain [STAGES+1];
  logic        eol_chain [STAGES+1];
  logic        unity_chain [SCALE_FIRST+2];
  logic [13:0] luma_chain [DIVIDER_FIRST+1];
  logic [13:0] gamma_chain [3];

  // advance: the credit from the output stage, or forced after a frame end
  assign drain_force = frame_end_mid | (drain_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_mid <= 1'b0;
      drain_count <= 3'd0;
      advance <= 1'b0;
      pipe_flush_east <= 1'b0;
      pipeline_drained <= 1'b1;
    end else begin
      frame_end_mid <= frame_end;
      if (frame_end_mid) begin
        drain_count <= DRAIN_ADVANCES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
      advance <= advance_request | drain_force;
      pipe_flush_east <= pipe_flush;
      pipeline_drained <= out_drained;
    end
  end

  // stage valid bits and the clock gate enables, all at one depth from the advance
  assign previous_valid = {stage_valid[STAGES-2:0], luma_valid};
  assign previous_valid_next = {stage_valid_next[STAGES-2:0], luma_valid_next};
  assign stage_valid_next = (stage_enable & previous_valid) | (~stage_enable & stage_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= '0;
      stage_valid <= '0;
    end else begin
      stage_enable <= {STAGES{advance}} & (previous_valid_next | stage_valid_next);
      stage_valid <= stage_valid_next;
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_gate
    ltm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (gate_test),
      .gated_clk   (stage_clk[k])
    );
  end

  assign path_enable = stage_enable[0];
  assign scale_valid_next = stage_valid_next[STAGES-1];

  // emptiness travels east with the pixels, so a later region is always sampled after an earlier one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_drained <= 1'b1;
      divider_drained <= 1'b1;
      path_drained <= 1'b1;
    end else begin
      interp_drained <= luma_drained & ~(|stage_valid[DIVIDER_FIRST-1:0]);
      divider_drained <= interp_drained & ~(|stage_valid[DETAIL_FIRST-1:DIVIDER_FIRST]);
      path_drained <= divider_drained & ~(|stage_valid[STAGES-1:DETAIL_FIRST]);
    end
  end

  // pixel fields that travel beside the arithmetic
  assign rgb_chain[0] = luma_rgb;
  assign first_chain[0] = luma_first;
  assign eol_chain[0] = luma_eol;
  assign unity_chain[0] = ~grid_valid;
  assign luma_chain[0] = pix_luma;
  assign gamma_chain[0] = gamma_gain;

  for (genvar k = 0; k < STAGES; k++) begin : g_marker
    logic first;
    logic eol;

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        eol <= 1'b0;
      end else begin
        first <= first_chain[k];
        eol <= eol_chain[k];
      end
    end

    assign first_chain[k+1] = first;
    assign eol_chain[k+1] = eol;
  end

  for (genvar k = 0; k < STAGES - 1; k++) begin : g_rgb
    logic [35:0] rgb;

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        rgb <= 36'd0;
      end else begin
        rgb <= rgb_chain[k];
      end
    end

    assign rgb_chain[k+1] = rgb;
  end

  for (genvar k = 0; k < SCALE_FIRST + 1; k++) begin : g_unity
    logic unity;

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        unity <= 1'b0;
      end else begin
        unity <= unity_chain[k];
      end
    end

    assign unity_chain[k+1] = unity;
  end

  for (genvar k = 0; k < DIVIDER_FIRST; k++) begin : g_luma
    logic [13:0] luma;

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        luma <= 14'd0;
      end else begin
        luma <= luma_chain[k];
      end
    end

    assign luma_chain[k+1] = luma;
  end

  for (genvar k = 0; k < 2; k++) begin : g_gamma
    logic [13:0] gain;

    always_ff @(posedge stage_clk[DETAIL_FIRST+k] or negedge rst_n) begin
      if (!rst_n) begin
        gain <= 14'd0;
      end else begin
        gain <= gamma_chain[k];
      end
    end

    assign gamma_chain[k+1] = gain;
  end

  // arithmetic
  ltm_interp u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_clk      (stage_clk[DIVIDER_FIRST-1:0]),
    .transfer       (luma_valid & stage_enable[0]),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .frame_prefetch (frame_prefetch),
    .pp_rd_req      (pp_rd_req),
    .pp_rd_row      (pp_rd_row),
    .pp_rd_col      (pp_rd_col),
    .pp_rd_data     (pp_rd_data),
    .read_row_low   (read_row_low),
    .illumination   (illumination)
  );

  ltm_divider u_divider (
    .rst_n            (rst_n),
    .stage_clk        (stage_clk[DETAIL_FIRST-1:DIVIDER_FIRST]),
    .luma             (luma_chain[DIVIDER_FIRST]),
    .illumination     (illumination),
    .illumination_tap (illumination_tap),
    .reflectance      (reflectance)
  );

  ltm_pwl #(
    .SEGMENTS (16)
  ) u_gamma (
    .rst_n     (rst_n),
    .stage_clk (stage_clk[GAMMA_FIRST+1:GAMMA_FIRST]),
    .value     (illumination_tap),
    .edges     (cfg_gamma_edge),
    .offsets   (cfg_gamma_offset),
    .slopes    (cfg_gamma_slope),
    .gain      (gamma_gain)
  );

  ltm_pwl #(
    .SEGMENTS (8)
  ) u_detail (
    .rst_n     (rst_n),
    .stage_clk (stage_clk[DETAIL_FIRST+1:DETAIL_FIRST]),
    .value     (reflectance),
    .edges     (cfg_detail_edge),
    .offsets   (cfg_detail_offset),
    .slopes    (cfg_detail_slope),
    .gain      (detail_gain)
  );

  ltm_scale u_scale (
    .rst_n       (rst_n),
    .stage_clk   (stage_clk[STAGES-1:SCALE_FIRST]),
    .gamma_gain  (gamma_chain[2]),
    .detail_gain (detail_gain),
    .unity       (unity_chain[SCALE_FIRST+1]),
    .rgb         (rgb_chain[STAGES-1]),
    .rgb_scaled  (scale_rgb)
  );

  assign scale_first = first_chain[STAGES];
  assign scale_eol = eol_chain[STAGES];

endmodule
