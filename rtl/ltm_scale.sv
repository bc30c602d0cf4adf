module ltm_scale (
  input  logic        rst_n,
  input  logic [2:0]  stage_clk,
  input  logic [13:0] gamma_gain,
  input  logic [13:0] detail_gain,
  input  logic        unity,
  input  logic [35:0] rgb,
  output logic [35:0] rgb_scaled
);

  logic [22:0] product_high;
  logic [21:0] gain_rounded;
  logic [13:0] gain;
  logic [20:0] red_high;
  logic [20:0] green_high;
  logic [20:0] blue_high;

  // (p + 32) >> 6 only needs bits 27:5 of a product
  function automatic logic [11:0] round_component(input logic [20:0] high);
    logic [19:0] rounded;
    rounded = 20'((high + 21'd1) >> 1);
    round_component = (rounded[19:12] != 8'd0) ? 12'd4095 : rounded[11:0];
  endfunction

  // gain product
  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= 23'd0;
    end else begin
      product_high <= 23'(({14'd0, gamma_gain} * {14'd0, detail_gain}) >> 5);
    end
  end

  // total gain, forced to 1.0 for a frame without a valid grid
  assign gain_rounded = 22'((product_high + 23'd1) >> 1);

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 14'd0;
    end else if (unity) begin
      gain <= 14'd64;
    end else begin
      gain <= (gain_rounded[21:14] != 8'd0) ? 14'd16383 : gain_rounded[13:0];
    end
  end

  // component products
  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      red_high <= 21'd0;
      green_high <= 21'd0;
      blue_high <= 21'd0;
    end else begin
      red_high <= 21'(({14'd0, rgb[35:24]} * {12'd0, gain}) >> 5);
      green_high <= 21'(({14'd0, rgb[23:12]} * {12'd0, gain}) >> 5);
      blue_high <= 21'(({14'd0, rgb[11:0]} * {12'd0, gain}) >> 5);
    end
  end

  assign rgb_scaled = {round_component(red_high), round_component(green_high), round_component(blue_high)};

endmodule
