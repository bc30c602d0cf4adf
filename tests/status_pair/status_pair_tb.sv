module status_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 20.0;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] BIST_RESULT_ADDR = 12'h020;

  // STATUS bits 0 to 4 are held at a fixed value, which every read must show once the lag has passed
  localparam logic [4:0] OTHER_STATUS = 5'b10110;
  localparam int BIST_DONE = 5;
  localparam int BIST_FAIL = 6;
  localparam int CORE_IN_RESET = 8;

  localparam int DONE_LAG_CYCLES = 5;
  localparam int STATUS_LAG_CYCLES = 4;
  localparam logic [9:0] FAIL_BITS_A = 10'h2c5;
  localparam logic [9:0] FAIL_BITS_B = 10'h13a;

  // the bits reach the bench's inputs at an offset after the anchor edge, the second a skew later
  localparam int RISE_ANCHOR_CYCLES = 6;
  localparam int FALL_ANCHOR_CYCLES = 4;
  localparam int POLL_CYCLES = 16;
  localparam int WINDOW_CYCLES = 6;
  localparam int SWEEP_OFFSETS = 20;
  localparam real SWEEP_START_NS = 0.8;
  localparam real SWEEP_STEP_NS = 1.0;
  localparam int SKEWS = 4;
  localparam real SKEW_NS [SKEWS] = '{0.4, 2.0, 4.0, 7.9};

  localparam int APB_PATIENCE = 16;
  localparam int PRINT_LIMIT = 40;
  localparam real WATCHDOG_NS = 5.0e6;

  // clock and ports
  logic        apb_pclk = 0;
  logic        apb_presetn = 0;
  logic        rst_n_pin = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        hs_req;
  logic [11:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        bist_done = 0;
  logic        bist_fail = 0;
  logic [9:0]  bist_fail_bits = 0;
  logic [6:0]  status_core;

  always #(PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;

  assign status_core = {bist_fail, bist_done, OTHER_STATUS};

  ltm_apb_if dut (
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .rst_n_pin      (rst_n_pin),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_write       (hs_write),
    .hs_wdata       (hs_wdata),
    .hs_ack         (1'b0),
    .hs_rdata       (32'd0),
    .status_core    (status_core),
    .event_toggle   (6'd0),
    .bist_fail_bits (bist_fail_bits)
  );

  // the case under way, read by the checks
  string      case_name;
  bit         case_rising;
  realtime    reset_release;
  realtime    anchor_time;
  realtime    done_time;
  realtime    fail_time;
  logic       done_before;
  logic       done_after;
  logic       fail_before;
  logic       fail_after;
  logic       run_fail;
  logic [9:0] run_bits;
  bit         done_seen;
  bit         result_read;
  logic [WINDOW_CYCLES:1] window_loads;

  int cases = 0;
  int status_reads = 0;
  int result_reads = 0;
  int pair_failures = 0;
  int failures = 0;

  function automatic void fail(input realtime at, input string message);
    failures++;
    if (failures <= PRINT_LIMIT) $display("FAIL %0.1f ns [%s]: %s", at, case_name, message);
    if (failures == PRINT_LIMIT) $display("further failures are counted, not printed");
  endfunction

  // register bus master, driving just after each rising edge and sampling at it; a call starts at a
  // rising edge and returns at the edge that ends the transfer, so that the next one follows at once
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output realtime setup_time, output realtime load_time, output int access_cycles);
    setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    access_cycles = 0;
    do begin
      @(posedge apb_pclk);
      access_cycles++;
      if (access_cycles > APB_PATIENCE) $fatal(1, "BENCH FAIL: no apb_pready within %0d cycles", APB_PATIENCE);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    load_time = $realtime - PERIOD_NS;
  endtask

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic string status_bits(input logic [31:0] data);
    return $sformatf("BIST_DONE %b BIST_FAIL %b", data[BIST_DONE], data[BIST_FAIL]);
  endfunction

  // a bit may show its new value from the load edge after its input changed, and must show it in a read
  // whose setup cycle starts once the lag has passed
  function automatic void check_lag(input string field, input logic seen, input logic old_value, input logic new_value,
                                    input realtime changed, input int lag_cycles, input realtime setup_time,
                                    input realtime load_time, input logic [31:0] data);
    logic expected;
    if (load_time <= changed) begin
      expected = old_value;
    end else if (setup_time >= changed + lag_cycles * PERIOD_NS) begin
      expected = new_value;
    end else begin
      expected = (seen === new_value) ? new_value : old_value;
    end
    if (seen !== expected) begin
      fail(load_time, $sformatf("STATUS %s, expected %s %b (input changed at %0.1f ns, setup cycle from %0.1f ns)",
                                status_bits(data), field, expected, changed, setup_time));
    end
  endfunction

  task automatic check_status(input logic [31:0] data, input logic error, input realtime setup_time,
                              input realtime load_time, input int access_cycles);
    int allowed_cycles;
    int window_cycle;
    status_reads++;

    // a bus register ends in the first access cycle, or in the second right after a bus reset
    allowed_cycles = (setup_time < reset_release + PERIOD_NS) ? 2 : 1;
    if (error !== 1'b0 || access_cycles > allowed_cycles) begin
      fail(load_time, $sformatf("STATUS read ended after %0d access cycles with apb_pslverr %b", access_cycles, error));
    end
    if (data[31:9] !== '0 || data[7] !== 1'b0 || data[CORE_IN_RESET] !== 1'b0) begin
      fail(load_time, $sformatf("STATUS reads %h, unused bits or CORE_IN_RESET set", data));
    end
    if (setup_time >= reset_release + STATUS_LAG_CYCLES * PERIOD_NS && data[4:0] !== OTHER_STATUS) begin
      fail(load_time, $sformatf("STATUS bits 4:0 read %b, expected %b", data[4:0], OTHER_STATUS));
    end

    check_lag("BIST_DONE", data[BIST_DONE], done_before, done_after, done_time, DONE_LAG_CYCLES, setup_time,
              load_time, data);
    check_lag("BIST_FAIL", data[BIST_FAIL], fail_before, fail_after, fail_time, STATUS_LAG_CYCLES, setup_time,
              load_time, data);

    // the pair itself
    if (data[BIST_DONE] === 1'b1) begin
      done_seen = 1;
      if (data[BIST_FAIL] !== run_fail) begin
        pair_failures++;
        fail(load_time, $sformatf("STATUS %s, expected BIST_FAIL %b", status_bits(data), run_fail));
      end
    end

    window_cycle = $rtoi((load_time - anchor_time) / PERIOD_NS + 0.5);
    if (window_cycle >= 1 && window_cycle <= WINDOW_CYCLES) window_loads[window_cycle] = 1'b1;
  endtask

  task automatic read_result();
    logic [31:0] data;
    logic        error;
    realtime     setup_time;
    realtime     load_time;
    int          access_cycles;
    apb_read(BIST_RESULT_ADDR, data, error, setup_time, load_time, access_cycles);
    result_reads++;
    result_read = 1;
    if (error !== 1'b0 || access_cycles != 1) begin
      fail(load_time, $sformatf("BIST_RESULT read ended after %0d access cycles with apb_pslverr %b", access_cycles,
                                error));
    end
    if (data !== {22'd0, run_bits}) begin
      fail(load_time, $sformatf("BIST_RESULT reads %h after a STATUS read with BIST_DONE 1, expected %h", data,
                                run_bits));
    end
  endtask

  // STATUS back to back from the current edge; with result_at_once the transfer after the first read
  // that shows BIST_DONE 1 is a BIST_RESULT read, as software does it, otherwise that read follows the poll
  task automatic poll(input realtime stop_time, input bit result_at_once);
    logic [31:0] data;
    logic        error;
    realtime     setup_time;
    realtime     load_time;
    int          access_cycles;
    while ($realtime < stop_time) begin
      apb_read(STATUS_ADDR, data, error, setup_time, load_time, access_cycles);
      check_status(data, error, setup_time, load_time, access_cycles);
      if (case_rising && result_at_once && done_seen && !result_read) read_result();
    end
    if (case_rising && done_seen && !result_read) read_result();
    apb_idle();
  endtask

  task automatic drive_bits(input bit done_first, input real offset_ns, input real skew_ns, input logic done_value,
                            input logic fail_value, input logic [9:0] bits_value);
    realtime first_time;
    first_time = anchor_time + offset_ns;
    done_time = done_first ? first_time : first_time + skew_ns;
    fail_time = done_first ? first_time + skew_ns : first_time;
    #(first_time - $realtime);
    if (done_first) bist_done = done_value;
    else bist_fail = fail_value;
    #(skew_ns);
    if (done_first) bist_fail = fail_value;
    else bist_done = done_value;
    bist_fail_bits = bits_value;
  endtask

  // a run that ends, after a bus reset
  task automatic rising_case(input string name, input bit done_first, input real offset_ns, input real skew_ns,
                             input bit failing, input logic [9:0] bits, input int phase, input bit result_at_once);
    case_name = $sformatf("%s, rising, poll phase %0d, %s", name, phase,
                          result_at_once ? "BIST_RESULT at once" : "BIST_RESULT after the poll");
    case_rising = 1;
    cases++;
    bist_done = 0;
    bist_fail = 0;
    bist_fail_bits = 0;

    // released between edges, so that the first setup cycle is the one after the release
    @(negedge apb_pclk);
    apb_presetn = 0;
    repeat (2) @(negedge apb_pclk);
    apb_presetn = 1;
    reset_release = $realtime;
    @(posedge apb_pclk);

    anchor_time = $realtime + RISE_ANCHOR_CYCLES * PERIOD_NS;
    done_before = 0;
    done_after = 1;
    fail_before = 0;
    fail_after = failing;
    run_fail = failing;
    run_bits = bits;
    done_seen = 0;
    result_read = 0;
    window_loads = '0;

    // the first read after the reset takes a second access cycle, so phase 1 starts two edges later to
    // load STATUS at the other edges
    fork
      begin
        repeat (2 * phase) @(posedge apb_pclk);
        poll(anchor_time + POLL_CYCLES * PERIOD_NS, result_at_once);
      end
      drive_bits(done_first, offset_ns, skew_ns, 1'b1, failing, bits);
    join
    if (!done_seen) fail($realtime, "no STATUS read showed BIST_DONE 1");
  endtask

  // both bits and the fail bits clear at one clk edge, as a new start does, from the settled end of a run
  task automatic falling_case(input string name, input bit done_first, input real offset_ns, input real skew_ns,
                              input int phase);
    case_name = $sformatf("%s, falling, poll phase %0d", name, phase);
    case_rising = 0;
    cases++;
    @(posedge apb_pclk);
    anchor_time = $realtime + FALL_ANCHOR_CYCLES * PERIOD_NS;
    done_before = 1;
    done_after = 0;
    fail_before = run_fail;
    fail_after = 0;
    window_loads = '0;
    fork
      begin
        repeat (phase) @(posedge apb_pclk);
        poll(anchor_time + POLL_CYCLES * PERIOD_NS, 1'b0);
      end
      drive_bits(done_first, offset_ns, skew_ns, 1'b0, 1'b0, 10'd0);
    join
  endtask

  // one timing of the two arrivals: both poll phases with BIST_RESULT read at once, then both with the
  // poll running through the window, each followed by the falling side
  int settings = 0;

  task automatic run_setting(input string kind, input bit done_first, input real offset_ns, input real skew_ns,
                             input bit failing);
    string name;
    logic [9:0] bits;
    logic [WINDOW_CYCLES:1] rising_loads;
    logic [WINDOW_CYCLES:1] falling_loads;
    settings++;
    bits = failing ? ((settings % 2) ? FAIL_BITS_A : FAIL_BITS_B) : 10'd0;
    name = $sformatf("%s %s run, %s at %0.1f ns after an edge, %s %0.1f ns later", kind,
                     failing ? "failing" : "passing", done_first ? "bist_done" : "bist_fail", offset_ns,
                     done_first ? "bist_fail" : "bist_done", skew_ns);
    for (int phase = 0; phase < 2; phase++) begin
      rising_case(name, done_first, offset_ns, skew_ns, failing, bits, phase, 1'b1);
    end
    rising_loads = '0;
    falling_loads = '0;
    for (int phase = 0; phase < 2; phase++) begin
      rising_case(name, done_first, offset_ns, skew_ns, failing, bits, phase, 1'b0);
      rising_loads |= window_loads;
      falling_case(name, done_first, offset_ns, skew_ns, phase);
      falling_loads |= window_loads;
    end

    // the polls must have loaded STATUS at every edge of the window
    case_name = name;
    if (!(&rising_loads) || !(&falling_loads)) begin
      fail($realtime, $sformatf("STATUS loaded at window edges %b rising and %b falling, expected every one",
                                rising_loads, falling_loads));
    end
  endtask

  initial begin
    case_name = "start";
    repeat (3) @(negedge apb_pclk);
    rst_n_pin = 1;
    repeat (6) @(negedge apb_pclk);

    // bist_done 0.2 ns before an edge and bist_fail 0.2 ns after it, and the reverse
    for (int failing = 1; failing >= 0; failing--) begin
      run_setting("split", 1'b1, 19.8, 0.4, failing);
      run_setting("split", 1'b0, 19.8, 0.4, failing);
    end

    // sweep of the first arrival across one period, for each skew below the crossing bound
    for (int failing = 1; failing >= 0; failing--) begin
      for (int order = 1; order >= 0; order--) begin
        for (int skew = 0; skew < SKEWS; skew++) begin
          for (int step = 0; step < SWEEP_OFFSETS; step++) begin
            run_setting("sweep", order, SWEEP_START_NS + step * SWEEP_STEP_NS, SKEW_NS[skew], failing);
          end
        end
      end
    end

    $display("status_pair: %0d settings, %0d cases, %0d STATUS reads, %0d BIST_RESULT reads, %0d failures (%0d of the pair)",
             settings, cases, status_reads, result_reads, failures, pair_failures);
    if (failures != 0) $fatal(1, "BENCH FAIL: %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "BENCH FAIL: still running at %0.1f ns", WATCHDOG_NS);
  end

endmodule
