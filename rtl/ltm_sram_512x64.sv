module ltm_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_code,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic        macro_enable
);

  logic        write_enable;
  logic        read_enable;
  logic [63:0] bit_mask;
  logic [63:0] macro_dout;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [8:0]  macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_bist_bm;
  logic        macro_read;
  logic        read_pending;
  logic        read_clk;
  logic        gate_test;

  assign write_enable = req & we;
  assign read_enable = req & ~we;
  assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   (macro_bist_bm)
  );

  ltm_bist_collar #(
    .ADDR_WIDTH (9)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_sel      (bist_sel),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_clear    (bist_clear),
    .read_data     (rdata),
    .macro_bist_en (macro_bist_en),
    .macro_men     (macro_bist_men),
    .macro_wen     (macro_bist_wen),
    .macro_ren     (macro_bist_ren),
    .macro_addr    (macro_bist_addr),
    .macro_din     (macro_bist_din),
    .macro_bm      (macro_bist_bm),
    .bist_fail     (bist_fail)
  );

  assign macro_enable = bist_mode ? macro_bist_men : req;
  assign macro_read = bist_mode ? macro_bist_ren : read_enable;

  // read data register at the macro pins, loaded only in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  // a clock gate rather than a load mux, so that nothing sits between A_DOUT and the register; it is
  // open in reset, so that the register takes its reset value at the first edge
  assign gate_test = test_enable | ~rst_n;

  ltm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (gate_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
