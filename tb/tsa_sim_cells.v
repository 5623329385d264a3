// Flop models for gate-level simulation

// These replace the kit's flop models, with the same primitives, and add 100 ps from the clock to
// Q. With zero delay, Icarus can update a flop on a short clock branch before a flop on a longer
// branch has sampled it, which drops bits along a scan chain.

`timescale 1ns / 10ps

`celldefine
module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);

    output Q, Q_N;
    input CLK, D, RESET_B;

    wire data;
    wire reset;
    wire state;

    buf (data, D);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);
    not #0.1 (Q_N, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);

    output Q, Q_N;
    input CLK, D, RESET_B;

    wire data;
    wire reset;
    wire state;

    buf (data, D);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);
    not #0.1 (Q_N, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);

    output Q;
    input CLK, D, RESET_B;

    wire data;
    wire reset;
    wire state;

    buf (data, D);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);

    output Q;
    input CLK, D, RESET_B;

    wire data;
    wire reset;
    wire state;

    buf (data, D);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;

    wire data;
    wire reset;
    wire state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);
    not #0.1 (Q_N, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;

    wire data;
    wire reset;
    wire state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);
    not #0.1 (Q_N, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

    output Q;
    input CLK, D, RESET_B, SCD, SCE;

    wire data;
    wire reset;
    wire state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);

endmodule
`endcelldefine

`celldefine
module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

    output Q;
    input CLK, D, RESET_B, SCD, SCE;

    wire data;
    wire reset;
    wire state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.1 (Q, state);

endmodule
`endcelldefine
