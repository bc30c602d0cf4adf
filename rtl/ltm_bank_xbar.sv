module ltm_bank_xbar #(
  parameter int LANES = 4,
  parameter int PORTS = LANES + LANES % 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [PORTS-1:0]    lane_req,
  input  logic [PORTS-1:0]    lane_we,
  input  logic [PORTS*7-1:0]  lane_row,
  input  logic [PORTS*6-1:0]  lane_col,
  input  logic [PORTS*64-1:0] lane_wdata,
  input  logic [PORTS*2-1:0]  lane_wmask,
  output logic [PORTS*64-1:0] lane_rdata,
  input  logic [1:0]          pp_rd_req,
  input  logic [2*7-1:0]      pp_rd_row,
  input  logic [2*6-1:0]      pp_rd_col,
  output logic [2*64-1:0]     pp_rd_data,
  input  logic                row_wr_req,
  input  logic [6:0]          row_wr_row,
  input  logic [5:0]          row_wr_col,
  input  logic [63:0]         row_wr_data,
  output logic                row_wr_grant,
  input  logic                clear_start,
  output logic                clear_done,
  output logic [7:0]          bank_req,
  output logic [7:0]          bank_we,
  output logic [8*9-1:0]      bank_addr,
  output logic [8*64-1:0]     bank_wdata,
  output logic [8*2-1:0]      bank_wmask,
  input  logic [8*64-1:0]     bank_rdata
);

  // clock gates open while in reset, so that gated registers take their reset values at the first edge
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // requesters: the lanes, the two pixel path ports, the row write, then the write port of an
  // unpaired lane, which never reads and so has no read return
  localparam int READ_PORTS = LANES + 2;
  localparam int SOURCES = PORTS + 3;
  localparam int ROW_WRITE = LANES + 2;
  localparam logic [8:0] CLEAR_LAST = 9'd509;

  logic [SOURCES-1:0]            source_req;
  logic [SOURCES-1:0]            source_we;
  logic [SOURCES-1:0][6:0]       source_row;
  logic [SOURCES-1:0][5:0]       source_col;
  logic [SOURCES-1:0][63:0]      source_wdata;
  logic [SOURCES-1:0][1:0]       source_wmask;
  logic [SOURCES-1:0][2:0]       source_bank;
  logic [SOURCES-1:0][8:0]       source_addr;
  logic [7:0][SOURCES-1:0]       hit;
  logic [7:0]                    clear_hit;
  logic [7:0]                    request_next;
  logic [7:0]                    write_next;
  logic [7:0][8:0]               addr_next;
  logic [7:0][63:0]              wdata_next;
  logic [7:0][1:0]               wmask_next;
  logic [2:0]                    row_bank;
  logic [1:0]                    pixel_blocks_row;
  logic                          clear_active;
  logic                          clear_high;
  logic [8:0]                    clear_addr;
  logic                          clear_end;
  logic [READ_PORTS-1:0]         read_stage1;
  logic [READ_PORTS-1:0]         read_stage2;
  logic [READ_PORTS-1:0]         read_stage3;
  logic [READ_PORTS-1:0][2:0]    bank_stage1;
  logic [READ_PORTS-1:0][2:0]    bank_stage2;
  logic [READ_PORTS-1:0][2:0]    bank_stage3;
  logic [READ_PORTS-1:0][63:0]   return_data;

  // requests
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      source_req[s] = lane_req[s];
      source_we[s] = lane_we[s];
      source_row[s] = lane_row[s*7 +: 7];
      source_col[s] = lane_col[s*6 +: 6];
      source_wdata[s] = lane_wdata[s*64 +: 64];
      source_wmask[s] = lane_wmask[s*2 +: 2];
    end
    for (int i = 0; i < 2; i++) begin
      source_req[LANES+i] = pp_rd_req[i];
      source_we[LANES+i] = 1'b0;
      source_row[LANES+i] = pp_rd_row[i*7 +: 7];
      source_col[LANES+i] = pp_rd_col[i*6 +: 6];
      source_wdata[LANES+i] = '0;
      source_wmask[LANES+i] = '0;
    end
    source_req[ROW_WRITE] = row_wr_grant;
    source_we[ROW_WRITE] = 1'b1;
    source_row[ROW_WRITE] = row_wr_row;
    source_col[ROW_WRITE] = row_wr_col;
    source_wdata[ROW_WRITE] = row_wr_data;
    source_wmask[ROW_WRITE] = 2'b11;
    for (int q = LANES; q < PORTS; q++) begin
      source_req[q+3] = lane_req[q];
      source_we[q+3] = lane_we[q];
      source_row[q+3] = lane_row[q*7 +: 7];
      source_col[q+3] = lane_col[q*6 +: 6];
      source_wdata[q+3] = lane_wdata[q*64 +: 64];
      source_wmask[q+3] = lane_wmask[q*2 +: 2];
    end
  end

  // bank (r mod 4) + 4 (c mod 2), address 30 (r div 4) + (c div 2)
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_bank[s] = {source_col[s][0], source_row[s][1:0]};
      source_addr[s] = (9'(source_row[s][6:2]) * 9'd30) + 9'(source_col[s][5:1]);
    end
  end

  // a pixel path read takes the bank from a row write for this cycle
  assign row_bank = {row_wr_col[0], row_wr_row[1:0]};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pixel_blocks_row[i] = pp_rd_req[i] & ({pp_rd_col[i*6], pp_rd_row[i*7 +: 2]} == row_bank);
    end
  end

  assign row_wr_grant = row_wr_req & ~(|pixel_blocks_row);

  // routing to the banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      clear_hit[b] = clear_active & (clear_high == b[2]);
      for (int s = 0; s < SOURCES; s++) begin
        hit[b][s] = source_req[s] & (source_bank[s] == 3'(b));
      end
      request_next[b] = (|hit[b]) | clear_hit[b];
      write_next[b] = (|(hit[b] & source_we)) | clear_hit[b];
      addr_next[b] = {9{clear_hit[b]}} & clear_addr;
      wdata_next[b] = '0;
      wmask_next[b] = {2{clear_hit[b]}};
      for (int s = 0; s < SOURCES; s++) begin
        addr_next[b] = addr_next[b] | ({9{hit[b][s]}} & source_addr[s]);
        wdata_next[b] = wdata_next[b] | ({64{hit[b][s] & source_we[s]}} & source_wdata[s]);
        wmask_next[b] = wmask_next[b] | ({2{hit[b][s] & source_we[s]}} & source_wmask[s]);
      end
    end
  end

  // bank side registers
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        address_clk;
    logic        data_clk;
    logic        req_q;
    logic        we_q;
    logic [8:0]  addr_q;
    logic [63:0] wdata_q;
    logic [1:0]  wmask_q;

    ltm_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (request_next[b]),
      .test_enable (gate_test),
      .gated_clk   (address_clk)
    );

    ltm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_next[b]),
      .test_enable (gate_test),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        req_q <= request_next[b];
        we_q <= write_next[b];
      end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= '0;
      end else begin
        addr_q <= addr_next[b];
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata_q <= '0;
        wmask_q <= '0;
      end else begin
        wdata_q <= wdata_next[b];
        wmask_q <= wmask_next[b];
      end
    end

    assign bank_req[b] = req_q;
    assign bank_we[b] = we_q;
    assign bank_addr[b*9 +: 9] = addr_q;
    assign bank_wdata[b*64 +: 64] = wdata_q;
    assign bank_wmask[b*2 +: 2] = wmask_q;
  end

  // read return, bank port in t + 1, wrapper register in t + 3, return register in t + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
      read_stage3 <= '0;
      bank_stage1 <= '0;
      bank_stage2 <= '0;
      bank_stage3 <= '0;
    end else begin
      for (int q = 0; q < READ_PORTS; q++) begin
        read_stage1[q] <= source_req[q] & ~source_we[q];
        bank_stage1[q] <= source_bank[q];
      end
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      bank_stage2 <= bank_stage1;
      bank_stage3 <= bank_stage2;
    end
  end

  for (genvar q = 0; q < READ_PORTS; q++) begin : g_return
    logic        return_clk;
    logic [63:0] return_q;

    ltm_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (read_stage3[q]),
      .test_enable (gate_test),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        return_q <= '0;
      end else begin
        return_q <= bank_rdata[bank_stage3[q]*64 +: 64];
      end
    end

    assign return_data[q] = return_q;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_data
    assign lane_rdata[k*64 +: 64] = return_data[k];
  end

  for (genvar q = LANES; q < PORTS; q++) begin : g_write_port
    assign lane_rdata[q*64 +: 64] = '0;
  end

  assign pp_rd_data = {return_data[LANES+1], return_data[LANES]};

  // grid clear, banks 0 to 3 and then 4 to 7
  assign clear_end = clear_active & clear_high & (clear_addr == CLEAR_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_high <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_end & ~clear_start;
      // a clear_start while the clear runs starts it again from word 0
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_high <= 1'b0;
        clear_addr <= '0;
      end else if (clear_active) begin
        if (clear_addr == CLEAR_LAST) begin
          clear_addr <= '0;
          clear_high <= ~clear_high;
          clear_active <= ~clear_high;
        end else begin
          clear_addr <= clear_addr + 9'd1;
        end
      end
    end
  end

  // one request a bank a cycle
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({hit[b], clear_hit[b]}))
      else $error("ltm_bank_xbar: grid bank %0d asked for twice in one cycle", b);
  end

  for (genvar q = LANES; q < PORTS; q++) begin : g_write_check
    assert property (@(posedge clk) disable iff (!rst_n) !lane_req[q] || lane_we[q])
      else $error("ltm_bank_xbar: read on the write port %0d of the unpaired lane", q);
  end

endmodule
