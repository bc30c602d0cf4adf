module ltm_grid_builder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pix_valid,
  input  logic [13:0]     pix_luma,
  input  logic [10:0]     pix_x,
  input  logic [10:0]     pix_y,
  input  logic [10:0]     cfg_width,
  input  logic [10:0]     cfg_height,
  input  logic [24*8-1:0] cfg_weight_edge,
  input  logic [24*6-1:0] cfg_weight_value,
  input  logic [6:0]      read_row_low,
  input  logic            flush_start,
  output logic            flush_done,
  output logic            row_wr_req,
  output logic [6:0]      row_wr_row,
  output logic [5:0]      row_wr_col,
  output logic [63:0]     row_wr_data,
  input  logic            row_wr_grant,
  output logic [1:0]      line_req,
  output logic [1:0]      line_we,
  output logic [2*8-1:0]  line_addr,
  output logic [2*64-1:0] line_wdata,
  output logic [2*2-1:0]  line_wmask,
  input  logic [2*64-1:0] line_rdata
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  logic [10:0] last_x;
  logic [10:0] last_y;
  logic [5:0]  last_word;
  logic        single_last_cell;

  logic        cell_start;
  logic        column_end;
  logic        first_line;
  logic        last_line;
  logic        cell_end;
  logic        sum_read;
  logic        above_read;
  logic        frame_start;

  logic        sum_clk;
  logic        cell_clk;
  logic        total_clk;
  logic        mean_clk;
  logic        log_clk;
  logic        ratio_clk;
  logic        word_clk;

  logic [17:0] partial_sum;
  logic [17:0] partial_next;

  logic [6:0]  cell_column;
  logic        cell_first_line;
  logic        cell_last_line;
  logic        cell_narrow;
  logic        cell_short;
  logic        cell_last_column;
  logic [6:1]  stage_valid;

  logic [21:0] line_sum;
  logic [21:0] cell_total;
  logic [21:0] rounding;
  logic [15:0] rounded_total;
  logic [13:0] mean_next;
  logic [13:0] cell_mean;
  logic [13:0] above_mean;
  logic [7:0]  log_current_next;
  logic [7:0]  log_above_next;
  logic [7:0]  log_current;
  logic [7:0]  log_above;
  logic [7:0]  log_left;
  logic [5:0]  lut_ratio;
  logic [5:0]  ratio_vertical;
  logic [5:0]  lut_weight;
  logic [5:0]  weight_horizontal;
  logic [5:0]  weight_vertical;
  logic [25:0] finished_cell;

  logic        sum_write;
  logic        line0_req;
  logic        line0_we;
  logic [6:0]  line0_addr;
  logic [21:0] line0_wdata;

  logic        cell_write;
  logic        line1_busy;
  logic        line1_req;
  logic        line1_we;
  logic        line1_buffer;
  logic [5:0]  line1_word;
  logic [1:0]  line1_mask;

  logic [6:0]  ready_rows;
  logic [6:0]  write_row;
  logic        rows_waiting;
  logic        row_released;
  logic [5:0]  fetch_column;
  logic [5:0]  load_column;
  logic [3:1]  in_flight;
  logic        fetch;
  logic        word_returns;
  logic        output_free;
  logic        word_load;
  logic        word_drop;
  logic        pad_word;
  logic        row_finished;
  logic [25:0] row_low_cell;
  logic [25:0] row_high_cell;

  logic        flush_pending;
  logic        flush_finish;

  // frame geometry
  assign last_x = cfg_width - 11'd1;
  assign last_y = cfg_height - 11'd1;
  assign last_word = last_x[10:5];
  assign single_last_cell = ~last_x[4];

  // pixel position decode
  assign cell_start = (pix_x[3:0] == 4'd0);
  assign column_end = (pix_x[3:0] == 4'd15) || (pix_x == last_x);
  assign first_line = (pix_y[3:0] == 4'd0);
  assign last_line = (pix_y[3:0] == 4'd15) || (pix_y == last_y);
  assign cell_end = pix_valid & column_end;
  assign frame_start = pix_valid & (pix_x == 11'd0) & (pix_y == 11'd0);

  // the line sum is read on the second pixel of the cell, and the wrapper
  // holds it until the next cell's read, which always follows this cell's
  // last pixel
  assign sum_read = pix_valid & (pix_x[3:0] == 4'd1) & ~first_line;
  assign above_read = cell_end & last_line & (pix_y[10:4] != 7'd0);

  // clock gates
  ltm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (gate_test),
    .gated_clk   (sum_clk)
  );

  ltm_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_end),
    .test_enable (gate_test),
    .gated_clk   (cell_clk)
  );

  ltm_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (gate_test),
    .gated_clk   (total_clk)
  );

  ltm_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (stage_valid[2] & cell_last_line),
    .test_enable (gate_test),
    .gated_clk   (mean_clk)
  );

  ltm_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (stage_valid[3] & cell_last_line),
    .test_enable (gate_test),
    .gated_clk   (log_clk)
  );

  ltm_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      ((stage_valid[4] | stage_valid[5]) & cell_last_line),
    .test_enable (gate_test),
    .gated_clk   (ratio_clk)
  );

  ltm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (gate_test),
    .gated_clk   (word_clk)
  );

  // running sum of the cell on this line
  assign partial_next = (cell_start ? 18'd0 : partial_sum) + {4'd0, pix_luma};

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= 18'd0;
    end else begin
      partial_sum <= partial_next;
    end
  end

  // cell taken at its last pixel
  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_column <= 7'd0;
      cell_first_line <= 1'b0;
      cell_last_line <= 1'b0;
      cell_narrow <= 1'b0;
      cell_short <= 1'b0;
      cell_last_column <= 1'b0;
    end else begin
      cell_column <= pix_x[10:4];
      cell_first_line <= first_line;
      cell_last_line <= last_line;
      cell_narrow <= ~pix_x[3];
      cell_short <= ~pix_y[3];
      cell_last_column <= (pix_x == last_x);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], cell_end};
    end
  end

  // stage 1: add the line sum from LINE0
  assign line_sum = cell_first_line ? 22'd0 : line_rdata[21:0];

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_total <= 22'd0;
    end else begin
      cell_total <= {4'd0, partial_sum} + line_sum;
    end
  end

  // stage 2: mean over 256, 128 or 64 pixels
  always_comb begin
    case ({cell_narrow, cell_short})
      2'b00: rounding = 22'd128;
      2'b11: rounding = 22'd32;
      default: rounding = 22'd64;
    endcase
  end

  assign rounded_total = 16'((cell_total + rounding) >> 6);

  always_comb begin
    case ({cell_narrow, cell_short})
      2'b00: mean_next = rounded_total[15:2];
      2'b11: mean_next = rounded_total[13:0];
      default: mean_next = rounded_total[14:1];
    endcase
  end

  always_ff @(posedge mean_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_mean <= 14'd0;
    end else begin
      cell_mean <= mean_next;
    end
  end

  // stage 3: logs of this cell and of the cell above, whose word arrives now
  assign above_mean = cell_column[0] ? line_rdata[96 +: 14] : line_rdata[64 +: 14];

  ltm_log2 u_log_current (
    .value     (cell_mean),
    .log_value (log_current_next)
  );

  ltm_log2 u_log_above (
    .value     (above_mean),
    .log_value (log_above_next)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_current <= 8'd0;
      log_above <= 8'd0;
    end else begin
      log_current <= log_current_next;
      log_above <= log_above_next;
    end
  end

  // stage 4: log ratios to the left and upper neighbours
  // the vertical ratio reaches the lookup register one cycle later, which
  // keeps a mux off the table input
  function automatic logic [5:0] log_ratio(input logic [7:0] a, input logic [7:0] b);
    return 6'(((a >= b) ? a - b : b - a) >> 2);
  endfunction

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_ratio <= 6'd0;
      ratio_vertical <= 6'd0;
      log_left <= 8'd0;
    end else begin
      lut_ratio <= stage_valid[5] ? ratio_vertical : log_ratio(log_current, log_left);
      ratio_vertical <= log_ratio(log_current, log_above);
      log_left <= log_current;
    end
  end

  // stages 5 and 6: wh then wv from one table
  ltm_weight_lut u_weight_lut (
    .ratio            (lut_ratio),
    .cfg_weight_edge  (cfg_weight_edge),
    .cfg_weight_value (cfg_weight_value),
    .weight           (lut_weight)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_horizontal <= 6'd0;
      weight_vertical <= 6'd0;
    end else begin
      if (stage_valid[5] & cell_last_line) begin
        weight_horizontal <= (cell_column == 7'd0) ? 6'd0 : lut_weight;
      end
      if (stage_valid[6] & cell_last_line) begin
        weight_vertical <= (ready_rows == 7'd0) ? 6'd0 : lut_weight;
      end
    end
  end

  assign finished_cell = {weight_vertical, weight_horizontal, cell_mean};

  // LINE0 read and write back
  assign sum_write = stage_valid[1] & ~cell_last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line0_req <= 1'b0;
      line0_we <= 1'b0;
      line0_addr <= 7'd0;
    end else begin
      line0_req <= sum_read | sum_write;
      line0_we <= sum_write;
      if (sum_write) begin
        line0_addr <= cell_column;
      end else if (sum_read) begin
        line0_addr <= pix_x[10:4];
      end
    end
  end

  assign line0_wdata = cell_total;

  // LINE1, with row copies in the free cycles
  assign cell_write = stage_valid[6] & cell_last_line;
  assign line1_busy = above_read | cell_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line1_req <= 1'b0;
      line1_we <= 1'b0;
      line1_mask <= 2'b00;
      line1_buffer <= 1'b0;
      line1_word <= 6'd0;
    end else begin
      line1_req <= line1_busy | fetch;
      line1_we <= cell_write;
      line1_mask <= cell_write ? {cell_column[0], ~cell_column[0]} : 2'b00;
      if (above_read) begin
        line1_buffer <= ~pix_y[4];
        line1_word <= pix_x[10:5];
      end else if (cell_write) begin
        line1_buffer <= ready_rows[0];
        line1_word <= cell_column[6:1];
      end else if (fetch) begin
        line1_buffer <= write_row[0];
        line1_word <= fetch_column;
      end
    end
  end

  assign line_req = {line1_req, line0_req};
  assign line_we = {line1_we, line0_we};
  assign line_addr = {1'b0, line1_buffer, line1_word, 1'b0, line0_addr};
  assign line_wdata = {6'd0, finished_cell, 6'd0, finished_cell, 42'd0, line0_wdata};
  assign line_wmask = {line1_mask, 2'b01};

  // rows finish in order, and each waits in LINE1 until the pixel path has
  // left the old row of that index or the frame is flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_rows <= 7'd0;
      write_row <= 7'd0;
    end else if (frame_start) begin
      ready_rows <= 7'd0;
      write_row <= 7'd0;
    end else begin
      if (cell_write & cell_last_column) begin
        ready_rows <= ready_rows + 7'd1;
      end
      if (row_finished) begin
        write_row <= write_row + 7'd1;
      end
    end
  end

  assign rows_waiting = (write_row != ready_rows);
  assign row_released = (read_row_low > write_row) | flush_pending;

  // row copy
  // a fetched word lands in the output register three cycles later. if the
  // output is still waiting for its grant then, the word is dropped and
  // fetching restarts from it
  assign word_returns = in_flight[3];
  assign output_free = ~row_wr_req | row_wr_grant;
  assign word_load = word_returns & output_free;
  assign word_drop = word_returns & ~output_free;
  assign fetch = rows_waiting & row_released & (fetch_column <= last_word) & ~line1_busy & ~word_drop;
  assign row_finished = row_wr_req & row_wr_grant & (row_wr_col == last_word);

  // LINE1 never writes the high half of the last word of an odd-width row,
  // so that half is zeroed on its way to the banks
  assign pad_word = single_last_cell & (load_column == last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      fetch_column <= 6'd0;
      load_column <= 6'd0;
      row_wr_req <= 1'b0;
    end else begin
      in_flight <= {in_flight[2:1] & {2{~word_drop}}, fetch};
      if (row_finished) begin
        fetch_column <= 6'd0;
      end else if (word_drop) begin
        fetch_column <= load_column;
      end else if (fetch) begin
        fetch_column <= fetch_column + 6'd1;
      end
      if (row_finished) begin
        load_column <= 6'd0;
      end else if (word_load) begin
        load_column <= load_column + 6'd1;
      end
      if (word_load) begin
        row_wr_req <= 1'b1;
      end else if (row_wr_grant) begin
        row_wr_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr_col <= 6'd0;
      row_low_cell <= 26'd0;
      row_high_cell <= 26'd0;
    end else begin
      row_wr_col <= load_column;
      row_low_cell <= line_rdata[64 +: 26];
      row_high_cell <= pad_word ? 26'd0 : line_rdata[96 +: 26];
    end
  end

  assign row_wr_row = write_row;
  assign row_wr_data = {6'd0, row_high_cell, 6'd0, row_low_cell};

  // flush after the last cell and the waiting rows
  assign flush_finish = flush_pending & (stage_valid == 6'd0) & ~rows_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_finish;
      if (flush_start) begin
        flush_pending <= 1'b1;
      end else if (flush_finish) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // schedule checks
  assert property (@(posedge clk) disable iff (!rst_n) !(cell_end && (stage_valid != 6'd0)))
    else $error("grid builder: cells ended less than eight cycles apart");

  assert property (@(posedge clk) disable iff (!rst_n) !(sum_read && sum_write))
    else $error("grid builder: LINE0 read and write in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(above_read && cell_write))
    else $error("grid builder: LINE1 read and write in one cycle");

  // the row write never wants LINE1 (every term of its fetch but the priority) in a cycle of the
  // builder's own LINE1 accesses, so the priority never acts in a legal frame
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(rows_waiting && row_released && (fetch_column <= last_word) && !word_drop && line1_busy))
    else $error("grid builder: the row write wants LINE1 in a cycle of the builder's accesses (word %0d)", fetch_column);

  assert property (@(posedge clk) disable iff (!rst_n) !(cell_end && last_line && (ready_rows != pix_y[10:4])))
    else $error("grid builder: cell row %0d finishing with %0d rows ready", pix_y[10:4], ready_rows);

  assert property (@(posedge clk) disable iff (!rst_n) !(cell_write && rows_waiting && (write_row[0] == ready_rows[0])))
    else $error("grid builder: row %0d overwritten in LINE1 before its copy", write_row);

  assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && (rows_waiting || flush_pending)))
    else $error("grid builder: frame started with finished rows still waiting");

  assert property (@(posedge clk) disable iff (!rst_n) !(flush_start && flush_pending))
    else $error("grid builder: flush requested twice");

endmodule
