module weight_reset_tb;

  localparam int WIDTH = 1920;
  localparam int HEIGHT = 1080;
  localparam int SCALED_LINES = 16;

  // Cell columns 0 to 3 are a block at luma 8,192, and from column 4 on they alternate between luma 256
  // and 640, every line alike. Each link of the alternating part has a log ratio of 5 and takes weight 5
  // (45 at reset), and the link into the block has a ratio of 20 and weight 0, so the block keeps its
  // mean. A cell at 640 smoothed by weight 45 falls below 640, and with weight 0 it keeps 640 exactly.
  localparam int BLOCK_CELLS = 4;
  localparam logic [11:0] BLOCK_LEVEL = 12'd2048;
  localparam logic [11:0] DARK_LEVEL = 12'd64;
  localparam logic [11:0] LIGHT_LEVEL = 12'd160;
  localparam logic [13:0] LIGHT_LUMA = 14'd640;

  // the gamma gain is 1.5 from illumination 640 up, which every pixel up to x = 71 reads from the block
  localparam logic [13:0] RAISED_GAIN = 14'd96;
  localparam int RAISED_END = 16 * BLOCK_CELLS + 8;
  localparam logic [5:0] TEST_WEIGHT = 6'd0;
  localparam logic [5:0] RESET_WEIGHT = 6'd45;
  localparam logic [7:0] WEIGHT_EDGE = 8'd5;

  localparam int REFRESH_LIMIT = 14000;
  localparam int EVENT_CLK_CYCLES = 8;
  localparam int EVENT_APB_CYCLES = 4;
  localparam int OUTPUT_PATIENCE = 20000;
  localparam int APB_PATIENCE = 200;
  localparam int WATCHDOG_CYCLES = 2300000;
  localparam int MAX_ERRORS = 20;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] ACTIVE_SIZE_ADDR = 12'h018;
  localparam logic [11:0] WEIGHT_ADDR = 12'h114;
  localparam logic [11:0] GAMMA_A_ADDR = 12'h200;

  // STATUS bits
  localparam int COMMIT_PENDING = 0;
  localparam int GRID_VALID = 1;
  localparam int REFRESH_BUSY = 2;
  localparam int FRAME_ACTIVE = 3;
  localparam int CLEAR_BUSY = 4;
  localparam int CORE_IN_RESET = 8;
  localparam logic [31:0] BUSY_BITS = 32'h0000_001d;

  // clocks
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
  logic scan_mode = 0;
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
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) $fatal(1, "BENCH FAIL: stopped after %0d errors", errors);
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

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // status reaches the register bus up to four apb_pclk cycles late
  task automatic settle();
    repeat (EVENT_CLK_CYCLES) @(posedge clk);
    repeat (EVENT_APB_CYCLES + 2) @(posedge apb_pclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      polls++;
    end while ((status & mask) != 0 && polls < 400);
    if ((status & mask) != 0) fail($sformatf("STATUS is still %h %s", status, what));
  endtask

  task automatic wait_ready(input int limit, output int waited);
    waited = 0;
    while (px_in_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (px_in_ready !== 1'b1) fail($sformatf("px_in_ready did not rise within %0d cycles", limit));
  endtask

  task automatic check_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    settle();
    apb_read(STATUS_ADDR, status);
    if ((status & 32'h0000_011f) !== expected)
      fail($sformatf("STATUS %s is %h, expected %h in bits 8 and 4:0", when, status, expected));
  endtask

  // image
  function automatic logic [11:0] pixel_level(input int x);
    int column;
    column = x / 16;
    if (column < BLOCK_CELLS) return BLOCK_LEVEL;
    return (column - BLOCK_CELLS) % 2 == 0 ? DARK_LEVEL : LIGHT_LEVEL;
  endfunction

  function automatic logic [35:0] expected_data(input int x, input bit scaled);
    int level;
    level = pixel_level(x);
    if (scaled && x < RAISED_END) level = (level * RAISED_GAIN + 32) >> 6;
    return {12'(level), 12'(level), 12'(level)};
  endfunction

  // output pixels, with px_out_ready held high: the first frame at unity gain, then the scaled lines
  int out_x = 0;
  int out_y = 0;
  int out_frame = 0;
  int outputs_seen = 0;
  int raised = 0;

  always @(posedge clk) begin
    if (rst_n && px_out_valid === 1'b1 && px_out_ready) begin
      logic [35:0] expected;
      bit sof;
      bit eol;
      expected = expected_data(out_x, out_frame == 1);
      sof = out_x == 0 && out_y == 0;
      eol = out_x == WIDTH - 1;
      if (out_frame > 1) fail($sformatf("extra output pixel %0d", outputs_seen));
      else if (px_out_data !== expected || px_out_sof !== sof || px_out_eol !== eol)
        fail($sformatf("%s pixel (%0d, %0d): data %h sof %b eol %b, expected %h sof %b eol %b",
                       out_frame == 1 ? "scaled frame" : "first frame", out_x, out_y, px_out_data, px_out_sof,
                       px_out_eol, expected, sof, eol));
      if (out_frame == 1 && px_out_data !== {3{pixel_level(out_x)}}) raised++;
      outputs_seen++;
      if (out_x == WIDTH - 1) begin
        out_x = 0;
        if (out_y == HEIGHT - 1) begin
          out_y = 0;
          out_frame++;
        end else out_y++;
      end else out_x++;
    end
  end

  // pixel source at full rate
  int lines_sent = 0;

  task automatic send_lines(input int lines);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        logic [11:0] level;
        level = pixel_level(x);
        @(negedge clk);
        px_in_valid = 1;
        px_in_sof = x == 0 && y == 0;
        px_in_eol = x == WIDTH - 1;
        px_in_data = {level, level, level};
        do @(posedge clk); while (px_in_ready !== 1'b1);
      end
      lines_sent++;
    end
    @(negedge clk);
    px_in_valid = 0;
    px_in_sof = 0;
    px_in_eol = 0;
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
    repeat (200) @(posedge clk);
    if (outputs_seen != total) fail($sformatf("%0d output pixels, %0d expected", outputs_seen, total));
  endtask

  // A core reset with no clk edge inside it: scan_mode hands rst_n straight to the core, and the pulse lies
  // within clk's high phase. A functional reset always gives the active tables clk edges with their clock
  // gate open while the shadows are held at their reset values.
  task automatic pulse_core_reset();
    longint fall_cycle;
    @(posedge clk);
    #(0.2 * period_ns) rst_n = 0;
    fall_cycle = cycle;
    #(0.2 * period_ns) rst_n = 1;
    if (cycle != fall_cycle) fail("a clk edge came during the rst_n pulse");
  endtask

  // The weight committed before the pulse must not outlive it. Nothing reads the active table but the grid
  // builder, and any COMMIT after the pulse reloads the table from the shadow, so the grid that shows it must
  // come from the first frame after the pulse at the reset size, and only a complete frame makes the grid
  // valid. The gamma table that makes the grid visible is committed during that frame and copied after its
  // refresh, and the lines after it must leave at unity gain except near the block.
  // the gamma table's COMMIT beside the frame's pixels, in a process of its own because the simulator's
  // coverage and mutant builds reject a fork in this bench
  bit commit_armed;
  bit commit_done;

  initial begin
    wait (commit_armed);
    wait (lines_sent > 0);
    for (int k = 1; k < 16; k++) apb_write(GAMMA_A_ADDR + 12'(8 * k), {2'b00, RAISED_GAIN, 2'b00, LIGHT_LUMA});
    apb_write(CTRL_ADDR, 1);
    check_status((1 << COMMIT_PENDING) | (1 << FRAME_ACTIVE), "during the first frame");
    commit_done = 1;
  end

  initial begin
    int waited;
    $display("clk period %0.3f ns, apb_pclk period %0.3f ns", period_ns, apb_period_ns);

    // functional reset
    #1.0;
    rst_n = 0;
    apb_presetn = 0;
    #(4.855 * apb_period_ns) apb_presetn = 1;
    #3.2 rst_n = 1;
    wait_status(1 << CORE_IN_RESET, "after the reset");

    // weight 5 committed while idle
    apb_write(WEIGHT_ADDR, {18'd0, TEST_WEIGHT, WEIGHT_EDGE});
    check_register(WEIGHT_ADDR, {18'd0, TEST_WEIGHT, WEIGHT_EDGE}, "WEIGHT[5]");
    apb_write(CTRL_ADDR, 1);
    repeat (8) @(posedge apb_pclk);
    wait_status(BUSY_BITS, "after the COMMIT of weight 5");
    wait_ready(2000, waited);

    // core reset in scan mode, left after the grid clear
    scan_mode = 1;
    repeat (4) @(posedge clk);
    pulse_core_reset();
    wait_status((1 << CORE_IN_RESET) | BUSY_BITS, "after the rst_n pulse");
    wait_ready(2000, waited);
    @(negedge clk);
    scan_mode = 0;
    check_register(WEIGHT_ADDR, {18'd0, RESET_WEIGHT, WEIGHT_EDGE}, "WEIGHT[5] after the rst_n pulse");
    check_register(ACTIVE_SIZE_ADDR, (HEIGHT << 16) | WIDTH, "ACTIVE_SIZE after the rst_n pulse");
    check_status(0, "after the rst_n pulse");

    // full frame, with the gamma table committed once line 0 is in
    commit_armed = 1;
    send_lines(HEIGHT);
    wait (commit_done);
    wait_ready(REFRESH_LIMIT + 1000, waited);
    $display("refresh and copy after the first frame: px_in_ready high again after %0d cycles", waited);
    check_status(1 << GRID_VALID, "after the first frame");

    // scaled lines
    send_lines(SCALED_LINES);
    wait_outputs((HEIGHT + SCALED_LINES) * WIDTH);
    $display("scaled frame: %0d of %0d pixels raised, %0d expected", raised, SCALED_LINES * WIDTH,
             SCALED_LINES * RAISED_END);
    if (raised != SCALED_LINES * RAISED_END)
      fail($sformatf("%0d pixels of the scaled lines were raised, %0d expected", raised, SCALED_LINES * RAISED_END));
    $display("%0d cycles", cycle);

    if (errors != 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "BENCH FAIL: still running after %0d cycles", WATCHDOG_CYCLES);
  end

endmodule
