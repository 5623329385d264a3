// Signed dot product

module tsa_dot #(
    parameter int TERMS = 4,
    parameter int A_WIDTH = 8,
    parameter int B_WIDTH = 8,
    parameter int WIDTH = 18,
    parameter int OFFSET = 0,
    parameter bit CARRY_SAVE = 1'b0
) (
    input  logic [TERMS*A_WIDTH-1:0] a,
    input  logic [TERMS*B_WIDTH-1:0] b,
    output logic [WIDTH-1:0]         sum,
    output logic [WIDTH-1:0]         carry
);

    // Each b is recoded into radix-4 digits of -2 to 2 (B_WIDTH must be even). A negative row is
    // inverted with its +1 placed at the row's low bit, and the sign bit of each row is inverted
    // against a constant, so that no row needs sign extension.
    localparam int DIGITS = B_WIDTH / 2;

    // Constant of the inverted sign bits, with the offset
    localparam logic [WIDTH-1:0] BIAS = WIDTH'(OFFSET) - WIDTH'(TERMS) * row_weights();

    if (CARRY_SAVE) begin : g_carry_save
        // The partial product bits are reduced column by column with full adders until two rows
        // remain, and sum + carry is the result modulo 2^WIDTH. The final carry-propagate add is
        // left to the user, so that a register can be placed ahead of it.
        localparam int DEPTH = 2 * TERMS * DIGITS + 2;

        always_comb begin
            logic [A_WIDTH+1:0] multiplicand;
            logic [B_WIDTH:0]   multiplier;
            logic [A_WIDTH:0]   row;
            logic [2:0]         group;
            logic [DEPTH-1:0]   column [WIDTH+1];
            int                 height [WIDTH+1];
            logic [DEPTH-1:0]   next_column [WIDTH+1];
            int                 next_height [WIDTH+1];
            logic               x;
            logic               y;
            logic               z;
            bit                 tall;

            // Start each column with its bias bit
            for (int c = 0; c <= WIDTH; c++) begin
                column[c] = '0;
                height[c] = 0;
            end
            for (int c = 0; c < WIDTH; c++) begin
                if (BIAS[c]) begin
                    column[c][0] = 1'b1;
                    height[c] = 1;
                end
            end

            // Drop the partial product bits into their columns
            for (int t = 0; t < TERMS; t++) begin
                multiplicand = {a[A_WIDTH*t + A_WIDTH-1], a[A_WIDTH*t +: A_WIDTH], 1'b0};
                multiplier = {b[B_WIDTH*t +: B_WIDTH], 1'b0};
                for (int i = 0; i < DIGITS; i++) begin
                    group = multiplier[2*i +: 3];
                    row = select_row(multiplicand, group);
                    for (int j = 0; j <= A_WIDTH; j++) begin
                        if (2*i + j < WIDTH) begin
                            column[2*i + j][height[2*i + j]] = row[j];
                            height[2*i + j] = height[2*i + j] + 1;
                        end
                    end
                    column[2*i][height[2*i]] = group[2];
                    height[2*i] = height[2*i] + 1;
                end
            end

            // Compress every three bits of a column into a sum bit and a carry into the next
            // column, round by round, until no column holds more than two bits. Column WIDTH
            // collects the carries out of the top, which are dropped.
            tall = 1'b1;
            while (tall) begin
                for (int c = 0; c <= WIDTH; c++) begin
                    next_column[c] = '0;
                    next_height[c] = 0;
                end
                for (int c = 0; c < WIDTH; c++) begin
                    for (int n = 0; n + 3 <= height[c]; n += 3) begin
                        x = column[c][n];
                        y = column[c][n+1];
                        z = column[c][n+2];
                        next_column[c][next_height[c]] = x ^ y ^ z;
                        next_height[c] = next_height[c] + 1;
                        next_column[c+1][next_height[c+1]] = (x & y) | (x & z) | (y & z);
                        next_height[c+1] = next_height[c+1] + 1;
                    end
                    for (int n = height[c] - height[c] % 3; n < height[c]; n++) begin
                        next_column[c][next_height[c]] = column[c][n];
                        next_height[c] = next_height[c] + 1;
                    end
                end
                tall = 1'b0;
                for (int c = 0; c <= WIDTH; c++) begin
                    column[c] = next_column[c];
                    height[c] = next_height[c];
                end
                for (int c = 0; c < WIDTH; c++) begin
                    tall = tall | (height[c] > 2);
                end
            end

            // Read out the two rows
            for (int c = 0; c < WIDTH; c++) begin
                sum[c] = column[c][0];
                carry[c] = column[c][1];
            end
        end
    end else begin : g_single
        always_comb begin
            logic [A_WIDTH+1:0] multiplicand;
            logic [B_WIDTH:0]   multiplier;
            logic [A_WIDTH:0]   row;
            logic [2:0]         group;

            sum = BIAS;
            for (int t = 0; t < TERMS; t++) begin
                multiplicand = {a[A_WIDTH*t + A_WIDTH-1], a[A_WIDTH*t +: A_WIDTH], 1'b0};
                multiplier = {b[B_WIDTH*t +: B_WIDTH], 1'b0};
                for (int i = 0; i < DIGITS; i++) begin
                    group = multiplier[2*i +: 3];
                    row = select_row(multiplicand, group);
                    for (int j = 0; j <= A_WIDTH; j++) begin
                        sum = sum + (WIDTH'(row[j]) << (2*i + j));
                    end
                    sum = sum + (WIDTH'(group[2]) << (2*i));
                end
            end
        end

        assign carry = '0;
    end

    // Select the row of one radix-4 digit from bits 2i+1, 2i and 2i-1 of b, its sign bit inverted
    function automatic logic [A_WIDTH:0] select_row(input logic [A_WIDTH+1:0] multiplicand,
                                                     input logic [2:0] group);
        logic one;
        logic two;
        logic minus;

        one = group[1] ^ group[0];
        two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
        minus = group[2];
        for (int j = 0; j <= A_WIDTH; j++) begin
            select_row[j] = ((one & multiplicand[j+1]) | (two & multiplicand[j])) ^ minus;
        end
        select_row[A_WIDTH] = ~select_row[A_WIDTH];
    endfunction

    function automatic logic [WIDTH-1:0] row_weights();
        row_weights = '0;
        for (int i = 0; i < DIGITS; i++) begin
            row_weights = row_weights + (WIDTH'(1) << (2*i + A_WIDTH));
        end
    endfunction

endmodule
