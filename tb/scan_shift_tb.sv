`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 240;
  localparam int MAX_SHIFTS = 4096;

  function automatic real plusarg_period(input string name, input real default_ns);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_ns;
  endfunction

  real         shift_period_ns = plusarg_period("shift_period_ns", 50.0);
  logic        clk = 0;
  logic        apb_pclk = 0;
  logic        px_in_ready;
  logic        px_out_valid;
  logic [35:0] px_out_data;
  logic        px_out_sof;
  logic        px_out_eol;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  int   length [CHAINS];
  logic inverted [CHAINS];
  logic pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int   errors = 0;

  // both clocks shift at the same rate
  always #(shift_period_ns / 2.0) clk = ~clk;
  always #(shift_period_ns / 2.0) apb_pclk = ~apb_pclk;

  // resets held released: in scan mode they come straight from the pins
  bauxite_ltm dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .px_in_valid(1'b0),
    .px_in_ready(px_in_ready),
    .px_in_data(36'd0),
    .px_in_sof(1'b0),
    .px_in_eol(1'b0),
    .px_out_valid(px_out_valid),
    .px_out_ready(1'b0),
    .px_out_data(px_out_data),
    .px_out_sof(px_out_sof),
    .px_out_eol(px_out_eol),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .bist_en(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a 16-bit LFSR a chain, from a seed of its own, so that no shifted copy of the sequence matches it
  task automatic make_pattern(int chain);
    logic [15:0] state = 16'hace1 ^ (16'(chain) * 16'h1357);
    for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
      pattern[chain][shift] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endtask

  // a bit set before rising edge n shows at scan_out after edge n + length - 1
  task automatic shift_chain(int chain);
    int shifts = length[chain] + EXTRA;
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in[chain] = pattern[chain][shift];
      if (chain == 7) @(posedge apb_pclk); else @(posedge clk);
      if (chain == 7) @(negedge apb_pclk); else @(negedge clk);
      observed[chain][shift] = scan_out[chain] ^ inverted[chain];
      if (shift + 1 >= length[chain] && observed[chain][shift] !== pattern[chain][shift + 1 - length[chain]]) begin
        if (errors < 20)
          $display("chain %0d: shift %0d gave %b where bit %0d (%b) was due", chain, shift + 1, scan_out[chain],
                   shift + 1 - length[chain], pattern[chain][shift + 1 - length[chain]]);
        errors++;
      end
    end
  endtask

  // the smallest delay at which the last EXTRA bits out match the bits in, or 0
  function automatic int measured_length(int chain);
    int shifts = length[chain] + EXTRA;
    for (int delay = 1; delay + EXTRA <= shifts; delay++) begin
      bit match = 1;
      for (int shift = shifts - EXTRA; shift < shifts && match; shift++)
        match = observed[chain][shift] === pattern[chain][shift + 1 - delay];
      if (match) return delay;
    end
    return 0;
  endfunction

  initial begin
    $display("shift period %0.3f ns", shift_period_ns);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] + EXTRA > MAX_SHIFTS)
        $fatal(1, "no usable +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%b", chain), inverted[chain]))
        $fatal(1, "no +inverted%0d", chain);
      make_pattern(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = measured_length(chain);
      $display("CHAIN %0d length %0d measured %0d shifts %0d", chain, length[chain], found, length[chain] + EXTRA);
      if (found != length[chain]) errors++;
    end

    if (errors != 0) $error("SCAN FAIL: %0d mismatches", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
