module ltm_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        px_in_valid,
  input  logic [35:0] px_in_data,
  input  logic        px_in_sof,
  input  logic        px_in_eol,
  output logic        px_in_ready,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [15:0] cfg_timeout,
  output logic        pix_valid,
  output logic [13:0] pix_luma,
  output logic [10:0] pix_x,
  output logic [10:0] pix_y,
  output logic        flush_start,
  input  logic        flush_done,
  output logic        refresh_start,
  input  logic        refresh_done,
  output logic        clear_start,
  input  logic        clear_done,
  input  logic        commit_pending,
  output logic        commit_apply,
  input  logic        size_changed,
  output logic        grid_valid,
  output logic        refresh_busy,
  output logic        frame_active,
  output logic        clear_busy,
  output logic        event_early_end,
  output logic        event_timeout,
  output logic        event_short_line,
  output logic        event_long_line,
  output logic        event_no_sof,
  output logic        event_refresh_done,
  input  logic        advance,
  input  logic        path_enable,
  input  logic        interp_drained,
  input  logic        pipeline_drained,
  output logic        luma_valid,
  output logic        luma_valid_next,
  output logic [35:0] luma_rgb,
  output logic        luma_first,
  output logic        luma_eol,
  output logic        luma_drained,
  output logic        frame_end,
  output logic        frame_prefetch,
  output logic        pipe_flush
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  typedef enum logic [4:0] {
    CLEAR    = 5'b00001,
    BIST     = 5'b00010,
    WAIT_SOF = 5'b00100,
    STREAM   = 5'b01000,
    DRAIN    = 5'b10000
  } state_t;

  typedef enum logic [3:0] {
    PHASE_IDLE     = 4'd0,
    PHASE_BEGIN    = 4'd1,
    PHASE_CLEARING = 4'd2,
    PHASE_SETTLE   = 4'd3,
    PHASE_INTERP   = 4'd4,
    PHASE_FLUSH    = 4'd5,
    PHASE_REFRESH  = 4'd6,
    PHASE_COMMIT   = 4'd7,
    PHASE_APPLY    = 4'd8,
    PHASE_ARM      = 4'd9
  } phase_t;

  // the path forces six advances from the fourth cycle after a frame end, so the last pixel has left
  // interpolation by the tenth; flush_start then comes at one fixed time, whatever px_out_ready did
  localparam logic [3:0] SETTLE_LAST = 4'd9;

  // the window stage may take the first pixel three cycles after the prefetch, when its read has returned
  localparam logic [3:0] ARM_LAST = 4'd2;

  state_t      state;
  state_t      state_next;
  phase_t      phase;
  phase_t      phase_next;
  logic [3:0]  phase_count;
  logic        arm_done;
  logic        held;
  logic        frame_complete;

  logic        accept;
  logic        take_start;
  logic        take_drop;
  logic        take_early;
  logic        take_pixel;
  logic        take_last;
  logic        frame_pixel;
  logic        idle;
  logic        timeout;
  logic        release_held;
  logic        refresh_running;
  logic        ready_next;

  logic        flush_start_next;
  logic        refresh_start_next;
  logic        clear_start_next;
  logic        commit_apply_next;
  logic        prefetch_next;

  logic        input_clk;
  logic        timeout_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        timeout_enable;
  logic [15:0] idle_count;
  logic [15:0] idle_count_plus;

  logic        input_valid;
  logic        input_valid_next;
  logic [35:0] input_rgb;
  logic        input_eol;
  logic [10:0] input_x;
  logic [10:0] input_y;
  logic        input_line_end;
  logic        input_before_end;
  logic        input_last_line;
  logic        line_check;

  logic        stage1_enable;
  logic        stage2_enable;
  logic        partial_valid;
  logic        partial_valid_next;
  logic [35:0] partial_rgb;
  logic [10:0] partial_x;
  logic [10:0] partial_y;
  logic        partial_first;
  logic        partial_eol;
  logic [19:1] partial_red_green;
  logic [16:2] partial_blue;
  logic [19:1] red_green_sum;
  logic [16:2] blue_sum;

  // input transfer
  assign accept = px_in_valid & px_in_ready;
  assign take_start = accept & (state == WAIT_SOF) & px_in_sof;
  assign take_drop = accept & (state == WAIT_SOF) & ~px_in_sof;
  assign take_early = accept & (state == STREAM) & px_in_sof;
  assign take_pixel = accept & (state == STREAM) & ~px_in_sof;
  assign take_last = take_pixel & input_before_end & input_last_line;
  assign frame_pixel = take_start | take_pixel;

  // position of the last pixel taken into the frame
  assign input_line_end = (input_x == cfg_width - 11'd1);
  assign input_before_end = (input_x == cfg_width - 11'd2);
  assign input_last_line = (input_y == cfg_height - 11'd1);

  // time-out
  assign idle = (state == STREAM) & px_in_ready & ~px_in_valid;
  assign idle_count_plus = idle_count + 16'd1;
  assign timeout = idle & (cfg_timeout != 16'd0) & (idle_count_plus == cfg_timeout);
  assign timeout_enable = idle | (idle_count != 16'd0);

  ltm_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_enable),
    .test_enable (gate_test),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (idle) begin
      idle_count <= idle_count_plus;
    end else begin
      idle_count <= 16'd0;
    end
  end

  // frame controller
  assign arm_done = (phase_count == ARM_LAST);
  assign release_held = (state == DRAIN) & (phase == PHASE_ARM) & arm_done & held;
  assign refresh_running = (state == DRAIN) & ((phase == PHASE_FLUSH) | (phase == PHASE_REFRESH));

  always_comb begin
    state_next = state;
    phase_next = phase;
    flush_start_next = 1'b0;
    refresh_start_next = 1'b0;
    clear_start_next = 1'b0;
    commit_apply_next = 1'b0;
    prefetch_next = 1'b0;

    if (bist_en) begin
      state_next = BIST;
      phase_next = PHASE_IDLE;
    end else begin
      case (state)
        CLEAR: begin
          if (phase == PHASE_BEGIN) begin
            clear_start_next = 1'b1;
            phase_next = PHASE_CLEARING;
          end else if (phase == PHASE_CLEARING) begin
            if (clear_done) begin
              prefetch_next = 1'b1;
              phase_next = PHASE_ARM;
            end
          end else if (arm_done) begin
            state_next = WAIT_SOF;
            phase_next = PHASE_IDLE;
          end
        end

        WAIT_SOF: begin
          if (phase == PHASE_IDLE) begin
            if (take_start) begin
              state_next = STREAM;
            end else if (commit_pending) begin
              phase_next = PHASE_COMMIT;
            end
          end else if (phase == PHASE_COMMIT) begin
            if (!commit_pending) begin
              phase_next = PHASE_IDLE;
            end else if (pipeline_drained) begin
              commit_apply_next = 1'b1;
              phase_next = PHASE_APPLY;
            end
          end else if (phase == PHASE_APPLY) begin
            prefetch_next = 1'b1;
            phase_next = PHASE_ARM;
          end else if (arm_done) begin
            phase_next = PHASE_IDLE;
          end
        end

        STREAM: begin
          if (take_early || take_last || timeout) begin
            state_next = DRAIN;
            phase_next = PHASE_SETTLE;
          end
        end

        DRAIN: begin
          case (phase)
            PHASE_SETTLE: begin
              if (phase_count == SETTLE_LAST) begin
                phase_next = PHASE_INTERP;
              end
            end
            PHASE_INTERP: begin
              if (interp_drained) begin
                flush_start_next = 1'b1;
                phase_next = PHASE_FLUSH;
              end
            end
            PHASE_FLUSH: begin
              if (flush_done) begin
                refresh_start_next = 1'b1;
                phase_next = PHASE_REFRESH;
              end
            end
            PHASE_REFRESH: begin
              if (refresh_done) begin
                phase_next = PHASE_COMMIT;
              end
            end
            PHASE_COMMIT: begin
              if (!commit_pending) begin
                prefetch_next = 1'b1;
                phase_next = PHASE_ARM;
              end else if (pipeline_drained) begin
                commit_apply_next = 1'b1;
                phase_next = PHASE_APPLY;
              end
            end
            PHASE_APPLY: begin
              prefetch_next = 1'b1;
              phase_next = PHASE_ARM;
            end
            default: begin
              if (arm_done) begin
                state_next = held ? STREAM : WAIT_SOF;
                phase_next = PHASE_IDLE;
              end
            end
          endcase
        end

        // BIST has ended: clear the grid as after a reset
        default: begin
          state_next = CLEAR;
          phase_next = PHASE_BEGIN;
        end
      endcase
    end
  end

  // px_in_ready is the advance copy, so a pixel is taken only when the input register moves
  assign ready_next = ((state_next == WAIT_SOF) | (state_next == STREAM)) & (phase_next == PHASE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      phase <= PHASE_BEGIN;
      phase_count <= 4'd0;
      px_in_ready <= 1'b0;
      flush_start <= 1'b0;
      refresh_start <= 1'b0;
      clear_start <= 1'b0;
      commit_apply <= 1'b0;
      frame_prefetch <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      state <= state_next;
      phase <= phase_next;
      phase_count <= ((phase_next == phase) && ((phase == PHASE_SETTLE) || (phase == PHASE_ARM))) ? phase_count + 4'd1 : 4'd0;
      px_in_ready <= advance & ready_next;
      flush_start <= flush_start_next;
      refresh_start <= refresh_start_next;
      clear_start <= clear_start_next;
      commit_apply <= commit_apply_next;
      frame_prefetch <= prefetch_next;
      frame_end <= take_early | take_last | timeout;
    end
  end

  // frame outcome and grid validity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      frame_complete <= 1'b0;
      grid_valid <= 1'b0;
    end else if (bist_en) begin
      held <= 1'b0;
      frame_complete <= 1'b0;
      grid_valid <= 1'b0;
    end else begin
      if (take_early) begin
        held <= 1'b1;
      end else if (release_held) begin
        held <= 1'b0;
      end

      if (take_early || take_last || timeout) begin
        frame_complete <= take_last;
      end

      if ((state == DRAIN) && (phase == PHASE_REFRESH) && refresh_done && frame_complete) begin
        grid_valid <= 1'b1;
      end else if ((phase == PHASE_APPLY) && size_changed) begin
        grid_valid <= 1'b0;
      end
    end
  end

  assign clear_busy = (state == CLEAR);
  assign frame_active = (state == STREAM);
  assign refresh_busy = (state == DRAIN);
  assign pipe_flush = (state == BIST) | (state == CLEAR);

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_early_end <= 1'b0;
      event_timeout <= 1'b0;
      event_no_sof <= 1'b0;
      event_refresh_done <= 1'b0;
      event_short_line <= 1'b0;
      event_long_line <= 1'b0;
      line_check <= 1'b0;
    end else begin
      event_early_end <= take_early;
      event_timeout <= timeout;
      event_no_sof <= take_drop;
      event_refresh_done <= (state == DRAIN) & (phase == PHASE_REFRESH) & refresh_done;
      event_short_line <= line_check & input_eol & ~input_line_end;
      event_long_line <= line_check & ~input_eol & input_line_end;
      line_check <= frame_pixel | take_early;
    end
  end

  // input register
  ltm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (px_in_ready),
    .test_enable (gate_test),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_rgb <= 36'd0;
      input_eol <= 1'b0;
      input_x <= 11'd0;
      input_y <= 11'd0;
    end else begin
      input_rgb <= px_in_data;
      input_eol <= px_in_eol;
      if (take_start || take_early) begin
        input_x <= 11'd0;
        input_y <= 11'd0;
      end else if (take_pixel) begin
        if (input_line_end) begin
          input_x <= 11'd0;
          input_y <= input_y + 11'd1;
        end else begin
          input_x <= input_x + 11'd1;
        end
      end
    end
  end

  // stage valid bits; the flush drops what has not reached the grid window yet
  assign input_valid_next = pipe_flush ? 1'b0 : px_in_ready ? frame_pixel : (input_valid & ~stage1_enable) | release_held;
  assign partial_valid_next = pipe_flush ? 1'b0 : stage1_enable ? input_valid : partial_valid;
  assign luma_valid_next = pipe_flush ? 1'b0 : stage2_enable ? partial_valid : luma_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      partial_valid <= 1'b0;
      luma_valid <= 1'b0;
      stage1_enable <= 1'b0;
      stage2_enable <= 1'b0;
      luma_drained <= 1'b1;
    end else begin
      input_valid <= input_valid_next;
      partial_valid <= partial_valid_next;
      luma_valid <= luma_valid_next;
      stage1_enable <= advance & (input_valid_next | partial_valid_next);
      stage2_enable <= advance & (partial_valid_next | luma_valid_next);
      luma_drained <= ~(input_valid | partial_valid | luma_valid | frame_pixel | release_held);
    end
  end

  // luma, first stage; the low bits of the two sums equal R[0] and B[1:0], which partial_rgb already holds
  assign red_green_sum = 19'((20'd77 * {8'd0, input_rgb[35:24]} + 20'd150 * {8'd0, input_rgb[23:12]}) >> 1);
  assign blue_sum = 15'((17'd29 * {5'd0, input_rgb[11:0]} + 17'd32) >> 2);

  ltm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (gate_test),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_rgb <= 36'd0;
      partial_x <= 11'd0;
      partial_y <= 11'd0;
      partial_first <= 1'b0;
      partial_eol <= 1'b0;
      partial_red_green <= 19'd0;
      partial_blue <= 15'd0;
    end else begin
      partial_rgb <= input_rgb;
      partial_x <= input_x;
      partial_y <= input_y;
      partial_first <= (input_x == 11'd0) & (input_y == 11'd0);
      partial_eol <= input_line_end;
      partial_red_green <= red_green_sum;
      partial_blue <= blue_sum;
    end
  end

  // luma, second stage
  ltm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (gate_test),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_rgb <= 36'd0;
      pix_x <= 11'd0;
      pix_y <= 11'd0;
      luma_first <= 1'b0;
      luma_eol <= 1'b0;
      pix_luma <= 14'd0;
    end else begin
      luma_rgb <= partial_rgb;
      pix_x <= partial_x;
      pix_y <= partial_y;
      luma_first <= partial_first;
      luma_eol <= partial_eol;
      pix_luma <= 14'(({partial_red_green, partial_rgb[24]} + {3'd0, partial_blue, partial_rgb[1:0]}) >> 6);
    end
  end

  assign pix_valid = luma_valid & path_enable;

  // assertions fire on definite violations only, so they stay quiet while reset has not yet reached the flops
  assert property (@(posedge clk) (pix_valid & refresh_running) !== 1'b1)
    else $error("pixel entered the grid builder and the pixel path during a refresh");

endmodule
