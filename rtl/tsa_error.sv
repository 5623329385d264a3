// Error accumulators

module tsa_error #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Configuration
    input  logic                   arm,
    input  logic                   loop_enable,
    input  logic [15:0]            tau_init,
    input  logic [23:0]            energy_seed,
    input  logic [3:0]             loop_kp,
    input  logic [3:0]             loop_ki,
    input  logic [11:0]            fit_scale,
    input  logic [4:0]             cev_shift,
    input  logic [4*LANES-1:0]     mask_high,
    input  logic [4*LANES-1:0]     mask_low,

    // Correlations and energies
    input  logic                   corr_valid,
    input  logic [11:0]            corr_a_i,
    input  logic [11:0]            corr_a_q,
    input  logic [11:0]            corr_b_i,
    input  logic [11:0]            corr_b_q,
    input  logic [18:0]            corr_window_energy,
    input  logic [16*LANES-1:0]    corr_lane_energy,
    input  logic                   corr_negative,
    input  logic [13:0]            corr_slot,
    input  logic [7:0]             corr_phase,
    input  logic                   corr_late,

    // Packet close
    input  logic                   close_valid,
    input  logic [15:0]            close_number,
    input  logic [15:0]            close_skipped,
    input  logic [15:0]            close_past_end,
    input  logic                   close_interrupted,

    // Timing loop
    output logic [15:0]            tau,
    output logic [7:0]             tau_next_fraction,

    // Records and summaries
    output logic                   record_valid,
    output logic [63:0]            record_data,
    output logic                   summary_valid,
    output logic [255:0]           summary_data
);

    localparam logic [511:0] RECIPROCAL = reciprocal_table();

    // Width of the lower half of the tau sums
    localparam int SPLIT = 9;

    // Offsets of the four tau terms, with the ones of -P and -(I >>> 8)
    localparam logic [17:0] ROW_OFFSET = 18'(-3 * 32768 - 128);

    // Vectoring angles, 65,536 to a turn, iteration 0 in the low bits
    localparam logic [127:0] ANGLE = {
        16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // Record fields held from E9 to E13: slot, phase, amplitude, timing error, cev, mask_fail,
    // late, negative, and the nine CORDIC turns that give the carrier
    localparam int HELD_BITS = 62;

    // Stage valids and gated clocks, named after the pipeline edges
    logic               e6_valid;
    logic               e7_valid;
    logic               e8_valid;
    logic               e9_valid;
    logic               e10_valid;
    logic               e11_valid;
    logic               e12_valid;
    logic               e6_clk;
    logic               e7_clk;
    logic               e8_clk;
    logic               e9_clk;
    logic               e10_clk;
    logic               e11_clk;
    logic               e12_clk;
    logic               e13_clk;

    // Pulse tag: slot, phase, late, negative
    logic [23:0]        e6_tag;
    logic [23:0]        e7_tag;

    // E6
    logic signed [11:0] a_i;
    logic signed [11:0] a_q;
    logic [24:0]        product_tree;
    logic [23:0]        power_tree;
    logic [LANES-1:0]   lane_fail;
    logic [27:0]        e6_cordic;
    logic signed [24:0] discriminator;
    logic [23:0]        power;
    logic [18:0]        e6_window_energy;
    logic               e6_mask_fail;
    logic [12:0]        e6_x;
    logic signed [11:0] e6_y;
    logic [2:0]         e6_turns;

    // Running energy and its normalizer
    logic [23:0]        running_energy;
    logic [23:0]        energy_source;
    logic [4:0]         source_msb;
    logic [5:0]         source_fraction;
    logic signed [24:0] energy_step;
    logic [23:0]        normalizer_select;
    logic [24:0]        normalizer_reach;
    logic [7:0]         normalizer_reciprocal;

    // E7
    logic [15:0]        aligned;
    logic               overflow;
    logic [22:0]        scaled;
    logic [15:0]        error_high;
    logic [15:0]        error_low;
    logic [15:0]        error_saturated;
    logic [15:0]        integral_select;
    logic [15:0]        proportional_select;
    logic [27:0]        fit_product;
    logic [24:0]        e7_cordic;
    logic signed [15:0] error;
    logic signed [15:0] e7_integral;
    logic signed [15:0] e7_proportional;
    logic               e7_integral_round;
    logic               e7_proportional_round;
    logic [19:0]        fit;
    logic [18:0]        e7_window_energy;
    logic               e7_mask_fail;
    logic [12:0]        e7_x;
    logic signed [9:0]  e7_y;
    logic [4:0]         e7_turns;

    // E8 and the loop filter
    logic signed [25:0] frequency_twice;
    logic signed [24:0] frequency_sum;
    logic signed [18:0] frequency_low_twice;
    logic signed [17:0] frequency_low_sum;
    logic [9:0]         frequency_byte_twice;
    logic               frequency_high;
    logic               frequency_low;
    logic signed [23:0] frequency_next;
    logic               frequency_borrow;
    logic [15:0]        tau_offset;
    logic [15:0]        proportional_offset;
    logic [15:0]        frequency_offset;
    logic [7:0]         integral_offset;
    logic [17:0]        first_sum;
    logic [17:0]        first_carry;
    logic [17:0]        second_sum;
    logic [17:0]        second_carry;
    logic [16:0]        difference_sum;
    logic [16:0]        difference_carry;
    logic [17:0]        row_sum;
    logic [17:0]        row_carry;
    logic [SPLIT:0]     row_low_plain;
    logic [SPLIT:0]     row_low_carried;
    logic [17-SPLIT:0]  row_high_plain;
    logic [17-SPLIT:0]  row_high_carried;
    logic [SPLIT:0]     difference_low_plain;
    logic [SPLIT:0]     difference_low_carried;
    logic [17-SPLIT:0]  difference_high_plain;
    logic [17-SPLIT:0]  difference_high_carried;
    logic [18-SPLIT:0]  row_high_sum;
    logic [18-SPLIT:0]  row_high_sum_carried;
    logic [17-SPLIT:0]  difference_high_sum;
    logic [17-SPLIT:0]  difference_high_sum_carried;
    logic signed [15:0] tau_free_limited;
    logic signed [15:0] tau_borrowed_limited;
    logic signed [15:0] tau_high_limited;
    logic signed [15:0] tau_low_limited;
    logic signed [15:0] tau_update;
    logic [15:0]        tau_next;
    logic signed [23:0] frequency;
    logic               loop_update;
    logic [18:0]        residual;
    logic [18:0]        residual_shifted;
    logic [7:0]         cev;
    logic [16:0]        e8_cordic;
    logic [23:0]        e8_tag;
    logic               e8_mask_fail;
    logic [9:0]         e8_error;
    logic [7:0]         e8_cev;
    logic [12:0]        e8_x;
    logic               e8_y_negative;
    logic [7:0]         e8_turns;

    // E9 to E12
    logic [9:0]         amplitude;
    logic [HELD_BITS-1:0] e9_held;
    logic [HELD_BITS-1:0] e10_held;
    logic [HELD_BITS-1:0] e11_held;
    logic [HELD_BITS-1:0] e12_held;

    // E13
    logic [8:0]         turns;
    logic [15:0]        angle;
    logic [19:0]        error_square;

    // Packet sums
    logic [19:0]        record_square;
    logic [15:0]        analyzed_count;
    logic [31:0]        amplitude_sum;
    logic [15:0]        mask_count;
    logic [39:0]        square_sum;
    logic [9:0]         largest_error;
    logic [31:0]        error_sum;
    logic [31:0]        cev_sum;
    logic signed [9:0]  record_error;
    logic [9:0]         record_magnitude;

    // Pass the valid bit down the stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e6_valid <= 1'b0;
            e7_valid <= 1'b0;
            e8_valid <= 1'b0;
            e9_valid <= 1'b0;
            e10_valid <= 1'b0;
            e11_valid <= 1'b0;
            e12_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            e6_valid <= corr_valid;
            e7_valid <= e6_valid;
            e8_valid <= e7_valid;
            e9_valid <= e8_valid;
            e10_valid <= e9_valid;
            e11_valid <= e10_valid;
            e12_valid <= e11_valid;
            record_valid <= e12_valid;
        end
    end

    // Clock each stage only when a pulse enters it
    tsa_clock_gate u_e6_gate (.clk(clk), .enable(corr_valid), .test_enable(scan_en), .gated_clk(e6_clk));
    tsa_clock_gate u_e7_gate (.clk(clk), .enable(e6_valid), .test_enable(scan_en), .gated_clk(e7_clk));
    tsa_clock_gate u_e8_gate (.clk(clk), .enable(e7_valid), .test_enable(scan_en), .gated_clk(e8_clk));
    tsa_clock_gate u_e13_gate (.clk(clk), .enable(e12_valid), .test_enable(scan_en), .gated_clk(e13_clk));

    // E6: discriminator, power, lane masks and the first CORDIC iterations
    assign a_i = corr_a_i;
    assign a_q = corr_a_q;

    // e = B_I A_I + B_Q A_Q and P = A_I^2 + A_Q^2, one adder tree each
    tsa_dot #(
        .TERMS(2),
        .A_WIDTH(12),
        .B_WIDTH(12),
        .WIDTH(25)
    ) u_discriminator (
        .a({corr_a_q, corr_a_i}),
        .b({corr_b_q, corr_b_i}),
        .sum(product_tree)
    );

    tsa_square #(
        .WIDTH(12),
        .TERMS(2)
    ) u_power (
        .value({corr_a_q, corr_a_i}),
        .sum(power_tree)
    );

    // Bound each lane's share of the window energy. A mask_low_k of 0 leaves the lower bound out.
    for (genvar k = 0; k < LANES; k++) begin : g_mask
        logic [3:0]  high_shift;
        logic [3:0]  low_shift;
        logic [30:0] high_level;
        logic [30:0] low_level;

        assign high_shift = mask_high[4*k +: 4];
        assign low_shift = mask_low[4*k +: 4];
        assign high_level = 31'(corr_lane_energy[16*k +: 16]) << high_shift;
        assign low_level = 31'(corr_lane_energy[16*k +: 16]) << low_shift;
        assign lane_fail[k] = (high_level > 31'(corr_window_energy))
                              | ((low_shift != 4'd0) & (low_level < 31'(corr_window_energy)));
    end

    // Turn the vector into the right half-plane, then two iterations
    assign e6_cordic = first_rotation(a_i, a_q);

    always_ff @(posedge e6_clk or negedge rst_n) begin
        if (!rst_n) begin
            discriminator <= '0;
            power <= '0;
            e6_window_energy <= '0;
            e6_mask_fail <= 1'b0;
            e6_tag <= '0;
            e6_x <= '0;
            e6_y <= '0;
            e6_turns <= '0;
        end else begin
            discriminator <= product_tree;
            power <= power_tree;
            e6_window_energy <= corr_window_energy;
            e6_mask_fail <= |lane_fail;
            e6_tag <= {corr_slot, corr_phase, corr_late, corr_negative};
            {e6_x, e6_y, e6_turns} <= e6_cordic;
        end
    end

    // Form the normalizer of the energy before each update, so that pulse n meets that of E(n-2)
    assign energy_source = arm ? energy_seed : running_energy;

    always_comb begin
        source_msb = '0;
        for (int i = 0; i < 24; i++) begin
            if (energy_source[i]) begin
                source_msb = 5'(i);
            end
        end
    end

    assign source_fraction = 6'({energy_source, 6'd0} >> source_msb);
    assign energy_step = $signed(25'(power) - 25'(running_energy)) >>> 3;

    // Keep m as a one-hot shift select and as the range mask of s, so that E7 starts from
    // decoded controls. The reset value is the normalizer of E = 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_energy <= '0;
            normalizer_select <= 24'd1;
            normalizer_reach <= {{22{1'b1}}, 3'b000};
            normalizer_reciprocal <= 8'd128;
        end else if (arm || e6_valid) begin
            if (arm) begin
                running_energy <= energy_seed;
            end else begin
                running_energy <= 24'(25'(running_energy) + energy_step);
            end
            for (int m = 0; m < 24; m++) begin
                normalizer_select[m] <= (source_msb == 5'(m));
            end
            for (int i = 0; i < 25; i++) begin
                normalizer_reach[i] <= (i >= 32'(source_msb) + 3);
            end
            normalizer_reciprocal <= RECIPROCAL[8*source_fraction +: 8];
        end
    end

    // E7: err = (s R) >>> 7 with s = sat_16((e << 12) >>> m). The product is formed from the
    // unsaturated shift, and a saturated s is replaced after the product by its known result:
    // (32767 R) >>> 7 = 256 R - 1 and (-32768 R) >>> 7 = -256 R. R is at most 128, so err
    // always fits 16 bits.
    always_comb begin
        aligned = '0;
        for (int m = 0; m < 24; m++) begin
            aligned = aligned
                      | ({16{normalizer_select[m]}} & 16'($signed({discriminator, 12'd0}) >>> m));
        end
    end

    assign overflow = |((discriminator ^ {25{discriminator[24]}}) & normalizer_reach);

    tsa_dot #(
        .TERMS(1),
        .A_WIDTH(16),
        .B_WIDTH(10),
        .WIDTH(23)
    ) u_reciprocal (
        .a(aligned),
        .b({2'b00, normalizer_reciprocal}),
        .sum(scaled)
    );

    assign error_high = {normalizer_reciprocal - 8'd1, 8'hff};
    assign error_low = {8'd0 - normalizer_reciprocal, 8'h00};
    assign error_saturated = discriminator[24] ? error_low : error_high;

    // Shift err by KI and KP beside it, so that E8 starts from the shifted terms. LOOP_GAIN is
    // then read one edge ahead of the update, so it must not change on the E7 edge of a pulse.
    assign integral_select = 16'd1 << loop_ki;
    assign proportional_select = 16'd1 << loop_kp;

    // fit = ((P >>> 8) FIT_SCALE) >>> 8
    assign fit_product = power[23:8] * fit_scale;

    assign e7_cordic = middle_rotation(e6_x, e6_y);

    always_ff @(posedge e7_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            e7_integral <= '0;
            e7_proportional <= '0;
            e7_integral_round <= 1'b0;
            e7_proportional_round <= 1'b0;
            fit <= '0;
            e7_window_energy <= '0;
            e7_mask_fail <= 1'b0;
            e7_tag <= '0;
            e7_x <= '0;
            e7_y <= '0;
            e7_turns <= '0;
        end else begin
            if (!overflow) begin
                error <= 16'(scaled >> 7);
                e7_integral <= loop_shift(16'(scaled >> 7), integral_select);
                e7_proportional <= loop_shift(16'(scaled >> 7), proportional_select);
                e7_integral_round <= round_bit(16'(scaled >> 7), integral_select);
                e7_proportional_round <= round_bit(16'(scaled >> 7), proportional_select);
            end else begin
                error <= error_saturated;
                e7_integral <= loop_shift(error_saturated, integral_select);
                e7_proportional <= loop_shift(error_saturated, proportional_select);
                e7_integral_round <= round_bit(error_saturated, integral_select);
                e7_proportional_round <= round_bit(error_saturated, proportional_select);
            end
            fit <= 20'(fit_product >> 8);
            e7_window_energy <= e6_window_energy;
            e7_mask_fail <= e6_mask_fail;
            e7_tag <= e6_tag;
            {e7_x, e7_y} <= e7_cordic[24:2];
            e7_turns <= {e7_cordic[1:0], e6_turns};
        end
    end

    // E8: loop filter and tau. F' >>> 8 is formed from F >>> 8 and the borrow of the low
    // byte, beside the two saturated cases, so that the frequency overflow only selects.
    // Each shift is rounded to nearest by its round bit, which comes in as a borrow. The doubled
    // sums carry it below their lowest bit.
    assign frequency_twice = {frequency[23], frequency, 1'b0}
                           - {{9{e7_integral[15]}}, e7_integral, e7_integral_round};
    assign frequency_sum = frequency_twice[25:1];

    // Find the overflow of F' from the low 16 bits of F and the top byte, since the subtrahend
    // moves the top byte by one at most
    assign frequency_low_twice = {2'b00, frequency[15:0], 1'b0}
                               - {{2{e7_integral[15]}}, e7_integral, e7_integral_round};
    assign frequency_low_sum = frequency_low_twice[18:1];
    assign frequency_high = (frequency[23:16] == 8'h7f) & (frequency_low_sum[17:16] == 2'b01);
    assign frequency_low = (frequency[23:16] == 8'h80) & frequency_low_sum[17];

    always_comb begin
        if (frequency_high) begin
            frequency_next = 24'sh7fffff;
        end else if (frequency_low) begin
            frequency_next = {1'b1, 23'd0};
        end else begin
            frequency_next = frequency_sum[23:0];
        end
    end

    // Candidate sums of tau
    assign frequency_byte_twice = {1'b0, frequency[7:0], 1'b0} - {1'b0, e7_integral[7:0], e7_integral_round};
    assign frequency_borrow = frequency_byte_twice[9];

    // Offset each signed term by half its range, so that no sign bit fans out across the upper
    // columns. The offsets come back as one constant.
    assign tau_offset = {~tau[15], tau[14:0]};
    assign proportional_offset = {e7_proportional[15], ~e7_proportional[14:0]};
    assign frequency_offset = {~frequency[23], frequency[22:8]};
    assign integral_offset = {e7_integral[15], ~e7_integral[14:8]};

    // Reduce T + ~P + (F >>> 8) + ~(I >>> 8) + ~R to two rows, R being the round bit of P, which
    // takes the free lowest bit of the first carry row
    assign first_sum = 18'(tau_offset ^ proportional_offset ^ frequency_offset);
    assign first_carry = {1'b0, majority(tau_offset, proportional_offset, frequency_offset),
                          ~e7_proportional_round};
    assign second_sum = first_sum ^ first_carry ^ 18'(integral_offset);
    assign second_carry = {majority(first_sum[15:0], first_carry[15:0], 16'(integral_offset)),
                           1'b0};
    assign row_sum = second_sum ^ second_carry ^ ROW_OFFSET;
    assign row_carry = {17'((second_sum & second_carry) | ((second_sum | second_carry) & ROW_OFFSET)),
                        1'b0};

    // Add each pair of rows in two halves, the upper one with and without the carry, and limit
    // both outcomes before the lower carry selects. Each half is a module of its own because the
    // area-oriented mapping turned one 18-bit sum into a ripple carry.
    tsa_add_pair #(.WIDTH(SPLIT)) u_row_low (
        .a(row_sum[SPLIT-1:0]),
        .b(row_carry[SPLIT-1:0]),
        .sum(row_low_plain),
        .sum_carried(row_low_carried)
    );

    tsa_add_pair #(.WIDTH(18-SPLIT)) u_row_high (
        .a(row_sum[17:SPLIT]),
        .b(row_carry[17:SPLIT]),
        .sum(row_high_sum),
        .sum_carried(row_high_sum_carried)
    );

    // Reduce T + ~P - R to two rows modulo 2^17, where the offset sum is never below 1 with R set
    // (P is then at most 16383)
    assign difference_sum = {e7_proportional_round,
                             tau_offset ^ proportional_offset ^ {16{e7_proportional_round}}};
    assign difference_carry = {majority(tau_offset, proportional_offset, {16{e7_proportional_round}}),
                               1'b0};

    tsa_add_pair #(.WIDTH(SPLIT)) u_difference_low (
        .a(difference_sum[SPLIT-1:0]),
        .b(difference_carry[SPLIT-1:0]),
        .sum(difference_low_plain),
        .sum_carried(difference_low_carried)
    );

    tsa_add_pair #(.WIDTH(17-SPLIT)) u_difference_high (
        .a(difference_sum[16:SPLIT]),
        .b(difference_carry[16:SPLIT]),
        .sum(difference_high_sum),
        .sum_carried(difference_high_sum_carried)
    );

    assign row_high_plain = row_high_sum[17-SPLIT:0];
    assign row_high_carried = row_high_sum_carried[17-SPLIT:0];
    assign difference_high_plain = {{2{~difference_high_sum[16-SPLIT]}},
                                    difference_high_sum[15-SPLIT:0]};
    assign difference_high_carried = {{2{~difference_high_sum_carried[16-SPLIT]}},
                                      difference_high_sum_carried[15-SPLIT:0]};

    // T - P - R + F' >>> 8, with the borrow of the low byte as the carry in
    assign tau_free_limited = row_low_carried[SPLIT]
                            ? limit({row_high_carried, row_low_carried[SPLIT-1:0]})
                            : limit({row_high_plain, row_low_carried[SPLIT-1:0]});
    assign tau_borrowed_limited = row_low_plain[SPLIT]
                                ? limit({row_high_carried, row_low_plain[SPLIT-1:0]})
                                : limit({row_high_plain, row_low_plain[SPLIT-1:0]});

    // T - P - R + 32767 and T - P - R - 32768, from T + ~P - R and T + ~P - R + 1
    assign tau_high_limited = difference_low_plain[SPLIT]
                            ? raise({difference_high_carried, difference_low_plain[SPLIT-1:0]})
                            : raise({difference_high_plain, difference_low_plain[SPLIT-1:0]});
    assign tau_low_limited = difference_low_carried[SPLIT]
                           ? lower({difference_high_carried, difference_low_carried[SPLIT-1:0]})
                           : lower({difference_high_plain, difference_low_carried[SPLIT-1:0]});

    always_comb begin
        if (frequency_high) begin
            tau_update = tau_high_limited;
        end else if (frequency_low) begin
            tau_update = tau_low_limited;
        end else if (frequency_borrow) begin
            tau_update = tau_borrowed_limited;
        end else begin
            tau_update = tau_free_limited;
        end
    end
    assign loop_update = e7_valid & loop_enable;
    assign tau_next = arm ? tau_init : (loop_update ? tau_update : tau);
    assign tau_next_fraction = tau_next[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tau <= '0;
            frequency <= '0;
        end else begin
            tau <= tau_next;
            if (arm) begin
                frequency <= '0;
            end else if (loop_update) begin
                frequency <= frequency_next;
            end
        end
    end

    // cev = usat_8(max(Ey - fit, 0) >> CEV_SHIFT)
    assign residual = (20'(e7_window_energy) > fit) ? 19'(20'(e7_window_energy) - fit) : 19'd0;
    assign residual_shifted = residual >> cev_shift;
    assign cev = (residual_shifted > 19'd255) ? 8'hff : residual_shifted[7:0];

    assign e8_cordic = late_rotation(e7_x, e7_y);

    always_ff @(posedge e8_clk or negedge rst_n) begin
        if (!rst_n) begin
            e8_tag <= '0;
            e8_mask_fail <= 1'b0;
            e8_error <= '0;
            e8_cev <= '0;
            e8_x <= '0;
            e8_y_negative <= 1'b0;
            e8_turns <= '0;
        end else begin
            e8_tag <= e7_tag;
            e8_mask_fail <= e7_mask_fail;
            e8_error <= error[15:6];
            e8_cev <= cev;
            {e8_x, e8_y_negative} <= e8_cordic[16:3];
            e8_turns <= {e8_cordic[2:0], e7_turns};
        end
    end

    // E9 to E12: last iteration, then hold the record fields until the fixed launch edge.
    // In iteration 7, y >>> 7 is 0 or -1, so x only gains one for a negative y. The amplitude
    // is usat_10(x >>> 3), and x stays within 0 to 4,770.
    tsa_clock_gate u_e9_gate (.clk(clk), .enable(e8_valid), .test_enable(scan_en), .gated_clk(e9_clk));
    tsa_clock_gate u_e10_gate (.clk(clk), .enable(e9_valid), .test_enable(scan_en), .gated_clk(e10_clk));
    tsa_clock_gate u_e11_gate (.clk(clk), .enable(e10_valid), .test_enable(scan_en), .gated_clk(e11_clk));
    tsa_clock_gate u_e12_gate (.clk(clk), .enable(e11_valid), .test_enable(scan_en), .gated_clk(e12_clk));

    assign amplitude = 10'((e8_x + 13'(e8_y_negative)) >> 3);

    always_ff @(posedge e9_clk or negedge rst_n) begin
        if (!rst_n) begin
            e9_held <= '0;
        end else begin
            e9_held <= {
                e8_tag[23:2],
                amplitude,
                e8_error,
                e8_cev,
                e8_mask_fail,
                e8_tag[1:0],
                ~e8_y_negative,
                e8_turns
            };
        end
    end

    always_ff @(posedge e10_clk or negedge rst_n) begin
        if (!rst_n) begin
            e10_held <= '0;
        end else begin
            e10_held <= e9_held;
        end
    end

    always_ff @(posedge e11_clk or negedge rst_n) begin
        if (!rst_n) begin
            e11_held <= '0;
        end else begin
            e11_held <= e10_held;
        end
    end

    always_ff @(posedge e12_clk or negedge rst_n) begin
        if (!rst_n) begin
            e12_held <= '0;
        end else begin
            e12_held <= e11_held;
        end
    end

    // E13: carrier from the turns, the record, and the square of its timing error
    assign turns = e12_held[8:0];

    always_comb begin
        angle = {turns[0], 15'd0};
        for (int i = 0; i < 8; i++) begin
            if (turns[i+1]) begin
                angle = angle + ANGLE[16*i +: 16];
            end else begin
                angle = angle - ANGLE[16*i +: 16];
            end
        end
    end

    tsa_square #(
        .WIDTH(10)
    ) u_error_square (
        .value(e12_held[29:20]),
        .sum(error_square)
    );

    always_ff @(posedge e13_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_data <= '0;
            record_square <= '0;
        end else begin
            record_data <= {
                e12_held[61:30],
                angle[15:6],
                e12_held[29:9],
                1'b0
            };
            record_square <= error_square;
        end
    end

    // Add each record to the packet sums
    assign record_error = record_data[21:12];
    assign record_magnitude = record_error[9] ? 10'(-record_error) : 10'(record_error);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            analyzed_count <= '0;
            amplitude_sum <= '0;
            mask_count <= '0;
            square_sum <= '0;
            largest_error <= '0;
            error_sum <= '0;
            cev_sum <= '0;
        end else if (summary_valid) begin
            analyzed_count <= '0;
            amplitude_sum <= '0;
            mask_count <= '0;
            square_sum <= '0;
            largest_error <= '0;
            error_sum <= '0;
            cev_sum <= '0;
        end else if (record_valid) begin
            if (analyzed_count != 16'hffff) begin
                analyzed_count <= analyzed_count + 16'd1;
            end
            amplitude_sum <= amplitude_sum + 32'(record_data[41:32]);
            if (record_data[3] && mask_count != 16'hffff) begin
                mask_count <= mask_count + 16'd1;
            end
            square_sum <= square_sum + 40'(record_square);
            if (record_magnitude > largest_error) begin
                largest_error <= (record_magnitude > 10'd511) ? 10'd511 : record_magnitude;
            end
            error_sum <= error_sum + 32'(record_error);
            cev_sum <= cev_sum + 32'(record_data[11:4]);
        end
    end

    // Summary, one edge after the close. The packer takes it on that edge, when the sums still
    // hold the whole packet and the next packet cannot have started.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summary_valid <= 1'b0;
        end else begin
            summary_valid <= close_valid;
        end
    end

    assign summary_data = {
        error_sum, cev_sum,
        square_sum, largest_error, 13'd0, close_interrupted,
        amplitude_sum, mask_count, tau,
        close_number, analyzed_count, close_skipped, close_past_end
    };

    // One vectoring iteration: x, y and the turn (1 where y was not negative)
    function automatic logic [28:0] rotate(input logic signed [13:0] x, input logic signed [13:0] y,
                                           input int step);
        logic signed [13:0] x_shift;
        logic signed [13:0] y_shift;
        x_shift = x >>> step;
        y_shift = y >>> step;
        if (!y[13]) begin
            return {x + y_shift, y - x_shift, 1'b1};
        end else begin
            return {x - y_shift, y + x_shift, 1'b0};
        end
    endfunction

    // Half-plane turn and iterations 0 and 1. Over every input, x stays within 0 to 4,770, so
    // 13 unsigned bits hold it from here on, and y stays within -2,048 to 2,047 after these two.
    function automatic logic [27:0] first_rotation(input logic signed [11:0] x_in,
                                                   input logic signed [11:0] y_in);
        logic signed [13:0] x;
        logic signed [13:0] y;
        logic [2:0]         turn;
        logic [28:0]        step;
        turn[0] = x_in[11];
        x = x_in[11] ? -14'(x_in) : 14'(x_in);
        y = x_in[11] ? -14'(y_in) : 14'(y_in);
        for (int i = 0; i < 2; i++) begin
            step = rotate(x, y, i);
            x = step[28:15];
            y = step[14:1];
            turn[i+1] = step[0];
        end
        return {x[12:0], y[11:0], turn};
    endfunction

    // Iterations 2 and 3. y stays within -494 to 493 after them.
    function automatic logic [24:0] middle_rotation(input logic [12:0] x_in,
                                                    input logic signed [11:0] y_in);
        logic signed [13:0] x;
        logic signed [13:0] y;
        logic [1:0]         turn;
        logic [28:0]        step;
        x = {1'b0, x_in};
        y = 14'(y_in);
        for (int i = 2; i < 4; i++) begin
            step = rotate(x, y, i);
            x = step[28:15];
            y = step[14:1];
            turn[i-2] = step[0];
        end
        return {x[12:0], y[9:0], turn};
    endfunction

    // Iterations 4 to 6. y stays within -74 to 73 after them, so that only its sign matters to
    // iteration 7.
    function automatic logic [16:0] late_rotation(input logic [12:0] x_in,
                                                  input logic signed [9:0] y_in);
        logic signed [13:0] x;
        logic signed [13:0] y;
        logic [2:0]         turn;
        logic [28:0]        step;
        x = {1'b0, x_in};
        y = 14'(y_in);
        for (int i = 4; i < 7; i++) begin
            step = rotate(x, y, i);
            x = step[28:15];
            y = step[14:1];
            turn[i-4] = step[0];
        end
        return {x[12:0], y[13], turn};
    endfunction

    // R = floor((16384 + 64 + f) / (128 + 2f)), 8192 / (64 + f) rounded
    function automatic logic [511:0] reciprocal_table();
        for (int f = 0; f < 64; f++) begin
            reciprocal_table[8*f +: 8] = 8'((16384 + 64 + f) / (128 + 2 * f));
        end
    endfunction

    // Bit below an arithmetic right shift by the one-hot amount, which rounds it to nearest
    function automatic logic round_bit(input logic [15:0] value, input logic [15:0] select);
        round_bit = |(select[15:1] & value[14:0]);
    endfunction

    // Arithmetic right shift by the one-hot amount
    function automatic logic signed [15:0] loop_shift(input logic signed [15:0] value,
                                                      input logic [15:0] select);
        loop_shift = '0;
        for (int k = 0; k < 16; k++) begin
            loop_shift = loop_shift | ({16{select[k]}} & 16'(value >>> k));
        end
    endfunction

    // Carry of three rows
    function automatic logic [15:0] majority(input logic [15:0] a, input logic [15:0] b,
                                             input logic [15:0] c);
        majority = (a & b) | (a & c) | (b & c);
    endfunction

    // sat_16(E + 32768) for E = T - P - 1, which is at least -65536
    function automatic logic [15:0] raise(input logic [17:0] sum);
        raise = sum[17] ? {~sum[15], sum[14:0]} : 16'h7fff;
    endfunction

    // sat_16(D - 32768) for D = T - P, which is at most 65535
    function automatic logic [15:0] lower(input logic [17:0] sum);
        lower = sum[17] ? 16'h8000 : {~sum[15], sum[14:0]};
    endfunction

    // Saturate an 18-bit sum to 16 bits from its three top bits
    function automatic logic signed [15:0] limit(input logic signed [17:0] sum);
        if (!sum[17] && (sum[16] || sum[15])) begin
            limit = 16'sh7fff;
        end else if (sum[17] && !(sum[16] && sum[15])) begin
            limit = {1'b1, 15'd0};
        end else begin
            limit = sum[15:0];
        end
    endfunction

endmodule
