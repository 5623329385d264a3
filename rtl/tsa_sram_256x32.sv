// 256x32 SRAM with BIST collar

module tsa_sram_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  address,
    input  logic [31:0] din,
    output logic [31:0] dout,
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

    logic [31:0] macro_dout;
    logic        expected;
    logic        mismatch;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(address),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN({32{bist_background}}),
        .A_BIST_BM({32{1'b1}})
    );

    // Register read data at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else begin
            dout <= macro_dout;
        end
    end

    // Compare against the background
    assign expected = bist_expect ^ bist_inject;
    assign mismatch = |(dout ^ {32{expected}});

    // Hold the fail flag through rst_n, like the rest of the BIST result
    always_ff @(posedge clk) begin
        if (bist_clear) begin
            fail <= 1'b0;
        end else if (bist_compare && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
