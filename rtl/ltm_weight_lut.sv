module ltm_weight_lut (
  input  logic [5:0]      ratio,
  input  logic [24*8-1:0] cfg_weight_edge,
  input  logic [24*6-1:0] cfg_weight_value,
  output logic [5:0]      weight
);

  localparam int ENTRIES = 24;
  localparam int LEAVES = 32;

  // entry k is leaf LEAVES + k, and the higher entry wins at every node.
  // the padding leaves never hit, which leaves entry 0 at the root when no
  // edge lies at or below the ratio
  logic [2*LEAVES-1:1] node_hit;
  logic [5:0]          node_weight [1:2*LEAVES-1];

  always_comb begin
    for (int k = 0; k < LEAVES; k++) begin
      if (k < ENTRIES) begin
        node_hit[LEAVES+k] = (cfg_weight_edge[k*8 +: 8] <= {2'b00, ratio});
        node_weight[LEAVES+k] = cfg_weight_value[k*6 +: 6];
      end else begin
        node_hit[LEAVES+k] = 1'b0;
        node_weight[LEAVES+k] = 6'd0;
      end
    end

    for (int n = LEAVES - 1; n >= 1; n--) begin
      node_hit[n] = node_hit[2*n] | node_hit[2*n+1];
      node_weight[n] = node_hit[2*n+1] ? node_weight[2*n+1] : node_weight[2*n];
    end
  end

  assign weight = node_weight[1];

endmodule
