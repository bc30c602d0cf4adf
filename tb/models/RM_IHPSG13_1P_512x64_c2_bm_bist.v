module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
    localparam WORDS = 512;

    reg [63:0] memory [0:WORDS-1];
    reg [63:0] read_data;

    // the test port takes over every pin, the clock included
    wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire [63:0] merged  = (memory[address] & ~mask) | (data & mask);

    // optional stuck bit, chosen by plusargs
    reg        fault_on;
    reg [8:0]  fault_word;
    reg [5:0]  fault_bit;
    reg        fault_value;
    reg [8*160-1:0] path;
    reg [8*64-1:0]  wanted;
    integer value;

    function contains;
        input [8*160-1:0] text;
        input [8*64-1:0]  part;
        integer text_length, part_length, i, j;
        reg same;
        begin
            text_length = 0;
            part_length = 0;
            for (i = 0; i < 160; i = i + 1)
                if (text[8*i +: 8] != 0) text_length = i + 1;
            for (i = 0; i < 64; i = i + 1)
                if (part[8*i +: 8] != 0) part_length = i + 1;
            contains = 0;
            if (part_length > 0)
                for (i = 0; i + part_length <= text_length; i = i + 1) begin
                    same = 1;
                    for (j = 0; j < part_length; j = j + 1)
                        if (text[8*(i+j) +: 8] != part[8*j +: 8]) same = 0;
                    if (same) contains = 1;
                end
        end
    endfunction

    function [63:0] stuck;
        input [63:0] word;
        input [8:0]  at;
        begin
            stuck = word;
            if (fault_on && at == fault_word) stuck[fault_bit] = fault_value;
        end
    endfunction

    initial begin
        fault_on = 0;
        fault_word = 5;
        fault_bit = 17;
        fault_value = 1;
        wanted = 0;
        $sformat(path, "%m");
        if ($value$plusargs("macro_fault=%s", wanted)) begin
            fault_on = contains(path, wanted);
            if ($value$plusargs("macro_fault_word=%d", value)) fault_word = value;
            if ($value$plusargs("macro_fault_bit=%d", value)) fault_bit = value;
            if ($value$plusargs("macro_fault_value=%d", value)) fault_value = value;
            if (fault_on)
                $display("macro model: %0s has bit %0d of word %0d stuck at %0d", path, fault_bit, fault_word,
                         fault_value);
        end
    end

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= stuck(merged, address);
            if (read) read_data <= stuck(merged, address);
        end else if (enable && read) begin
            read_data <= stuck(memory[address], address);
        end
    end

    assign A_DOUT = read_data;
endmodule
