// Clock gate cell model for RTL runs

`timescale 1ns / 1ps

// The kit's latch-based gate, for simulators that take no UDP: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
