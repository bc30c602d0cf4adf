module ltm_apb_if (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        rst_n_pin,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        hs_req,
  output logic [11:0] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic [6:0]  status_core,
  input  logic [5:0]  event_toggle,
  input  logic [9:0]  bist_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_4D01;
  localparam logic [10:0] WIDTH_LIMIT = 11'd1920;
  localparam logic [10:0] HEIGHT_LIMIT = 11'd1080;

  // events are ignored for four cycles after either reset, while the synchronizers settle
  localparam logic [2:0] EVENT_HOLD_CYCLES = 3'd4;

  logic        bus_rst_n;
  logic        core_reset_sync;
  logic        core_reset_stage;
  logic        core_in_reset;
  logic        ack_sync;
  logic [6:0]  status_sync;
  logic [9:0]  bist_result;
  logic [5:0]  event_sync;
  logic [5:0]  event_level;
  logic [5:0]  event_previous;
  logic [2:0]  event_hold;
  logic [5:0]  event_seen;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic        core_wait;
  logic        request_blocked;
  logic        start;
  logic [9:0]  word;
  logic        aligned;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        select_frame_size;
  logic        select_active_size;
  logic        select_timeout;
  logic        select_bist_result;
  logic        select_weight;
  logic        select_gamma;
  logic        select_detail;
  logic        local_register;
  logic        core_register;
  logic        read_only;
  logic [10:0] write_width;
  logic [10:0] write_height;
  logic        width_illegal;
  logic        height_illegal;
  logic        access_error;
  logic        local_write;
  logic [30:0] local_data;
  logic        respond;
  logic        respond_error;
  logic        request_next;
  logic        wait_next;
  logic        handshake_load;
  logic        handshake_clk;
  logic [9:0]  address_word;
  logic [29:0] write_data;
  logic        read_load;
  logic        read_clk;
  logic [30:0] read_data;
  logic        read_gate_test;

  // bus reset
  ltm_reset_sync u_bus_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (bus_rst_n)
  );

  // core in reset
  ltm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n_pin),
    .d     (1'b0),
    .q     (core_reset_sync)
  );

  // the flag rises asynchronously in the two flops above, so two more stages keep that edge away from pready and
  // pslverr
  always_ff @(posedge apb_pclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      core_reset_stage <= 1'b0;
      core_in_reset <= 1'b0;
    end else begin
      core_reset_stage <= core_reset_sync;
      core_in_reset <= core_reset_stage;
    end
  end

  // acknowledge counts as high until it has been seen low after a bus reset
  ltm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (bus_rst_n),
    .d     (hs_ack),
    .q     (ack_sync)
  );

  // status and bist results
  ltm_sync #(
    .WIDTH       (7),
    .RESET_VALUE (1'b0)
  ) u_status_sync (
    .clk   (apb_pclk),
    .rst_n (bus_rst_n),
    .d     (status_core),
    .q     (status_sync)
  );

  ltm_sync #(
    .WIDTH       (10),
    .RESET_VALUE (1'b0)
  ) u_bist_sync (
    .clk   (apb_pclk),
    .rst_n (bus_rst_n),
    .d     (bist_fail_bits),
    .q     (bist_result)
  );

  // event toggles
  ltm_sync #(
    .WIDTH       (6),
    .RESET_VALUE (1'b0)
  ) u_event_sync (
    .clk   (apb_pclk),
    .rst_n (bus_rst_n),
    .d     (event_toggle),
    .q     (event_sync)
  );

  // a core reset clears the toggles and raises the flag at about the same time, and either may be caught an edge
  // later, so events pass one stage more than the flag
  always_ff @(posedge apb_pclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      event_level <= 6'd0;
      event_previous <= 6'd0;
      event_hold <= EVENT_HOLD_CYCLES;
    end else begin
      event_level <= event_sync;
      event_previous <= event_level;
      if (core_in_reset) begin
        event_hold <= EVENT_HOLD_CYCLES;
      end else if (event_hold != 3'd0) begin
        event_hold <= event_hold - 3'd1;
      end
    end
  end

  assign event_seen = (event_level ^ event_previous) & {6{(event_hold == 3'd0) & ~core_in_reset}};

  // address decode
  assign word = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign select_id = (word == 10'd0);
  assign select_ctrl = (word == 10'd1);
  assign select_status = (word == 10'd2);
  assign select_irq_status = (word == 10'd3);
  assign select_irq_enable = (word == 10'd4);
  assign select_frame_size = (word == 10'd5);
  assign select_active_size = (word == 10'd6);
  assign select_timeout = (word == 10'd7);
  assign select_bist_result = (word == 10'd8);
  assign select_weight = (apb_paddr[11:8] == 4'd1) && (apb_paddr[7:2] < 6'd24);
  assign select_gamma = (apb_paddr[11:8] == 4'd2) && !apb_paddr[7];
  assign select_detail = (apb_paddr[11:8] == 4'd3) && (apb_paddr[7:6] == 2'b00);

  assign local_register = select_id | select_status | select_irq_status | select_irq_enable | select_bist_result;
  assign core_register = select_ctrl | select_frame_size | select_active_size | select_timeout | select_weight
                       | select_gamma | select_detail;
  assign read_only = select_id | select_status | select_active_size | select_bist_result;

  // frame size check
  assign write_width = apb_pwdata[10:0];
  assign write_height = apb_pwdata[26:16];
  assign width_illegal = (write_width == 11'd0) || (write_width[2:0] != 3'd0) || (write_width > WIDTH_LIMIT);
  assign height_illegal = (write_height == 11'd0) || (write_height[2:0] != 3'd0) || (write_height > HEIGHT_LIMIT);

  assign access_error = !aligned
                      || !(local_register || core_register)
                      || (apb_pwrite && read_only)
                      || (apb_pwrite && select_frame_size && (width_illegal || height_illegal));

  // a transfer is taken when it is first seen, in its setup cycle or, just after a bus reset, in an access cycle
  assign start = apb_psel && !apb_pready && !hs_req && !core_wait;
  assign local_write = start && !access_error && local_register && apb_pwrite;

  always_comb begin
    local_data = 31'd0;
    if (select_id) begin
      local_data = ID_VALUE[30:0];
    end
    if (select_status) begin
      local_data[8] = core_in_reset;
      local_data[6:0] = status_sync;
    end
    if (select_irq_status) begin
      local_data[8] = irq_status[5];
      local_data[4:0] = irq_status[4:0];
    end
    if (select_irq_enable) begin
      local_data[8] = irq_enable[5];
      local_data[4:0] = irq_enable[4:0];
    end
    if (select_bist_result) begin
      local_data[9:0] = bist_result;
    end
  end

  // a request also waits while the third stage shows a core reset: one raised just before the flag rises could be
  // taken by a core that has already left a short reset, and then be ended here with pslverr
  assign request_blocked = ack_sync || core_reset_stage;

  // transfer control
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    request_next = hs_req;
    wait_next = core_wait;
    handshake_load = 1'b0;
    if (start) begin
      if (access_error) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (local_register) begin
        respond = 1'b1;
      end else if (core_in_reset) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (request_blocked) begin
        wait_next = 1'b1;
      end else begin
        request_next = 1'b1;
        handshake_load = 1'b1;
      end
    end else if (core_wait) begin
      if (core_in_reset) begin
        respond = 1'b1;
        respond_error = 1'b1;
        wait_next = 1'b0;
      end else if (!request_blocked) begin
        request_next = 1'b1;
        wait_next = 1'b0;
        handshake_load = 1'b1;
      end
    end else if (hs_req) begin
      if (core_in_reset) begin
        respond = 1'b1;
        respond_error = 1'b1;
        request_next = 1'b0;
      end else if (ack_sync) begin
        respond = 1'b1;
        request_next = 1'b0;
      end
    end
  end

  always_ff @(posedge apb_pclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      hs_req <= 1'b0;
      core_wait <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      hs_req <= request_next;
      core_wait <= wait_next;
      apb_pready <= respond;
      apb_pslverr <= respond_error;
    end
  end

  // request fields
  ltm_clock_gate u_handshake_gate (
    .clk         (apb_pclk),
    .enable      (handshake_load),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  // no reset: the core may still be sampling these while a bus reset drops the request
  always_ff @(posedge handshake_clk) begin
    address_word <= apb_paddr[11:2];
    hs_write <= apb_pwrite;
    write_data <= apb_pwdata[29:0];
  end

  assign hs_addr = {address_word, 2'b00};
  assign hs_wdata = {2'b00, write_data};

  // read data
  assign read_load = respond && !respond_error && !apb_pwrite;

  // open in reset, so that the read data takes its reset value at the first edge
  assign read_gate_test = scan_en | ~bus_rst_n;

  ltm_clock_gate u_read_gate (
    .clk         (apb_pclk),
    .enable      (read_load),
    .test_enable (read_gate_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      read_data <= 31'd0;
    end else if (hs_req) begin
      read_data <= hs_rdata[30:0];
    end else begin
      read_data <= local_data;
    end
  end

  assign apb_prdata = {1'b0, read_data};

  // interrupt registers
  always_ff @(posedge apb_pclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      irq <= 1'b0;
    end else begin
      if (local_write && select_irq_status) begin
        irq_status <= (irq_status & ~{apb_pwdata[8], apb_pwdata[4:0]}) | event_seen;
      end else begin
        irq_status <= irq_status | event_seen;
      end
      if (local_write && select_irq_enable) begin
        irq_enable <= {apb_pwdata[8], apb_pwdata[4:0]};
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // a core transfer is read from the bus again when its request rises and when it ends
  always_ff @(posedge apb_pclk) begin
    if (hs_req || core_wait) begin
      assert (apb_psel && apb_penable && $stable(apb_paddr) && $stable(apb_pwrite))
        else $error("apb transfer changed or ended before pready");
      assert (!apb_pwrite || $stable(apb_pwdata))
        else $error("apb write data changed before pready");
    end
    if (hs_req && $past(hs_req)) begin
      assert ($stable(hs_addr) && $stable(hs_write) && $stable(hs_wdata))
        else $error("handshake fields changed while hs_req was high");
    end
  end

endmodule
