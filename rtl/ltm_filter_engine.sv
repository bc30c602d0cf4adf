module ltm_filter_engine #(
  parameter int LANES = 4,
  parameter int PORTS = LANES + LANES % 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [10:0]         cfg_width,
  input  logic [10:0]         cfg_height,
  input  logic                refresh_start,
  output logic                refresh_done,
  output logic [PORTS-1:0]    lane_req,
  output logic [PORTS-1:0]    lane_we,
  output logic [PORTS*7-1:0]  lane_row,
  output logic [PORTS*6-1:0]  lane_col,
  output logic [PORTS*64-1:0] lane_wdata,
  output logic [PORTS*2-1:0]  lane_wmask,
  // the write port of an unpaired lane returns no data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS*64-1:0] lane_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  localparam int PAIRS = LANES / 2;
  localparam int STAGES = (LANES > 4) ? 9 : 7;

  // tap i of the schedule holds the read that the lanes without delay presented i - 1 cycles ago,
  // and tap 0 the one that they present next
  localparam int ROW_READ_EARLY = 0;
  localparam int ROW_READ_LATE = 2;
  localparam int ROW_ANNOUNCE_EARLY = 4;
  localparam int ROW_ANNOUNCE_LATE = 6;
  localparam int ROW_WRITE_EARLY = 7;
  localparam int ROW_WRITE_LATE = 9;
  localparam int COLUMN_READ_EARLY = 0;
  localparam int COLUMN_READ_LATE = 1;
  localparam int COLUMN_ANNOUNCE_EARLY = 4;
  localparam int COLUMN_ANNOUNCE_LATE = 5;
  localparam int COLUMN_WRITE_EARLY = 6;
  localparam int COLUMN_WRITE_LATE = 7;

  function automatic int row_write_tap(input int lane);
    return (lane >= 4) ? ROW_WRITE_LATE : ROW_WRITE_EARLY;
  endfunction

  // pair 2 and the unpaired lane run one cycle behind the other units of a column pass
  function automatic bit column_late(input int lane);
    return (lane / 2 == 2) || (lane / 2 >= PAIRS);
  endfunction

  // in a column pass the odd lane of a pair and the unpaired lane write
  function automatic int column_write_tap(input int lane);
    if ((lane % 2 == 0) && (lane / 2 < PAIRS)) begin
      return -1;
    end
    return column_late(lane) ? COLUMN_WRITE_LATE : COLUMN_WRITE_EARLY;
  endfunction

  // cell column 2 P S + s of the unpaired lane in sweep s, from the pairs' word column s P
  function automatic logic [6:0] single_cell(input logic [5:0] base_last, input logic [5:0] column);
    return {base_last + 6'(PAIRS), 1'b0} + 7'(column / 6'(PAIRS));
  endfunction

  logic                  engine_clk;
  logic                  engine_enable;
  logic                  busy;
  logic                  start;
  logic [6:0]            gh_last;
  logic [5:0]            gwc_last;
  logic                  width_odd;
  logic [6:0]            width_last;
  logic [6:0]            height_last;
  logic [5:0]            sweeps_last;
  logic [5:0]            column_base_last;
  logic [1:0]            pass;
  logic                  column_pass;
  logic                  backward;
  logic                  issuing;
  logic [6:0]            tau;
  logic [6:0]            base;
  logic [5:0]            word_step;
  logic [6:0]            sweep_last;
  logic                  sweep_end;
  logic                  last_sweep;
  logic [6:0]            limit;
  logic [6:0]            remain;
  logic [6:0]            step;
  logic                  schedule_read;
  logic [LANES-1:0]      schedule_valid;
  logic                  schedule_first;
  logic [6:0]            schedule_row;
  logic [5:0]            schedule_col;
  logic [LANES-1:0]      line_valid [STAGES];
  logic                  line_first [STAGES];
  logic [6:0]            line_row   [STAGES];
  logic [5:0]            line_col   [STAGES];
  logic [LANES-1:0]      tap_valid  [STAGES+1];
  logic                  tap_first  [STAGES+1];
  logic [6:0]            tap_row    [STAGES+1];
  logic [5:0]            tap_col    [STAGES+1];
  logic                  line_active;
  logic                  pending_after_now;
  logic                  pending_after_next;
  logic                  advance_pass;
  logic                  finish;
  logic [LANES-1:0]      lane_next_arrive;
  logic [LANES-1:0]      lane_next_first;
  logic [LANES-1:0]      lane_next_pad;
  logic [LANES-1:0]      lane_odd;
  logic [LANES-1:0]      lane_next_high;
  logic [LANES*32-1:0]   lane_partner_high;
  logic [LANES*64-1:0]   lane_write_word;

  assign start = refresh_start & ~busy;
  assign engine_enable = busy | refresh_start | line_active;

  ltm_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (gate_test),
    .gated_clk   (engine_clk)
  );

  // grid size
  assign width_last = cfg_width[10:4] - 7'(cfg_width[3:0] == 4'd0);
  assign height_last = cfg_height[10:4] - 7'(cfg_height[3:0] == 4'd0);
  assign sweeps_last = 6'(width_last / 7'(LANES));

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      gh_last <= '0;
      gwc_last <= '0;
      width_odd <= 1'b0;
      column_base_last <= '0;
    end else if (start) begin
      gh_last <= height_last;
      gwc_last <= width_last[6:1];
      width_odd <= ~width_last[0];
      column_base_last <= 6'(PAIRS) * sweeps_last;
    end
  end

  // pass and sweep counters
  assign column_pass = pass[1];
  assign backward = pass[0];
  assign word_step = tau[6:1];
  assign sweep_last = column_pass ? {gh_last[6:2], 2'b11} : {gwc_last[5:1], 2'b11};
  assign sweep_end = (tau == sweep_last);
  assign limit = column_pass ? {1'b0, gwc_last} : gh_last;
  assign remain = limit - base;
  assign step = column_pass ? 7'(PAIRS) : 7'(LANES);
  assign last_sweep = column_pass ? (base == {1'b0, column_base_last}) : (remain < step);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 2'd0;
      issuing <= 1'b0;
      tau <= '0;
      base <= '0;
    end else if (start) begin
      pass <= 2'd0;
      issuing <= 1'b1;
      tau <= '0;
      base <= '0;
    end else if (issuing) begin
      if (sweep_end) begin
        tau <= '0;
        if (last_sweep) begin
          issuing <= 1'b0;
        end else begin
          base <= base + step;
        end
      end else begin
        tau <= tau + 7'd1;
      end
    end else if (advance_pass) begin
      pass <= pass + 2'd1;
      issuing <= 1'b1;
      tau <= '0;
      base <= '0;
    end
  end

  // next read of the lanes without delay
  always_comb begin
    if (column_pass) begin
      schedule_read = issuing & (tau <= gh_last);
      schedule_first = (tau == 7'd0);
      schedule_row = backward ? (gh_last - tau) : tau;
      schedule_col = base[5:0];
    end else begin
      schedule_read = issuing & ~tau[0] & (word_step <= gwc_last);
      schedule_first = (word_step == 6'd0);
      schedule_row = base;
      schedule_col = backward ? (gwc_last - word_step) : word_step;
    end
    for (int k = 0; k < LANES; k++) begin
      if (!column_pass) begin
        schedule_valid[k] = schedule_read & (remain >= 7'(k));
      end else if (k / 2 < PAIRS) begin
        schedule_valid[k] = schedule_read & (remain >= 7'(k / 2));
      end else begin
        schedule_valid[k] = schedule_read & (single_cell(column_base_last, schedule_col) <= {gwc_last, ~width_odd});
      end
    end
  end

  // schedule delay line
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < STAGES; j++) begin
        line_valid[j] <= '0;
        line_first[j] <= 1'b0;
        line_row[j] <= '0;
        line_col[j] <= '0;
      end
    end else begin
      line_valid[0] <= schedule_valid;
      line_first[0] <= schedule_first;
      line_row[0] <= schedule_row;
      line_col[0] <= schedule_col;
      for (int j = 1; j < STAGES; j++) begin
        line_valid[j] <= line_valid[j-1];
        line_first[j] <= line_first[j-1];
        line_row[j] <= line_row[j-1];
        line_col[j] <= line_col[j-1];
      end
    end
  end

  assign tap_valid[0] = schedule_valid;
  assign tap_first[0] = schedule_first;
  assign tap_row[0] = schedule_row;
  assign tap_col[0] = schedule_col;

  for (genvar j = 0; j < STAGES; j++) begin : g_tap
    assign tap_valid[j+1] = line_valid[j];
    assign tap_first[j+1] = line_first[j];
    assign tap_row[j+1] = line_row[j];
    assign tap_col[j+1] = line_col[j];
  end

  // writes still to come
  always_comb begin
    line_active = 1'b0;
    pending_after_now = 1'b0;
    pending_after_next = 1'b0;
    for (int j = 0; j < STAGES; j++) begin
      line_active = line_active | (|line_valid[j]);
    end
    for (int i = 0; i <= STAGES; i++) begin
      for (int k = 0; k < LANES; k++) begin
        if (column_pass) begin
          if (i <= column_write_tap(k)) begin
            pending_after_now = pending_after_now | tap_valid[i][k];
          end
          if (i < column_write_tap(k)) begin
            pending_after_next = pending_after_next | tap_valid[i][k];
          end
        end else begin
          if (i <= row_write_tap(k)) begin
            pending_after_now = pending_after_now | tap_valid[i][k];
          end
          if (i < row_write_tap(k)) begin
            pending_after_next = pending_after_next | tap_valid[i][k];
          end
        end
      end
    end
  end

  // the next pass reads in the cycle after the last write of this one
  assign advance_pass = busy & ~issuing & (pass != 2'd3) & ~pending_after_next;
  assign finish = busy & ~issuing & (pass == 2'd3) & ~pending_after_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      refresh_done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // lane ports
  for (genvar k = 0; k < LANES; k++) begin : g_port
    localparam int PAIR = k / 2;
    localparam bit PAIRED = (PAIR < PAIRS);
    localparam bit ODD = (k % 2 == 1);
    localparam int ROW_READ = (k >= 4) ? ROW_READ_LATE : ROW_READ_EARLY;
    localparam int ROW_ANNOUNCE = (k >= 4) ? ROW_ANNOUNCE_LATE : ROW_ANNOUNCE_EARLY;
    localparam int ROW_WRITE = (k >= 4) ? ROW_WRITE_LATE : ROW_WRITE_EARLY;
    localparam int COLUMN_READ = column_late(k) ? COLUMN_READ_LATE : COLUMN_READ_EARLY;
    localparam int COLUMN_ANNOUNCE = column_late(k) ? COLUMN_ANNOUNCE_LATE : COLUMN_ANNOUNCE_EARLY;
    localparam int COLUMN_WRITE = column_late(k) ? COLUMN_WRITE_LATE : COLUMN_WRITE_EARLY;

    logic        read_valid;
    logic [6:0]  read_row;
    logic [5:0]  read_col;
    logic        write_valid;
    logic [6:0]  write_row;
    logic [5:0]  write_col;
    logic        write_pad;
    logic        announce;
    logic        announce_first;
    logic        announce_pad;
    logic [63:0] port_word;
    logic        port_req;
    logic        port_we;
    logic [6:0]  port_row;
    logic [5:0]  port_col;
    logic [63:0] port_wdata;
    logic        port_mask_high;
    logic [5:0]  column_read_col;
    logic        column_write;
    logic        column_high;

    // the unpaired lane reads through its own port and writes its cell through the extra port
    if (PAIRED) begin : g_pair_column
      assign column_read_col = tap_col[COLUMN_READ] + 6'(PAIR);
      assign column_write = ODD;
      assign column_high = ODD;
    end else begin : g_single_column
      logic [6:0] write_cell;
      logic       extra_req;
      logic [6:0] extra_row;
      logic [5:0] extra_col;
      logic       extra_high;

      assign write_cell = single_cell(column_base_last, tap_col[COLUMN_WRITE]);
      assign column_read_col = 6'(single_cell(column_base_last, tap_col[COLUMN_READ]) >> 1);
      assign column_write = 1'b0;
      assign column_high = 1'(single_cell(column_base_last, tap_col[COLUMN_ANNOUNCE]));

      always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
          extra_req <= 1'b0;
          extra_row <= '0;
          extra_col <= '0;
          extra_high <= 1'b0;
        end else begin
          extra_req <= column_pass & tap_valid[COLUMN_WRITE][k];
          extra_row <= tap_row[COLUMN_WRITE];
          extra_col <= write_cell[6:1];
          extra_high <= write_cell[0];
        end
      end

      // the lane writes through one of its ports at a time, so both ports share its data register
      assign lane_req[LANES] = extra_req;
      assign lane_we[LANES] = extra_req;
      assign lane_row[LANES*7 +: 7] = extra_row;
      assign lane_col[LANES*6 +: 6] = extra_col;
      assign lane_wdata[LANES*64 +: 64] = port_wdata;
      assign lane_wmask[LANES*2 +: 2] = {extra_high, ~extra_high};
    end

    // in a row pass each lane takes one row and reads on even and writes on odd cycles
    // in a column pass the even lane of a pair reads and the odd lane writes the whole word
    always_comb begin
      if (column_pass) begin
        read_valid = ~column_write & tap_valid[COLUMN_READ][k];
        read_row = tap_row[COLUMN_READ];
        read_col = column_read_col;
        write_valid = column_write & tap_valid[COLUMN_WRITE][k];
        write_row = tap_row[COLUMN_WRITE];
        write_col = tap_col[COLUMN_WRITE] + 6'(PAIR);
        announce = tap_valid[COLUMN_ANNOUNCE][k];
        announce_first = tap_first[COLUMN_ANNOUNCE];
        announce_pad = 1'b0;
      end else begin
        read_valid = tap_valid[ROW_READ][k];
        read_row = tap_row[ROW_READ] + 7'(k);
        read_col = tap_col[ROW_READ];
        write_valid = tap_valid[ROW_WRITE][k];
        write_row = tap_row[ROW_WRITE] + 7'(k);
        write_col = tap_col[ROW_WRITE];
        announce = tap_valid[ROW_ANNOUNCE][k];
        announce_first = tap_first[ROW_ANNOUNCE];
        announce_pad = width_odd & (tap_col[ROW_ANNOUNCE] == gwc_last);
      end
    end

    // the padding cell of an odd grid width is left as it is by the cell mask
    assign write_pad = width_odd & (write_col == gwc_last);

    if (ODD) begin : g_pair_partner
      assign lane_partner_high[k*32 +: 32] = lane_rdata[(k-1)*64+32 +: 32];
      assign port_word = {lane_write_word[k*64+32 +: 32],
                          column_pass ? lane_write_word[(k-1)*64 +: 32] : lane_write_word[k*64 +: 32]};
    end else begin : g_own
      assign lane_partner_high[k*32 +: 32] = '0;
      assign port_word = lane_write_word[k*64 +: 64];
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_req <= 1'b0;
        port_we <= 1'b0;
        port_row <= '0;
        port_col <= '0;
        port_wdata <= '0;
        port_mask_high <= 1'b0;
      end else begin
        port_req <= read_valid | write_valid;
        port_we <= write_valid;
        port_row <= write_valid ? write_row : read_row;
        port_col <= write_valid ? write_col : read_col;
        port_wdata <= port_word;
        port_mask_high <= ~write_pad;
      end
    end

    assign lane_req[k] = port_req;
    assign lane_we[k] = port_we;
    assign lane_row[k*7 +: 7] = port_row;
    assign lane_col[k*6 +: 6] = port_col;
    assign lane_wdata[k*64 +: 64] = port_wdata;
    assign lane_wmask[k*2 +: 2] = {port_mask_high, 1'b1};
    assign lane_next_arrive[k] = announce;
    assign lane_next_first[k] = announce_first;
    assign lane_next_pad[k] = announce_pad;
    assign lane_odd[k] = ODD;
    assign lane_next_high[k] = column_high;
  end

  ltm_filter_lane u_lane [LANES-1:0] (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (engine_enable),
    .odd_column   (lane_odd),
    .column_pass  (column_pass),
    .backward     (backward),
    .next_arrive  (lane_next_arrive),
    .next_first   (lane_next_first),
    .next_pad     (lane_next_pad),
    .next_high    (lane_next_high),
    .read_word    (lane_rdata[LANES*64-1:0]),
    .partner_high (lane_partner_high),
    .write_word   (lane_write_word)
  );

endmodule
