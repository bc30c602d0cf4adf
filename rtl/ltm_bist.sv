module ltm_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       bist_start,
  input  logic [9:0] macro_fail,
  output logic [9:0] bist_sel,
  output logic       bist_we,
  output logic       bist_re,
  output logic [8:0] bist_addr,
  output logic [1:0] bist_code,
  output logic       bist_clear,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [9:0] fail_bits
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2,
    DONE  = 2'd3
  } state_t;

  localparam logic [1:0] LAST_GROUP = 2'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // the last read reaches the collar's fail bit five cycles after it leaves the march counters
  localparam logic [2:0] LAST_DRAIN = 3'd4;

  logic       enable_sample;
  logic       start_sample;
  logic       start_previous;
  logic       start;
  state_t     state;
  logic [2:0] drain_count;
  logic       drain_end;
  logic [1:0] group;
  logic [2:0] element;
  logic [8:0] index;
  logic       second_op;
  logic [8:0] last_index;
  logic       last_op;
  logic       last_word;
  logic       last_element;
  logic       last_group;
  logic       descending;
  logic       write_op;
  logic       data_value;
  logic       code_value;
  logic [9:0] group_sel;
  logic       background;
  logic       background_value;
  logic       last_background;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_sample <= 1'b0;
      start_sample <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      enable_sample <= bist_en;
      start_sample <= bist_start;
      start_previous <= start_sample;
    end
  end

  assign start = enable_sample & start_sample & ~start_previous;

  // run control
  assign drain_end = (state == DRAIN) && (drain_count == LAST_DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= 3'd0;
    end else if (!enable_sample) begin
      state <= IDLE;
      drain_count <= 3'd0;
    end else if (start) begin
      state <= MARCH;
      drain_count <= 3'd0;
    end else if (state == MARCH) begin
      if (last_op && last_word && last_element && last_background && last_group) begin
        state <= DRAIN;
      end
    end else if (state == DRAIN) begin
      if (drain_end) begin
        state <= DONE;
      end else begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  // march c-: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), down r0
  assign last_index = (group == LAST_GROUP) ? 9'd255 : 9'd511;
  assign last_op = (element == 3'd0) || (element == LAST_ELEMENT) || second_op;
  assign last_word = (index == last_index);
  assign last_element = (element == LAST_ELEMENT);
  assign last_group = (group == LAST_GROUP);
  assign last_background = background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 2'd0;
      background <= 1'b0;
      element <= 3'd0;
      index <= 9'd0;
      second_op <= 1'b0;
    end else if (start || state != MARCH) begin
      group <= 2'd0;
      background <= 1'b0;
      element <= 3'd0;
      index <= 9'd0;
      second_op <= 1'b0;
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!last_word) begin
        index <= index + 9'd1;
      end else begin
        index <= 9'd0;
        if (!last_element) begin
          element <= element + 3'd1;
        end else if (!last_background) begin
          element <= 3'd0;
          background <= 1'b1;
        end else if (!last_group) begin
          element <= 3'd0;
          background <= 1'b0;
          group <= group + 2'd1;
        end
      end
    end
  end

  // elements 1 to 4 read the inverse of what they write, and odd elements read zeros
  assign descending = (element >= 3'd3);
  assign write_op = (element == 3'd0) || second_op;
  assign data_value = second_op ? element[0] : ~element[0] & (element != 3'd0);

  always_comb begin
    case (group)
      2'd0: group_sel = 10'b00_0000_1111;
      2'd1: group_sel = 10'b00_1111_0000;
      default: group_sel = 10'b11_0000_0000;
    endcase
  end

  // operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 10'd0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= 9'd0;
      code_value <= 1'b0;
      background_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state == MARCH) ? group_sel : 10'd0;
      bist_we <= (state == MARCH) & write_op;
      bist_re <= (state == MARCH) & ~write_op;
      bist_addr <= descending ? (index ^ last_index) : index;
      code_value <= data_value;
      background_value <= background;
      bist_clear <= start;
    end
  end

  // each group runs march c- twice, on the solid and then on the checkerboard background
  assign bist_code = {background_value, code_value};

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_bits <= 10'd0;
    end else if (!enable_sample) begin
      bist_done <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_bits <= 10'd0;
    end else if (drain_end) begin
      bist_done <= 1'b1;
      bist_fail <= |macro_fail;
      fail_bits <= macro_fail;
    end
  end

endmodule
