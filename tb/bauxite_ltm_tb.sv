module bauxite_ltm_tb;

  localparam int MAX_OPS = 4096;
  localparam int MAX_PIXELS = 131072;
  localparam int REFRESH_LIMIT = 14000;
  localparam int CLEAR_CYCLES = 1020;
  localparam int BIST_CYCLES = 25607;
  localparam int BIST_SLACK = 8;
  localparam int SEND_PATIENCE = 60000;
  localparam int OUTPUT_PATIENCE = 60000;
  localparam int APB_PATIENCE = 200;
  localparam int MOST_CORE_WAITS = 12;
  localparam int STATUS_APB_CYCLES = 4;
  localparam int EVENT_CLK_CYCLES = 8;
  localparam int MAX_ERRORS = 20;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] FRAME_SIZE_ADDR = 12'h014;
  localparam logic [11:0] ACTIVE_SIZE_ADDR = 12'h018;
  localparam logic [11:0] FRAME_TIMEOUT_ADDR = 12'h01c;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4c54_4d01;

  localparam int COMMIT_PENDING = 0;
  localparam int GRID_VALID = 1;
  localparam int REFRESH_BUSY = 2;
  localparam int FRAME_ACTIVE = 3;
  localparam int CLEAR_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_FAIL = 6;
  localparam int CORE_IN_RESET = 8;

  localparam int EARLY_END = 0;
  localparam int TIMED_OUT = 1;
  localparam int SHORT_LINE = 2;
  localparam int LONG_LINE = 3;
  localparam int NO_SOF = 4;
  localparam int REFRESH_DONE = 8;

  // clocks and resets
  function automatic real plusarg_period(input string name, input real default_ns);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_ns;
  endfunction

  real period_ns = plusarg_period("period_ns", 8.474);
  real apb_period_ns = plusarg_period("apb_period_ns", 20.0);
  logic clk = 0;
  logic apb_pclk = 0;
  logic rst_n = 1;
  logic apb_presetn = 1;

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
  logic        bist_en = 0;
  logic        bist_start = 0;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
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
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  int errors = 0;
  int outputs_seen = 0;
  int most_waits = 0;
  longint cycle = 0;

  // workload figures, from the first frame end
  bit first_end_seen = 0;
  int figure_refresh_cycles = 0;
  int figure_stall_cycles = 0;
  real figure_stream_start = 0;
  real figure_stream_end = 0;
  real figure_refresh_start = 0;
  real figure_refresh_end = 0;

  // every edge is placed from time 0, so that a period of an odd number of picoseconds does not drift
  longint clk_edges = 0;
  longint apb_edges = 0;

  initial begin
    forever begin
      clk_edges++;
      #(clk_edges * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  // apb_pclk starts 3.3 ns late so that its edges never line up with clk
  initial begin
    forever begin
      #(3.3 + apb_edges * apb_period_ns / 2.0 - $realtime) apb_pclk = ~apb_pclk;
      apb_edges++;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reporting
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void finish_run();
    if (test_name == "workload" && errors == 0 && first_end_seen) print_figures();
    else if (test_name == "workload" && !first_end_seen) begin
      errors++;
      $display("ERROR: no frame end was measured, so the figures cannot be given");
    end
    $display("longest register access without error: %0d wait states", most_waits);
    $display("%0d errors, %0d output pixels checked, run %s ended at %0.1f ns", errors, outputs_seen, test_name,
             $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // pseudo-random numbers that do not depend on the simulator's seed
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    if (state == 0) state = 32'h1234_5678;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] pixel_state = 32'h6d2b_79f5;

  function automatic logic [35:0] random_data();
    logic [31:0] red, green, blue;
    red = next_random(pixel_state);
    green = next_random(pixel_state);
    blue = next_random(pixel_state);
    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  // case files
  logic [103:0] case_ops [0:MAX_OPS-1];
  logic [39:0] case_in [0:MAX_PIXELS-1];
  logic [39:0] case_out [0:MAX_PIXELS-1];
  int op_count = 0;
  int in_count = 0;
  int out_count = 0;
  int in_index = 0;
  string case_name = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string base;
    case_name = name;
    base = {"tests/cases/", name};
    foreach (case_ops[i]) case_ops[i] = {8'hff, 96'h0};
    foreach (case_in[i]) case_in[i] = 40'hff_ffff_ffff;
    foreach (case_out[i]) case_out[i] = 40'hff_ffff_ffff;
    if (!file_exists({base, ".ops.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail({"case ", name, " is missing one of its three files in tests/cases/"});
      finish_run();
    end
    $readmemh({base, ".ops.hex"}, case_ops);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    op_count = 0;
    while (op_count < MAX_OPS && case_ops[op_count][103:96] != 8'hff) op_count++;
    in_count = 0;
    while (in_count < MAX_PIXELS && case_in[in_count] != 40'hff_ffff_ffff) in_count++;
    out_count = 0;
    while (out_count < MAX_PIXELS && case_out[out_count] != 40'hff_ffff_ffff) out_count++;
    for (int i = 0; i < in_count; i++)
      if (case_in[i][39:38] != 0) fail($sformatf("%s.in.hex line %0d has bits above the eol bit", name, i));
    for (int i = 0; i < out_count; i++)
      if (case_out[i][39:38] != 0) fail($sformatf("%s.out.hex line %0d has bits above the eol bit", name, i));
    if (op_count == 0) fail({"case ", name, " has no operations"});
    $display("case %s: %0d operations, %0d input pixels, %0d output pixels", name, op_count, in_count, out_count);
  endtask

  // active and shadow frame settings as far as the bench can follow them
  int active_width = 1920;
  int active_height = 1080;
  int active_timeout = 2048;
  int shadow_width = 1920;
  int shadow_height = 1080;
  int shadow_timeout = 2048;
  bit commit_waits = 0;

  // frame tracking
  typedef enum {NO_FRAME, IN_FRAME} frame_state_t;
  frame_state_t frame_state = NO_FRAME;
  int frame_x = 0;
  int frame_y = 0;
  int frame_width = 1920;
  int frame_height = 1080;
  int frame_timeout = 2048;
  int idle_count = 0;
  int frames_ended = 0;
  int frame_gain = 64;
  int next_frame_gain = 64;

  bit refreshing = 0;
  bit refresh_ready_fell = 0;
  longint refresh_start_cycle = 0;
  real refresh_start_time = 0;
  string refresh_kind = "";
  bit refresh_commit = 0;
  longint refresh_frame_start = 0;
  bit last_refresh_valid = 0;
  int last_refresh_cycles = 0;
  int marks [0:255];
  bit marked [0:255];

  longint frame_first_cycle = 0;
  real frame_first_time = 0;
  real frame_last_time = 0;
  int frame_stalls = 0;
  longint quiet_since = 0;
  longint out_ready_low_cycle = -1;

  // expected output for directed runs
  bit use_case_output = 0;
  logic [37:0] expected_queue [$];

  function automatic logic [35:0] scale_pixel(input logic [35:0] data, input int gain);
    logic [35:0] result;
    for (int i = 0; i < 3; i++) begin
      int value;
      value = (int'(data[12*i +: 12]) * gain + 32) >>> 6;
      if (value > 4095) value = 4095;
      result[12*i +: 12] = 12'(value);
    end
    return result;
  endfunction

  function automatic void begin_frame();
    if (commit_waits) begin
      active_width = shadow_width;
      active_height = shadow_height;
      active_timeout = shadow_timeout;
      commit_waits = 0;
    end
    frame_width = active_width;
    frame_height = active_height;
    frame_timeout = active_timeout;
    frame_gain = next_frame_gain;
    frame_first_cycle = cycle;
    frame_first_time = $realtime;
    frame_last_time = $realtime;
    frame_x = 0;
    frame_y = 0;
    idle_count = 0;
    frame_stalls = 0;
    frame_state = IN_FRAME;
  endfunction

  function automatic bit frame_pixel(input logic [35:0] data);
    bit last;
    if (!use_case_output)
      expected_queue.push_back({frame_x == frame_width - 1, frame_x == 0 && frame_y == 0,
                                scale_pixel(data, frame_gain)});
    last = frame_x == frame_width - 1 && frame_y == frame_height - 1;
    if (frame_x == frame_width - 1) begin
      frame_x = 0;
      frame_y++;
    end else frame_x++;
    return last;
  endfunction

  function automatic void end_frame(input string kind);
    frames_ended++;
    frame_state = NO_FRAME;
    if (!first_end_seen) begin
      figure_stall_cycles = frame_stalls;
      figure_stream_start = frame_first_time;
      figure_stream_end = frame_last_time;
    end
    if (frame_stalls != 0 && out_ready_low_cycle < quiet_since)
      fail($sformatf("frame %0d: px_in_ready was low for %0d cycles with a pixel waiting while px_out_ready stayed high",
                     frames_ended, frame_stalls));
    quiet_since = cycle;
    refreshing = 1;
    refresh_ready_fell = 0;
    refresh_start_cycle = cycle;
    refresh_start_time = $realtime;
    refresh_kind = kind;
    refresh_commit = commit_waits;
    refresh_frame_start = frame_first_cycle;
    last_refresh_valid = 0;
  endfunction

  // the tracker follows every accepted pixel and every frame end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state = NO_FRAME;
      refreshing = 0;
      idle_count = 0;
      active_width = 1920;
      active_height = 1080;
      active_timeout = 2048;
      shadow_width = 1920;
      shadow_height = 1080;
      shadow_timeout = 2048;
      commit_waits = 0;
      quiet_since = cycle;
      expected_queue.delete();
    end else begin
      bit transfer;
      bit last;
      transfer = px_in_valid && px_in_ready;
      if (!px_out_ready) out_ready_low_cycle = cycle;

      if (refreshing && cycle == refresh_start_cycle + 1 && px_in_ready)
        fail($sformatf("px_in_ready is still high in the cycle after the frame end (%s)", refresh_kind));
      if (refreshing && !px_in_ready) refresh_ready_fell = 1;
      if (refreshing && px_in_ready && refresh_ready_fell) begin
        last_refresh_cycles = int'(cycle - refresh_start_cycle);
        last_refresh_valid = 1;
        refreshing = 0;
        $display("refresh after frame %0d (%s, %0d x %0d): %0d cycles", frames_ended, refresh_kind, frame_width,
                 frame_height, last_refresh_cycles);
        if (!first_end_seen) begin
          first_end_seen = 1;
          figure_refresh_cycles = last_refresh_cycles;
          figure_refresh_start = refresh_start_time;
          figure_refresh_end = $realtime;
        end
        // a pending COMMIT or an output stall may hold px_in_ready low past the refresh
        if (!refresh_commit && out_ready_low_cycle < refresh_frame_start && last_refresh_cycles > REFRESH_LIMIT)
          fail($sformatf("refresh took %0d cycles, over the limit of %0d", last_refresh_cycles, REFRESH_LIMIT));
      end

      if (frame_state == IN_FRAME && !refreshing) begin
        if (px_in_valid && !px_in_ready) frame_stalls++;
      end

      if (transfer && bist_en) fail("a pixel was accepted while bist_en is high");
      if (transfer) begin
        if (frame_state == NO_FRAME) begin
          if (px_in_sof) begin
            begin_frame();
            last = frame_pixel(px_in_data);
            if (last) end_frame("complete");
          end
        end else if (px_in_sof) begin
          end_frame("early end");
          begin_frame();
          last = frame_pixel(px_in_data);
        end else begin
          frame_last_time = $realtime;
          idle_count = 0;
          last = frame_pixel(px_in_data);
          if (last) end_frame("complete");
        end
      end else if (frame_state == IN_FRAME && !refreshing) begin
        if (px_in_ready && !px_in_valid) idle_count++;
        else idle_count = 0;
        if (frame_timeout != 0 && idle_count == frame_timeout) end_frame("time-out");
      end
    end
  end

  // nothing moves on the pixel ports while the core is in reset or in memory test
  always @(negedge rst_n) begin
    #0.1;
    if (px_in_ready !== 1'b0 || px_out_valid !== 1'b0)
      fail("px_in_ready or px_out_valid did not fall at once with rst_n");
  end

  // px_in_ready is a flop, so it can only follow bist_en from the second cycle
  logic [1:0] bist_history = 0;

  always @(posedge clk) begin
    if (!rst_n && (px_in_ready || px_out_valid)) fail("px_in_ready or px_out_valid is high while rst_n is low");
    if (bist_en && bist_history[1] && px_out_valid) fail("px_out_valid is high while bist_en is high");
    if (bist_en && bist_history[1] && px_in_ready) fail("px_in_ready is high while bist_en is high");
    bist_history = {bist_history[0], bist_en};
  end

  // output checking
  logic        held_valid = 0;
  logic [37:0] held_output;

  always @(posedge clk) begin
    if (rst_n) begin
      logic [37:0] seen;
      seen = {px_out_eol, px_out_sof, px_out_data};
      if (held_valid && (!px_out_valid || seen != held_output))
        fail($sformatf("output pixel changed before it was taken: %h then %b/%h", held_output, px_out_valid, seen));
      held_valid = px_out_valid && !px_out_ready;
      held_output = seen;
      if (px_out_valid && px_out_ready) begin
        logic [37:0] expected;
        bit have;
        have = 0;
        if (use_case_output) begin
          if (outputs_seen < out_count) begin
            expected = case_out[outputs_seen][37:0];
            have = 1;
          end
        end else if (expected_queue.size() != 0) begin
          expected = expected_queue.pop_front();
          have = 1;
        end
        if (!have) fail($sformatf("extra output pixel %0d: sof %b eol %b data %h", outputs_seen, px_out_sof,
                                  px_out_eol, px_out_data));
        else if (seen !== expected)
          fail($sformatf("output pixel %0d: got sof %b eol %b data %h, expected sof %b eol %b data %h", outputs_seen,
                         px_out_sof, px_out_eol, px_out_data, expected[36], expected[37], expected[35:0]));
        outputs_seen++;
      end
    end else begin
      held_valid = 0;
    end
  end

  // px_out_ready: stalls asked for by the case, and random back-pressure
  longint stall_until = 0;
  bit backpressure = 0;
  logic [31:0] pressure_state = 32'h2545_f491;
  int pressure_left = 0;

  always @(posedge clk) begin
    bit low;
    low = cycle + 1 < stall_until;
    if (backpressure) begin
      logic [31:0] draw;
      draw = next_random(pressure_state);
      if (pressure_left > 0) begin
        pressure_left--;
        low = 1;
      end else if (draw[9:0] == 0) begin
        pressure_left = 400 + int'(draw[21:10]);
        low = 1;
      end else if (draw[12:10] == 0) low = 1;
    end
    px_out_ready <= !low;
  end

  // register bus master
  // inputs change on falling edges: Verilator runs <= in an initial block as =, which would race the dut
  bit apb_busy = 0;

  always @(negedge apb_pclk)
    if (!apb_busy) begin
      apb_psel = 0;
      apb_penable = 0;
    end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    int patience;
    read_data = 0;
    error = 0;
    waits = 0;
    aborted = 1;
    apb_busy = 1;
    @(negedge apb_pclk);
    if (apb_presetn) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_pclk or negedge apb_presetn);
      if (apb_presetn) @(negedge apb_pclk or negedge apb_presetn);
      if (apb_presetn) begin
        apb_penable = 1;
        patience = 0;
        forever begin
          @(posedge apb_pclk or negedge apb_presetn);
          if (!apb_presetn) break;
          if (apb_pready === 1'b1) begin
            read_data = apb_prdata;
            error = apb_pslverr;
            aborted = 0;
            break;
          end
          if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in an access to %h", apb_pready, address));
          waits++;
          patience++;
          if (patience == APB_PATIENCE) begin
            fail($sformatf("no apb_pready after %0d cycles, %s of %h", APB_PATIENCE, write ? "write" : "read",
                           address));
            break;
          end
        end
      end
    end
    if (aborted) begin
      apb_psel = 0;
      apb_penable = 0;
    end
    if (!aborted && !error && waits > most_waits) most_waits = waits;
    if (!aborted && !error && waits > MOST_CORE_WAITS)
      fail($sformatf("%s of %h took %0d wait states, over %0d", write ? "write" : "read", address, waits,
                     MOST_CORE_WAITS));
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit want_error = 0);
    logic [31:0] unused;
    bit error, aborted;
    int waits;
    apb_access(1, address, data, unused, error, waits, aborted);
    if (aborted) fail($sformatf("write of %h to %h did not end", data, address));
    else if (error != want_error)
      fail($sformatf("write of %h to %h: apb_pslverr %b, expected %b", data, address, error, want_error));
    else if (want_error && waits != 0)
      fail($sformatf("write of %h to %h: error after %0d wait states, expected in the first access cycle", data,
                     address, waits));
    if (!aborted && !error) note_write(address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit want_error = 0);
    bit error, aborted;
    int waits;
    apb_access(0, address, 0, data, error, waits, aborted);
    if (aborted) fail($sformatf("read of %h did not end", address));
    else if (error != want_error)
      fail($sformatf("read of %h: apb_pslverr %b, expected %b", address, error, want_error));
    else if (want_error && waits != 0)
      fail($sformatf("read of %h: error after %0d wait states, expected in the first access cycle", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // the bench follows the frame size and time-out that software sets
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (address == FRAME_SIZE_ADDR) begin
      shadow_width = int'(data[10:0]);
      shadow_height = int'(data[26:16]);
    end
    if (address == FRAME_TIMEOUT_ADDR) shadow_timeout = int'(data[15:0]);
    if (address == CTRL_ADDR && data[0]) begin
      if (frame_state == NO_FRAME && !refreshing) begin
        active_width = shadow_width;
        active_height = shadow_height;
        active_timeout = shadow_timeout;
        commit_waits = 0;
      end else if (frame_state == IN_FRAME && refreshing) begin
        // the held pixel of an early end enters only after this copy
        active_width = shadow_width;
        active_height = shadow_height;
        active_timeout = shadow_timeout;
        frame_width = shadow_width;
        frame_height = shadow_height;
        frame_timeout = shadow_timeout;
        commit_waits = 0;
      end else commit_waits = 1;
    end
  endfunction

  // pixel source
  task automatic offer_pixel(input logic [37:0] pixel);
    int patience;
    @(negedge clk);
    px_in_valid = 1;
    px_in_sof = pixel[36];
    px_in_eol = pixel[37];
    px_in_data = pixel[35:0];
    patience = 0;
    do begin
      @(posedge clk);
      patience++;
      if (patience > SEND_PATIENCE) begin
        fail($sformatf("input pixel %0d not taken within %0d cycles", in_index, SEND_PATIENCE));
        finish_run();
      end
    end while (!(px_in_ready === 1'b1 && rst_n));
  endtask

  task automatic send_pixels(input int count, input int seed = 0, input int most_idle = 0);
    logic [31:0] gap_state;
    gap_state = seed;
    for (int i = 0; i < count; i++) begin
      if (in_index >= in_count) begin
        fail($sformatf("the case sends more pixels than its input file holds (%0d)", in_count));
        finish_run();
      end
      if (most_idle > 0) begin
        int gap;
        gap = int'(next_random(gap_state) % (most_idle + 1));
        if (gap > 0) begin
          @(negedge clk) px_in_valid = 0;
          repeat (gap) @(posedge clk);
        end
      end
      offer_pixel(case_in[in_index][37:0]);
      in_index++;
    end
  endtask

  task automatic stop_source();
    @(negedge clk);
    px_in_valid = 0;
    px_in_sof = 0;
    px_in_eol = 0;
  endtask

  // resets
  // both resets start high and fall later, so that every simulator sees the falling edge
  task automatic reset_all();
    #1.0;
    rst_n = 0;
    apb_presetn = 0;
    #(4.855 * apb_period_ns) apb_presetn = 1;
    #3.2 rst_n = 1;
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int polls);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      apb_read(STATUS_ADDR, status);
      if ((status & mask) == 0) return;
    end
    fail($sformatf("STATUS still has %h under mask %h after %0d polls", status & mask, mask, polls));
  endtask

  task automatic wait_clear_done();
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
    wait_status_clear(32'h1d, 200);
  endtask

  // case interpreter
  task automatic wait_outputs(input int total);
    int last;
    longint since;
    last = outputs_seen;
    since = cycle;
    while (outputs_seen < total) begin
      @(posedge clk);
      if (outputs_seen != last) begin
        last = outputs_seen;
        since = cycle;
      end
      if (cycle - since > OUTPUT_PATIENCE) begin
        fail($sformatf("waited for %0d output pixels, %0d arrived and then none for %0d cycles", total,
                       outputs_seen, OUTPUT_PATIENCE));
        finish_run();
      end
    end
  endtask

  task automatic run_case(input string name);
    int index;
    load_case(name);
    use_case_output = 1;
    in_index = 0;
    index = 0;
    forever begin
      logic [7:0] op;
      logic [31:0] a, b, c;
      if (index >= op_count) begin
        fail({"case ", name, " ended without END"});
        return;
      end
      {op, a, b, c} = case_ops[index];
      index++;
      if (op != 8'h05 && op != 8'h06 && op != 8'h0a) stop_source();
      case (op)
        8'h00: begin
          repeat (100) @(posedge clk);
          if (outputs_seen != out_count)
            fail($sformatf("case %s ended with %0d of %0d output pixels", name, outputs_seen, out_count));
          if (in_index != in_count)
            fail($sformatf("case %s ended with %0d of %0d input pixels sent", name, in_index, in_count));
          return;
        end
        8'h01: apb_write(a[11:0], b);
        8'h02: apb_check(a[11:0], b, c);
        8'h03: apb_write(a[11:0], b, 1);
        8'h04: begin
          logic [31:0] unused;
          apb_read(a[11:0], unused, 1);
        end
        8'h05: send_pixels(int'(a));
        8'h06: send_pixels(int'(a), int'(b), int'(c));
        8'h07: repeat (a) @(posedge clk);
        8'h08: wait_outputs(int'(a));
        8'h09: begin
          int waited;
          waited = 0;
          while (px_in_ready !== 1'b1) begin
            @(posedge clk);
            waited++;
            if (waited > int'(a)) begin
              fail($sformatf("px_in_ready did not rise within %0d cycles", a));
              break;
            end
          end
        end
        8'h0a: stall_until = cycle + longint'(a);
        8'h0b: repeat (a) @(posedge clk);
        8'h0c: begin
          @(negedge clk);
          if (!last_refresh_valid) fail($sformatf("MARK %0d: the last refresh has not ended", a));
          else begin
            marks[a[7:0]] = last_refresh_cycles;
            marked[a[7:0]] = 1;
            $display("mark %0d: %0d cycles", a, last_refresh_cycles);
          end
        end
        8'h0d: begin
          if (!marked[a[7:0]] || !marked[b[7:0]]) fail($sformatf("SAME %0d %0d: a mark is missing", a, b));
          else if (marks[a[7:0]] != marks[b[7:0]])
            fail($sformatf("refresh times differ: mark %0d has %0d cycles, mark %0d has %0d", a, marks[a[7:0]], b,
                           marks[b[7:0]]));
        end
        8'h0e: wait_status_clear(32'h1d, int'(a));
        default: fail($sformatf("case %s: unknown operation %h at line %0d", name, op, index - 1));
      endcase
    end
  endtask

  function automatic void print_figures();
    $display("FIGURE refresh_cycles %0d", figure_refresh_cycles);
    $display("FIGURE stall_cycles %0d", figure_stall_cycles);
    $display("FIGURE stream_start_ns %0d", longint'($floor(figure_stream_start)));
    $display("FIGURE stream_end_ns %0d", longint'($floor(figure_stream_end)));
    $display("FIGURE refresh_start_ns %0d", longint'($floor(figure_refresh_start)));
    $display("FIGURE refresh_end_ns %0d", longint'($floor(figure_refresh_end)));
  endfunction

  // directed runs: own pixels, expected from the gain that the bench loads
  task automatic stream_frame(input int width, input int height, input int gain, input int most_idle = 0);
    next_frame_gain = gain;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        logic [35:0] data;
        data = random_data();
        if (most_idle > 0 && data[1:0] == 0) begin
          @(negedge clk) px_in_valid = 0;
          repeat (int'(data[13:12]) % (most_idle + 1)) @(posedge clk);
        end
        offer_pixel({x == width - 1, x == 0 && y == 0, data});
      end
    stop_source();
  endtask

  task automatic send_loose_pixels(input int count);
    for (int i = 0; i < count; i++)
      offer_pixel({1'b0, 1'b0, random_data()});
    stop_source();
  endtask

  task automatic drain_outputs();
    int patience;
    patience = 0;
    while (expected_queue.size() != 0 && patience < OUTPUT_PATIENCE) begin
      @(posedge clk);
      patience++;
    end
    if (expected_queue.size() != 0) fail($sformatf("%0d output pixels did not arrive", expected_queue.size()));
  endtask

  // status and events reach the register bus up to four apb_pclk cycles late
  task automatic settle();
    repeat (10) @(posedge apb_pclk);
  endtask

  task automatic wait_ready(input int limit, output int waited);
    waited = 0;
    while (px_in_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (px_in_ready !== 1'b1) fail($sformatf("px_in_ready did not rise within %0d cycles", limit));
    settle();
  endtask

  task automatic set_size(input int width, input int height);
    apb_write(FRAME_SIZE_ADDR, (height << 16) | width);
  endtask

  task automatic commit_and_wait();
    apb_write(CTRL_ADDR, 1);
    repeat (8) @(posedge apb_pclk);
    wait_status_clear(32'h1d, 400);
  endtask

  // every gamma segment gets the same offset, so the total gain is offset x 64 / 64
  task automatic load_flat_gamma(input int offset);
    for (int k = 0; k < 16; k++) begin
      apb_write(12'h200 + 12'(8 * k), (offset << 16) | (1024 * k));
      apb_write(12'h204 + 12'(8 * k), 0);
    end
  endtask

  function automatic int total_gain(input int gamma_offset);
    int gain;
    gain = (gamma_offset * 64 + 32) >>> 6;
    return gain > 16383 ? 16383 : gain;
  endfunction

  // register map
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    int k;
    case (address)
      ID_ADDR: return ID_VALUE;
      FRAME_SIZE_ADDR, ACTIVE_SIZE_ADDR: return (1080 << 16) | 1920;
      FRAME_TIMEOUT_ADDR: return 2048;
      default: ;
    endcase
    if (address >= 12'h100 && address < 12'h160) begin
      k = (address - 12'h100) / 4;
      return ((60 - 3 * k > 0 ? 60 - 3 * k : 0) << 8) | k;
    end
    if (address >= 12'h200 && address < 12'h280) begin
      k = (address - 12'h200) / 8;
      return address[2] ? 0 : (64 << 16) | (1024 * k);
    end
    if (address >= 12'h300 && address < 12'h340) begin
      k = (address - 12'h300) / 8;
      return address[2] ? 0 : (64 << 16) | (2048 * k);
    end
    return 0;
  endfunction

  function automatic logic [31:0] writable_mask(input logic [11:0] address);
    case (address)
      IRQ_ENABLE_ADDR: return 32'h0000_011f;
      FRAME_SIZE_ADDR: return 32'h07ff_07ff;
      FRAME_TIMEOUT_ADDR: return 32'h0000_ffff;
      default: ;
    endcase
    if (address >= 12'h100 && address < 12'h160) return 32'h0000_3fff;
    if (address >= 12'h200 && address < 12'h280) return address[2] ? 32'h0000_3fff : 32'h3fff_3fff;
    if (address >= 12'h300 && address < 12'h340) return address[2] ? 32'h0000_3fff : 32'h3fff_3fff;
    return 0;
  endfunction

  logic [11:0] table_addresses [$];
  logic [31:0] register_model [logic [11:0]];

  task automatic list_tables();
    table_addresses.delete();
    for (int k = 0; k < 24; k++) table_addresses.push_back(12'h100 + 12'(4 * k));
    for (int k = 0; k < 32; k++) table_addresses.push_back(12'h200 + 12'(4 * k));
    for (int k = 0; k < 16; k++) table_addresses.push_back(12'h300 + 12'(4 * k));
  endtask

  task automatic check_register_model();
    foreach (register_model[address]) apb_check(address, register_model[address]);
  endtask

  task automatic check_irq(input bit expected);
    repeat (3) @(posedge apb_pclk);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  task automatic expect_irq_status(input logic [31:0] expected);
    repeat (EVENT_CLK_CYCLES) @(posedge clk);
    repeat (STATUS_APB_CYCLES) @(posedge apb_pclk);
    apb_check(IRQ_STATUS_ADDR, expected);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] bus_registers [$];
    logic [11:0] bad_reads [$];
    logic [11:0] bad_writes [$];
    int waits;
    bit error, aborted;
    use_case_output = 0;
    list_tables();
    reset_all();

    // the grid clear follows the reset
    repeat (20) @(posedge apb_pclk);
    apb_read(STATUS_ADDR, data);
    if (!data[CLEAR_BUSY] || data[CORE_IN_RESET])
      fail($sformatf("STATUS is %h shortly after reset, expected CLEAR_BUSY set and CORE_IN_RESET clear", data));
    wait_clear_done();

    // reset values
    register_model[ID_ADDR] = ID_VALUE;
    register_model[CTRL_ADDR] = 0;
    register_model[STATUS_ADDR] = 0;
    register_model[IRQ_STATUS_ADDR] = 0;
    register_model[IRQ_ENABLE_ADDR] = 0;
    register_model[FRAME_SIZE_ADDR] = reset_value(FRAME_SIZE_ADDR);
    register_model[ACTIVE_SIZE_ADDR] = reset_value(ACTIVE_SIZE_ADDR);
    register_model[FRAME_TIMEOUT_ADDR] = reset_value(FRAME_TIMEOUT_ADDR);
    register_model[BIST_RESULT_ADDR] = 0;
    foreach (table_addresses[i]) register_model[table_addresses[i]] = reset_value(table_addresses[i]);
    check_register_model();

    // bus registers answer without wait states
    bus_registers = {ID_ADDR, STATUS_ADDR, IRQ_STATUS_ADDR, IRQ_ENABLE_ADDR, BIST_RESULT_ADDR};
    foreach (bus_registers[i]) begin
      apb_access(0, bus_registers[i], 0, data, error, waits, aborted);
      if (aborted || error || waits != 0)
        fail($sformatf("bus register %h: error %b, %0d wait states", bus_registers[i], error, waits));
    end

    // write and read back, each register with its own pattern
    value = 32'h9e37_79b9;
    foreach (table_addresses[i]) begin
      value = next_random(value);
      apb_write(table_addresses[i], value);
      register_model[table_addresses[i]] = value & writable_mask(table_addresses[i]);
    end
    apb_write(IRQ_ENABLE_ADDR, 32'hffff_ffff);
    register_model[IRQ_ENABLE_ADDR] = 32'h0000_011f;
    apb_write(FRAME_TIMEOUT_ADDR, 32'hffff_1234);
    register_model[FRAME_TIMEOUT_ADDR] = 32'h0000_1234;
    apb_write(FRAME_SIZE_ADDR, 32'hf9e0_fa80);
    register_model[FRAME_SIZE_ADDR] = (480 << 16) | 640;
    apb_write(CTRL_ADDR, 0);
    check_register_model();
    apb_write(IRQ_ENABLE_ADDR, 0);
    register_model[IRQ_ENABLE_ADDR] = 0;

    // bad accesses
    bad_reads = {12'h001, 12'h002, 12'h003, 12'h00d, 12'h016, 12'h103, 12'h20a, 12'h305, 12'h024, 12'h028,
                 12'h0fc, 12'h160, 12'h1fc, 12'h280, 12'h2fc, 12'h340, 12'h400, 12'h800, 12'hffc};
    foreach (bad_reads[i]) apb_read(bad_reads[i], data, 1);
    bad_writes = {12'h001, 12'h00d, 12'h012, 12'h016, 12'h01e, 12'h102, 12'h103, 12'h201, 12'h306, 12'h024,
                  12'h0fc, 12'h160, 12'h280, 12'h340, 12'h400, 12'hffc, ID_ADDR, STATUS_ADDR, ACTIVE_SIZE_ADDR,
                  BIST_RESULT_ADDR};
    foreach (bad_writes[i]) apb_write(bad_writes[i], 32'hffff_ffff, 1);
    apb_write(FRAME_SIZE_ADDR, (480 << 16) | 0, 1);
    apb_write(FRAME_SIZE_ADDR, (0 << 16) | 640, 1);
    apb_write(FRAME_SIZE_ADDR, 0, 1);
    apb_write(FRAME_SIZE_ADDR, (480 << 16) | 644, 1);
    apb_write(FRAME_SIZE_ADDR, (484 << 16) | 640, 1);
    apb_write(FRAME_SIZE_ADDR, (480 << 16) | 1928, 1);
    apb_write(FRAME_SIZE_ADDR, (1088 << 16) | 640, 1);
    apb_write(FRAME_SIZE_ADDR, (480 << 16) | 1921, 1);
    apb_write(FRAME_SIZE_ADDR, (2040 << 16) | 2040, 1);
    check_register_model();

    // a legal size takes effect at COMMIT
    set_size(16, 8);
    register_model[FRAME_SIZE_ADDR] = (8 << 16) | 16;
    apb_check(ACTIVE_SIZE_ADDR, (1080 << 16) | 1920);
    apb_write(FRAME_TIMEOUT_ADDR, 100);
    register_model[FRAME_TIMEOUT_ADDR] = 100;
    foreach (table_addresses[i]) begin
      apb_write(table_addresses[i], reset_value(table_addresses[i]));
      register_model[table_addresses[i]] = reset_value(table_addresses[i]);
    end
    commit_and_wait();
    register_model[ACTIVE_SIZE_ADDR] = (8 << 16) | 16;
    check_register_model();

    // NO_SOF, enables and write-one-to-clear
    send_loose_pixels(3);
    expect_irq_status(1 << NO_SOF);
    check_irq(0);
    apb_write(IRQ_ENABLE_ADDR, 1 << NO_SOF);
    check_irq(1);
    apb_write(IRQ_STATUS_ADDR, 32'hffff_feef);
    expect_irq_status(1 << NO_SOF);
    check_irq(1);
    apb_write(IRQ_ENABLE_ADDR, 1 << SHORT_LINE);
    check_irq(0);
    apb_write(IRQ_STATUS_ADDR, 1 << NO_SOF);
    expect_irq_status(0);
    apb_write(IRQ_ENABLE_ADDR, 32'h11f);
    check_irq(0);

    // a frame with a short and a long line ends complete
    next_frame_gain = 64;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 16; x++)
        offer_pixel({(y == 2 && x == 5) || (x == 15 && y != 3), x == 0 && y == 0, random_data()});
    stop_source();
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waits);
    expect_irq_status((1 << SHORT_LINE) | (1 << LONG_LINE) | (1 << REFRESH_DONE));
    check_irq(1);
    apb_write(IRQ_ENABLE_ADDR, 1 << EARLY_END);
    check_irq(0);
    apb_write(IRQ_ENABLE_ADDR, 1 << REFRESH_DONE);
    check_irq(1);
    apb_write(IRQ_STATUS_ADDR, (1 << SHORT_LINE) | (1 << REFRESH_DONE));
    expect_irq_status(1 << LONG_LINE);
    check_irq(0);
    apb_write(IRQ_ENABLE_ADDR, 1 << LONG_LINE);
    check_irq(1);
    apb_write(IRQ_STATUS_ADDR, 1 << LONG_LINE);
    expect_irq_status(0);
    check_irq(0);

    // an early end, then the held pixel starts the next frame
    apb_write(IRQ_ENABLE_ADDR, 1 << EARLY_END);
    for (int i = 0; i < 20; i++)
      offer_pixel({i % 16 == 15, i == 0, random_data()});
    stream_frame(16, 8, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waits);
    expect_irq_status((1 << EARLY_END) | (1 << REFRESH_DONE));
    check_irq(1);
    apb_write(IRQ_STATUS_ADDR, 1 << EARLY_END);
    check_irq(0);
    apb_write(IRQ_STATUS_ADDR, 1 << REFRESH_DONE);
    expect_irq_status(0);

    // a frame that stops short ends by the time-out
    apb_write(IRQ_ENABLE_ADDR, 1 << TIMED_OUT);
    for (int i = 0; i < 50; i++)
      offer_pixel({i % 16 == 15, i == 0, random_data()});
    stop_source();
    repeat (150) @(posedge clk);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waits);
    if (frames_ended != 4) fail($sformatf("%0d frame ends seen, expected 4 after the time-out", frames_ended));
    expect_irq_status((1 << TIMED_OUT) | (1 << REFRESH_DONE));
    check_irq(1);
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);
    expect_irq_status(0);
    check_irq(0);
    apb_write(IRQ_ENABLE_ADDR, 0);
    apb_check(STATUS_ADDR, 1 << GRID_VALID, 32'h17f);
  endtask

  // resets
  bit core_reset_window = 0;
  bit traffic_on = 0;
  int traffic_accesses = 0;

  task automatic pulse_core_reset(input real low_ns);
    core_reset_window = 1;
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    fork
      begin
        #(30 * apb_period_ns);
        core_reset_window = 0;
      end
    join_none
  endtask

  task automatic register_traffic();
    logic [31:0] data, value;
    bit error, aborted, window;
    int waits;
    value = 32'h0000_0a5a;
    while (traffic_on) begin
      apb_access(0, ID_ADDR, 0, data, error, waits, aborted);
      if (!aborted && (error || data !== ID_VALUE)) fail($sformatf("ID read in traffic gave %h, error %b", data, error));
      value = next_random(value) & 32'h0000_3fff;
      window = core_reset_window;
      apb_access(1, 12'h10c, value, data, error, waits, aborted);
      window |= core_reset_window;
      if (!aborted && error && !window) fail("table write in traffic ended with apb_pslverr outside a core reset");
      if (!aborted && !error) begin
        apb_access(0, 12'h10c, 0, data, error, waits, aborted);
        window |= core_reset_window;
        if (!aborted && error && !window) fail("table read in traffic ended with apb_pslverr outside a core reset");
        if (!aborted && !error && !window && data !== value)
          fail($sformatf("WEIGHT[3] read %h after writing %h", data, value));
      end
      traffic_accesses++;
    end
  endtask

  task automatic wait_core_out_of_reset(output int polls);
    logic [31:0] status;
    polls = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      polls++;
    end while (status[CORE_IN_RESET] && polls < 100);
    if (status[CORE_IN_RESET]) fail("STATUS.CORE_IN_RESET stays set after rst_n rose");
  endtask

  task automatic write_during_core_reset(input real offset_ns, input logic [11:0] target, input logic [31:0] data);
    logic [31:0] unused;
    bit error, aborted;
    int waits, polls;
    real write_end;
    real reset_fall;
    fork
      begin
        apb_access(1, target, data, unused, error, waits, aborted);
        write_end = $realtime;
      end
      begin
        @(posedge apb_pclk iff (apb_psel && apb_penable));
        #(offset_ns);
        reset_fall = $realtime;
        pulse_core_reset(apb_period_ns);
      end
    join
    if (write_end < reset_fall) fail($sformatf("the write to %h ended before the reset pulse", target));
    if (aborted || !error) fail($sformatf("write to %h caught by a core reset: aborted %b, apb_pslverr %b", target,
                                          aborted, error));
    wait_core_out_of_reset(polls);
    apb_write(target + 12'h004, 32'h0000_2aa5);
    apb_check(target + 12'h004, 32'h0000_2aa5);
    apb_check(target, reset_value(target));
    $display("core reset during a write: released after %0d STATUS polls", polls);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int waited, polls;
    bit error, aborted;
    int waits;
    use_case_output = 0;
    reset_all();
    wait_clear_done();
    set_size(64, 32);
    commit_and_wait();
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    settle();
    apb_check(STATUS_ADDR, 1 << GRID_VALID, 32'h17f);
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);

    // core reset in mid-frame while register traffic runs
    traffic_on = 1;
    fork
      begin
        register_traffic();
        apb_read(STATUS_ADDR, data);
        if (!data[CORE_IN_RESET]) fail($sformatf("STATUS is %h during the core reset", data));
        apb_read(FRAME_SIZE_ADDR, data, 1);
        apb_write(12'h110, 32'h0000_0001, 1);
        if (rst_n) fail("the core reset ended before the accesses that it should refuse");
        wait_core_out_of_reset(polls);
        apb_check(ACTIVE_SIZE_ADDR, (1080 << 16) | 1920);
        $display("core reset: CORE_IN_RESET fell after %0d STATUS polls", polls);
      end
      stream_frame(64, 32, 64);
      begin
        repeat (1000) @(posedge clk);
        #(0.2 * period_ns);
        core_reset_window = 1;
        rst_n = 0;
        traffic_on = 0;
        $display("core reset in mid-frame at %0.1f ns", $realtime);
        #(50 * apb_period_ns);
        rst_n = 1;
        #(30 * apb_period_ns);
        core_reset_window = 0;
      end
    join
    $display("%0d register accesses ran beside the stream", traffic_accesses);

    // the core came back with its reset values and an invalid grid
    apb_check(FRAME_SIZE_ADDR, (1080 << 16) | 1920);
    apb_check(FRAME_TIMEOUT_ADDR, reset_value(FRAME_TIMEOUT_ADDR));
    apb_check(12'h10c, reset_value(12'h10c));
    apb_check(12'h110, reset_value(12'h110));
    apb_check(STATUS_ADDR, 0, 32'h17f);
    apb_check(IRQ_STATUS_ADDR, 1 << NO_SOF);
    apb_write(IRQ_STATUS_ADDR, 1 << NO_SOF);

    // unity gain on the first frame, the loaded gain on the next
    set_size(64, 32);
    load_flat_gamma(96);
    commit_and_wait();
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    apb_check(STATUS_ADDR, 1 << GRID_VALID, 32'h17f);
    stream_frame(64, 32, total_gain(96));
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);

    // register bus reset in mid-frame while a table write waits
    apb_write(IRQ_ENABLE_ADDR, 32'h11f);
    check_irq(1);
    fork
      stream_frame(64, 32, total_gain(96), 3);
      begin
        repeat (300) @(posedge clk);
        fork
          apb_access(1, 12'h214, 32'h0000_0123, data, error, waits, aborted);
          begin
            @(posedge apb_pclk iff (apb_psel && apb_penable));
            #(0.15 * apb_period_ns) apb_presetn = 0;
            #0.1;
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)
              fail("apb_pready, apb_pslverr or irq is high during the register bus reset");
            @(posedge apb_pclk);
            @(posedge apb_pclk);
            #(0.15 * apb_period_ns) apb_presetn = 1;
          end
        join
        if (!aborted) fail("the write ended before the register bus reset");
        apb_access(0, 12'h214, 0, data, error, waits, aborted);
        if (aborted || error) fail("the first access after the register bus reset did not complete");
        else if (data !== 32'h0 && data !== 32'h123)
          fail($sformatf("a write cut by the register bus reset left %h", data));
        else $display("register bus reset: the cut write %s", data == 0 ? "had no effect" : "was completed");
        apb_check(ID_ADDR, ID_VALUE);
        apb_check(IRQ_ENABLE_ADDR, 0);
        apb_check(IRQ_STATUS_ADDR, 0);
        apb_check(FRAME_SIZE_ADDR, (32 << 16) | 64);
        apb_write(12'h214, 0);
      end
    join
    drain_outputs();
    if (irq !== 1'b0) fail("irq is high after the register bus reset cleared every enable");
    wait_ready(REFRESH_LIMIT, waited);

    // a register bus reset between accesses
    @(posedge apb_pclk);
    #(0.2 * apb_period_ns) apb_presetn = 0;
    #(1.95 * apb_period_ns) apb_presetn = 1;
    apb_check(ID_ADDR, ID_VALUE);
    apb_check(12'h10c, reset_value(12'h10c));

    // core reset during a table write, then a write and a readback at once
    write_during_core_reset(0.25 * apb_period_ns, 12'h130, 32'h0000_1555);
    write_during_core_reset(0.99 * apb_period_ns, 12'h150, 32'h0000_0777);
    wait_clear_done();
    set_size(64, 32);
    commit_and_wait();
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    reset_with_output_held();
    scan_mode_resets();
  endtask

  // offers a pixel for at most limit cycles and leaves it offered if it was not taken
  task automatic offer_within(input logic [37:0] pixel, input int limit, output bit taken);
    @(negedge clk);
    px_in_valid = 1;
    px_in_sof = pixel[36];
    px_in_eol = pixel[37];
    px_in_data = pixel[35:0];
    taken = 0;
    for (int i = 0; i < limit && !taken; i++) begin
      @(posedge clk);
      taken = px_in_ready === 1'b1 && rst_n;
    end
  endtask

  // core register writes back to back from the release of rst_n, each to its own weight entry: those
  // that end with apb_pslverr leave their entry alone, and the first that completes takes effect
  task automatic writes_after_core_reset(input int delay);
    logic [31:0] unused;
    bit error, aborted;
    int waits, first;
    logic [11:0] address;
    first = -1;
    repeat (delay) @(posedge apb_pclk);
    for (int k = 0; k < 24 && first < 0; k++) begin
      apb_access(1, 12'h100 + 12'(4 * k), 32'h0000_2a00 | k, unused, error, waits, aborted);
      if (aborted) fail($sformatf("write %0d after the core reset did not end", k));
      if (!error) first = k;
    end
    if (first < 0) fail("24 core register writes after the core reset all ended with apb_pslverr");
    else if (first == 0) fail("the write set up as rst_n rose completed, before CORE_IN_RESET could fall");
    else begin
      for (int k = 0; k < first; k++) begin
        address = 12'h100 + 12'(4 * k);
        apb_check(address, reset_value(address));
      end
      address = 12'h100 + 12'(4 * first);
      apb_check(address, 32'h0000_2a00 | first);
      apb_write(address, reset_value(address));
      $display("core reset: %0d writes ended with apb_pslverr, then write %0d completed (started %0d apb_pclk late)",
               first, first, delay);
    end
  endtask

  // core reset while the stalled output holds pixels; a pixel without px_in_sof and register writes
  // wait from the first cycle after it
  task automatic reset_with_output_held();
    int accepted, cycles;
    bit taken;
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);
    next_frame_gain = 64;
    stall_until = cycle + 1000000;
    accepted = 0;
    taken = 1;
    while (taken && accepted < 64 * 32) begin
      offer_within({accepted % 64 == 63, accepted == 0, random_data()}, 40, taken);
      if (taken) accepted++;
    end
    if (px_out_valid !== 1'b1 || px_in_ready !== 1'b0)
      fail("with px_out_ready low the pipeline did not fill and hold px_in_ready low");
    $display("core reset with the output stalled after %0d pixels of the frame", accepted);
    #1.7 rst_n = 0;
    #200.0;
    stall_until = 0;
    @(posedge apb_pclk);
    #3.0 rst_n = 1;
    fork
      writes_after_core_reset(0);
      begin
        cycles = 0;
        while (!(px_in_ready === 1'b1 && px_in_valid) && cycles < 4 * CLEAR_CYCLES) begin
          @(posedge clk);
          cycles++;
        end
        if (px_in_ready !== 1'b1)
          fail($sformatf("a pixel offered from rst_n's release was not taken in %0d cycles", cycles));
        else if (cycles < CLEAR_CYCLES)
          fail($sformatf("a pixel offered from rst_n's release was taken after %0d cycles, before the grid clear ended",
                         cycles));
        else $display("a pixel offered from rst_n's release was taken after %0d cycles", cycles);
        stop_source();
      end
    join
    expect_irq_status(1 << NO_SOF);
    apb_write(IRQ_STATUS_ADDR, 1 << NO_SOF);

    // the same writes starting one apb_pclk cycle later, so that one of the two runs sets up an access
    // in the first cycle after CORE_IN_RESET falls
    @(negedge clk) rst_n = 0;
    #20.0;
    @(posedge apb_pclk);
    #3.0 rst_n = 1;
    writes_after_core_reset(1);
    wait_clear_done();
    set_size(64, 32);
    commit_and_wait();
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, cycles);
  endtask

  // rst_n rises between clk edges, then clk cycles are counted until px_in_ready rises
  task automatic release_core(output int cycles);
    @(negedge clk) rst_n = 1;
    cycles = 0;
    while (px_in_ready !== 1'b1 && cycles < 4 * CLEAR_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (px_in_ready !== 1'b1) fail($sformatf("px_in_ready did not rise within %0d cycles of rst_n", cycles));
  endtask

  // with scan_mode high each reset pin drives its domain without the synchronizer
  task automatic scan_mode_resets();
    logic [31:0] data;
    bit error, aborted;
    int waits, waited, functional_release, scan_release;

    // core release, first through the synchronizer and then straight from the pin
    @(negedge clk) rst_n = 0;
    repeat (2) @(negedge clk);
    release_core(functional_release);
    @(negedge clk) rst_n = 0;
    scan_mode = 1;
    repeat (2) @(negedge clk);
    release_core(scan_release);
    $display("px_in_ready rose %0d cycles after rst_n, %0d in scan mode", functional_release, scan_release);
    if (scan_release >= functional_release)
      fail($sformatf("in scan mode px_in_ready rose %0d cycles after rst_n, no sooner than through the synchronizer",
                     scan_release));

    // bus registers and the core handshake work in scan mode
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);
    send_loose_pixels(2);
    apb_write(IRQ_ENABLE_ADDR, 1 << NO_SOF);
    expect_irq_status(1 << NO_SOF);
    check_irq(1);
    apb_check(FRAME_SIZE_ADDR, (1080 << 16) | 1920);

    // the bus domain follows its pin both ways, so an access set up in the next cycle takes no wait state
    @(negedge apb_pclk) apb_presetn = 0;
    #0.1;
    if (apb_pready !== 1'b0 || irq !== 1'b0) fail("apb_pready or irq did not fall at once with apb_presetn");
    @(posedge apb_pclk);
    #(0.1 * apb_period_ns) apb_presetn = 1;
    apb_access(0, IRQ_ENABLE_ADDR, 0, data, error, waits, aborted);
    if (aborted || error || waits != 0 || data !== 0)
      fail($sformatf("first read after the register bus reset in scan mode: %h, apb_pslverr %b, %0d wait states", data,
                     error, waits));
    apb_check(IRQ_STATUS_ADDR, 0);
    check_irq(0);

    // a frame in scan mode, scaled after the one that builds the grid
    set_size(64, 32);
    load_flat_gamma(80);
    commit_and_wait();
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    stream_frame(64, 32, total_gain(80));
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);

    // scan mode is left while the core is in reset
    @(negedge clk) rst_n = 0;
    scan_mode = 0;
    repeat (2) @(negedge clk);
    release_core(functional_release);
  endtask

  // memory test
  int fault_bit = -1;

  task automatic find_fault_bit();
    string fault;
    fault_bit = -1;
    if (!$value$plusargs("macro_fault=%s", fault)) return;
    for (int i = 0; i < 8; i++) if (fault == $sformatf("u_grid_bank[%0d]", i)) fault_bit = i;
    for (int i = 0; i < 2; i++) if (fault == $sformatf("u_line_sram[%0d]", i)) fault_bit = 8 + i;
    if (fault_bit < 0) fail({"+macro_fault names no macro the bench knows: ", fault});
  endtask

  task automatic test_bist(input bit with_fault);
    logic [31:0] data;
    int waited;
    longint start;
    use_case_output = 0;
    find_fault_bit();
    if (with_fault && fault_bit < 0) begin
      fail("bist_fault needs +macro_fault=u_grid_bank[N] or +macro_fault=u_line_sram[N]");
      return;
    end
    reset_all();
    wait_clear_done();
    set_size(64, 32);
    load_flat_gamma(96);
    commit_and_wait();
    if (!with_fault) begin
      stream_frame(64, 32, 64);
      drain_outputs();
      wait_ready(REFRESH_LIMIT, waited);
      apb_check(STATUS_ADDR, 1 << GRID_VALID, 32'h17f);
    end

    // memory test mode: pixel ports stay shut
    @(negedge clk) bist_en = 1;
    repeat (3) @(negedge clk);
    px_in_valid = 1;
    px_in_sof = 1;
    px_in_eol = 0;
    px_in_data = 36'h123_456_789;
    repeat (12) @(posedge apb_pclk);
    apb_check(STATUS_ADDR, 0, 1 << GRID_VALID);
    @(negedge clk) bist_start = 1;
    start = cycle;
    repeat (2) @(negedge clk);
    bist_start = 0;
    while (bist_done !== 1'b1 && cycle - start < BIST_CYCLES + BIST_SLACK) @(posedge clk);
    if (bist_done !== 1'b1) fail($sformatf("bist_done did not rise within %0d cycles", BIST_CYCLES + BIST_SLACK));
    else begin
      $display("memory test done after %0d cycles, bist_fail %b", cycle - start, bist_fail);
      if (cycle - start < BIST_CYCLES - BIST_SLACK)
        fail($sformatf("the memory test ended after %0d cycles, short of the %0d that March C- on two backgrounds takes",
                       cycle - start, BIST_CYCLES));
    end
    if (bist_fail !== with_fault) fail($sformatf("bist_fail is %b, expected %b", bist_fail, with_fault));
    repeat (200) @(posedge clk);
    if (bist_done !== 1'b1) fail("bist_done did not stay high");
    repeat (12) @(posedge apb_pclk);
    apb_check(STATUS_ADDR, with_fault ? 32'h60 : 32'h20, 32'h60);
    apb_check(BIST_RESULT_ADDR, with_fault ? 32'(1) << fault_bit : 0);

    // the grid clear runs before the first pixel
    stop_source();
    bist_en = 0;
    start = cycle;
    repeat (3) @(posedge clk);
    if (bist_done !== 1'b0) fail("bist_done is still high after bist_en fell");
    if (with_fault) return;
    next_frame_gain = 64;
    while (px_in_ready !== 1'b1 && cycle - start < 4 * CLEAR_CYCLES) @(posedge clk);
    if (px_in_ready !== 1'b1)
      fail($sformatf("px_in_ready did not rise within %0d cycles after bist_en fell", 4 * CLEAR_CYCLES));
    else if (cycle - start < CLEAR_CYCLES)
      fail($sformatf("px_in_ready rose %0d cycles after bist_en fell, before the grid clear could end", cycle - start));
    else $display("px_in_ready rose %0d cycles after bist_en fell", cycle - start);
    stream_frame(64, 32, 64);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    stream_frame(64, 32, total_gain(96));
    drain_outputs();
  endtask

  // COMMIT races at the end of a grid clear and of a refresh
  string race_case = "";
  int race_errors = 0;

  // the first error inside a race case ends the run, because the pixels after it test nothing
  always @(posedge clk)
    if (race_case != "" && errors > race_errors) begin
      fail(race_case);
      finish_run();
    end

  // with the reset gamma table, every detail segment at one offset makes the total gain that offset
  task automatic load_flat_detail(input int offset);
    for (int k = 0; k < 8; k++)
      apb_write(12'h300 + 12'(8 * k), (offset << 16) | (2048 * k));
  endtask

  // size, tables and COMMIT are written while the grid clear runs, then a px_in_sof pixel waits
  task automatic commit_in_clear(input string cause, input longint clear_start, input int width, input int height,
                                 input int gain);
    logic [31:0] status;
    int waited;
    int margin;
    race_errors = errors;
    race_case = $sformatf("case: COMMIT written during the grid clear after %s, first frame of %0d x %0d", cause,
                          width, height);
    set_size(width, height);
    load_flat_detail(gain);
    apb_write(CTRL_ADDR, 1);
    margin = CLEAR_CYCLES - int'(cycle - clear_start);
    if (margin <= 0 || px_in_ready !== 1'b0)
      fail($sformatf("the COMMIT write after %s ended %0d cycles into the grid clear, too late for the case", cause,
                     cycle - clear_start));
    else $display("COMMIT after %s ended on the bus %0d cycles before the grid clear can end", cause, margin);
    fork
      stream_frame(width, height, 64);
      begin
        wait (frame_state == IN_FRAME);
        repeat (STATUS_APB_CYCLES + 2) @(posedge apb_pclk);
        apb_read(STATUS_ADDR, status);
        if (status[COMMIT_PENDING])
          fail("COMMIT_PENDING is still set in the first frame, whose px_in_sof pixel came after the COMMIT write");
      end
    join
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    expect_irq_status(1 << REFRESH_DONE);
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);

    race_case = $sformatf("case: COMMIT written during the grid clear after %s, second frame at gain %0d", cause,
                          gain);
    stream_frame(width, height, gain);
    drain_outputs();
    wait_ready(REFRESH_LIMIT, waited);
    expect_irq_status(1 << REFRESH_DONE);
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);
    race_case = "";
  endtask

  // a COMMIT swept across the end of a refresh while the next frame's px_in_sof pixel waits
  localparam int SWEEP_STEPS = 40;

  task automatic commit_sweep(input int width, input int height, input int first_gain);
    logic [31:0] status;
    longint start_cycle;
    longint frame_end;
    int bus_cycles;
    int rise;
    int waited;
    int old_gain;
    int new_gain;
    int first_offset;
    int last_offset;
    int after_count;
    int before_count;
    int during_count;
    int during_new;

    // bus time of a COMMIT, and refresh time with nothing pending
    load_flat_detail(first_gain);
    start_cycle = cycle;
    apb_write(CTRL_ADDR, 1);
    bus_cycles = int'(cycle - start_cycle);
    wait_status_clear(32'h1d, 20);
    old_gain = first_gain;
    stream_frame(width, height, old_gain);
    frame_end = refresh_start_cycle;
    while (px_in_ready !== 1'b1 && cycle - frame_end < REFRESH_LIMIT) @(posedge clk);
    rise = int'(cycle - frame_end);
    drain_outputs();
    settle();
    $display("COMMIT sweep: a COMMIT write takes %0d cycles, px_in_ready rises %0d cycles after the frame end",
             bus_cycles, rise);

    first_offset = 0;
    last_offset = 0;
    after_count = 0;
    before_count = 0;
    during_count = 0;
    during_new = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real call_time;
      real end_time;
      real sof_time;
      longint end_cycle;
      bit ended;
      bit pending;
      int delay;
      int offset;
      new_gain = old_gain == 72 ? 88 : 72;
      delay = rise - bus_cycles - 16 + step;
      load_flat_detail(new_gain);
      stream_frame(width, height, old_gain);
      frame_end = refresh_start_cycle;
      ended = 0;
      race_errors = errors;
      race_case = $sformatf("case: COMMIT sweep step %0d, the frame waiting at px_in_sof", step);
      fork
        begin
          while (cycle < frame_end + delay) @(posedge clk);
          call_time = $realtime;
          apb_write(CTRL_ADDR, 1);
          end_time = $realtime;
          end_cycle = cycle;
          next_frame_gain = new_gain;
          ended = 1;
        end
        begin
          // a black px_in_sof pixel looks the same with either table set
          offer_pixel({2'b01, 36'd0});
          sof_time = $realtime;
          stop_source();
          wait (ended);
          repeat (STATUS_APB_CYCLES + 2) @(posedge apb_pclk);
          apb_read(STATUS_ADDR, status);
          pending = status[COMMIT_PENDING];
          if (sof_time > end_time && pending)
            fail("a px_in_sof pixel taken after the COMMIT write ended on the bus started a frame with the old tables");
          if (sof_time < call_time && !pending)
            fail("a px_in_sof pixel taken before the COMMIT write began started a frame with the new tables");
          frame_gain = pending ? old_gain : new_gain;
          for (int i = 1; i < width * height; i++)
            offer_pixel({i % width == width - 1, 1'b0, random_data()});
          stop_source();
        end
      join

      offset = int'(end_cycle - frame_end) - rise;
      if (step == 0 || offset < first_offset) first_offset = offset;
      if (step == 0 || offset > last_offset) last_offset = offset;
      if (sof_time > end_time) after_count++;
      else if (sof_time < call_time) before_count++;
      else begin
        during_count++;
        if (!pending) during_new++;
      end
      drain_outputs();
      wait_ready(REFRESH_LIMIT, waited);
      wait_status_clear(32'h1d, 20);
      race_case = "";
      old_gain = new_gain;
    end
    $display("COMMIT sweep: %0d writes ended from %0d to %0d cycles after that rise", SWEEP_STEPS, first_offset,
             last_offset);
    $display("COMMIT sweep: px_in_sof taken after the write %0d times, before it %0d, during it %0d (%0d new tables)",
             after_count, before_count, during_count, during_new);
  endtask

  task automatic test_commit_race();
    longint clear_start;
    int polls;
    use_case_output = 0;
    apb_write(IRQ_STATUS_ADDR, 32'hffff_ffff);

    // core reset alone, between frames
    @(negedge clk) rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    clear_start = cycle;
    wait_core_out_of_reset(polls);
    commit_in_clear("a core reset", clear_start, 40, 8, 80);

    // bist_en pulsed while the pixel path is empty
    @(negedge clk) bist_en = 1;
    repeat (4) @(negedge clk);
    bist_en = 0;
    clear_start = cycle;
    commit_in_clear("bist_en fell", clear_start, 16, 8, 96);

    commit_sweep(16, 8, 72);
  endtask

  // run selection
  int watchdog_cycles = 400000;

  initial begin
    int polls;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    foreach (marked[i]) marked[i] = 0;
    $display("run %s, clk period %0.3f ns, apb_pclk period %0.3f ns", test_name, period_ns, apb_period_ns);
    case (test_name)
      "stream", "frames", "heights", "commit", "stall", "workload": begin
        reset_all();
        wait_core_out_of_reset(polls);
        run_case(test_name);
        if (test_name == "commit") test_commit_race();
      end
      "backpressure": begin
        reset_all();
        wait_core_out_of_reset(polls);
        backpressure = 1;
        run_case("stream");
      end
      "regs": test_regs();
      "resets": test_resets();
      "bist": test_bist(0);
      "bist_fault": test_bist(1);
      default: fail({"unknown run +test=", test_name});
    endcase
    finish_run();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
