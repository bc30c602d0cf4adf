module ltm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // asserted at once, released on the second clk edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan mode hands the reset pin straight through, so that test controls every asynchronous reset
  assign rst_n_out = scan_mode ? rst_n_in : sync_stage2;

endmodule
