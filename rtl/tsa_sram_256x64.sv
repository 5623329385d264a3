// 256x64 SRAM with BIST collar

module tsa_sram_256x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  address,
    input  logic [63:0] din,
    output logic [63:0] dout,
    input  logic        bist_enable,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_address,
    input  logic        bist_background,
    input  logic        bist_compare,
    input  logic        bist_expect,
    input  logic        bist_inject,
    input  logic        bist_clear,
    output logic        fail
);

    logic [63:0] macro_dout;
    logic        read_issued;
    logic        dout_clk;
    logic        expected;
    logic        mismatch;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(address),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN({64{bist_background}}),
        .A_BIST_BM({64{1'b1}})
    );

    // Track reads on the selected port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else if (bist_enable) begin
            read_issued <= bist_men & bist_ren;
        end else begin
            read_issued <= men & ren;
        end
    end

    // The macro output only changes after a read, so the pin register is
    // clocked only in the cycle after one. It then holds the same value as a
    // register that loads on every cycle.
    tsa_clock_gate u_dout_gate (
        .clk(clk),
        .enable(read_issued),
        .test_enable(scan_en),
        .gated_clk(dout_clk)
    );

    // Register read data at the pins
    always_ff @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else begin
            dout <= macro_dout;
        end
    end

    // Compare against the background
    assign expected = bist_expect ^ bist_inject;
    assign mismatch = |(dout ^ {64{expected}});

    // Hold the fail flag through rst_n, like the rest of the BIST result
    always_ff @(posedge clk) begin
        if (bist_clear) begin
            fail <= 1'b0;
        end else if (bist_compare && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
