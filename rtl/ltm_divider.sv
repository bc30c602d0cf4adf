module ltm_divider (
  input  logic        rst_n,
  input  logic [6:0]  stage_clk,
  input  logic [13:0] luma,
  input  logic [13:0] illumination,
  output logic [13:0] illumination_tap,
  output logic [13:0] reflectance
);

  logic [13:0] divisor;
  logic        zero;
  logic        saturate;

  logic [7:0]  remainder1;
  logic [1:0]  quotient1;
  logic [13:0] divisor1;
  logic        zero1;
  logic        saturate1;
  logic [5:0]  luma1;

  logic [9:0]  remainder2;
  logic [3:0]  quotient2;
  logic [13:0] divisor2;
  logic        zero2;
  logic        saturate2;
  logic [3:0]  luma2;

  logic [11:0] remainder3;
  logic [5:0]  quotient3;
  logic [13:0] divisor3;
  logic        zero3;
  logic        saturate3;
  logic [1:0]  luma3;

  logic [13:0] remainder4;
  logic [7:0]  quotient4;
  logic [13:0] divisor4;
  logic        zero4;
  logic        saturate4;

  logic [13:0] remainder5;
  logic [9:0]  quotient5;
  logic [13:0] divisor5;
  logic        zero5;
  logic        saturate5;

  logic [13:0] remainder6;
  logic [11:0] quotient6;
  logic [13:0] divisor6;
  logic        saturate6;

  logic [15:0] result1;
  logic [15:0] result2;
  logic [15:0] result3;
  logic [15:0] result4;
  logic [15:0] result5;
  logic [15:0] result6;
  logic [1:0]  last_bits;

  // two restoring steps: {quotient bits, remainder}
  function automatic logic [15:0] radix4_step(
    input logic [13:0] remainder,
    input logic [1:0]  dividend,
    input logic [13:0] divisor_value
  );
    logic [14:0] trial;
    logic [13:0] difference;
    logic [13:0] middle;
    logic        high_bit;
    logic        low_bit;

    trial = {remainder, dividend[1]};
    difference = 14'(trial - {1'b0, divisor_value});
    high_bit = (trial >= {1'b0, divisor_value});
    middle = high_bit ? difference : trial[13:0];

    trial = {middle, dividend[0]};
    difference = 14'(trial - {1'b0, divisor_value});
    low_bit = (trial >= {1'b0, divisor_value});

    radix4_step = {high_bit, low_bit, low_bit ? difference : trial[13:0]};
  endfunction

  // 64 Y / max(I, 1) saturates when Y / 256 >= max(I, 1), which only a divisor below 64 allows
  assign zero = (illumination == 14'd0);
  assign divisor = {illumination[13:1], illumination[0] | zero};
  assign saturate = (divisor[13:6] == 8'd0) & (luma[13:8] >= divisor[5:0]);

  // quotient bits 13 and 12; the remainder starts below 64, so it needs 8, 10 and 12 bits after one, two and three stages
  assign result1 = radix4_step({8'd0, luma[13:8]}, luma[7:6], divisor);

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      remainder1 <= 8'd0;
      quotient1 <= 2'd0;
      divisor1 <= 14'd0;
      zero1 <= 1'b0;
      saturate1 <= 1'b0;
      luma1 <= 6'd0;
    end else begin
      remainder1 <= result1[7:0];
      quotient1 <= result1[15:14];
      divisor1 <= divisor;
      zero1 <= zero;
      saturate1 <= saturate;
      luma1 <= luma[5:0];
    end
  end

  // bits 11 and 10
  assign result2 = radix4_step({6'd0, remainder1}, luma1[5:4], divisor1);

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      remainder2 <= 10'd0;
      quotient2 <= 4'd0;
      divisor2 <= 14'd0;
      zero2 <= 1'b0;
      saturate2 <= 1'b0;
      luma2 <= 4'd0;
    end else begin
      remainder2 <= result2[9:0];
      quotient2 <= {quotient1, result2[15:14]};
      divisor2 <= divisor1;
      zero2 <= zero1;
      saturate2 <= saturate1;
      luma2 <= luma1[3:0];
    end
  end

  // bits 9 and 8
  assign result3 = radix4_step({4'd0, remainder2}, luma2[3:2], divisor2);

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      remainder3 <= 12'd0;
      quotient3 <= 6'd0;
      divisor3 <= 14'd0;
      zero3 <= 1'b0;
      saturate3 <= 1'b0;
      luma3 <= 2'd0;
    end else begin
      remainder3 <= result3[11:0];
      quotient3 <= {quotient2, result3[15:14]};
      divisor3 <= divisor2;
      zero3 <= zero2;
      saturate3 <= saturate2;
      luma3 <= luma2[1:0];
    end
  end

  // bits 7 and 6, the last luma bits
  assign result4 = radix4_step({2'd0, remainder3}, luma3, divisor3);

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      remainder4 <= 14'd0;
      quotient4 <= 8'd0;
      divisor4 <= 14'd0;
      zero4 <= 1'b0;
      saturate4 <= 1'b0;
    end else begin
      remainder4 <= result4[13:0];
      quotient4 <= {quotient3, result4[15:14]};
      divisor4 <= divisor3;
      zero4 <= zero3;
      saturate4 <= saturate3;
    end
  end

  // bits 5 to 0 shift in the six zeros of 64 Y
  assign result5 = radix4_step(remainder4, 2'b00, divisor4);

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      remainder5 <= 14'd0;
      quotient5 <= 10'd0;
      divisor5 <= 14'd0;
      zero5 <= 1'b0;
      saturate5 <= 1'b0;
    end else begin
      remainder5 <= result5[13:0];
      quotient5 <= {quotient4, result5[15:14]};
      divisor5 <= divisor4;
      zero5 <= zero4;
      saturate5 <= saturate4;
    end
  end

  // the gamma gain reads I here, two stages before the quotient is complete
  assign illumination_tap = zero5 ? 14'd0 : divisor5;

  assert property (@(posedge stage_clk[0]) (|result1[13:8]) !== 1'b1)
    else $error("divider remainder wider than 8 bits after two steps");

  assert property (@(posedge stage_clk[1]) (|result2[13:10]) !== 1'b1)
    else $error("divider remainder wider than 10 bits after four steps");

  assert property (@(posedge stage_clk[2]) (|result3[13:12]) !== 1'b1)
    else $error("divider remainder wider than 12 bits after six steps");

  assign result6 = radix4_step(remainder5, 2'b00, divisor5);

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      remainder6 <= 14'd0;
      quotient6 <= 12'd0;
      divisor6 <= 14'd0;
      saturate6 <= 1'b0;
    end else begin
      remainder6 <= result6[13:0];
      quotient6 <= {quotient5, result6[15:14]};
      divisor6 <= divisor5;
      saturate6 <= saturate5;
    end
  end

  assign last_bits = 2'(radix4_step(remainder6, 2'b00, divisor6) >> 14);

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      reflectance <= 14'd0;
    end else begin
      reflectance <= saturate6 ? 14'd16383 : {quotient6, last_bits};
    end
  end

endmodule
