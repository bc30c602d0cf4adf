module ltm_pwl #(
  parameter int SEGMENTS = 16
) (
  input  logic                     rst_n,
  input  logic [1:0]               stage_clk,
  input  logic [13:0]              value,
  input  logic [SEGMENTS*14-1:0]   edges,
  input  logic [SEGMENTS*14-1:0]   offsets,
  input  logic [SEGMENTS*14-1:0]   slopes,
  output logic [13:0]              gain
);

  logic [SEGMENTS-1:0] reached;
  logic [SEGMENTS-1:0] reached_above;
  logic [SEGMENTS-1:0] select;
  logic                found;
  logic [13:0]         selected_edge;
  logic [13:0]         selected_offset;
  logic [13:0]         selected_slope;

  logic [13:0]         span;
  logic [13:0]         offset;
  logic [13:0]         slope;
  logic signed [18:0]  level;

  // segment: the highest k with edge_k <= value, else segment 0
  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      reached[k] = (edges[k*14 +: 14] <= value);
    end

    reached_above[SEGMENTS-1] = 1'b0;
    for (int k = SEGMENTS - 2; k >= 0; k--) begin
      reached_above[k] = reached_above[k+1] | reached[k+1];
    end

    found = |reached;
    select = reached & ~reached_above;
    select[0] = select[0] | ~found;

    selected_edge = 14'd0;
    selected_offset = 14'd0;
    selected_slope = 14'd0;
    for (int k = 0; k < SEGMENTS; k++) begin
      selected_edge = selected_edge | (edges[k*14 +: 14] & {14{select[k]}});
      selected_offset = selected_offset | (offsets[k*14 +: 14] & {14{select[k]}});
      selected_slope = selected_slope | (slopes[k*14 +: 14] & {14{select[k]}});
    end
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      span <= 14'd0;
      offset <= 14'd0;
      slope <= 14'd0;
    end else begin
      span <= found ? value - selected_edge : 14'd0;
      offset <= selected_offset;
      slope <= selected_slope;
    end
  end

  // offset + floor(slope * span / 1024), with the offset inside the sum so that one shift floors both
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      level <= 19'sd0;
    end else begin
      level <= 19'(($signed({5'd0, offset, 10'd0}) + $signed({{15{slope[13]}}, slope}) * $signed({15'd0, span})) >>> 10);
    end
  end

  assign gain = level[18] ? 14'd0 : (level[17:14] != 4'd0) ? 14'd16383 : level[13:0];

endmodule
