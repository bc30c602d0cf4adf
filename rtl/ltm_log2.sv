module ltm_log2 (
  input  logic [13:0] value,
  output logic [7:0]  log_value
);

  logic [13:0] clamped;
  logic [13:2] shifted8;
  logic [13:6] shifted4;
  logic [13:8] shifted2;
  logic [3:0]  fraction;
  logic [3:0]  leading_zeros;
  logic [3:0]  position;

  assign clamped = (value == 14'd0) ? 14'd1 : value;

  // normalize the leading one to bit 13, keeping only the bits still needed
  assign leading_zeros[3] = (clamped[13:6] == 8'd0);
  assign shifted8 = leading_zeros[3] ? {clamped[5:0], 6'd0} : clamped[13:2];

  assign leading_zeros[2] = (shifted8[13:10] == 4'd0);
  assign shifted4 = leading_zeros[2] ? shifted8[9:2] : shifted8[13:6];

  assign leading_zeros[1] = (shifted4[13:12] == 2'd0);
  assign shifted2 = leading_zeros[1] ? shifted4[11:6] : shifted4[13:8];

  assign leading_zeros[0] = ~shifted2[13];
  assign fraction = leading_zeros[0] ? shifted2[11:8] : shifted2[12:9];

  assign position = 4'd13 - leading_zeros;
  assign log_value = {position, fraction};

endmodule
