module frame_timeout_tb;

  // 1080p30 line timing at 135 MHz, on a frame of eight lines
  localparam int WIDTH = 1920;
  localparam int HEIGHT = 8;
  localparam int LINE_CYCLES = 4000;
  localparam int BLANKING = LINE_CYCLES - WIDTH;
  localparam int RESET_TIMEOUT = 2048;
  localparam int PROGRAMMED_TIMEOUT = 2704;

  localparam int REFRESH_LIMIT = 14000;
  localparam int EVENT_CLK_CYCLES = 8;
  localparam int EVENT_APB_CYCLES = 4;
  localparam int OUTPUT_PATIENCE = 20000;
  localparam int APB_PATIENCE = 200;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_ERRORS = 20;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] FRAME_SIZE_ADDR = 12'h014;
  localparam logic [11:0] ACTIVE_SIZE_ADDR = 12'h018;
  localparam logic [11:0] FRAME_TIMEOUT_ADDR = 12'h01c;

  // STATUS bits
  localparam int COMMIT_PENDING = 0;
  localparam int GRID_VALID = 1;
  localparam int REFRESH_BUSY = 2;
  localparam int FRAME_ACTIVE = 3;
  localparam int CLEAR_BUSY = 4;
  localparam int CORE_IN_RESET = 8;

  // IRQ_STATUS bits
  localparam int EARLY_END = 0;
  localparam int TIMED_OUT = 1;
  localparam int SHORT_LINE = 2;
  localparam int LONG_LINE = 3;
  localparam int NO_SOF = 4;
  localparam int REFRESH_DONE = 8;
  localparam logic [31:0] ERROR_EVENTS = 32'h0000_001f;

  // clocks and resets
  function automatic real plusarg_period(input string name, input real default_ns);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_ns;
  endfunction

  real period_ns = plusarg_period("period_ns", 7.407);
  real apb_period_ns = plusarg_period("apb_period_ns", 20.0);
  logic clk = 0;
  logic apb_pclk = 0;
  logic rst_n = 1;
  logic apb_presetn = 1;
  longint cycle = 0;

  // edges are placed from time 0, so that an odd number of picoseconds does not drift
  longint clk_edges = 0;
  longint apb_edges = 0;

  initial begin
    forever begin
      clk_edges++;
      #(clk_edges * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  // apb_pclk is offset so that its edges never meet clk's
  initial begin
    forever begin
      #(3.3 + apb_edges * apb_period_ns / 2.0 - $realtime) apb_pclk = ~apb_pclk;
      apb_edges++;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic        px_in_valid = 0;
  logic        px_in_sof = 0;
  logic        px_in_eol = 0;
  logic [35:0] px_in_data = 0;
  logic        px_in_ready;
  logic        px_out_valid;
  logic        px_out_sof;
  logic        px_out_eol;
  logic [35:0] px_out_data;
  logic        px_out_ready = 1;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  bauxite_ltm dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .px_in_valid(px_in_valid),
    .px_in_sof(px_in_sof),
    .px_in_eol(px_in_eol),
    .px_in_data(px_in_data),
    .px_in_ready(px_in_ready),
    .px_out_valid(px_out_valid),
    .px_out_sof(px_out_sof),
    .px_out_eol(px_out_eol),
    .px_out_data(px_out_data),
    .px_out_ready(px_out_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .bist_en(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // reporting
  string test_name = "";
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) $fatal(1, "FRAME TIMEOUT FAIL %s: stopped after %0d errors", test_name, errors);
  endfunction

  function automatic string event_names(input logic [31:0] value);
    string names;
    names = "";
    if (value[EARLY_END]) names = {names, " EARLY_END"};
    if (value[TIMED_OUT]) names = {names, " FRAME_TIMEOUT"};
    if (value[SHORT_LINE]) names = {names, " SHORT_LINE"};
    if (value[LONG_LINE]) names = {names, " LONG_LINE"};
    if (value[NO_SOF]) names = {names, " NO_SOF"};
    if (value[REFRESH_DONE]) names = {names, " REFRESH_DONE"};
    if (names == "") names = " none";
    return names;
  endfunction

  function automatic string status_names(input logic [31:0] value);
    string names;
    names = "";
    if (value[COMMIT_PENDING]) names = {names, " COMMIT_PENDING"};
    if (value[GRID_VALID]) names = {names, " GRID_VALID"};
    if (value[REFRESH_BUSY]) names = {names, " REFRESH_BUSY"};
    if (value[FRAME_ACTIVE]) names = {names, " FRAME_ACTIVE"};
    if (value[CLEAR_BUSY]) names = {names, " CLEAR_BUSY"};
    if (value[CORE_IN_RESET]) names = {names, " CORE_IN_RESET"};
    if (names == "") names = " none";
    return names;
  endfunction

  // register bus master, driving on falling edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    read_data = 0;
    error = 1;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits == APB_PATIENCE) begin
        fail($sformatf("no apb_pready within %0d cycles, %s of %h", APB_PATIENCE, write ? "write" : "read", address));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error) fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  // status and events reach the register bus up to four apb_pclk cycles late
  task automatic settle();
    repeat (EVENT_CLK_CYCLES) @(posedge clk);
    repeat (EVENT_APB_CYCLES + 2) @(posedge apb_pclk);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // the frame model follows the block from its ports
  int expected_timeout = RESET_TIMEOUT;
  bit watching = 0;
  bit in_frame = 0;
  bit refreshing = 0;
  bit ready_before = 0;
  int frame_x = 0;
  int frame_y = 0;
  int idle_count = 0;
  int longest_idle = 0;
  longint last_pixel_cycle = 0;
  longint end_cycle = 0;
  string end_kind = "";

  int frames_started = 0;
  int frames_complete = 0;
  int timeouts = 0;
  int refreshes = 0;
  int dropped = 0;
  int stalls = 0;
  longint timeout_cycle [0:7];
  longint timeout_last_pixel [0:7];
  real timeout_time [0:7];
  bit irq_at_timeout [0:7];
  int refresh_cycles [0:7];

  logic [37:0] expected_queue [$];
  int outputs_seen = 0;
  int outputs_checked = 0;

  function automatic void end_frame(input string kind);
    in_frame = 0;
    refreshing = 1;
    end_cycle = cycle;
    end_kind = kind;
  endfunction

  always @(posedge clk) begin
    if (rst_n && watching) begin
      bit transfer;
      transfer = px_in_valid && px_in_ready;

      // px_in_ready falls only at a frame end, and rises when the refresh is over
      if (refreshing) begin
        if (cycle == end_cycle + 1 && px_in_ready !== 1'b0) begin
          fail($sformatf("px_in_ready is still high in the cycle after the frame end (%s at cycle %0d)", end_kind,
                         end_cycle));
          refreshing = 0;
        end else if (px_in_ready === 1'b1 && cycle > end_cycle + 1) begin
          refresh_cycles[refreshes] = int'(cycle - end_cycle);
          $display("refresh after the %s at cycle %0d: px_in_ready high again after %0d cycles", end_kind, end_cycle,
                   refresh_cycles[refreshes]);
          if (refresh_cycles[refreshes] > REFRESH_LIMIT)
            fail($sformatf("refresh took %0d cycles, over %0d", refresh_cycles[refreshes], REFRESH_LIMIT));
          refreshes++;
          refreshing = 0;
        end
      end else if (px_in_ready !== 1'b1 && ready_before) begin
        stalls++;
        if (in_frame)
          fail($sformatf("px_in_ready fell in a running frame at line %0d, x %0d, %0d idle cycles after the pixel at cycle %0d (expected time-out %0d)",
                         frame_y, frame_x, idle_count, last_pixel_cycle, expected_timeout));
        else fail("px_in_ready fell between frames with no refresh to wait for");
      end
      ready_before = px_in_ready === 1'b1;

      // accepted pixels
      if (transfer) begin
        if (!in_frame && !px_in_sof) dropped++;
        else begin
          if (in_frame && px_in_sof) fail("a px_in_sof pixel arrived inside a frame, which this bench never sends");
          if (px_in_sof) begin
            in_frame = 1;
            frame_x = 0;
            frame_y = 0;
            frames_started++;
          end
          // every frame here starts with the grid invalid, so its pixels leave at unity gain
          expected_queue.push_back({frame_x == WIDTH - 1, frame_x == 0 && frame_y == 0, px_in_data});
          last_pixel_cycle = cycle;
          idle_count = 0;
          if (frame_x == WIDTH - 1) begin
            frame_x = 0;
            frame_y++;
          end else frame_x++;
          if (frame_y == HEIGHT) begin
            frames_complete++;
            end_frame("last pixel");
          end
        end
      end else if (in_frame) begin
        if (px_in_ready === 1'b1 && !px_in_valid) idle_count++;
        else idle_count = 0;
        if (idle_count > longest_idle) longest_idle = idle_count;
        if (expected_timeout != 0 && idle_count == expected_timeout) begin
          timeout_cycle[timeouts] = cycle;
          timeout_last_pixel[timeouts] = last_pixel_cycle;
          timeout_time[timeouts] = $realtime;
          irq_at_timeout[timeouts] = irq;
          $display("time-out %0d: cycle %0d (%0.1f ns), %0d idle cycles after the last pixel of line %0d at cycle %0d",
                   timeouts + 1, cycle, $realtime, idle_count, frame_y - 1, last_pixel_cycle);
          timeouts++;
          end_frame("time-out");
        end
      end
    end
  end

  // output pixels, with px_out_ready held high
  always @(posedge clk) begin
    if (rst_n && px_out_valid === 1'b1 && px_out_ready) begin
      logic [37:0] seen;
      seen = {px_out_eol, px_out_sof, px_out_data};
      if (expected_queue.size() == 0)
        fail($sformatf("extra output pixel %0d: sof %b eol %b data %h", outputs_seen, px_out_sof, px_out_eol,
                       px_out_data));
      else begin
        logic [37:0] expected;
        expected = expected_queue.pop_front();
        if (seen !== expected)
          fail($sformatf("output pixel %0d: sof %b eol %b data %h, expected sof %b eol %b data %h", outputs_seen,
                         px_out_sof, px_out_eol, px_out_data, expected[36], expected[37], expected[35:0]));
        else outputs_checked++;
      end
      outputs_seen++;
    end
  end

  // irq rises
  int irq_rises = 0;
  real irq_rise_time = 0;
  bit irq_forbidden = 0;

  always @(posedge irq) begin
    if (rst_n && apb_presetn) begin
      irq_rises++;
      irq_rise_time = $realtime;
      if (irq_forbidden) fail($sformatf("irq rose at %0.1f ns with every error event enabled", $realtime));
    end
  end

  // pixel source: lines of WIDTH pixels, each followed by BLANKING cycles with px_in_valid low
  logic [31:0] pixel_state = 32'h3c6e_f372;

  function automatic logic [31:0] next_random();
    pixel_state ^= pixel_state << 13;
    pixel_state ^= pixel_state >> 17;
    pixel_state ^= pixel_state << 5;
    return pixel_state;
  endfunction

  task automatic send_line(input bit first_line);
    for (int x = 0; x < WIDTH; x++) begin
      logic [31:0] red, green, blue;
      red = next_random();
      green = next_random();
      blue = next_random();
      @(negedge clk);
      px_in_valid = 1;
      px_in_sof = first_line && x == 0;
      px_in_eol = x == WIDTH - 1;
      px_in_data = {red[11:0], green[11:0], blue[11:0]};
      do @(posedge clk); while (px_in_ready !== 1'b1);
    end
    @(negedge clk);
    px_in_valid = 0;
    px_in_sof = 0;
    px_in_eol = 0;
  endtask

  task automatic send_frame_lines(input int lines, input bit with_sof, input bit blanking_after_last);
    for (int y = 0; y < lines; y++) begin
      send_line(with_sof && y == 0);
      if (y < lines - 1 || blanking_after_last) repeat (BLANKING) @(posedge clk);
    end
  endtask

  // reset, frame size and time-out, and the COMMIT that makes them active
  task automatic start_block(input bit write_timeout, input int timeout, input logic [31:0] irq_enable);
    logic [31:0] status;
    int polls;
    #1.0;
    rst_n = 0;
    apb_presetn = 0;
    #(4.855 * apb_period_ns) apb_presetn = 1;
    #3.2 rst_n = 1;

    polls = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      polls++;
    end while (status[CORE_IN_RESET] && polls < 50);
    if (status[CORE_IN_RESET]) fail("CORE_IN_RESET is still set 50 polls after the reset");

    check_register(FRAME_TIMEOUT_ADDR, RESET_TIMEOUT, "FRAME_TIMEOUT after reset");
    apb_write(FRAME_SIZE_ADDR, (HEIGHT << 16) | WIDTH);
    if (write_timeout) apb_write(FRAME_TIMEOUT_ADDR, timeout);
    apb_write(IRQ_ENABLE_ADDR, irq_enable);
    apb_write(CTRL_ADDR, 1);
    repeat (8) @(posedge apb_pclk);

    polls = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      polls++;
    end while ((status & 32'h1d) != 0 && polls < 400);
    if ((status & 32'h1d) != 0) fail($sformatf("STATUS still shows%s after the COMMIT", status_names(status)));
    check_register(ACTIVE_SIZE_ADDR, (HEIGHT << 16) | WIDTH, "ACTIVE_SIZE");
    check_register(FRAME_TIMEOUT_ADDR, write_timeout ? timeout : RESET_TIMEOUT, "FRAME_TIMEOUT");
    check_register(IRQ_STATUS_ADDR, 0, "IRQ_STATUS before the frame");

    polls = 0;
    while (px_in_ready !== 1'b1 && polls < 2000) begin
      @(posedge clk);
      polls++;
    end
    if (px_in_ready !== 1'b1) fail("px_in_ready did not rise after the COMMIT");
    @(negedge clk);
    ready_before = 1;
    watching = 1;
  endtask

  task automatic wait_outputs(input int total);
    int quiet;
    quiet = 0;
    while (outputs_seen < total && quiet < OUTPUT_PATIENCE) begin
      int earlier;
      earlier = outputs_seen;
      @(posedge clk);
      quiet = outputs_seen == earlier ? quiet + 1 : 0;
    end
    // a while longer, for pixels that should not come
    repeat (500) @(posedge clk);
  endtask

  task automatic wait_refresh(input int count);
    int waited;
    waited = 0;
    while (refreshes < count && waited < REFRESH_LIMIT + 1000) begin
      @(posedge clk);
      waited++;
    end
    if (refreshes < count) fail($sformatf("refresh %0d did not end within %0d cycles", count, waited));
  endtask

  // What follows a time-out: irq from FRAME_TIMEOUT within the event delay, the frame no longer active, and
  // REFRESH_DONE with the grid's validity unchanged once px_in_ready is high again.
  task automatic follow_timeout(input int index, input bit clear_after);
    logic [31:0] status;
    logic [31:0] events;
    real delay;
    real bound;
    int rises_before;
    rises_before = irq_rises;
    wait (timeouts > index);
    if (irq_at_timeout[index]) fail($sformatf("irq was high before time-out %0d", index + 1));
    bound = EVENT_CLK_CYCLES * period_ns + (EVENT_APB_CYCLES + 1) * apb_period_ns;
    while (irq_rises == rises_before && $realtime < timeout_time[index] + bound + period_ns) @(posedge clk);
    if (irq_rises == rises_before)
      fail($sformatf("irq did not rise within %0.1f ns of time-out %0d", bound, index + 1));
    else begin
      delay = irq_rise_time - timeout_time[index];
      $display("time-out %0d: irq rose %0.1f ns after it (bound %0.1f ns)", index + 1, delay, bound);
      if (delay > bound) fail($sformatf("irq rose %0.1f ns after time-out %0d, over %0.1f ns", delay, index + 1, bound));
    end

    apb_read(STATUS_ADDR, status);
    apb_read(IRQ_STATUS_ADDR, events);
    $display("time-out %0d: STATUS %h (%s ), IRQ_STATUS %h (%s )", index + 1, status, status_names(status), events,
             event_names(events));
    if (!events[TIMED_OUT]) fail($sformatf("FRAME_TIMEOUT is not set in IRQ_STATUS after time-out %0d", index + 1));
    if (events[EARLY_END] || events[SHORT_LINE] || events[LONG_LINE])
      fail($sformatf("IRQ_STATUS has%s after time-out %0d", event_names(events & 32'h0d), index + 1));
    if (status[FRAME_ACTIVE]) fail($sformatf("FRAME_ACTIVE is still set after time-out %0d", index + 1));
    if (status[GRID_VALID]) fail($sformatf("GRID_VALID is set after time-out %0d", index + 1));

    wait_refresh(index + 1);
    settle();
    apb_read(STATUS_ADDR, status);
    apb_read(IRQ_STATUS_ADDR, events);
    $display("refresh %0d over: STATUS %h (%s ), IRQ_STATUS %h (%s )", index + 1, status, status_names(status), events,
             event_names(events));
    if (!events[REFRESH_DONE]) fail($sformatf("REFRESH_DONE is not set after the refresh of time-out %0d", index + 1));
    if (status[GRID_VALID]) fail($sformatf("GRID_VALID is set after the refresh of time-out %0d", index + 1));
    if (status[REFRESH_BUSY] || status[FRAME_ACTIVE])
      fail($sformatf("STATUS shows%s after the refresh of time-out %0d", status_names(status & 32'h0c), index + 1));

    if (clear_after) begin
      apb_write(IRQ_STATUS_ADDR, (1 << TIMED_OUT) | (1 << REFRESH_DONE));
      repeat (3) @(posedge apb_pclk);
      if (irq !== 1'b0) fail("irq is still high after FRAME_TIMEOUT was cleared");
      apb_read(IRQ_STATUS_ADDR, events);
      if (events[TIMED_OUT] || events[REFRESH_DONE])
        fail($sformatf("IRQ_STATUS still has%s after the write of 1s", event_names(events & 32'h102)));
    end
  endtask

  task automatic finish_case(input int expected_outputs, input logic [31:0] expected_events, input bit grid_valid);
    logic [31:0] status;
    logic [31:0] events;
    if (expected_queue.size() != 0 || outputs_seen != expected_outputs)
      fail($sformatf("%0d output pixels, %0d expected", outputs_seen, expected_outputs));
    settle();
    apb_read(STATUS_ADDR, status);
    apb_read(IRQ_STATUS_ADDR, events);
    $display("at the end: STATUS %h (%s ), IRQ_STATUS %h (%s )", status, status_names(status), events,
             event_names(events));
    if (events !== expected_events)
      fail($sformatf("IRQ_STATUS at the end is %h (%s ), expected %h (%s )", events, event_names(events),
                     expected_events, event_names(expected_events)));
    if (status[GRID_VALID] !== grid_valid)
      fail($sformatf("GRID_VALID is %b at the end, expected %b", status[GRID_VALID], grid_valid));
    if ((status & 32'h1d) != 0) fail($sformatf("STATUS at the end shows%s", status_names(status & 32'h1d)));

    $display("FIGURE time_outs %0d", timeouts);
    for (int i = 0; i < timeouts; i++)
      $display("FIGURE time_out_%0d_cycle %0d idle_from %0d", i + 1, timeout_cycle[i], timeout_last_pixel[i] + 1);
    for (int i = 0; i < refreshes; i++) $display("FIGURE refresh_%0d_cycles %0d", i + 1, refresh_cycles[i]);
    $display("FIGURE longest_idle_in_frame %0d", longest_idle);
    $display("FIGURE frames_started %0d complete %0d", frames_started, frames_complete);
    $display("FIGURE dropped_pixels %0d", dropped);
    $display("FIGURE output_pixels %0d checked %0d", outputs_seen, outputs_checked);
  endtask

  // FRAME_TIMEOUT at its reset value: the frame ends 2,048 cycles into the blanking after line 0, the other
  // lines are discarded with NO_SOF, and the next px_in_sof starts a frame that times out in the same way.
  task automatic case_reset_value();
    expected_timeout = RESET_TIMEOUT;
    start_block(0, 0, 1 << TIMED_OUT);
    fork
      begin
        send_frame_lines(HEIGHT, 1, 1);
        send_frame_lines(1, 1, 1);
      end
      begin
        follow_timeout(0, 1);
        follow_timeout(1, 0);
      end
    join
    wait_outputs(2 * WIDTH);
    if (timeouts != 2) fail($sformatf("%0d time-outs, 2 expected", timeouts));
    if (frames_started != 2 || frames_complete != 0)
      fail($sformatf("%0d frames started and %0d complete, expected 2 and 0", frames_started, frames_complete));
    if (dropped != (HEIGHT - 1) * WIDTH)
      fail($sformatf("%0d pixels were taken outside a frame, %0d expected", dropped, (HEIGHT - 1) * WIDTH));
    if (stalls != 0) fail($sformatf("px_in_ready fell %0d times outside a frame end", stalls));
    finish_case(2 * WIDTH, (1 << TIMED_OUT) | (1 << NO_SOF) | (1 << REFRESH_DONE), 0);
  endtask

  // FRAME_TIMEOUT programmed to 2,704 before the frame: every line passes and the frame ends on its last pixel.
  // +reset_timeout leaves out the write, so that the same expectations meet the reset value.
  task automatic case_programmed();
    bit write_timeout;
    write_timeout = !$test$plusargs("reset_timeout");
    expected_timeout = PROGRAMMED_TIMEOUT;
    irq_forbidden = 1;
    start_block(write_timeout, PROGRAMMED_TIMEOUT, ERROR_EVENTS);
    send_frame_lines(HEIGHT, 1, 0);
    wait_refresh(1);
    wait_outputs(HEIGHT * WIDTH);
    if (timeouts != 0) fail($sformatf("%0d time-outs, none expected", timeouts));
    if (frames_complete != 1) fail($sformatf("%0d complete frames, 1 expected", frames_complete));
    if (dropped != 0) fail($sformatf("%0d pixels were taken outside a frame", dropped));
    if (stalls != 0) fail($sformatf("px_in_ready fell %0d times outside a frame end", stalls));
    finish_case(HEIGHT * WIDTH, 1 << REFRESH_DONE, 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("run %s, clk period %0.3f ns, apb_pclk period %0.3f ns, lines of %0d pixels and %0d blanking cycles",
             test_name, period_ns, apb_period_ns, WIDTH, BLANKING);
    case (test_name)
      "reset_value": case_reset_value();
      "programmed": case_programmed();
      default: $fatal(1, "unknown run +test=%s", test_name);
    endcase
    if (errors != 0) $fatal(1, "FRAME TIMEOUT FAIL %s: %0d errors", test_name, errors);
    $display("FRAME TIMEOUT PASS %s", test_name);
    $finish;
  end

  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "FRAME TIMEOUT FAIL %s: still running after %0d cycles", test_name, WATCHDOG_CYCLES);
  end

endmodule
