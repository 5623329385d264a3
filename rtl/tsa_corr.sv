// Correlator bank

module tsa_corr #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Lane weights
    input  logic [8*LANES-1:0]     lane_ref,
    input  logic [8*LANES-1:0]     lane_deriv,

    // Interpolated points
    input  logic                   point_valid,
    input  logic [10*LANES-1:0]    point_i,
    input  logic [10*LANES-1:0]    point_q,
    input  logic                   point_negative,
    input  logic [13:0]            point_slot,
    input  logic [7:0]             point_phase,
    input  logic                   point_late,

    // Correlations and energies
    output logic                   corr_valid,
    output logic [11:0]            corr_a_i,
    output logic [11:0]            corr_a_q,
    output logic [11:0]            corr_b_i,
    output logic [11:0]            corr_b_q,
    output logic [18:0]            corr_window_energy,
    output logic [16*LANES-1:0]    corr_lane_energy,
    output logic                   corr_negative,
    output logic [13:0]            corr_slot,
    output logic [7:0]             corr_phase,
    output logic                   corr_late
);

    // Correlations and lane energies
    logic               dot_clk;
    logic               dot_valid;
    logic [20:0]        tree_sum [4];
    logic [20:0]        tree_carry [4];
    logic [15:0]        lane_energy [LANES];
    logic               dot_negative;
    logic [13:0]        dot_slot;
    logic [7:0]         dot_phase;
    logic               dot_late;

    // Scaled values
    logic               scale_clk;
    logic [11:0]        scaled [4];
    logic [18:0]        sum_energy;

    // Correlate over the lanes in one adder tree each
    tsa_clock_gate u_dot_gate (
        .clk(clk),
        .enable(point_valid),
        .test_enable(scan_en),
        .gated_clk(dot_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dot_valid <= 1'b0;
        end else begin
            dot_valid <= point_valid;
        end
    end

    tsa_dot #(
        .TERMS(LANES),
        .A_WIDTH(10),
        .B_WIDTH(8),
        .WIDTH(21),
        .OFFSET(-1),
        .CARRY_SAVE(1'b1)
    ) u_ref_i (
        .a(point_i),
        .b(lane_ref),
        .sum(tree_sum[0]),
        .carry(tree_carry[0])
    );

    tsa_dot #(
        .TERMS(LANES),
        .A_WIDTH(10),
        .B_WIDTH(8),
        .WIDTH(21),
        .OFFSET(-1),
        .CARRY_SAVE(1'b1)
    ) u_ref_q (
        .a(point_q),
        .b(lane_ref),
        .sum(tree_sum[1]),
        .carry(tree_carry[1])
    );

    tsa_dot #(
        .TERMS(LANES),
        .A_WIDTH(10),
        .B_WIDTH(8),
        .WIDTH(21),
        .OFFSET(-1),
        .CARRY_SAVE(1'b1)
    ) u_deriv_i (
        .a(point_i),
        .b(lane_deriv),
        .sum(tree_sum[2]),
        .carry(tree_carry[2])
    );

    tsa_dot #(
        .TERMS(LANES),
        .A_WIDTH(10),
        .B_WIDTH(8),
        .WIDTH(21),
        .OFFSET(-1),
        .CARRY_SAVE(1'b1)
    ) u_deriv_q (
        .a(point_q),
        .b(lane_deriv),
        .sum(tree_sum[3]),
        .carry(tree_carry[3])
    );

    // Add the six low bits of each tree and register the rows above them. The trees are offset
    // by -1, which the carry in restores for a positive pulse. A negative pulse keeps C - 1, so
    // that inverting the bits of the scaled value gives sat_12((-C) >>> 6) exactly.
    for (genvar n = 0; n < 4; n++) begin : g_rows
        logic [6:0]  low;
        logic [14:0] high_sum;
        logic [14:0] high_carry;
        logic        high_round;

        // Keep the carry in a concatenation. A cast such as 7'(~point_negative) widens the bit
        // before inverting it and adds 127.
        assign low = 7'(tree_sum[n][5:0]) + 7'(tree_carry[n][5:0]) + {6'd0, ~point_negative};

        always_ff @(posedge dot_clk or negedge rst_n) begin
            if (!rst_n) begin
                high_sum <= '0;
                high_carry <= '0;
                high_round <= 1'b0;
            end else begin
                high_sum <= tree_sum[n][20:6];
                high_carry <= tree_carry[n][20:6];
                high_round <= low[6];
            end
        end

        // Finish the sum, then scale and saturate it
        assign scaled[n] = scale(high_sum + high_carry + 15'(high_round)) ^ {12{dot_negative}};
    end

    always_ff @(posedge dot_clk or negedge rst_n) begin
        if (!rst_n) begin
            dot_negative <= 1'b0;
            dot_slot <= '0;
            dot_phase <= '0;
            dot_late <= 1'b0;
        end else begin
            dot_negative <= point_negative;
            dot_slot <= point_slot;
            dot_phase <= point_phase;
            dot_late <= point_late;
        end
    end

    // Square each point with its two low bits dropped
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [15:0] square;

        tsa_square #(
            .WIDTH(8),
            .TERMS(2),
            .SUM_WIDTH(16)
        ) u_square (
            .value({point_q[10*k+2 +: 8], point_i[10*k+2 +: 8]}),
            .sum(square)
        );

        always_ff @(posedge dot_clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_energy[k] <= '0;
            end else begin
                lane_energy[k] <= square;
            end
        end
    end

    // Add the lane energies
    always_comb begin
        sum_energy = '0;
        for (int k = 0; k < LANES; k++) begin
            sum_energy = sum_energy + 19'(lane_energy[k]);
        end
    end

    tsa_clock_gate u_scale_gate (
        .clk(clk),
        .enable(dot_valid),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
        end else begin
            corr_valid <= dot_valid;
        end
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_a_i <= '0;
            corr_a_q <= '0;
            corr_b_i <= '0;
            corr_b_q <= '0;
            corr_window_energy <= '0;
            corr_negative <= 1'b0;
            corr_slot <= '0;
            corr_phase <= '0;
            corr_late <= 1'b0;
        end else begin
            corr_a_i <= scaled[0];
            corr_a_q <= scaled[1];
            corr_b_i <= scaled[2];
            corr_b_q <= scaled[3];
            corr_window_energy <= sum_energy;
            corr_negative <= dot_negative;
            corr_slot <= dot_slot;
            corr_phase <= dot_phase;
            corr_late <= dot_late;
        end
    end

    // Pass the lane energies on to the mask
    for (genvar k = 0; k < LANES; k++) begin : g_energy
        always_ff @(posedge scale_clk or negedge rst_n) begin
            if (!rst_n) begin
                corr_lane_energy[16*k +: 16] <= '0;
            end else begin
                corr_lane_energy[16*k +: 16] <= lane_energy[k];
            end
        end
    end

    // sat_12 of a value already shifted right by 6
    function automatic logic [11:0] scale(input logic signed [14:0] shifted);
        if (shifted > 15'sd2047) begin
            return 12'h7ff;
        end else if (shifted < -15'sd2048) begin
            return 12'h800;
        end else begin
            return shifted[11:0];
        end
    endfunction

endmodule
