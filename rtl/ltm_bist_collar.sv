module ltm_bist_collar #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  bist_sel,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic [1:0]            bist_code,
  input  logic                  bist_clear,
  input  logic [63:0]           read_data,
  output logic                  macro_bist_en,
  output logic                  macro_men,
  output logic                  macro_wen,
  output logic                  macro_ren,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic [63:0]           macro_din,
  output logic [63:0]           macro_bm,
  output logic                  bist_fail
);

  localparam logic [63:0] CHECKERBOARD = 64'hAAAA_AAAA_AAAA_AAAA;

  logic [1:0]  code;
  logic [1:0]  code_stage1;
  logic [1:0]  code_stage2;
  logic        read_stage1;
  logic        read_stage2;
  logic [63:0] expected;
  logic        mismatch;

  // operation registers at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= '0;
      code <= 2'b00;
    end else begin
      macro_men <= bist_sel & (bist_we | bist_re);
      macro_wen <= bist_sel & bist_we;
      macro_ren <= bist_sel & bist_re;
      macro_addr <= bist_addr;
      code <= bist_code;
    end
  end

  assign macro_bist_en = bist_mode;
  assign macro_bm = '1;

  // code bit 1 selects the checkerboard over solid zeros, and bit 0 inverts the word
  assign macro_din = ({64{code[1]}} & CHECKERBOARD) ^ {64{code[0]}};

  // expected word, aligned with the wrapper's read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      code_stage1 <= 2'b00;
      code_stage2 <= 2'b00;
    end else begin
      read_stage1 <= macro_ren;
      read_stage2 <= read_stage1;
      code_stage1 <= code;
      code_stage2 <= code_stage1;
    end
  end

  assign expected = ({64{code_stage2[1]}} & CHECKERBOARD) ^ {64{code_stage2[0]}};
  assign mismatch = read_stage2 & (read_data != expected);

  // sticky fail bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
