module ltm_pixel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        px_out_valid,
  input  logic        px_out_ready,
  output logic [35:0] px_out_data,
  output logic        px_out_sof,
  output logic        px_out_eol,
  input  logic        advance,
  input  logic        scale_valid_next,
  input  logic [35:0] scale_rgb,
  input  logic        scale_first,
  input  logic        scale_eol,
  input  logic        pipe_flush_east,
  input  logic        path_drained,
  output logic        advance_request,
  output logic        out_drained
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // four entries cover the pixels still moving when the credit is lost (three advances in flight and
  // the one written before), and six cover the advances forced after a frame end to clear the input
  // register, luma and interpolation
  localparam int DEPTH = 10;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [3:0] CREDIT_LIMIT = 4'(DEPTH - 10);

  logic        write_enable;
  logic        discard;
  logic        write;
  logic        load;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  fill;
  logic [3:0]  occupancy;
  logic [37:0] entry_word [DEPTH];
  logic [37:0] head;
  logic        output_clk;

  // bist_en empties the output at once, ahead of the flush that follows through the path
  assign discard = pipe_flush_east | bist_en;
  assign write = write_enable & ~discard;
  assign load = (~px_out_valid | px_out_ready) & (fill != 4'd0) & ~discard;
  assign occupancy = fill - {3'd0, load};

  // fifo control and the advance root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 4'd0;
      px_out_valid <= 1'b0;
      advance_request <= 1'b0;
      out_drained <= 1'b1;
    end else begin
      write_enable <= advance & scale_valid_next;
      if (discard) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        fill <= 4'd0;
        px_out_valid <= 1'b0;
      end else begin
        if (write) begin
          write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
        end
        if (load) begin
          read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
        end
        fill <= fill + {3'd0, write} - {3'd0, load};
        px_out_valid <= load | (px_out_valid & ~px_out_ready);
      end
      advance_request <= discard | (occupancy <= CREDIT_LIMIT);
      out_drained <= path_drained & (fill == 4'd0) & ~px_out_valid;
    end
  end

  // fifo entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [37:0] word;

    ltm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 4'(k))),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 38'd0;
      end else begin
        word <= {scale_first, scale_eol, scale_rgb};
      end
    end

    assign entry_word[k] = word;
  end

  always_comb begin
    head = 38'd0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (entry_word[k] & {38{read_pointer == 4'(k)}});
    end
  end

  // output register
  ltm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_test),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_out_sof <= 1'b0;
      px_out_eol <= 1'b0;
      px_out_data <= 36'd0;
    end else begin
      px_out_sof <= head[37];
      px_out_eol <= head[36];
      px_out_data <= head[35:0];
    end
  end

  assert property (@(posedge clk) (write & ~load & (fill == 4'(DEPTH))) !== 1'b1)
    else $error("output fifo overflow");

endmodule
