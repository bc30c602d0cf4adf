module ltm_filter_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        odd_column,
  input  logic        column_pass,
  input  logic        backward,
  input  logic        next_arrive,
  input  logic        next_first,
  input  logic        next_pad,
  input  logic        next_high,
  input  logic [63:0] read_word,
  input  logic [31:0] partner_high,
  output logic [63:0] write_word
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  logic        datapath_clk;
  logic        hold_clk;
  logic        arrive;
  logic        late_first;
  logic        select_high;
  logic        zero_weight;
  logic        use_partner;
  logic [31:0] high_cell;
  logic [5:0]  previous_weight;
  logic [5:0]  weight;
  logic [19:0] term;
  logic [13:0] y;
  logic [17:0] hold_low;
  logic [17:0] hold_high;
  logic [13:0] cell_value;
  logic [5:0]  cell_weight;
  logic [5:0]  next_weight;
  logic [19:0] next_term;
  logic [13:0] loop_value;
  logic [13:0] value_low;
  logic [13:0] value_high;

  ltm_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (gate_test),
    .gated_clk   (datapath_clk)
  );

  ltm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (gate_test),
    .gated_clk   (hold_clk)
  );

  // in a column pass the odd lane of a pair takes its cell from the word that its partner read
  assign use_partner = column_pass & odd_column;

  // term stage controls, registered a cycle ahead of the word
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= 1'b0;
      late_first <= 1'b0;
      select_high <= 1'b0;
      zero_weight <= 1'b0;
    end else begin
      arrive <= next_arrive;
      late_first <= next_first & next_pad;
      select_high <= column_pass ? next_high : (backward ^ ~next_arrive);
      zero_weight <= (column_pass | next_arrive) ? next_first : (arrive & backward & late_first);
    end
  end

  // term stage cell, the second cell of a row word one cycle after the first
  assign high_cell = use_partner ? partner_high : read_word[63:32];
  assign cell_value = select_high ? high_cell[13:0] : read_word[13:0];
  assign cell_weight = column_pass ? (select_high ? high_cell[25:20] : read_word[25:20])
                                   : (select_high ? high_cell[19:14] : read_word[19:14]);

  // link weight, taken from the cell visited before on a backward walk and zero on the first cell
  assign next_weight = zero_weight ? 6'd0 : (backward ? previous_weight : cell_weight);

  // (64 - w) x + 32
  assign next_term = (20'(cell_value) * 20'(7'd64 - 7'(next_weight))) + 20'd32;

  // recurrence loop
  assign loop_value = 14'(((20'(weight) * 20'(y)) + term) >> 6);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_weight <= '0;
      weight <= '0;
      term <= '0;
      y <= '0;
    end else begin
      previous_weight <= cell_weight;
      weight <= next_weight;
      term <= next_term;
      y <= loop_value;
    end
  end

  // weights and zero bits as read, written back unchanged
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_low <= '0;
      hold_high <= '0;
    end else begin
      hold_low <= read_word[31:14];
      hold_high <= high_cell[31:14];
    end
  end

  // a row walk has its first cell in y and its second in the loop, and a column walk its only cell in the loop
  assign value_low = (~column_pass & ~backward) ? y : loop_value;
  assign value_high = (~column_pass & backward) ? y : loop_value;
  assign write_word = {hold_high, value_high, hold_low, value_low};

endmodule
