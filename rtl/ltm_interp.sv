module ltm_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   stage_clk,
  input  logic         transfer,
  input  logic [10:0]  pix_x,
  input  logic [10:0]  pix_y,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic         frame_prefetch,
  output logic [1:0]   pp_rd_req,
  output logic [13:0]  pp_rd_row,
  output logic [11:0]  pp_rd_col,
  input  logic [127:0] pp_rd_data,
  output logic [6:0]   read_row_low,
  output logic [13:0]  illumination
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  logic        geometry_clk;
  logic [6:0]  last_column;
  logic [6:0]  last_row;
  logic [3:0]  line_read_low;
  logic [10:0] last_line;
  logic        tall_frame;

  logic [10:0] shifted_x;
  logic        before_x;
  logic        clamp_x;
  logic [6:0]  column0;
  logic [3:0]  weight_x;

  logic [10:0] shifted_y;
  logic        before_y;
  logic        clamp_y;
  logic [6:0]  row0;
  logic [6:0]  row1;
  logic [3:0]  weight_y;
  logic        single_row;

  logic [6:0]  next_raw;
  logic        before_next;
  logic        clamp_next;
  logic [6:0]  next_row0;
  logic [6:0]  next_row1;
  logic        next_single;

  logic        line_start;
  logic        step;
  logic        has_next;
  logic        take_high;
  logic        window_move;
  logic        consume;
  logic        regular_read;
  logic        next_line_read;
  logic [5:0]  regular_column;
  logic        read;
  logic        read_clk;
  logic        window_clk;

  logic [13:0] low0;
  logic [13:0] high0;
  logic [13:0] low1;
  logic [13:0] high1;

  logic [13:0] cell00;
  logic [13:0] cell10;
  logic [13:0] cell01;
  logic [13:0] cell11;
  logic [3:0]  window_weight_x;
  logic [3:0]  window_weight_y;

  logic signed [14:0] slope0;
  logic signed [14:0] slope1;
  logic [17:0] horizontal0;
  logic [17:0] horizontal1;
  logic [3:0]  horizontal_weight_y;

  logic signed [18:0] vertical_slope;

  // grid size, GW - 1 = (FRAME_WIDTH - 8) / 16 for widths in steps of 8. The size changes only at a
  // COMMIT and every COMMIT is followed by the frame prefetch, so the geometry is registered there.
  ltm_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (frame_prefetch),
    .test_enable (gate_test),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 7'd0;
      last_row <= 7'd0;
      line_read_low <= 4'd0;
      last_line <= 11'd0;
    end else begin
      last_column <= 7'((cfg_width - 11'd8) >> 4);
      last_row <= 7'((cfg_height - 11'd8) >> 4);
      line_read_low <= 4'(cfg_width - 11'd8);
      last_line <= cfg_height - 11'd1;
    end
  end

  // the prefetch itself reads row 1 too when the grid has two cell rows or more
  assign tall_frame = (cfg_height > 11'd16);

  // cell column and weight
  assign shifted_x = pix_x - 11'd8;
  assign before_x = (pix_x[10:3] == 8'd0);
  assign clamp_x = ~before_x & (shifted_x[10:4] >= last_column);
  assign column0 = before_x ? 7'd0 : clamp_x ? last_column : shifted_x[10:4];
  assign weight_x = (before_x | clamp_x) ? 4'd0 : shifted_x[3:0];

  // cell row and weight
  assign shifted_y = pix_y - 11'd8;
  assign before_y = (pix_y[10:3] == 8'd0);
  assign clamp_y = ~before_y & (shifted_y[10:4] >= last_row);
  assign row0 = before_y ? 7'd0 : clamp_y ? last_row : shifted_y[10:4];
  assign weight_y = (before_y | clamp_y) ? 4'd0 : shifted_y[3:0];
  assign single_row = (row0 == last_row);
  assign row1 = single_row ? row0 : row0 + 7'd1;

  // rows of the next line
  assign next_raw = 7'((pix_y - 11'd7) >> 4);
  assign before_next = (pix_y < 11'd7);
  assign clamp_next = ~before_next & (next_raw >= last_row);
  assign next_row0 = before_next ? 7'd0 : clamp_next ? last_row : next_raw;
  assign next_single = (next_row0 == last_row);
  assign next_row1 = next_single ? next_row0 : next_row0 + 7'd1;

  // window moves at a line start and when the pixel enters a new cell column
  assign line_start = (pix_x == 11'd0);
  assign step = (pix_x[3:0] == 4'd8) & (pix_x[10:4] != 7'd0) & (pix_x[10:4] <= last_column);
  assign has_next = (column0 != last_column);
  assign take_high = ~column0[0];
  assign window_move = transfer & (line_start | step);
  assign consume = transfer & (line_start | (step & has_next));

  // reads: the next even cell column sixteen pixels ahead, and word 0 of the next line eight pixels before its end
  assign regular_read = transfer & (line_start | (step & ~column0[0])) & ((last_column - column0) >= 7'd2);
  assign regular_column = column0[6:1] + 6'd1;
  assign next_line_read = transfer & (pix_x == {last_column, line_read_low}) & (pix_y != last_line);

  assign read = regular_read | next_line_read | frame_prefetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_rd_req <= 2'b00;
      read_row_low <= 7'd0;
    end else begin
      pp_rd_req[0] <= read;
      pp_rd_req[1] <= (regular_read & ~single_row) | (next_line_read & ~next_single) | (frame_prefetch & tall_frame);

      if (frame_prefetch) begin
        read_row_low <= 7'd0;
      end else if (transfer) begin
        read_row_low <= row0;
      end
    end
  end

  ltm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (gate_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_rd_row <= 14'd0;
      pp_rd_col <= 12'd0;
    end else begin
      if (regular_read) begin
        pp_rd_row[6:0] <= row0;
        pp_rd_col[5:0] <= regular_column;
      end else begin
        pp_rd_row[6:0] <= frame_prefetch ? 7'd0 : next_row0;
        pp_rd_col[5:0] <= 6'd0;
      end

      // port 1 is loaded only when it reads, so its column can differ from port 0
      if (regular_read && !single_row) begin
        pp_rd_row[13:7] <= row1;
        pp_rd_col[11:6] <= regular_column;
      end else if ((next_line_read && !next_single) || (frame_prefetch && tall_frame)) begin
        pp_rd_row[13:7] <= frame_prefetch ? 7'd1 : next_row1;
        pp_rd_col[11:6] <= 6'd0;
      end
    end
  end

  // window of four cells; row j1 comes from port 0 when it equals row j0
  assign low0 = pp_rd_data[13:0];
  assign high0 = pp_rd_data[45:32];
  assign low1 = single_row ? pp_rd_data[13:0] : pp_rd_data[77:64];
  assign high1 = single_row ? pp_rd_data[45:32] : pp_rd_data[109:96];

  ltm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_move),
    .test_enable (gate_test),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell00 <= 14'd0;
      cell10 <= 14'd0;
      cell01 <= 14'd0;
      cell11 <= 14'd0;
    end else begin
      cell00 <= line_start ? low0 : cell10;
      cell01 <= line_start ? low1 : cell11;
      if (has_next) begin
        cell10 <= take_high ? high0 : low0;
        cell11 <= take_high ? high1 : low1;
      end else if (line_start) begin
        cell10 <= low0;
        cell11 <= low1;
      end
    end
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window_weight_x <= 4'd0;
      window_weight_y <= 4'd0;
    end else begin
      window_weight_x <= weight_x;
      window_weight_y <= weight_y;
    end
  end

  // horizontal interpolation, 16 times the value
  assign slope0 = $signed({1'b0, cell10}) - $signed({1'b0, cell00});
  assign slope1 = $signed({1'b0, cell11}) - $signed({1'b0, cell01});

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      horizontal0 <= 18'd0;
      horizontal1 <= 18'd0;
      horizontal_weight_y <= 4'd0;
    end else begin
      horizontal0 <= 18'($signed({2'b00, cell00, 4'd0}) + slope0 * $signed({1'b0, window_weight_x}));
      horizontal1 <= 18'($signed({2'b00, cell01, 4'd0}) + slope1 * $signed({1'b0, window_weight_x}));
      horizontal_weight_y <= window_weight_y;
    end
  end

  // vertical interpolation and rounding
  assign vertical_slope = $signed({1'b0, horizontal1}) - $signed({1'b0, horizontal0});

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      illumination <= 14'd0;
    end else begin
      illumination <= 14'(($signed({2'b00, horizontal0, 4'd0}) + vertical_slope * $signed({1'b0, horizontal_weight_y}) + 24'sd128) >>> 8);
    end
  end

  assert property (@(posedge clk) ((regular_read & next_line_read) | (frame_prefetch & transfer)) !== 1'b1)
    else $error("two grid reads requested for one pixel");

  // a read returns in its fourth cycle, so none may be in flight on a port that the window takes from
  assert property (@(posedge clk) (consume & ($past(pp_rd_req[0], 1) | $past(pp_rd_req[0], 2) | $past(pp_rd_req[0], 3))) !== 1'b1)
    else $error("window took grid port 0 while its read was in flight");

  assert property (@(posedge clk) (consume & ~single_row & ($past(pp_rd_req[1], 1) | $past(pp_rd_req[1], 2) | $past(pp_rd_req[1], 3))) !== 1'b1)
    else $error("window took grid port 1 while its read was in flight");

endmodule
