// Interpolator

module tsa_interp #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Sample words
    input  logic                   sample_valid,
    input  logic [127:0]           sample_data,
    input  logic                   sample_start,
    input  logic [2:0]             sample_start_index,
    input  logic                   sample_last,

    // Commands and configuration
    input  logic                   arm,
    input  logic                   disarm,
    input  logic [111:0]           segment_first,
    input  logic [111:0]           segment_length,
    input  logic [79:0]            segment_repeat,
    input  logic                   coef_write,
    input  logic [7:0]             coef_write_address,
    input  logic [31:0]            coef_write_data,
    input  logic                   seq_write,
    input  logic [8:0]             seq_write_address,
    input  logic [63:0]            seq_write_data,
    input  logic                   bist_close,
    input  logic                   bist_hold,

    // Coefficient memory
    output logic                   coef_men,
    output logic                   coef_wen,
    output logic                   coef_ren,
    output logic [7:0]             coef_address,
    output logic [31:0]            coef_din,
    input  logic [31:0]            coef_dout,

    // Chip-sequence memories
    output logic [1:0]             seq_men,
    output logic [1:0]             seq_wen,
    output logic [1:0]             seq_ren,
    output logic [7:0]             seq_address0,
    output logic [7:0]             seq_address1,
    output logic [63:0]            seq_din0,
    output logic [63:0]            seq_din1,
    input  logic [63:0]            seq_dout0,
    input  logic [63:0]            seq_dout1,

    // Timing loop
    input  logic [15:0]            tau,
    input  logic [7:0]             tau_next_fraction,

    // Interpolated points
    output logic                   point_valid,
    output logic [10*LANES-1:0]    point_i,
    output logic [10*LANES-1:0]    point_q,
    output logic                   point_negative,
    output logic [13:0]            point_slot,
    output logic [7:0]             point_phase,
    output logic                   point_late,

    // Packet close
    output logic                   close_valid,
    output logic [15:0]            close_number,
    output logic [15:0]            close_skipped,
    output logic [15:0]            close_past_end,
    output logic                   close_interrupted,

    // Status
    output logic                   armed,
    output logic                   packet_active,
    output logic                   arm_ready,
    output logic                   start_ignored,
    output logic [15:0]            packet_number
);

    localparam int SPAN = LANES + 3;
    localparam int GROUPS = (LANES + 1) / 2;
    localparam int FIRST = 14 - LANES;
    localparam logic [7:0] PHASE_FLIP = (LANES % 2 == 0) ? 8'h80 : 8'h00;

    // Scheduler decisions
    logic        packet_word;
    logic        take;
    logic        take_late;
    logic [2:0]  take_offset;
    logic [13:0] take_slot;
    logic        take_negative;
    logic [7:0]  take_phase;

    // Sample history and window
    logic          history_clk;
    logic [127:0]  history [4];
    logic [127:0]  recent [5];
    logic [1:0]    depth;
    logic [383:0]  group;
    logic [15:0]   selected [SPAN];
    logic          window_clk;
    logic          window_valid;
    logic [15:0]   window [SPAN];
    logic [13:0]   window_slot;
    logic          window_negative;
    logic [7:0]    window_phase;
    logic          window_late;

    // Coefficients, one copy per pair of lanes
    logic [31:0]   coef_group [GROUPS];

    // Tap sums and points
    logic          acc_clk;
    logic          acc_valid;
    logic [13:0]   acc_slot;
    logic          acc_negative;
    logic [7:0]    acc_phase;
    logic          acc_late;
    logic          point_clk;

    tsa_scheduler #(
        .LANES(LANES)
    ) u_scheduler (
        .clk(clk),
        .rst_n(rst_n),
        .sample_valid(sample_valid),
        .sample_start(sample_start),
        .sample_start_index(sample_start_index),
        .sample_last(sample_last),
        .arm(arm),
        .disarm(disarm),
        .segment_first(segment_first),
        .segment_length(segment_length),
        .segment_repeat(segment_repeat),
        .seq_write(seq_write),
        .seq_write_address(seq_write_address),
        .seq_write_data(seq_write_data),
        .bist_close(bist_close),
        .bist_hold(bist_hold),
        .tau(tau),
        .seq_men(seq_men),
        .seq_wen(seq_wen),
        .seq_ren(seq_ren),
        .seq_address0(seq_address0),
        .seq_address1(seq_address1),
        .seq_din0(seq_din0),
        .seq_din1(seq_din1),
        .seq_dout0(seq_dout0),
        .seq_dout1(seq_dout1),
        .packet_word(packet_word),
        .take(take),
        .take_late(take_late),
        .take_offset(take_offset),
        .take_slot(take_slot),
        .take_negative(take_negative),
        .take_phase(take_phase),
        .close_valid(close_valid),
        .close_number(close_number),
        .close_skipped(close_skipped),
        .close_past_end(close_past_end),
        .close_interrupted(close_interrupted),
        .armed(armed),
        .packet_active(packet_active),
        .arm_ready(arm_ready),
        .start_ignored(start_ignored),
        .packet_number(packet_number)
    );

    // Read coef_mem at the phase of the coming tau, unless a configuration write takes the port
    assign coef_men = ~bist_hold;
    assign coef_wen = coef_write & ~bist_hold;
    assign coef_ren = ~coef_write & ~bist_hold;
    assign coef_address = coef_write ? coef_write_address : (tau_next_fraction ^ PHASE_FLIP);
    assign coef_din = coef_write_data;

    // Copy the coefficients to every lane pair. Each copy is its own instance, which synthesis
    // must keep as hierarchy, or it merges the identical registers back into one.
    for (genvar g = 0; g < GROUPS; g++) begin : g_copy
        tsa_coef_copy u_copy (
            .clk(clk),
            .rst_n(rst_n),
            .coef(coef_dout),
            .copy(coef_group[g])
        );
    end

    // Shift every sample word into the history
    tsa_clock_gate u_history_gate (
        .clk(clk),
        .enable(sample_valid),
        .test_enable(scan_en),
        .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int w = 0; w < 4; w++) begin
                history[w] <= '0;
            end
        end else begin
            history[0] <= sample_data;
            for (int w = 1; w < 4; w++) begin
                history[w] <= history[w-1];
            end
        end
    end

    // Pick the three words that end with the window's last word
    assign recent[0] = sample_data;
    for (genvar w = 0; w < 4; w++) begin : g_recent
        assign recent[w+1] = history[w];
    end

    assign depth = {1'b0, ~packet_word} + {1'b0, take_late};

    always_comb begin
        case (depth)
            2'd0: group = {recent[0], recent[1], recent[2]};
            2'd1: group = {recent[1], recent[2], recent[3]};
            default: group = {recent[2], recent[3], recent[4]};
        endcase
    end

    // Select the window samples
    for (genvar j = 0; j < SPAN; j++) begin : g_select
        assign selected[j] = group[16*(FIRST + j + 32'(take_offset)) +: 16];
    end

    tsa_clock_gate u_window_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= take;
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < SPAN; j++) begin
                window[j] <= '0;
            end
            window_slot <= '0;
            window_negative <= 1'b0;
            window_phase <= '0;
            window_late <= 1'b0;
        end else begin
            for (int j = 0; j < SPAN; j++) begin
                window[j] <= selected[j];
            end
            window_slot <= take_slot;
            window_negative <= take_negative;
            window_phase <= take_phase;
            window_late <= take_late;
        end
    end

    // Form each lane's four-tap sum with the rounding constant in one adder tree
    tsa_clock_gate u_acc_gate (
        .clk(clk),
        .enable(window_valid),
        .test_enable(scan_en),
        .gated_clk(acc_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= window_valid;
        end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [31:0]        sample_i;
        logic [31:0]        sample_q;
        logic [17:0]        tree_sum_i;
        logic [17:0]        tree_carry_i;
        logic [17:0]        tree_sum_q;
        logic [17:0]        tree_carry_q;
        logic [6:0]         low_i;
        logic [6:0]         low_q;
        logic [11:0]        acc_sum_i;
        logic [11:0]        acc_carry_i;
        logic               acc_round_i;
        logic [11:0]        acc_sum_q;
        logic [11:0]        acc_carry_q;
        logic               acc_round_q;

        for (genvar t = 0; t < 4; t++) begin : g_tap
            assign sample_i[8*t +: 8] = window[k+t][7:0];
            assign sample_q[8*t +: 8] = window[k+t][15:8];
        end

        tsa_dot #(
            .TERMS(4),
            .A_WIDTH(8),
            .B_WIDTH(8),
            .WIDTH(18),
            .OFFSET(32),
            .CARRY_SAVE(1'b1)
        ) u_dot_i (
            .a(sample_i),
            .b(coef_group[k/2]),
            .sum(tree_sum_i),
            .carry(tree_carry_i)
        );

        tsa_dot #(
            .TERMS(4),
            .A_WIDTH(8),
            .B_WIDTH(8),
            .WIDTH(18),
            .OFFSET(32),
            .CARRY_SAVE(1'b1)
        ) u_dot_q (
            .a(sample_q),
            .b(coef_group[k/2]),
            .sum(tree_sum_q),
            .carry(tree_carry_q)
        );

        // Add the six low bits for their carry alone, and keep the two rows above them
        assign low_i = 7'(tree_sum_i[5:0]) + 7'(tree_carry_i[5:0]);
        assign low_q = 7'(tree_sum_q[5:0]) + 7'(tree_carry_q[5:0]);

        always_ff @(posedge acc_clk or negedge rst_n) begin
            if (!rst_n) begin
                acc_sum_i <= '0;
                acc_carry_i <= '0;
                acc_round_i <= 1'b0;
                acc_sum_q <= '0;
                acc_carry_q <= '0;
                acc_round_q <= 1'b0;
            end else begin
                acc_sum_i <= tree_sum_i[17:6];
                acc_carry_i <= tree_carry_i[17:6];
                acc_round_i <= low_i[6];
                acc_sum_q <= tree_sum_q[17:6];
                acc_carry_q <= tree_carry_q[17:6];
                acc_round_q <= low_q[6];
            end
        end

        // Finish the sums, then scale and saturate to the point
        always_ff @(posedge point_clk or negedge rst_n) begin
            if (!rst_n) begin
                point_i[10*k +: 10] <= '0;
                point_q[10*k +: 10] <= '0;
            end else begin
                point_i[10*k +: 10] <= round_point(acc_sum_i + acc_carry_i + 12'(acc_round_i));
                point_q[10*k +: 10] <= round_point(acc_sum_q + acc_carry_q + 12'(acc_round_q));
            end
        end
    end

    always_ff @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_slot <= '0;
            acc_negative <= 1'b0;
            acc_phase <= '0;
            acc_late <= 1'b0;
        end else begin
            acc_slot <= window_slot;
            acc_negative <= window_negative;
            acc_phase <= window_phase;
            acc_late <= window_late;
        end
    end

    tsa_clock_gate u_point_gate (
        .clk(clk),
        .enable(acc_valid),
        .test_enable(scan_en),
        .gated_clk(point_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= acc_valid;
        end
    end

    always_ff @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_slot <= '0;
            point_negative <= 1'b0;
            point_phase <= '0;
            point_late <= 1'b0;
        end else begin
            point_slot <= acc_slot;
            point_negative <= acc_negative;
            point_phase <= acc_phase;
            point_late <= acc_late;
        end
    end

    // y = sat_10(sum >>> 6), given sum >>> 6 with the rounding constant in it already
    function automatic logic [9:0] round_point(input logic signed [11:0] scaled);
        if (scaled > 12'sd511) begin
            return 10'h1ff;
        end else if (scaled < -12'sd512) begin
            return 10'h200;
        end else begin
            return scaled[9:0];
        end
    endfunction

endmodule
