module ltm_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hs_req,
  input  logic [11:0]      hs_addr,
  input  logic             hs_write,
  input  logic [31:0]      hs_wdata,
  output logic             hs_ack,
  output logic [31:0]      hs_rdata,
  output logic             commit_pending,
  input  logic             commit_apply,
  output logic             size_changed,
  output logic [10:0]      cfg_width,
  output logic [10:0]      cfg_height,
  output logic [15:0]      cfg_timeout,
  output logic [24*8-1:0]  cfg_weight_edge,
  output logic [24*6-1:0]  cfg_weight_value,
  output logic [16*14-1:0] cfg_gamma_edge,
  output logic [16*14-1:0] cfg_gamma_offset,
  output logic [16*14-1:0] cfg_gamma_slope,
  output logic [8*14-1:0]  cfg_detail_edge,
  output logic [8*14-1:0]  cfg_detail_offset,
  output logic [8*14-1:0]  cfg_detail_slope,
  input  logic             grid_valid,
  input  logic             refresh_busy,
  input  logic             frame_active,
  input  logic             clear_busy,
  input  logic             event_early_end,
  input  logic             event_timeout,
  input  logic             event_short_line,
  input  logic             event_long_line,
  input  logic             event_no_sof,
  input  logic             event_refresh_done,
  input  logic             bist_done,
  input  logic             bist_fail,
  output logic [6:0]       status_core,
  output logic [5:0]       event_toggle
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  localparam logic [10:0] WIDTH_RESET = 11'd1920;
  localparam logic [10:0] HEIGHT_RESET = 11'd1080;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2048;
  localparam logic [13:0] OFFSET_RESET = 14'd64;
  localparam logic [2:0] ARM_DELAY = 3'd4;

  // toggles move at most every sixth cycle, longer than two apb_pclk periods, so that two events close together
  // never flip a toggle back before the bus has sampled it, even after a metastable first sample
  localparam logic [2:0] EVENT_LAST_PHASE = 3'd5;

  logic        request_sync;
  logic [2:0]  arm_count;
  logic        armed;
  logic        take;
  logic        write_strobe;
  logic [3:0]  page;
  logic [5:0]  word;
  logic        select_ctrl;
  logic        select_frame_size;
  logic        select_active_size;
  logic        select_timeout;
  logic [23:0] select_weight;
  logic [15:0] select_gamma_a;
  logic [15:0] select_gamma_b;
  logic [7:0]  select_detail_a;
  logic [7:0]  select_detail_b;
  logic        commit_request;
  logic        frame_size_clk;
  logic        timeout_clk;
  logic        size_active_clk;
  logic        weight_active_clk;
  logic        gamma_active_clk;
  logic        detail_active_clk;
  logic [10:0] shadow_width;
  logic [10:0] shadow_height;
  logic [15:0] shadow_timeout;
  logic [13:0] weight_shadow [24];
  logic [13:0] gamma_shadow_edge [16];
  logic [13:0] gamma_shadow_offset [16];
  logic [13:0] gamma_shadow_slope [16];
  logic [13:0] detail_shadow_edge [8];
  logic [13:0] detail_shadow_offset [8];
  logic [13:0] detail_shadow_slope [8];
  logic [13:0] table_low;
  logic [13:0] table_high;
  logic [29:0] read_value;
  logic        read_clk;
  logic [29:0] read_data;
  logic [3:0]  status_level;
  logic [5:0]  event_pulse;
  logic [5:0]  event_waiting;
  logic [2:0]  event_phase;
  logic        event_tick;

  // request
  ltm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (request_sync)
  );

  // a request is taken only after the line has been seen low since reset, judged from the fifth cycle on: the
  // register bus sees a short core reset up to three apb_pclk cycles late, and a request raised meanwhile must
  // look high here, because the bus ends it with pslverr
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count <= 3'd0;
      armed <= 1'b0;
      hs_ack <= 1'b0;
    end else begin
      if (arm_count != ARM_DELAY) begin
        arm_count <= arm_count + 3'd1;
      end
      if (arm_count == ARM_DELAY && !request_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        hs_ack <= 1'b1;
      end else if (!request_sync) begin
        hs_ack <= 1'b0;
      end
    end
  end

  assign take = request_sync && armed && !hs_ack;
  assign write_strobe = take && hs_write;

  // address decode
  assign page = hs_addr[11:8];
  assign word = hs_addr[7:2];
  assign select_ctrl = (page == 4'd0) && (word == 6'd1);
  assign select_frame_size = (page == 4'd0) && (word == 6'd5);
  assign select_active_size = (page == 4'd0) && (word == 6'd6);
  assign select_timeout = (page == 4'd0) && (word == 6'd7);

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      select_weight[k] = (page == 4'd1) && (word == 6'(k));
    end
    for (int k = 0; k < 16; k++) begin
      select_gamma_a[k] = (page == 4'd2) && (word == 6'(2 * k));
      select_gamma_b[k] = (page == 4'd2) && (word == 6'(2 * k + 1));
    end
    for (int k = 0; k < 8; k++) begin
      select_detail_a[k] = (page == 4'd3) && (word == 6'(2 * k));
      select_detail_b[k] = (page == 4'd3) && (word == 6'(2 * k + 1));
    end
  end

  // commit
  assign commit_request = write_strobe && select_ctrl && hs_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_apply) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end
  end

  ltm_clock_gate u_size_active_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gate_test),
    .gated_clk   (size_active_clk)
  );

  ltm_clock_gate u_weight_active_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gate_test),
    .gated_clk   (weight_active_clk)
  );

  ltm_clock_gate u_gamma_active_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gate_test),
    .gated_clk   (gamma_active_clk)
  );

  ltm_clock_gate u_detail_active_gate (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (gate_test),
    .gated_clk   (detail_active_clk)
  );

  // frame size and time-out
  ltm_clock_gate u_frame_size_gate (
    .clk         (clk),
    .enable      (write_strobe && select_frame_size),
    .test_enable (gate_test),
    .gated_clk   (frame_size_clk)
  );

  ltm_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (write_strobe && select_timeout),
    .test_enable (gate_test),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge frame_size_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width <= WIDTH_RESET;
      shadow_height <= HEIGHT_RESET;
    end else begin
      shadow_width <= hs_wdata[10:0];
      shadow_height <= hs_wdata[26:16];
    end
  end

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_timeout <= TIMEOUT_RESET;
    end else begin
      shadow_timeout <= hs_wdata[15:0];
    end
  end

  always_ff @(posedge size_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width <= WIDTH_RESET;
      cfg_height <= HEIGHT_RESET;
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      cfg_width <= shadow_width;
      cfg_height <= shadow_height;
      cfg_timeout <= shadow_timeout;
    end
  end

  assign size_changed = (shadow_width != cfg_width) || (shadow_height != cfg_height);

  // weight table
  for (genvar k = 0; k < 24; k++) begin : weight_entry
    localparam logic [7:0] EDGE_RESET = 8'(k);
    localparam logic [5:0] VALUE_RESET = (k <= 20) ? 6'(60 - 3 * k) : 6'd0;

    logic       shadow_clk;
    logic [7:0] shadow_edge;
    logic [5:0] shadow_value;
    logic [7:0] active_edge;
    logic [5:0] active_value;

    ltm_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (write_strobe && select_weight[k]),
      .test_enable (gate_test),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_edge <= EDGE_RESET;
        shadow_value <= VALUE_RESET;
      end else begin
        shadow_edge <= hs_wdata[7:0];
        shadow_value <= hs_wdata[13:8];
      end
    end

    always_ff @(posedge weight_active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_edge <= EDGE_RESET;
        active_value <= VALUE_RESET;
      end else begin
        active_edge <= shadow_edge;
        active_value <= shadow_value;
      end
    end

    assign weight_shadow[k] = {shadow_value, shadow_edge};
    assign cfg_weight_edge[k*8 +: 8] = active_edge;
    assign cfg_weight_value[k*6 +: 6] = active_value;
  end

  // gamma table
  for (genvar k = 0; k < 16; k++) begin : gamma_entry
    localparam logic [13:0] EDGE_RESET = 14'(1024 * k);

    logic        shadow_a_clk;
    logic        shadow_b_clk;
    logic [13:0] shadow_edge;
    logic [13:0] shadow_offset;
    logic [13:0] shadow_slope;
    logic [13:0] active_edge;
    logic [13:0] active_offset;
    logic [13:0] active_slope;

    ltm_clock_gate u_shadow_a_gate (
      .clk         (clk),
      .enable      (write_strobe && select_gamma_a[k]),
      .test_enable (gate_test),
      .gated_clk   (shadow_a_clk)
    );

    ltm_clock_gate u_shadow_b_gate (
      .clk         (clk),
      .enable      (write_strobe && select_gamma_b[k]),
      .test_enable (gate_test),
      .gated_clk   (shadow_b_clk)
    );

    always_ff @(posedge shadow_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_edge <= EDGE_RESET;
        shadow_offset <= OFFSET_RESET;
      end else begin
        shadow_edge <= hs_wdata[13:0];
        shadow_offset <= hs_wdata[29:16];
      end
    end

    always_ff @(posedge shadow_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_slope <= 14'd0;
      end else begin
        shadow_slope <= hs_wdata[13:0];
      end
    end

    always_ff @(posedge gamma_active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_edge <= EDGE_RESET;
        active_offset <= OFFSET_RESET;
        active_slope <= 14'd0;
      end else begin
        active_edge <= shadow_edge;
        active_offset <= shadow_offset;
        active_slope <= shadow_slope;
      end
    end

    assign gamma_shadow_edge[k] = shadow_edge;
    assign gamma_shadow_offset[k] = shadow_offset;
    assign gamma_shadow_slope[k] = shadow_slope;
    assign cfg_gamma_edge[k*14 +: 14] = active_edge;
    assign cfg_gamma_offset[k*14 +: 14] = active_offset;
    assign cfg_gamma_slope[k*14 +: 14] = active_slope;
  end

  // detail table
  for (genvar k = 0; k < 8; k++) begin : detail_entry
    localparam logic [13:0] EDGE_RESET = 14'(2048 * k);

    logic        shadow_a_clk;
    logic        shadow_b_clk;
    logic [13:0] shadow_edge;
    logic [13:0] shadow_offset;
    logic [13:0] shadow_slope;
    logic [13:0] active_edge;
    logic [13:0] active_offset;
    logic [13:0] active_slope;

    ltm_clock_gate u_shadow_a_gate (
      .clk         (clk),
      .enable      (write_strobe && select_detail_a[k]),
      .test_enable (gate_test),
      .gated_clk   (shadow_a_clk)
    );

    ltm_clock_gate u_shadow_b_gate (
      .clk         (clk),
      .enable      (write_strobe && select_detail_b[k]),
      .test_enable (gate_test),
      .gated_clk   (shadow_b_clk)
    );

    always_ff @(posedge shadow_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_edge <= EDGE_RESET;
        shadow_offset <= OFFSET_RESET;
      end else begin
        shadow_edge <= hs_wdata[13:0];
        shadow_offset <= hs_wdata[29:16];
      end
    end

    always_ff @(posedge shadow_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_slope <= 14'd0;
      end else begin
        shadow_slope <= hs_wdata[13:0];
      end
    end

    always_ff @(posedge detail_active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_edge <= EDGE_RESET;
        active_offset <= OFFSET_RESET;
        active_slope <= 14'd0;
      end else begin
        active_edge <= shadow_edge;
        active_offset <= shadow_offset;
        active_slope <= shadow_slope;
      end
    end

    assign detail_shadow_edge[k] = shadow_edge;
    assign detail_shadow_offset[k] = shadow_offset;
    assign detail_shadow_slope[k] = shadow_slope;
    assign cfg_detail_edge[k*14 +: 14] = active_edge;
    assign cfg_detail_offset[k*14 +: 14] = active_offset;
    assign cfg_detail_slope[k*14 +: 14] = active_slope;
  end

  // read mux
  always_comb begin
    table_low = 14'd0;
    table_high = 14'd0;
    for (int k = 0; k < 24; k++) begin
      table_low = table_low | ({14{select_weight[k]}} & weight_shadow[k]);
    end
    for (int k = 0; k < 16; k++) begin
      table_low = table_low | ({14{select_gamma_a[k]}} & gamma_shadow_edge[k]);
      table_low = table_low | ({14{select_gamma_b[k]}} & gamma_shadow_slope[k]);
      table_high = table_high | ({14{select_gamma_a[k]}} & gamma_shadow_offset[k]);
    end
    for (int k = 0; k < 8; k++) begin
      table_low = table_low | ({14{select_detail_a[k]}} & detail_shadow_edge[k]);
      table_low = table_low | ({14{select_detail_b[k]}} & detail_shadow_slope[k]);
      table_high = table_high | ({14{select_detail_a[k]}} & detail_shadow_offset[k]);
    end
  end

  always_comb begin
    read_value = {table_high, 2'b00, table_low};
    if (select_frame_size) begin
      read_value[26:16] = shadow_height;
      read_value[10:0] = shadow_width;
    end
    if (select_active_size) begin
      read_value[26:16] = cfg_height;
      read_value[10:0] = cfg_width;
    end
    if (select_timeout) begin
      read_value[15:0] = shadow_timeout;
    end
  end

  ltm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // no reset: the bus may be sampling the data when a core reset drops hs_ack
  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  assign hs_rdata = {2'b00, read_data};

  // status levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_level <= 4'd0;
    end else begin
      status_level <= {clear_busy, frame_active, refresh_busy, grid_valid};
    end
  end

  // bist_done and bist_fail already leave ltm_bist from flops
  assign status_core = {bist_fail, bist_done, status_level, commit_pending};

  // event toggles
  assign event_pulse = {event_refresh_done, event_no_sof, event_long_line, event_short_line, event_timeout,
                        event_early_end};
  assign event_tick = (event_phase == EVENT_LAST_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_phase <= 3'd0;
      event_waiting <= 6'd0;
      event_toggle <= 6'd0;
    end else begin
      if (event_tick) begin
        event_phase <= 3'd0;
        event_toggle <= event_toggle ^ (event_waiting | event_pulse);
        event_waiting <= 6'd0;
      end else begin
        event_phase <= event_phase + 3'd1;
        event_waiting <= event_waiting | event_pulse;
      end
    end
  end

  // crossing checks
  always_ff @(posedge clk) begin
    if (take) begin
      assert ($stable(hs_addr) && $stable(hs_write) && $stable(hs_wdata))
        else $error("handshake fields changed while the request was being taken");
    end
    if (hs_ack && $past(hs_ack)) begin
      assert ($stable(hs_rdata))
        else $error("hs_rdata changed while hs_ack was high");
    end
  end

endmodule
