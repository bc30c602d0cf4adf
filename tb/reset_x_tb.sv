`timescale 1ns/1ps

module reset_x_tb;

  localparam int RUN_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 200;

  function automatic real plusarg_period(input string name, input real default_ns);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_ns;
  endfunction

  real         period_ns = plusarg_period("period_ns", 8.474);
  real         apb_period_ns = plusarg_period("apb_period_ns", 20.0);
  logic        clk = 0;
  logic        apb_pclk = 0;
  logic        rst_n = 1;
  logic        apb_presetn = 1;
  logic        px_in_ready;
  logic        px_out_valid;
  logic [35:0] px_out_data;
  logic        px_out_sof;
  logic        px_out_eol;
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

  logic checking = 0;
  int   edges = 0;
  int   errors = 0;

  always #(period_ns / 2.0) clk = ~clk;
  always #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;

  bauxite_ltm dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .px_in_valid(1'b0),
    .px_in_ready(px_in_ready),
    .px_in_data(36'd0),
    .px_in_sof(1'b0),
    .px_in_eol(1'b0),
    .px_out_valid(px_out_valid),
    .px_out_ready(1'b1),
    .px_out_data(px_out_data),
    .px_out_sof(px_out_sof),
    .px_out_eol(px_out_eol),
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

  wire [8:0] controls = {px_in_ready, px_out_valid, px_out_sof, px_out_eol, apb_pready, apb_pslverr, irq,
                         bist_done, bist_fail};

  // every edge of either clock, once both resets have been released
  always @(clk or apb_pclk) begin
    if (checking) begin
      edges++;
      if ($isunknown(controls)) begin
        if (errors < 20)
          $display("%0t: unknown control output: px_in_ready %b px_out_valid %b px_out_sof %b px_out_eol %b apb_pready %b apb_pslverr %b irq %b bist_done %b bist_fail %b",
                   $time, px_in_ready, px_out_valid, px_out_sof, px_out_eol, apb_pready, apb_pslverr, irq,
                   bist_done, bist_fail);
        errors++;
      end
    end
  end

  task automatic apb_read(logic [11:0] address);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      $display("read of 0x%03h got no apb_pready", address);
      errors++;
    end
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // both resets asserted from time zero with the clocks running, then released apart
  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("clk period %0.3f ns, apb_pclk period %0.3f ns", period_ns, apb_period_ns);
    rst_n = 0;
    apb_presetn = 0;
    #(4.855 * apb_period_ns) apb_presetn = 1;
    #(2.75 * period_ns) rst_n = 1;
    checking = 1;

    repeat (RUN_CYCLES / 4) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'hffc);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("FIGURE checked_edges %0d", edges);
    if (edges == 0) $error("RESET X FAIL: no edge was checked");
    else if (errors != 0) $error("RESET X FAIL: %0d edges with an unknown control output", errors);
    else $display("RESET X PASS");
    $finish;
  end

endmodule
