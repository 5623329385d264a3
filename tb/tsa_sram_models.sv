// SRAM models with planted faults

// Behaviour of the kit's single-port SRAM with its BIST port: the BIST enable selects every input, a write
// applies the bit mask, a write with read enable also returns the written word, and a read returns the
// stored word. A_DLY only trims the kit's internal timing and has no function here.
//
// The bench can plant one coupling fault <up; 1> in each model through the table in package tsa_tb_faults:
// a write that takes the aggressor bit from 0 to 1 also sets the victim bit. A model takes the entry whose
// macro name is part of its own instance path. Bit n of wrong_reads marks the n-th read of the victim while
// the table is armed that returned a value other than the one last written.
module tsa_sram_behaviour #(
    parameter int WIDTH = 64
) (
    input  logic             clock,
    input  logic             enable,
    input  logic             write,
    input  logic             read,
    input  logic [7:0]       address,
    input  logic [WIDTH-1:0] data,
    input  logic [WIDTH-1:0] mask,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] memory [256];
    logic [WIDTH-1:0] written;
    int fault = -1;
    bit searched = 1'b0;
    logic victim_value;

    function automatic bit path_names(string path, string name);
        for (int i = 0; i + name.len() <= path.len(); i++)
            if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
        return 1'b0;
    endfunction

    initial tsa_tb_faults::models++;

    assign written = (memory[address] & ~mask) | (data & mask);

    // Access the array
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= written;
            if (read) data_out <= written;
        end else if (enable && read) begin
            data_out <= memory[address];
        end
    end

    // Find this model's fault once per arming, then disturb the victim on the aggressor's rising write and
    // note each read of the victim that differs from what was last written to it
    always @(posedge clock) begin
        if (!tsa_tb_faults::armed) begin
            searched = 1'b0;
            fault = -1;
        end else if (!searched) begin
            searched = 1'b1;
            victim_value = 1'bx;
            for (int f = 0; f < tsa_tb_faults::COUNT; f++) begin
                if (tsa_tb_faults::macro[f] != "" && path_names($sformatf("%m"), tsa_tb_faults::macro[f])) begin
                    fault = f;
                    tsa_tb_faults::sites[f]++;
                end
            end
        end

        if (tsa_tb_faults::armed && fault >= 0 && enable) begin
            if (write && address == 8'(tsa_tb_faults::aggressor_address[fault])
                && mask[tsa_tb_faults::aggressor_bit[fault]] && data[tsa_tb_faults::aggressor_bit[fault]]
                && !memory[tsa_tb_faults::aggressor_address[fault]][tsa_tb_faults::aggressor_bit[fault]]) begin
                memory[tsa_tb_faults::victim_address[fault]][tsa_tb_faults::victim_bit[fault]] <= 1'b1;
                tsa_tb_faults::disturbed[fault]++;
            end
            if (write && address == 8'(tsa_tb_faults::victim_address[fault]) && mask[tsa_tb_faults::victim_bit[fault]])
                victim_value = data[tsa_tb_faults::victim_bit[fault]];
            if (read && !write && address == 8'(tsa_tb_faults::victim_address[fault])) begin
                tsa_tb_faults::victim_reads[fault]++;
                if (memory[tsa_tb_faults::victim_address[fault]][tsa_tb_faults::victim_bit[fault]] !== victim_value
                    && tsa_tb_faults::victim_reads[fault] < 8)
                    tsa_tb_faults::wrong_reads[fault][tsa_tb_faults::victim_reads[fault]] = 1'b1;
            end
        end
    end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    tsa_sram_behaviour #(.WIDTH(64)) u_array (
        .clock    (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
        .write    (A_BIST_EN ? A_BIST_WEN : A_WEN),
        .read     (A_BIST_EN ? A_BIST_REN : A_REN),
        .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .data     (A_BIST_EN ? A_BIST_DIN : A_DIN),
        .mask     (A_BIST_EN ? A_BIST_BM : A_BM),
        .data_out (A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    tsa_sram_behaviour #(.WIDTH(32)) u_array (
        .clock    (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
        .write    (A_BIST_EN ? A_BIST_WEN : A_WEN),
        .read     (A_BIST_EN ? A_BIST_REN : A_REN),
        .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .data     (A_BIST_EN ? A_BIST_DIN : A_DIN),
        .mask     (A_BIST_EN ? A_BIST_BM : A_BM),
        .data_out (A_DOUT)
    );

endmodule
